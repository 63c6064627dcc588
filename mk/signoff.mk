# Whole sign-off: both levels to GDS with their hand-off views, then the
# command at each level and the project's own scripts. It takes hours.
.PHONY: signoff signoff-builds scan-shift-top

signoff-builds: quad-gds quad-views top-gds top-views

signoff: signoff-builds
	scripts/ci_checks.sh signoff

# Scan shift at the top runs on one flat netlist of the routed top and the
# routed quadrant, so that the 32 chains through the quadrants are flushed with
# the top's own eight.
SCAN_TOP := $(CHECKS)/scan_shift_top
scan-shift-top: $(BUILD)/l1d/6_final.odb $(BUILD)/l1d_quad/6_final.odb
	@mkdir -p $(SCAN_TOP)
	SCAN_DB=$(BUILD)/l1d/6_final.odb SCAN_NETLIST=$(SCAN_TOP)/l1d.v \
		$(OPENROAD) -no_init -no_splash -exit scripts/scan_shift.tcl > $(SCAN_TOP)/write_top.log 2>&1
	SCAN_DB=$(BUILD)/l1d_quad/6_final.odb SCAN_NETLIST=$(SCAN_TOP)/l1d_quad.v \
		$(OPENROAD) -no_init -no_splash -exit scripts/scan_shift.tcl > $(SCAN_TOP)/write_quad.log 2>&1
	$(YOSYS) -q -p "read_verilog $(SCAN_TOP)/l1d.v $(SCAN_TOP)/l1d_quad.v; hierarchy -top l1d; flatten; \
		opt_clean -purge; splitnets; opt_clean -purge; write_verilog -noattr -noexpr $(SCAN_TOP)/flat.v" \
		> $(SCAN_TOP)/flatten.log 2>&1
	scripts/scan_shift.sh l1d $(BUILD)/l1d/6_final.odb $(SCAN_TOP)/run $(SCAN_TOP)/flat.v
