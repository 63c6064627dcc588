TOP_FILES := $(call design_files,design.json)
$(eval $(call block_flow,top,l1d,$(TOP_FILES),l1d_quad))

# Quadrant views for the top, taken from the furthest stage built so far. The
# abstract needs only a floorplan; the timing models need placed cells.
QUAD_VIEWS := $(BUILD)/l1d_quad/views
quad_view_source = $(lastword $(wildcard $(BUILD)/l1d_quad/2_floorplan.odb $(BUILD)/l1d_quad/3_global_place.odb $(BUILD)/l1d_quad/3_place.odb))
quad_timed_source = $(lastword $(wildcard $(BUILD)/l1d_quad/3_global_place.odb $(BUILD)/l1d_quad/3_place.odb))

.PHONY: quad-views quad-abstract quad-models
quad-views: quad-abstract quad-models

quad-abstract: $(BUILD)/l1d_quad/2_floorplan.odb
	$(call run_stage,l1d_quad,abstract,VIEW_SOURCE=$(quad_view_source) VIEW_DIR=$(QUAD_VIEWS) VIEW_CORNER=none \
		$(OPENROAD) -no_init -no_splash -exit flow/l1d/quad_views.tcl)

quad_model = VIEW_SOURCE=$(quad_timed_source) VIEW_DIR=$(QUAD_VIEWS) VIEW_CORNER=$(1) \
	$(OPENROAD) -no_init -no_splash -exit flow/l1d/quad_views.tcl

quad-models: $(BUILD)/l1d_quad/3_global_place.odb
	$(call run_stage,l1d_quad,model_slow,$(call quad_model,slow))
	$(call run_stage,l1d_quad,model_typical,$(call quad_model,typical))
	$(call run_stage,l1d_quad,model_fast,$(call quad_model,fast))

# the top floorplan is sized from the quadrant abstract
$(BUILD)/l1d/stamps/floorplan: $(QUAD_VIEWS)/l1d_quad.lef
$(QUAD_VIEWS)/l1d_quad.lef:
	$(MAKE) quad-abstract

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
