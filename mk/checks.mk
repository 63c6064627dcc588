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

# data array clock edges of the quadrant against its operations
.PHONY: sram-clock sram-clock-selftest
sram-clock:
	scripts/sram_clock.sh $(CHECKS)/sram_clock

# a write clock gate whose way term is held at 1 must be reported
SRAM_CLOCK_CASE := $(CHECKS)/sram_clock_selftest
sram-clock-selftest:
	@mkdir -p $(SRAM_CLOCK_CASE)
	sed -f tests/cases/sram_clock_write_enable.sed rtl/l1d_quad.sv > $(SRAM_CLOCK_CASE)/l1d_quad.sv
	@! cmp -s rtl/l1d_quad.sv $(SRAM_CLOCK_CASE)/l1d_quad.sv \
		|| { echo "sram-clock selftest: FAIL, the recipe no longer changes rtl/l1d_quad.sv"; exit 1; }
	@scripts/sram_clock.sh $(SRAM_CLOCK_CASE) $(SRAM_CLOCK_CASE)/l1d_quad.sv > $(SRAM_CLOCK_CASE)/result.txt; \
	status=$$?; cat $(SRAM_CLOCK_CASE)/result.txt; \
	if [ $$status -ne 0 ] && grep -q "^SRAM-CLOCK FAIL: [1-9][0-9]* of [0-9]* cases: .*idle" $(SRAM_CLOCK_CASE)/result.txt; then \
	  echo "sram-clock selftest: PASS, the open write clock was reported"; \
	else \
	  echo "sram-clock selftest: FAIL, the open write clock was not reported"; exit 1; \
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

# Trial run before the top is routed. The top's wires are estimated from its
# placement, which leaves its clock nets without parasitics, so the clock
# figures are low and the annotation check fails.
ESTIMATE ?= $(CHECKS)/flat_timing_estimate
ESTIMATE_DB ?= $(BUILD)/l1d/3_place.odb
flat-timing-estimate:
	@mkdir -p $(ESTIMATE)
	BLOCK=l1d BLOCK_DIR=$(dir $(ESTIMATE_DB)) ESTIMATE_DB=$(ESTIMATE_DB) \
	ESTIMATE_SPEF=$(ESTIMATE)/l1d.spef ESTIMATE_NETLIST=$(ESTIMATE)/l1d.v \
		$(OPENROAD) -no_init -no_splash -exit scripts/flat_timing_estimate.tcl > $(ESTIMATE)/estimate.log 2>&1 \
		|| { tail -n 20 $(ESTIMATE)/estimate.log; exit 1; }
	FLAT_TOP_NETLIST=$(ESTIMATE)/l1d.v FLAT_TOP_SPEF_SS=$(ESTIMATE)/l1d_slow.spef FLAT_TOP_SPEF_FF=$(ESTIMATE)/l1d_fast.spef \
		scripts/flat_timing.sh $(ESTIMATE)/timing

# targets that sign-off does not measure
QUAD_PLACED ?= $(BUILD)/l1d_quad/3_place.odb
QUAD_FINAL ?= $(BUILD)/l1d_quad/6_final.odb
TOP_PLACED ?= $(BUILD)/l1d/3_place.odb
TOP_FINAL ?= $(BUILD)/l1d/6_final.odb
IR_QUAD_REPORT ?= $(BUILD)/signoff/l1d_quad/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/l1d/report.json
ODB_SCRIPT = $(OPENROAD) -no_init -no_splash -exit

.PHONY: targets utilization channels slvt ir-sum
targets:
	@status=0; \
	for target in utilization channels slvt ir-sum; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

utilization:
	@status=0; \
	BLOCK=l1d_quad PLACED_DB=$(QUAD_PLACED) FINAL_DB=$(QUAD_FINAL) $(ODB_SCRIPT) scripts/utilization.tcl || status=1; \
	BLOCK=l1d PLACED_DB=$(TOP_PLACED) FINAL_DB=$(TOP_FINAL) $(ODB_SCRIPT) scripts/utilization.tcl || status=1; \
	exit $$status

channels:
	@CHANNEL_DB=$(TOP_FINAL) $(ODB_SCRIPT) scripts/channels.tcl

slvt:
	@status=0; \
	BLOCK=l1d_quad VT_DB=$(QUAD_FINAL) $(ODB_SCRIPT) scripts/vt_share.tcl || status=1; \
	BLOCK=l1d VT_DB=$(TOP_FINAL) $(ODB_SCRIPT) scripts/vt_share.tcl || status=1; \
	exit $$status

ir-sum:
	@scripts/ir_sum.py $(IR_QUAD_REPORT) $(IR_TOP_REPORT)

# Each script must pass its good input and fail its bad one from tests/cases.
# The drop sum needs nothing built, utilization and SLVT share the placed
# quadrant, channels the placed top, and flat timing the routed levels.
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

# $(1) case under tests/cases, $(2) good database
define damage
@GOOD_ODB=$(2) BAD_ODB=$(SELFTEST)/$(1).odb $(ODB_SCRIPT) tests/cases/$(1).tcl > $(SELFTEST)/$(1).log 2>&1 \
	|| { tail -n 20 $(SELFTEST)/$(1).log; exit 1; }
endef

.PHONY: checks-selftest checks-selftest-ci ir-sum-selftest utilization-selftest slvt-selftest
.PHONY: channels-selftest
checks-selftest: checks-selftest-ci channels-selftest flat-timing-selftest
checks-selftest-ci: ir-sum-selftest utilization-selftest slvt-selftest

ir-sum-selftest:
	@mkdir -p $(SELFTEST)
	scripts/ir_sum.py tests/cases/ir_quad_report.json tests/cases/ir_top_report.json
	$(call expect_failure,ir_top_over_limit,\
		scripts/ir_sum.py tests/cases/ir_quad_report.json tests/cases/ir_top_over_limit.json,^FAIL ir VDD:)
	$(call expect_failure,ir_top_missing_rail,\
		scripts/ir_sum.py tests/cases/ir_quad_report.json tests/cases/ir_top_missing_rail.json,no drop for VSS)

utilization-selftest:
	@mkdir -p $(SELFTEST)
	BLOCK=l1d_quad PLACED_DB=$(QUAD_PLACED) FINAL_DB=$(QUAD_PLACED) $(ODB_SCRIPT) scripts/utilization.tcl
	$(call damage,utilization_blockage,$(QUAD_PLACED))
	$(call expect_failure,utilization_blockage,\
		BLOCK=l1d_quad PLACED_DB=$(SELFTEST)/utilization_blockage.odb FINAL_DB=$(QUAD_PLACED) \
		$(ODB_SCRIPT) scripts/utilization.tcl,^FAIL utilization l1d_quad: [0-9.]*% at placement)

slvt-selftest:
	@mkdir -p $(SELFTEST)
	BLOCK=l1d_quad VT_DB=$(QUAD_PLACED) $(ODB_SCRIPT) scripts/vt_share.tcl
	$(call damage,vt_share_swap,$(QUAD_PLACED))
	$(call expect_failure,vt_share_swap,\
		BLOCK=l1d_quad VT_DB=$(SELFTEST)/vt_share_swap.odb $(ODB_SCRIPT) scripts/vt_share.tcl,^FAIL slvt l1d_quad: [0-9.]*%)

channels-selftest:
	@mkdir -p $(SELFTEST)
	CHANNEL_DB=$(TOP_PLACED) $(ODB_SCRIPT) scripts/channels.tcl
	$(call damage,channel_moved,$(TOP_PLACED))
	$(call expect_failure,channel_moved,\
		CHANNEL_DB=$(SELFTEST)/channel_moved.odb $(ODB_SCRIPT) scripts/channels.tcl,^FAIL channels: [0-9.]* um between u_quad1 and u_quad0)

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

# The data arrays' clock gates clock nothing but their own array pins: on
# the routed quadrant, and on that netlist with a channel flop moved behind a
# gate, which must fail.
.PHONY: sram-gates sram-gates-selftest
SRAM_GATES := $(CHECKS)/sram_gates
sram-gates:
	@mkdir -p $(SRAM_GATES)
	scripts/sram_gate_check.py $(BUILD)/l1d_quad/6_final.v 32
	awk -f tests/cases/sram_gate_flop.awk $(BUILD)/l1d_quad/6_final.v $(BUILD)/l1d_quad/6_final.v \
		> $(SRAM_GATES)/flop_behind_gate.v
	@! cmp -s $(BUILD)/l1d_quad/6_final.v $(SRAM_GATES)/flop_behind_gate.v \
		|| { echo "selftest sram_gate_flop: FAIL, the recipe no longer changes the netlist"; exit 1; }
	@mkdir -p $(SELFTEST)
	$(call expect_failure,sram_gate_flop,\
		scripts/sram_gate_check.py $(SRAM_GATES)/flop_behind_gate.v 32,written.*is clocked through the array gate)

sram-gates-selftest:
	@mkdir -p $(SELFTEST)
	scripts/sram_gate_check.py tests/cases/sram_gate_good.v 2
	$(call expect_failure,sram_gate_case,\
		scripts/sram_gate_check.py tests/cases/sram_gate_flop.v 2,is clocked through the array gate)
