CHECKS := $(BUILD)/checks

.PHONY: four-state four-state-selftest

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
