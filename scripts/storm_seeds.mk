# ============================================================================
# storm_seeds.mk : storm figure of the workload over many seeds
# ============================================================================

ifeq ($(origin compile_rtl),undefined)
include tools/tools.mk
endif

STORM_BUILD   ?= build/storm_seeds
STORM_SEEDS   ?= $(shell seq 1 24)
STORM_GOAL    ?= 5.0
STORM_JOBS    ?= 4
STORM_LIMIT_S ?= 600
STORM_MODELS  := sim/asap7_cells.v sim/fakeram_256x64.v sim/fakeram7_64x256.v
STORM_BINARY  := $(STORM_BUILD)/obj/pleat_sf_tb

.PHONY: storm-seeds

# Each run is single-threaded, so the build takes as many threads as the
# runs that go side by side.
storm-seeds: THREADS := $(STORM_JOBS)

storm-seeds:
	rm -rf $(STORM_BUILD) && mkdir -p $(STORM_BUILD)/logs
	python3 scripts/storm_seeds.py files designs/pleat_sf.json $(STORM_MODELS) > $(STORM_BUILD)/bench.f

# one build of the bench
	$(call compile_rtl,$(STORM_BUILD)/bench.f,pleat_sf_tb,$(STORM_BUILD)/obj,$(STORM_BUILD)/build.log) || \
	    { tail -n 20 $(STORM_BUILD)/build.log; exit 1; }

# every seed, its exit code beside its log
	printf '%s\n' $(STORM_SEEDS) | xargs -P $(STORM_JOBS) -I {} bash -c \
	    'timeout $(STORM_LIMIT_S) $(call run_compiled,$(STORM_BINARY),{},+test=workload +seed={},$(STORM_BUILD)/logs/{}.log); \
	    echo $$? > $(STORM_BUILD)/logs/{}.rc' || true

	python3 scripts/storm_seeds.py table --logs $(STORM_BUILD)/logs --goal $(STORM_GOAL) \
	    --out $(STORM_BUILD)/table.txt $(STORM_SEEDS)
