KLAYOUT ?= klayout

# stages after placement of one block: $(1) target prefix, $(2) block name
define back_flow
.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-final $(1)-gds
$(1)-cts: $$($(2)_DIR)/4_cts.odb
$(1)-global-route: $$($(2)_DIR)/5_1_grt.odb
$(1)-route: $$($(2)_DIR)/5_route.odb
$(1)-final: $$($(2)_DIR)/6_final.odb
$(1)-gds: $$($(2)_DIR)/6_final.gds

$$($(2)_DIR)/stamps/cts: FORCE $$($(2)_DIR)/3_place.odb
	$$(call stamp,$$($(2)_DIR)/3_place.odb flow/lib/cts.tcl flow/lib/report_clock.tcl flow/lib/groups.tcl \
		flow/lib/checks.tcl $(OPEN_LIB) $$($(2)_SETUP) flow/$(2)/clock.tcl $$(wildcard $$($(2)_VIEWS)))
$$($(2)_DIR)/4_cts.odb: $$($(2)_DIR)/stamps/cts
	$$(call run_stage,$(2),cts,$(OPENROAD) -no_init -no_splash -exit flow/lib/cts.tcl)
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

$$($(2)_DIR)/stamps/final: FORCE $$($(2)_DIR)/5_route.odb
	$$(call stamp,$$($(2)_DIR)/5_route.odb flow/lib/final.tcl flow/lib/report_clock.tcl $(OPEN_LIB) \
		$$($(2)_SETUP) $$(wildcard $$($(2)_VIEWS)))
$$($(2)_DIR)/6_final.odb: $$($(2)_DIR)/stamps/final
	$$(call run_stage,$(2),final,$(OPENROAD) -no_init -no_splash -exit flow/lib/final.tcl)
	@cat $$($(2)_DIR)/reports/final_summary.txt

$$($(2)_DIR)/stamps/gds: FORCE $$($(2)_DIR)/6_final.odb
	$$(call stamp,$$($(2)_DIR)/6_final.def flow/lib/stream.sh)
$$($(2)_DIR)/6_final.gds: $$($(2)_DIR)/stamps/gds
	$$(call run_stage,$(2),gds,KLAYOUT=$(KLAYOUT) sh flow/lib/stream.sh)
endef

$(eval $(call back_flow,quad,l1d_quad))
