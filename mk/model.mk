MODEL_BUILD := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
RUMUR ?= rumur

# runs that must pass: name, model, constant overrides
MODEL_PASS := links_gather1 links_gather2 pipeline_two_sets pipeline_one_set

links_gather1_MODEL := links
links_gather2_MODEL := links
links_gather2_SET := GATHER_ENTRIES=2
pipeline_two_sets_MODEL := pipeline
pipeline_one_set_MODEL := pipeline
pipeline_one_set_SET := SETS=1 HELD_LIMIT=2 MASK_EVENTS=false

# runs with an earlier draft of a rule, which must fail with the given message
MODEL_FAIL := links_reset_clears_poison pipeline_mask_at_once pipeline_guard_every_set

links_reset_clears_poison_MODEL := links
links_reset_clears_poison_SET := RESET_POISONS_NEXT_FILL=false
links_reset_clears_poison_EXPECT := stale fill installed valid
pipeline_mask_at_once_MODEL := pipeline
pipeline_mask_at_once_SET := MASK_AT_WALK=false
pipeline_mask_at_once_EXPECT := load hit returns a stale byte
pipeline_guard_every_set_MODEL := pipeline
pipeline_guard_every_set_SET := GUARD_FILL_SET_ONLY=false
pipeline_guard_every_set_EXPECT := load hit returns a stale byte

.PHONY: model model-tool
model: $(foreach run,$(MODEL_PASS) $(MODEL_FAIL),$(MODEL_BUILD)/$(run).done)
	@echo "model: $(words $(MODEL_PASS)) runs passed, $(words $(MODEL_FAIL)) draft rules rejected"

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the rumur package (apt-get install rumur)"; exit 1; }
	@command -v gcc >/dev/null || { echo "model: gcc not found"; exit 1; }

# generate, compile and run one configuration
define model_build
$(MODEL_BUILD)/$(1).m: model/protocol/$($(1)_MODEL).m | model-tool
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(foreach pair,$($(1)_SET),-e 's/^  $(word 1,$(subst =, ,$(pair))): .*;/  $(word 1,$(subst =, ,$(pair))): $(word 2,$(subst =, ,$(pair)));/') $$< > $$@.tmp
	@$(foreach pair,$($(1)_SET),grep -q '^  $(word 1,$(subst =, ,$(pair))): $(word 2,$(subst =, ,$(pair)));' $$@.tmp &&) mv $$@.tmp $$@

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --set-capacity 1000000000 --output $$@.c $$<
	gcc -O2 -mcx16 -o $$@ $$@.c -lpthread
endef

define model_pass
$(MODEL_BUILD)/$(1).done: $(MODEL_BUILD)/$(1)
	@rm -f $$@
	@status=0; timeout $(MODEL_SECONDS) $$< > $$<.log 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 124 ]; then echo "model: $(1) ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $$<.log || ! grep -q '^	*[1-9][0-9]* states,' $$<.log; then \
	  echo "model: $(1) failed, see $$<.log"; sed -n '/error trace for/,+3p' $$<.log; exit 1; fi
	@echo "model: $(1) passed, $$$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$<.log)"
	@touch $$@
endef

define model_fail
$(MODEL_BUILD)/$(1).done: $(MODEL_BUILD)/$(1)
	@rm -f $$@
	@status=0; timeout $(MODEL_SECONDS) $$< > $$<.log 2>&1 || status=$$$$?; \
	if [ $$$$status -eq 124 ]; then echo "model: $(1) ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$$$status -eq 0 ] || ! grep -q '$($(1)_EXPECT)' $$<.log; then \
	  echo "model: $(1) should have failed with '$($(1)_EXPECT)', see $$<.log"; exit 1; fi
	@echo "model: $(1) rejected as expected ($($(1)_EXPECT))"
	@touch $$@
endef

$(foreach run,$(MODEL_PASS) $(MODEL_FAIL),$(eval $(call model_build,$(run))))
$(foreach run,$(MODEL_PASS),$(eval $(call model_pass,$(run))))
$(foreach run,$(MODEL_FAIL),$(eval $(call model_fail,$(run))))
