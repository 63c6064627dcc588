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
