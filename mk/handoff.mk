# slews at the quadrant's ports from the routed top, read by the quadrant's
# next timing models
CONTEXT_TOP_NETLIST ?= $(BUILD)/l1d/6_final.v
CONTEXT_TOP_SPEF ?= $(BUILD)/l1d/6_final.spef
CONTEXT_DIR := $(BUILD)/l1d_quad/views

.PHONY: quad-context
quad-context:
	@mkdir -p $(CONTEXT_DIR) $(BUILD)/l1d_quad/logs
	@for pair in SS:slow TT:typical FF:fast; do \
	  corner=$${pair%%:*}; role=$${pair#*:}; \
	  CONTEXT_CORNER=$$corner CONTEXT_FILE=$(CONTEXT_DIR)/l1d_quad_context_$$role.tcl \
	  CONTEXT_MODEL=$(CONTEXT_DIR)/l1d_quad_$$role.lib CONTEXT_NETLIST=$(CONTEXT_TOP_NETLIST) \
	  CONTEXT_SPEF=$(CONTEXT_TOP_SPEF) FLOW_HOME=$(FLOW_HOME) \
	    sta -no_init -no_splash -exit scripts/port_context.tcl > $(BUILD)/l1d_quad/logs/context_$$role.log 2>&1 \
	    || { tail -n 20 $(BUILD)/l1d_quad/logs/context_$$role.log; exit 1; }; \
	  tail -n 1 $(BUILD)/l1d_quad/logs/context_$$role.log; \
	done
	@# the views stamp does not see the context, so the next quad-views writes the models again
	@rm -f $(BUILD)/l1d_quad/stamps/views
