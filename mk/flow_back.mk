KLAYOUT ?= klayout

# stages after placement of one block: $(1) target prefix, $(2) block name;
# a block with a clock tree script of its own names it in $(2)_CTS_SCRIPT
define back_flow
$(2)_CTS_SCRIPT ?= flow/lib/cts.tcl
.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-repair $(1)-eco $(1)-final $(1)-gds $(1)-views $(1)-abstract $(1)-models
$(1)-cts: $$($(2)_DIR)/4_cts.odb
$(1)-global-route: $$($(2)_DIR)/5_1_grt.odb
$(1)-route: $$($(2)_DIR)/5_route.odb
$(1)-repair: $$($(2)_DIR)/5_repair.odb
$(1)-eco: $$($(2)_DIR)/5_eco.odb
$(1)-final: $$($(2)_DIR)/6_final.odb
$(1)-gds: $$($(2)_DIR)/6_final.gds
$(1)-views: $(1)-abstract $(1)-models $$($(2)_DIR)/views/$(2)_func.sdc $$($(2)_DIR)/views/$(2)_shift.sdc $$($(2)_DIR)/6_final.gds
$(1)-abstract: $$($(2)_DIR)/views/$(2).lef
$(1)-models: $$(foreach corner,slow typical fast,$$($(2)_DIR)/views/$(2)_$$(corner).lib)

$$($(2)_DIR)/stamps/cts: FORCE $$($(2)_DIR)/3_place.odb
	$$(call stamp,$$($(2)_DIR)/3_place.odb $$($(2)_CTS_SCRIPT) flow/lib/report_clock.tcl flow/lib/groups.tcl \
		flow/lib/checks.tcl $(OPEN_LIB) $$($(2)_SETUP) flow/$(2)/clock.tcl $$(wildcard $$($(2)_VIEWS)))
$$($(2)_DIR)/4_cts.odb: $$($(2)_DIR)/stamps/cts
	$$(call run_stage,$(2),cts,$(OPENROAD) -no_init -no_splash -exit $$($(2)_CTS_SCRIPT))
	@cat $$($(2)_DIR)/reports/cts_clock.txt $$($(2)_DIR)/reports/cts_slack.txt

$$($(2)_DIR)/stamps/global_route: FORCE $$($(2)_DIR)/4_cts.odb
	$$(call stamp,$$($(2)_DIR)/4_cts.odb flow/lib/global_route.tcl flow/lib/report_clock.tcl flow/lib/groups.tcl \
		$(OPEN_LIB) $$($(2)_SETUP) flow/$(2)/clock.tcl $$(wildcard $$($(2)_VIEWS)))
$$($(2)_DIR)/5_1_grt.odb: $$($(2)_DIR)/stamps/global_route
	$$(call run_stage,$(2),global_route,$(OPENROAD) -no_init -no_splash -exit flow/lib/global_route.tcl)
	@cat $$($(2)_DIR)/reports/grt_summary.txt

$$($(2)_DIR)/stamps/route: FORCE $$($(2)_DIR)/5_1_grt.odb
	$$(call stamp,$$($(2)_DIR)/5_1_grt.odb flow/lib/route.tcl $(OPEN_LIB) $$($(2)_SETUP) $$(wildcard $$($(2)_VIEWS)))
$$($(2)_DIR)/5_route.odb: $$($(2)_DIR)/stamps/route
	$$(call run_stage,$(2),route,$(OPENROAD) -no_init -no_splash -exit flow/lib/route.tcl)
	@cat $$($(2)_DIR)/reports/route_summary.txt

$$($(2)_DIR)/stamps/repair: FORCE $$($(2)_DIR)/5_route.odb
	$$(call stamp,$$($(2)_DIR)/5_route.odb flow/lib/extract.tcl flow/lib/route_repair.tcl flow/lib/incremental.tcl flow/lib/route_retry.sh flow/lib/groups.tcl \
		$(OPEN_LIB) $$($(2)_SETUP) flow/$(2)/clock.tcl $$(wildcard $$($(2)_VIEWS)))
$$($(2)_DIR)/5_repair.odb: $$($(2)_DIR)/stamps/repair
	$$(call run_stage,$(2),extract_route,EXTRACT_INPUT=5_route.odb $(OPENROAD) -no_init -no_splash -exit flow/lib/extract.tcl)
	$$(call run_stage,$(2),repair_1,REPAIR_INPUT=5_route.odb REPAIR_OUTPUT=5_repair_1.odb \
		sh flow/lib/route_retry.sh $(OPENROAD) -no_init -no_splash -exit flow/lib/route_repair.tcl)
	@cat $$($(2)_DIR)/reports/5_repair_1/repair_summary.txt
	$$(call run_stage,$(2),extract_repair,EXTRACT_INPUT=5_repair_1.odb $(OPENROAD) -no_init -no_splash -exit flow/lib/extract.tcl)
	$$(call run_stage,$(2),repair_2,REPAIR_INPUT=5_repair_1.odb REPAIR_OUTPUT=5_repair.odb \
		sh flow/lib/route_retry.sh $(OPENROAD) -no_init -no_splash -exit flow/lib/route_repair.tcl)
	@cat $$($(2)_DIR)/reports/5_repair/repair_summary.txt

# Last fixes on the routed block, with the edits in the block's own
# flow/BLOCK/eco.tcl. A block without one passes through unchanged.
$$($(2)_DIR)/stamps/eco: FORCE $$($(2)_DIR)/5_repair.odb
	$$(call stamp,$$($(2)_DIR)/5_repair.odb flow/lib/extract.tcl flow/lib/eco.tcl flow/lib/incremental.tcl flow/lib/route_retry.sh \
		flow/lib/groups.tcl $(OPEN_LIB) $$($(2)_SETUP) $$(wildcard flow/$(2)/eco.tcl) $$(wildcard $$($(2)_VIEWS)))
$$($(2)_DIR)/5_eco.odb: $$($(2)_DIR)/stamps/eco
	$$(call run_stage,$(2),extract_eco,EXTRACT_INPUT=5_repair.odb $(OPENROAD) -no_init -no_splash -exit flow/lib/extract.tcl)
	$$(call run_stage,$(2),eco,sh flow/lib/route_retry.sh $(OPENROAD) -no_init -no_splash -exit flow/lib/eco.tcl)
	@cat $$($(2)_DIR)/reports/5_eco/eco_summary.txt

$$($(2)_DIR)/stamps/final: FORCE $$($(2)_DIR)/5_eco.odb
	$$(call stamp,$$($(2)_DIR)/5_eco.odb flow/lib/final.tcl flow/lib/report_clock.tcl $(OPEN_LIB) \
		$$($(2)_SETUP) $$(wildcard $$($(2)_VIEWS)))
$$($(2)_DIR)/6_final.odb: $$($(2)_DIR)/stamps/final
	$$(call run_stage,$(2),final,$(OPENROAD) -no_init -no_splash -exit flow/lib/final.tcl)
	@cat $$($(2)_DIR)/reports/final_summary.txt

$$($(2)_DIR)/6_final.def $$($(2)_DIR)/6_final.v $$($(2)_DIR)/6_final.spef: $$($(2)_DIR)/6_final.odb

$$($(2)_DIR)/stamps/gds: FORCE $$($(2)_DIR)/6_final.odb
	$$(call stamp,$$($(2)_DIR)/6_final.def flow/lib/stream.sh)
$$($(2)_DIR)/6_final.gds: $$($(2)_DIR)/stamps/gds
	$$(call run_stage,$(2),gds,KLAYOUT=$(KLAYOUT) sh flow/lib/stream.sh)

# Hand-off views of the routed block, beside its 6_final netlist, SPEF and
# GDS. Each timing model is written in a session of its own.
$$($(2)_DIR)/stamps/views: FORCE $$($(2)_DIR)/6_final.odb
	$$(call stamp,$$($(2)_DIR)/6_final.odb $$($(2)_DIR)/6_final.spef flow/lib/views.tcl $(OPEN_LIB) \
		$$($(2)_SETUP) $$(wildcard $$($(2)_VIEWS)) \
		$$(wildcard flow/lib/context/$(2)_*.tcl $$($(2)_DIR)/views/$(2)_context_*.tcl))
$$($(2)_DIR)/views/$(2).lef: $$($(2)_DIR)/stamps/views
	$$(call run_stage,$(2),abstract,VIEW_CORNER=none $(OPENROAD) -no_init -no_splash -exit flow/lib/views.tcl)
$$($(2)_DIR)/views/$(2)_%.lib: $$($(2)_DIR)/stamps/views
	$$(call run_stage,$(2),model_$$*,VIEW_CORNER=$$* $(OPENROAD) -no_init -no_splash -exit flow/lib/views.tcl)
$$($(2)_DIR)/views/$(2)_%.sdc: $$($(2)_DIR)/6_final.odb $$($(2)_DIR)/6_final.spef flow/$(2)/$(2).sdc scripts/handoff_sdc.tcl
	$$(call run_stage,$(2),handoff_sdc_$$*,HANDOFF_MODE=$$* HANDOFF_SDC=$$@ $(OPENROAD) -no_init -no_splash -exit scripts/handoff_sdc.tcl)
endef

$(eval $(call back_flow,quad,l1d_quad))

# the top is floorplanned from the quadrant's abstract and timed with its models
QUAD_VIEWS := $(BUILD)/l1d_quad/views
QUAD_MODELS := $(QUAD_VIEWS)/l1d_quad_slow.lib $(QUAD_VIEWS)/l1d_quad_typical.lib $(QUAD_VIEWS)/l1d_quad_fast.lib

# picture of the routed quadrant for the documents
.PHONY: quad-route-image
quad-route-image: doc/images/l1d_quad_route.png
doc/images/l1d_quad_route.png: $(BUILD)/l1d_quad/6_final.odb flow/lib/route_image.tcl
	$(call run_stage,l1d_quad,route_image,QT_QPA_PLATFORM=offscreen IMAGE_SOURCE=$< IMAGE_FILE=$(CURDIR)/$@ \
		$(OPENROAD) -no_init -no_splash -gui -exit flow/lib/route_image.tcl)
