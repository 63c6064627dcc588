TOP_FILES := $(call design_files,design.json)
$(eval $(call block_flow,top,l1d,$(TOP_FILES),l1d_quad))

# Quadrant views for the top: the abstract from the floorplan, which fixes the
# pins and the outline, and one timing model a corner from the placed block.
QUAD_VIEWS := $(BUILD)/l1d_quad/views
QUAD_MODELS := $(QUAD_VIEWS)/l1d_quad_slow.lib $(QUAD_VIEWS)/l1d_quad_typical.lib $(QUAD_VIEWS)/l1d_quad_fast.lib

.PHONY: quad-views quad-abstract quad-models
quad-views: quad-abstract quad-models
quad-abstract: $(QUAD_VIEWS)/l1d_quad.lef
quad-models: $(QUAD_MODELS)

$(BUILD)/l1d_quad/stamps/abstract: FORCE $(BUILD)/l1d_quad/2_floorplan.odb
	$(call stamp,$(BUILD)/l1d_quad/2_floorplan.odb flow/l1d/quad_views.tcl flow/lib/kit.tcl)
$(QUAD_VIEWS)/l1d_quad.lef: $(BUILD)/l1d_quad/stamps/abstract
	$(call run_stage,l1d_quad,abstract,VIEW_SOURCE=$(BUILD)/l1d_quad/2_floorplan.odb VIEW_DIR=$(QUAD_VIEWS) \
		VIEW_CORNER=none $(OPENROAD) -no_init -no_splash -exit flow/l1d/quad_views.tcl)

$(BUILD)/l1d_quad/stamps/models: FORCE $(BUILD)/l1d_quad/3_place.odb
	$(call stamp,$(BUILD)/l1d_quad/3_place.odb flow/l1d/quad_views.tcl flow/lib/kit.tcl $(l1d_quad_SETUP))
$(QUAD_VIEWS)/l1d_quad_%.lib: $(BUILD)/l1d_quad/stamps/models
	$(call run_stage,l1d_quad,model_$*,VIEW_SOURCE=$(BUILD)/l1d_quad/3_place.odb VIEW_DIR=$(QUAD_VIEWS) \
		VIEW_CORNER=$* $(OPENROAD) -no_init -no_splash -exit flow/l1d/quad_views.tcl)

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
