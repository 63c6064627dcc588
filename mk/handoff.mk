# slews at the quadrant's ports from the routed top, read by the quadrant's
# next timing models
CONTEXT_TOP_NETLIST ?= $(BUILD)/l1d/6_final.v
CONTEXT_TOP_SPEF ?= $(BUILD)/l1d/6_final.spef
CONTEXT_DIR := $(BUILD)/l1d_quad/views

.PHONY: quad-context
quad-context:
	@mkdir -p $(CONTEXT_DIR) $(BUILD)/l1d_quad/logs
	@for pair in SS:slow TT:typical FF:fast; do \
	  corner=$${pair%%:*}; role=$${pair#*:}; \
	  CONTEXT_CORNER=$$corner CONTEXT_FILE=$(CONTEXT_DIR)/l1d_quad_context_$$role.tcl \
	  CONTEXT_MODEL=$(CONTEXT_DIR)/l1d_quad_$$role.lib CONTEXT_NETLIST=$(CONTEXT_TOP_NETLIST) \
	  CONTEXT_SPEF=$(CONTEXT_TOP_SPEF) FLOW_HOME=$(FLOW_HOME) \
	    sta -no_init -no_splash -exit scripts/port_context.tcl > $(BUILD)/l1d_quad/logs/context_$$role.log 2>&1 \
	    || { tail -n 20 $(BUILD)/l1d_quad/logs/context_$$role.log; exit 1; }; \
	  tail -n 1 $(BUILD)/l1d_quad/logs/context_$$role.log; \
	done
	@# the views stamp does not see the context, so the next quad-views writes the models again
	@rm -f $(BUILD)/l1d_quad/stamps/views

# stand-alone SDC of each level and mode, written on the routed database
HANDOFF_SDC_DIR := $(BUILD)/handoff/sdc
HANDOFF_SESSIONS := l1d_quad_func l1d_quad_shift l1d_func l1d_shift

.PHONY: handoff-sdc handoff-check handoff-check-selftest
handoff-sdc:
	@mkdir -p $(HANDOFF_SDC_DIR)
	@for session in $(HANDOFF_SESSIONS); do \
	  block=$${session%_*}; mode=$${session##*_}; \
	  BLOCK=$$block BLOCK_DIR=$(BUILD)/$$block HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_SDC_DIR)/$$session.sdc \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/handoff_sdc.tcl \
	    > $(HANDOFF_SDC_DIR)/$$session.log 2>&1 || { tail -n 20 $(HANDOFF_SDC_DIR)/$$session.log; exit 1; }; \
	  tail -n 1 $(HANDOFF_SDC_DIR)/$$session.log; \
	  cp $(HANDOFF_SDC_DIR)/$$session.sdc $(BUILD)/$$block/views/$$session.sdc; \
	done

handoff-check:
	scripts/handoff_check.sh $(BUILD)/handoff/check $(HANDOFF_SDC_DIR)

# Each edit of the quadrant's hand-off SDC must fail the check once.
HANDOFF_CASE := $(BUILD)/handoff/selftest
define handoff_edit
@mkdir -p $(HANDOFF_CASE)/$(1)
@sed -f tests/cases/$(1).sed $(HANDOFF_SDC_DIR)/l1d_quad_func.sdc > $(HANDOFF_CASE)/$(1)/l1d_quad_func.sdc
@! cmp -s $(HANDOFF_SDC_DIR)/l1d_quad_func.sdc $(HANDOFF_CASE)/$(1)/l1d_quad_func.sdc \
	|| { echo "handoff selftest: FAIL, tests/cases/$(1).sed no longer changes the SDC"; exit 1; }
@scripts/handoff_check.sh $(HANDOFF_CASE)/$(1)/check $(HANDOFF_CASE)/$(1) l1d_quad_func > $(HANDOFF_CASE)/$(1).txt; \
	status=$$?; cat $(HANDOFF_CASE)/$(1).txt; \
	failed=$$(grep -c "^FAIL l1d_quad func [SF][SF] $(2):" $(HANDOFF_CASE)/$(1).txt); \
	if [ $$status -eq 1 ] && [ $$failed -eq 2 ]; then \
	  echo "handoff selftest: PASS, $(1) fails the $(2) check at both corners"; \
	else \
	  echo "handoff selftest: FAIL, $(1) gave status $$status and $$failed failing $(2) lines"; exit 1; \
	fi
endef

handoff-check-selftest:
	@rm -rf $(HANDOFF_CASE)
	$(call handoff_edit,handoff_sdc_unmatched,matched)
	$(call handoff_edit,handoff_sdc_unconstrained,constrained)
	$(call handoff_edit,handoff_sdc_sourced,standalone)

# the quadrant's timing models against flat timing on the worst port paths
MVF_OUT ?= $(BUILD)/handoff/model_vs_flat
.PHONY: model-vs-flat model-vs-flat-selftest
model-vs-flat:
	FLOW_HOME=$(FLOW_HOME) scripts/model_vs_flat.sh $(MVF_OUT)

# a model 6 ps off on one path must fail the comparison
model-vs-flat-selftest:
	@mkdir -p $(BUILD)/handoff
	@scripts/model_vs_flat.py SS tests/cases/model_vs_flat_model.tsv tests/cases/model_vs_flat_flat.tsv - \
		> $(BUILD)/handoff/model_vs_flat_selftest.txt; status=$$?; cat $(BUILD)/handoff/model_vs_flat_selftest.txt; \
	if [ $$status -eq 1 ] && grep -q "^MODEL VS FLAT FAIL: 3 of 4 paths within 5 ps" $(BUILD)/handoff/model_vs_flat_selftest.txt; then \
	  echo "model-vs-flat selftest: PASS, the 6 ps path was reported"; \
	else \
	  echo "model-vs-flat selftest: FAIL, status $$status"; exit 1; \
	fi

# hold at the top's outputs from its models with their early libraries,
# against the top's own timing
TMH_OUT ?= $(BUILD)/handoff/top_model_hold
.PHONY: top-model-hold top-model-hold-selftest
top-model-hold:
	FLOW_HOME=$(FLOW_HOME) scripts/top_model_hold.sh $(TMH_OUT)

# The late model read as its own early library, the single arc of before,
# must fail the comparison at every corner.
TMH_CASE := $(BUILD)/handoff/top_model_hold_selftest
top-model-hold-selftest:
	@rm -rf $(TMH_CASE)
	@mkdir -p $(TMH_CASE)/models
	@for role in slow typical fast; do \
	  cp $(BUILD)/l1d/views/l1d_$$role.lib $(TMH_CASE)/models/ || exit 1; \
	  sed -f tests/cases/top_model_late_as_early.sed $(BUILD)/l1d/views/l1d_$$role.lib \
	    > $(TMH_CASE)/models/l1d_$${role}_early.lib || exit 1; \
	  ! cmp -s $(BUILD)/l1d/views/l1d_$$role.lib $(TMH_CASE)/models/l1d_$${role}_early.lib \
	    || { echo "top-model-hold selftest: FAIL, tests/cases/top_model_late_as_early.sed no longer changes the model"; exit 1; }; \
	done
	@TMH_MODELS=$(TMH_CASE)/models FLOW_HOME=$(FLOW_HOME) scripts/top_model_hold.sh $(TMH_CASE)/run > $(TMH_CASE).txt; \
	status=$$?; grep -E "^(SS|TT|FF) hold:|^TOP MODEL HOLD" $(TMH_CASE).txt; \
	failed=$$(grep -cE "^(SS|TT|FF) hold: [0-9]+ outputs, .* [1-9][0-9]* later than the top$$" $(TMH_CASE).txt); \
	if [ $$status -eq 1 ] && [ $$failed -eq 3 ] && grep -qE "^TOP MODEL HOLD FAIL: [0-9]+ of [0-9]+ outputs" $(TMH_CASE).txt; then \
	  echo "top-model-hold selftest: PASS, the single late arc reads hold late at all three corners"; \
	else \
	  echo "top-model-hold selftest: FAIL, status $$status and $$failed corners with outputs later than the top"; exit 1; \
	fi

# measured columns of the budgets document
BUDGETS_SIGNOFF ?= $(BUILD)/signoff
BUDGETS_OUT ?= $(BUILD)/handoff/budgets
BUDGETS_RUN ?= the sign-off runs under $(BUDGETS_SIGNOFF) and flat timing of $(BUILD)/l1d and $(BUILD)/l1d_quad
.PHONY: budgets
budgets:
	@mkdir -p $(BUDGETS_OUT)
	@for corner in SS FF; do \
	  BUDGETS_CORNER=$$corner BUDGETS_OUTPUT=$(BUDGETS_OUT)/flat_$$corner.tsv \
	  BUDGETS_TOP_NETLIST=$(BUILD)/l1d/6_final.v BUDGETS_QUAD_NETLIST=$(BUILD)/l1d_quad/6_final.v \
	  BUDGETS_TOP_SPEF=$(BUILD)/l1d/6_final.spef BUDGETS_QUAD_SPEF=$(BUILD)/l1d_quad/6_final.spef \
	  THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	    sta -no_init -no_splash -exit scripts/budgets_flat.tcl > $(BUDGETS_OUT)/flat_$$corner.log 2>&1 \
	    || { tail -n 20 $(BUDGETS_OUT)/flat_$$corner.log; exit 1; }; \
	done
	scripts/budgets.py --run "$(BUDGETS_RUN)" \
		--quad-timing $(BUDGETS_SIGNOFF)/l1d_quad/timing --top-timing $(BUDGETS_SIGNOFF)/l1d/timing \
		--quad-report $(BUDGETS_SIGNOFF)/l1d_quad/report.json --top-report $(BUDGETS_SIGNOFF)/l1d/report.json \
		--flat $(BUDGETS_OUT)/flat_SS.tsv $(BUDGETS_OUT)/flat_FF.tsv

# committed excerpts of the last flat timing run
FLAT_RUN ?= $(BUILD)/flat_timing
FLAT_RUN_NAME ?= on the routed netlists under $(BUILD)
.PHONY: flat-excerpts
flat-excerpts:
	scripts/flat_excerpts.py $(FLAT_RUN) --name "$(FLAT_RUN_NAME)" --output runs/flat_timing_excerpts.rst \
		--netlists $(FLAT_TOP_NETLIST) $(FLAT_QUAD_NETLIST) \
		--spef SS=$(FLAT_TOP_SPEF_SS),$(FLAT_QUAD_SPEF_SS) FF=$(FLAT_TOP_SPEF_FF),$(FLAT_QUAD_SPEF_FF)
