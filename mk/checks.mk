CHECKS := $(BUILD)/checks

.PHONY: four-state four-state-selftest scan-shift scan-shift-selftest

# four-state simulation of the rtl after reset
four-state:
	scripts/four_state.sh $(CHECKS)/four_state

# a clear walk whose active flag has lost its reset must be reported
FOUR_STATE_CASE := $(CHECKS)/four_state_selftest
four-state-selftest:
	@mkdir -p $(FOUR_STATE_CASE)
	sed -f tests/cases/four_state_walk_reset.sed rtl/l1d_clear_walk.sv > $(FOUR_STATE_CASE)/l1d_clear_walk.sv
	@! cmp -s rtl/l1d_clear_walk.sv $(FOUR_STATE_CASE)/l1d_clear_walk.sv \
		|| { echo "four-state selftest: FAIL, the recipe no longer changes rtl/l1d_clear_walk.sv"; exit 1; }
	@scripts/four_state.sh $(FOUR_STATE_CASE) $(FOUR_STATE_CASE)/l1d_clear_walk.sv > $(FOUR_STATE_CASE)/result.txt; \
	status=$$?; cat $(FOUR_STATE_CASE)/result.txt; \
	if [ $$status -ne 0 ] && grep -q "^FOUR-STATE FAIL: [1-9][0-9]* of [0-9]* control outputs unknown" $(FOUR_STATE_CASE)/result.txt; then \
	  echo "four-state selftest: PASS, the missing reset was reported"; \
	else \
	  echo "four-state selftest: FAIL, the missing reset was not reported"; exit 1; \
	fi

# scan shift through every chain of a stitched database
BLOCK ?= l1d_quad
DB ?= $(BUILD)/$(BLOCK)/3_place.odb
scan-shift:
	scripts/scan_shift.sh $(BLOCK) $(DB) $(CHECKS)/scan_shift/$(BLOCK)

# Each edit of the written netlist must leave exactly one failing chain. The cut
# breaks the chain in the netlist, the held flop only in simulation.
SCAN_SHIFT_CASE := $(CHECKS)/scan_shift_selftest/$(BLOCK)

define scan_shift_edit
@awk -f tests/cases/$(1).awk $(SCAN_SHIFT_CASE)/$(BLOCK).v > $(SCAN_SHIFT_CASE)/$(1).v
@! cmp -s $(SCAN_SHIFT_CASE)/$(BLOCK).v $(SCAN_SHIFT_CASE)/$(1).v \
	|| { echo "scan-shift selftest: FAIL, tests/cases/$(1).awk no longer changes the netlist"; exit 1; }
@scripts/scan_shift.sh $(BLOCK) $(DB) $(SCAN_SHIFT_CASE)/$(1) $(SCAN_SHIFT_CASE)/$(1).v \
	> $(SCAN_SHIFT_CASE)/$(1).txt; status=$$?; cat $(SCAN_SHIFT_CASE)/$(1).txt; \
	failed=$$(grep -c "^scan-shift: chain [0-9]* FAIL" $(SCAN_SHIFT_CASE)/$(1).txt); \
	if [ $$status -eq 1 ] && [ $$failed -eq 1 ]; then \
	  echo "scan-shift selftest: PASS, $(1) breaks one chain and it was reported"; \
	else \
	  echo "scan-shift selftest: FAIL, $(1) gave status $$status and $$failed failing chains"; exit 1; \
	fi
endef

scan-shift-selftest:
	@rm -rf $(SCAN_SHIFT_CASE)
	@mkdir -p $(SCAN_SHIFT_CASE)
	SCAN_DB=$(DB) SCAN_NETLIST=$(SCAN_SHIFT_CASE)/$(BLOCK).v \
		openroad -no_init -no_splash -exit scripts/scan_shift.tcl > $(SCAN_SHIFT_CASE)/write.log 2>&1
	$(call scan_shift_edit,scan_shift_cut)
	$(call scan_shift_edit,scan_shift_hold)

# flat timing of the routed top with its four routed quadrants
FLAT_TOP_NETLIST ?= $(BUILD)/l1d/6_final.v
FLAT_QUAD_NETLIST ?= $(BUILD)/l1d_quad/6_final.v
FLAT_TOP_SPEF_SS ?= $(BUILD)/l1d/6_final.spef
FLAT_TOP_SPEF_FF ?= $(BUILD)/l1d/6_final.spef
FLAT_QUAD_SPEF_SS ?= $(BUILD)/l1d_quad/6_final.spef
FLAT_QUAD_SPEF_FF ?= $(BUILD)/l1d_quad/6_final.spef
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME FLAT_TOP_NETLIST FLAT_QUAD_NETLIST FLAT_QUAD_SPEF_SS FLAT_QUAD_SPEF_FF

.PHONY: flat-timing flat-timing-estimate
flat-timing:
	FLAT_TOP_SPEF_SS=$(FLAT_TOP_SPEF_SS) FLAT_TOP_SPEF_FF=$(FLAT_TOP_SPEF_FF) \
		scripts/flat_timing.sh $(BUILD)/flat_timing

# Development run before the top is routed: the top's wires are estimated
# from its placement and it has no clock tree, so the figures only show that
# the levels link and annotate.
ESTIMATE := $(CHECKS)/flat_timing_estimate
ESTIMATE_DB ?= $(BUILD)/l1d/3_place.odb
flat-timing-estimate:
	@mkdir -p $(ESTIMATE)
	BLOCK=l1d BLOCK_DIR=$(dir $(ESTIMATE_DB)) ESTIMATE_DB=$(ESTIMATE_DB) \
	ESTIMATE_SPEF=$(ESTIMATE)/l1d.spef ESTIMATE_NETLIST=$(ESTIMATE)/l1d.v \
		$(OPENROAD) -no_init -no_splash -exit scripts/flat_timing_estimate.tcl > $(ESTIMATE)/estimate.log 2>&1 \
		|| { tail -n 20 $(ESTIMATE)/estimate.log; exit 1; }
	FLAT_TOP_NETLIST=$(ESTIMATE)/l1d.v FLAT_TOP_SPEF_SS=$(ESTIMATE)/l1d_slow.spef FLAT_TOP_SPEF_FF=$(ESTIMATE)/l1d_fast.spef \
		scripts/flat_timing.sh $(ESTIMATE)/timing

# Each script must fail its bad input from tests/cases.
SELFTEST := $(CHECKS)/selftest

# $(1) case name, $(2) command, $(3) line that the failure must print
define expect_failure
@$(2) > $(SELFTEST)/$(1).txt 2>&1; status=$$?; cat $(SELFTEST)/$(1).txt; \
if [ $$status -ne 0 ] && grep -q "$(3)" $(SELFTEST)/$(1).txt; then \
  echo "selftest $(1): PASS, the bad input was reported"; \
else \
  echo "selftest $(1): FAIL, status $$status without the line '$(3)'"; exit 1; \
fi
endef

# One session each, on the quadrant's routed netlist and SPEF and the top's
# given by FLAT_TOP_NETLIST and FLAT_TOP_SPEF_SS.
.PHONY: flat-timing-selftest
flat-timing-selftest:
	@mkdir -p $(SELFTEST)
	awk -f tests/cases/flat_missing_quadrant.awk $(FLAT_TOP_NETLIST) > $(SELFTEST)/flat_missing_quadrant.v
	@! cmp -s $(FLAT_TOP_NETLIST) $(SELFTEST)/flat_missing_quadrant.v \
		|| { echo "selftest flat_missing_quadrant: FAIL, the recipe no longer changes the netlist"; exit 1; }
	$(call expect_failure,flat_missing_quadrant,\
		FLAT_TOP_NETLIST=$(SELFTEST)/flat_missing_quadrant.v FLAT_TOP_SPEF_SS=$(FLAT_TOP_SPEF_SS) \
		scripts/flat_timing.sh $(SELFTEST)/flat_missing_quadrant func_SS,^FAIL func_SS inputs: .*u_quad2)
	awk -f tests/cases/flat_dropped_net.awk $(FLAT_QUAD_SPEF_SS) > $(SELFTEST)/flat_dropped_net.spef
	@! cmp -s $(FLAT_QUAD_SPEF_SS) $(SELFTEST)/flat_dropped_net.spef \
		|| { echo "selftest flat_dropped_net: FAIL, the recipe no longer changes the SPEF"; exit 1; }
	$(call expect_failure,flat_dropped_net,\
		FLAT_QUAD_SPEF_SS=$(SELFTEST)/flat_dropped_net.spef FLAT_TOP_SPEF_SS=$(FLAT_TOP_SPEF_SS) \
		scripts/flat_timing.sh $(SELFTEST)/flat_dropped_net func_SS,^FAIL func_SS annotation: .* ([1-9][0-9]* in the quadrants))
