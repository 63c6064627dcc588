TOP_FILES := $(call design_files,design.json)
$(eval $(call block_flow,top,l1d,$(TOP_FILES),l1d_quad))

# the top is floorplanned from the abstract and timed with the models
$(BUILD)/l1d/stamps/floorplan: $(QUAD_VIEWS)/l1d_quad.lef $(QUAD_MODELS)

# bump feed points for the top's sign-off, from the M9 straps of the grid
.PHONY: top-bumps
top-bumps: $(BUILD)/l1d/2_floorplan.odb
	$(call run_stage,l1d,bumps,BUMP_SOURCE=$< BUMP_FILE=flow/l1d/power_sources.toml \
		$(OPENROAD) -no_init -no_splash -exit flow/l1d/bumps.tcl)

# picture of the placed top for the documents
.PHONY: top-image
top-image: $(BUILD)/l1d/3_place.odb
	$(call run_stage,l1d,image,QT_QPA_PLATFORM=offscreen IMAGE_SOURCE=$< IMAGE_FILE=$(CURDIR)/doc/images/l1d_place.png \
		$(OPENROAD) -no_init -no_splash -gui -exit flow/l1d/place_image.tcl)

# global route of the placed top, overflow by layer and region
.PHONY: top-route-trial
top-route-trial: $(BUILD)/l1d/3_place.odb
	$(call run_stage,l1d,route_trial,$(OPENROAD) -no_init -no_splash -exit flow/l1d/route_trial.tcl)
	@cat $(BUILD)/l1d/reports/route_trial_regions.txt

# Stages after placement. The top builds its clock trunk in a stage of its
# own, and its GDS takes in the quadrant's. The stream settings are private,
# so that a quadrant stream run on the way does not inherit them.
l1d_CTS_SCRIPT := flow/l1d/cts.tcl
$(eval $(call back_flow,top,l1d))

$(BUILD)/l1d/6_final.gds: private export STREAM_LEFS = $(QUAD_VIEWS)/l1d_quad.lef
$(BUILD)/l1d/6_final.gds: private export STREAM_GDS = $(BUILD)/l1d_quad/6_final.gds
$(BUILD)/l1d/stamps/quad_gds: FORCE $(BUILD)/l1d_quad/6_final.gds
	$(call stamp,$(BUILD)/l1d_quad/6_final.gds $(QUAD_VIEWS)/l1d_quad.lef)
$(BUILD)/l1d/6_final.gds: $(BUILD)/l1d/stamps/quad_gds

# picture of the routed top for the documents
.PHONY: top-route-image
top-route-image: $(BUILD)/l1d/6_final.odb
	$(call run_stage,l1d,route_image,QT_QPA_PLATFORM=offscreen IMAGE_SOURCE=$< \
		IMAGE_FILE=$(CURDIR)/doc/images/l1d_route.png $(OPENROAD) -no_init -no_splash -gui -exit flow/lib/route_image.tcl)

# picture of the routed top with the quadrants and their srams outlined, for the readme
.PHONY: top-macro-image
top-macro-image: $(BUILD)/l1d/6_final.def $(BUILD)/l1d_quad/6_final.def $(QUAD_VIEWS)/l1d_quad.lef scripts/macro_image.py
	@mkdir -p doc/images
	klayout -zz -rd top_def=$(BUILD)/l1d/6_final.def -rd quad_def=$(BUILD)/l1d_quad/6_final.def \
		-rd quad_lef=$(abspath $(QUAD_VIEWS)/l1d_quad.lef) -rd image_file=doc/images/l1d_macros.png -rd width=600 \
		-r scripts/macro_image.py
