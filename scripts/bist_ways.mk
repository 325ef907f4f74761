# ============================================================================
# bist_ways.mk : march fail map at 6, 12 and 16 ways
# ============================================================================

ifeq ($(origin compile_rtl),undefined)
include tools/tools.mk
endif

BIST_WAYS_BUILD   ?= build/bist_ways
BIST_WAYS         ?= 6 12 16
BIST_WAYS_LIMIT_S ?= 600
BIST_WAYS_TARGETS := $(addprefix bist-ways-,$(BIST_WAYS))

# SRAMs that fail the march, as SLICE:SRAM with the acknowledgment SRAM at
# SRAM = WAYS. The last six SRAMs of slice 5 end the fail map.
BIST_FAILS_6  := 0:3 2:6 5:1-6
BIST_FAILS_12 := 0:3 2:12 5:7-12
BIST_FAILS_16 := 0:3 2:16 5:11-16

.PHONY: bist-ways $(BIST_WAYS_TARGETS)

bist-ways: $(BIST_WAYS_TARGETS)

# Each way count builds the bench from its own copy of the RTL, with WAYS
# set in sf_pkg, and from SRAM models whose read bit 17 is stuck at 1 in the
# SRAMs of its list.
$(BIST_WAYS_TARGETS): bist-ways-%:
	rm -rf $(BIST_WAYS_BUILD)/$* && mkdir -p $(BIST_WAYS_BUILD)/$*
	cp -r rtl $(BIST_WAYS_BUILD)/$*/rtl
	sed -i 's/^\(  localparam int WAYS *= *\)[0-9]*;/\1$*;/' $(BIST_WAYS_BUILD)/$*/rtl/sf_pkg.sv
	grep -q '^  localparam int WAYS *= *$*;' $(BIST_WAYS_BUILD)/$*/rtl/sf_pkg.sv
	python3 scripts/march_fails.py models $(BIST_WAYS_BUILD)/$*/sim sim/fakeram_256x64.v sim/fakeram7_64x256.v
	python3 scripts/storm_seeds.py files designs/pleat_sf.json sim/asap7_cells.v \
	    $(BIST_WAYS_BUILD)/$*/sim/fakeram_256x64.v $(BIST_WAYS_BUILD)/$*/sim/fakeram7_64x256.v | \
	    sed 's|^rtl/|$(BIST_WAYS_BUILD)/$*/rtl/|' > $(BIST_WAYS_BUILD)/$*/bench.f
	$(call compile_rtl,$(BIST_WAYS_BUILD)/$*/bench.f,pleat_sf_tb,$(BIST_WAYS_BUILD)/$*/obj,$(BIST_WAYS_BUILD)/$*/build.log) || \
	    { tail -n 20 $(BIST_WAYS_BUILD)/$*/build.log; exit 1; }

# the march with the expected fail map, which the bench compares with BIST_FAIL0 to BIST_FAIL3
	fails=$$(python3 scripts/march_fails.py map $* $(BIST_FAILS_$*)) && echo "fail map at $* ways: $$fails" && \
	timeout $(BIST_WAYS_LIMIT_S) $(call run_compiled,$(BIST_WAYS_BUILD)/$*/obj/pleat_sf_tb,1,+test=bist +march_fails=$$fails,$(BIST_WAYS_BUILD)/$*/bist.log); \
	status=$$?; grep -E '^BENCH (PASS|FAIL)' $(BIST_WAYS_BUILD)/$*/bist.log; \
	test $$status -eq 0 && grep -q '^BENCH PASS' $(BIST_WAYS_BUILD)/$*/bist.log && ! grep -q '^BENCH FAIL' $(BIST_WAYS_BUILD)/$*/bist.log
