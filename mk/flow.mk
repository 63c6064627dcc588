THREADS ?= 6
OPENROAD ?= openroad
YOSYS ?= yosys
export THREADS

# A stage runs again when the content of its inputs changes. Each stage has a
# stamp that holds the checksums of its inputs and is rewritten only when they
# differ, so a fresh checkout with new file dates leaves a kept build alone.
define stamp
	@mkdir -p $(dir $@)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# log of each run in BLOCK/logs, with its tail on failure
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): $(2)"
	@BLOCK=$(1) BLOCK_DIR=$(BUILD)/$(1) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
		|| { tail -n 30 $(BUILD)/$(1)/logs/$(2).log; echo "$(1): $(2) failed, log in $(BUILD)/$(1)/logs/$(2).log"; exit 1; }
endef

design_files = $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("models/")))' $(1))

FLOW_LIB := flow/lib/kit.tcl flow/lib/platform.tcl flow/lib/parasitics.tcl
OPEN_LIB := $(FLOW_LIB) flow/lib/open.tcl flow/lib/constraints.tcl

# one block: $(1) target prefix, $(2) block name, $(3) rtl files, $(4) hardened
# blocks inside it, whose views count among the inputs once they exist
define block_flow
$(2)_DIR := $(BUILD)/$(2)
$(2)_SETUP := flow/$(2)/setup.tcl flow/$(2)/$(2).sdc
# A pattern would also match a model being written (NAME_CORNER.raw.lib),
# so the views are listed by corner, in the order that a pattern gave.
$(2)_VIEWS = $(foreach name,$(4),$(BUILD)/$(name)/views/$(name).lef \
	$(foreach corner,fast slow typical,$(BUILD)/$(name)/views/$(name)_$(corner).lib) \
	$(foreach corner,fast slow typical,$(BUILD)/$(name)/views/$(name)_$(corner)_early.tcl))

.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-global-place $(1)-place $(1)-place-estimates
$(1)-synth: $$($(2)_DIR)/1_synth.v
$(1)-floorplan: $$($(2)_DIR)/2_floorplan.odb
$(1)-scan: $$($(2)_DIR)/2_scan.odb
$(1)-global-place: $$($(2)_DIR)/3_global_place.odb
$(1)-place: $$($(2)_DIR)/3_place.odb $$($(2)_DIR)/reports/place_estimates.txt
$(1)-place-estimates: $$($(2)_DIR)/reports/place_estimates.txt

$$($(2)_DIR)/stamps/synth: FORCE
	$$(call stamp,$(3) flow/lib/synth.tcl flow/lib/kit.tcl flow/$(2)/setup.tcl $$(wildcard $$($(2)_VIEWS)))
$$($(2)_DIR)/1_synth.v: $$($(2)_DIR)/stamps/synth
	$$(call run_stage,$(2),synth,SYNTH_FILES="$(3)" $(YOSYS) -c flow/lib/synth.tcl)
	@grep -E " cells$$$$" $$($(2)_DIR)/reports/synth_stat.txt | tail -n 1

$$($(2)_DIR)/stamps/floorplan: FORCE $$($(2)_DIR)/1_synth.v
	$$(call stamp,$$($(2)_DIR)/1_synth.v flow/lib/floorplan.tcl flow/lib/constraints.tcl $(FLOW_LIB) $$($(2)_SETUP) \
		flow/$(2)/floorplan.tcl flow/$(2)/pins.tcl flow/$(2)/pdn.tcl $$(wildcard $$($(2)_VIEWS)))
$$($(2)_DIR)/2_floorplan.odb: $$($(2)_DIR)/stamps/floorplan
	$$(call run_stage,$(2),floorplan,$(OPENROAD) -no_init -no_splash -exit flow/lib/floorplan.tcl)

$$($(2)_DIR)/stamps/scan: FORCE $$($(2)_DIR)/2_floorplan.odb
	$$(call stamp,$$($(2)_DIR)/2_floorplan.odb flow/lib/scan.tcl $(OPEN_LIB) $$($(2)_SETUP) $$(wildcard $$($(2)_VIEWS)))
$$($(2)_DIR)/2_scan.odb: $$($(2)_DIR)/stamps/scan
	$$(call run_stage,$(2),scan,$(OPENROAD) -no_init -no_splash -exit flow/lib/scan.tcl)

$$($(2)_DIR)/stamps/global_place: FORCE $$($(2)_DIR)/2_scan.odb
	$$(call stamp,$$($(2)_DIR)/2_scan.odb flow/lib/global_place.tcl flow/lib/scan_stitch.tcl flow/lib/groups.tcl \
		flow/lib/checks.tcl $(OPEN_LIB) $$($(2)_SETUP) $$(wildcard $$($(2)_VIEWS)))
$$($(2)_DIR)/3_global_place.odb: $$($(2)_DIR)/stamps/global_place
	$$(call run_stage,$(2),global_place,$(OPENROAD) -no_init -no_splash -exit flow/lib/global_place.tcl)

$$($(2)_DIR)/stamps/place: FORCE $$($(2)_DIR)/3_global_place.odb
	$$(call stamp,$$($(2)_DIR)/3_global_place.odb flow/lib/place.tcl flow/lib/report_place.tcl flow/lib/groups.tcl \
		flow/lib/checks.tcl $(OPEN_LIB) $$($(2)_SETUP) $$(wildcard $$($(2)_VIEWS)))
$$($(2)_DIR)/3_place.odb: $$($(2)_DIR)/stamps/place
	$$(call run_stage,$(2),place,$(OPENROAD) -no_init -no_splash -exit flow/lib/place.tcl)
	@cat $$($(2)_DIR)/reports/place_summary.txt

# congestion and drop estimates on the placed block, apart from the placement
# itself so that checks on the placed database need not wait for them
$$($(2)_DIR)/stamps/place_estimates: FORCE $$($(2)_DIR)/3_place.odb
	$$(call stamp,$$($(2)_DIR)/3_place.odb flow/lib/place_estimates.tcl $(OPEN_LIB) $$($(2)_SETUP) $$(wildcard $$($(2)_VIEWS)))
$$($(2)_DIR)/reports/place_estimates.txt: $$($(2)_DIR)/stamps/place_estimates
	$$(call run_stage,$(2),place_estimates,$(OPENROAD) -no_init -no_splash -exit flow/lib/place_estimates.tcl)
	@cat $$@
endef

# quadrant
QUAD_FILES := $(if $(wildcard designs/l1d_quad.json),$(call design_files,designs/l1d_quad.json),\
	$(filter-out rtl/l1d.sv,$(wildcard rtl/l1d_quad*.sv) rtl/l1d_data_ram.sv rtl/l1d_sram_clock_gate.sv rtl/l1d_tag_ram.sv rtl/l1d_clock_gate.sv))
$(eval $(call block_flow,quad,l1d_quad,$(QUAD_FILES)))

.PHONY: quad-check-floorplan
quad-check-floorplan: $(BUILD)/l1d_quad/3_place.odb
	BLOCK=l1d_quad CHECK_ODB=$(BUILD)/l1d_quad/3_place.odb \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

# placement picture for the documents
.PHONY: quad-image
quad-image: doc/images/l1d_quad_place.png
doc/images/l1d_quad_place.png: $(BUILD)/l1d_quad/3_place.odb scripts/layout_image.py
	@mkdir -p $(dir $@)
	klayout -zz -rd def_file=$(BUILD)/l1d_quad/3_place.def -rd image_file=$@ -rd width=600 \
		-r scripts/layout_image.py

.PHONY: FORCE
FORCE:
