# -----------------------------------------------------------------------------
# model.mk  Protocol model checks for the bank
# -----------------------------------------------------------------------------

MODEL_SOURCE   := model
MODEL_BUILD    := build/model
MODEL_NAMES    := gcv_messages gcv_pipeline
MODEL_THREADS  ?= 8
MODEL_SECONDS  ?= 300

RUMUR          ?= rumur
MODEL_CC       ?= cc
MODEL_CFLAGS   := -std=c11 -O2 -mcx16
MODEL_LDLIBS   := -lpthread

# -----------------------------------------------------------------------------
# Checker generation and build
# -----------------------------------------------------------------------------

.PHONY: model model-tool

model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).log)

model-tool:
	@command -v $(RUMUR) >/dev/null || apt-get install -y rumur
	@command -v $(RUMUR) >/dev/null

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tool
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< $(MODEL_LDLIBS)

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# The checker's exit code is not trusted alone: the log must also report a
# clean finish, so a crash or a timeout fails the target.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	@rm -f $@
	timeout $(MODEL_SECONDS) ./$< > $@.run 2>&1
	@grep -q 'No error found' $@.run
	@grep -E 'states, .* rules fired' $@.run
	@mv $@.run $@

.SECONDARY: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).c $(MODEL_BUILD)/$(name).checker)
