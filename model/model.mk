# ============================================================================
# model.mk : build and run the protocol models
# ============================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_LIMIT_S ?= 300

MODELS := sf_messages sf_pipeline

.PHONY: model model-variants

# keep the generated C and the verifiers for reruns
.SECONDARY:

# ---------------------------------------------------------------- models
# The verifier exits non-zero on a violated property, a missed cover or a time-out.
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS)))

# rumur comes from the distribution, so a new machine gets it here
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	rumur --deadlock-detection off --threads $(MODEL_THREADS) $< --output $@

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_LIMIT_S) $< > $@.partial 2>&1 || { tail -40 $@.partial; exit 1; }
	grep -q "No error found" $@.partial
	mv $@.partial $@
	grep -E "states, .* rules fired" $@

# ---------------------------------------------------------------- variants that must fail
model-variants:
	MODEL_THREADS=$(MODEL_THREADS) $(MODEL_DIR)/run_variants.sh $(MODEL_BUILD)/variants
