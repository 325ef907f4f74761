# ============================================================================
# Makefile : Pleat-SF build, checks and hand-off views
# ============================================================================

SHELL   := /bin/bash
SIGNOFF ?= signoff
JOBS    ?= 8

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/common/stamp.mk
include flow/slice/slice.mk
include flow/top/top.mk
include flow/top/clock_slew.mk
include flow/top/skew.mk
include flow/top/flat_budgets.mk
include flow/common/handoff.mk
include flow/common/release.mk
include scripts/checks.mk
include scripts/sims.mk
include scripts/storm_seeds.mk
include scripts/bist_ways.mk
include scripts/size.mk
include scripts/integration.mk
include model/model.mk
include tb/proofs/proofs.mk

# ============================================================================
# Top synthesis
# ============================================================================

TOP_PACKAGES := $(SLICE_PACKAGES)
TOP_RTL      := $(TOP_PACKAGES) $(sort $(wildcard rtl/psf_*.sv)) \
                rtl/sf_clock_div.sv rtl/sf_reset_sync.sv rtl/sf_clock_gate.sv rtl/pleat_sf.sv

.PHONY: synth-top

synth-top: $(TOP_BUILD)/synth.v

# The slice's timing view is built in the same run, so it cannot be stamped
# when the Makefile is read, and it counts by its time.
$(TOP_BUILD)/synth.done: $(SLICE_LIB) $(call content_stamp,$(TOP_BUILD)/stamps/synth.md5, \
        $(TOP_RTL) constraints/pleat_sf.func.sdc tools/synth.tcl flow/common/views.tcl)
	mkdir -p $(TOP_BUILD)/synth
	SLICE_LIB=$(SLICE_LIB) $(call synthesize,pleat_sf,$(TOP_BUILD)/synth,constraints/pleat_sf.func.sdc,$(TOP_RTL))
	$(call copy_if_changed,$(TOP_BUILD)/synth/synth.v,$(TOP_BUILD)/synth.v)
	touch $@

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.done ;

include flow/common/equiv.mk

# ============================================================================
# Sign-off command, by group
# ============================================================================

.PHONY: lock bench bench-slice bench-top early

lock:
	$(SIGNOFF) lock

# RTL, testbench, coverage and mutants at both levels; each run has its
# own folder, since a run empties the one it writes.
bench: bench-slice bench-top

bench-slice:
	$(SIGNOFF) run signoff/sf_slice.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/sf_slice.bench

bench-top:
	$(SIGNOFF) run signoff/pleat_sf.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/pleat_sf.bench

early: $(CHECK_SLICE_DEF) $(CHECK_TOP_DEF)
	$(SIGNOFF) run signoff/sf_slice.toml --early $(CHECK_SLICE_DEF) -j $(JOBS) --out build/signoff/sf_slice.early
	$(SIGNOFF) run signoff/pleat_sf.toml --early $(CHECK_TOP_DEF) -j $(JOBS) --out build/signoff/pleat_sf.early


# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: all views checks ci

views: place-slice abstract-slice final-slice place-top final-top

all: views handoff

checks: check-targets-slice check-targets-top check-targets-bad check-vt-slice check-vt-top check-vt-bad \
        check-slack-slice check-slack-top check-slack-bad size-breakdown size-breakdown-bad slice-pins-bad \
        clock-slew-top clock-slew-top-bad

# The checks on the layouts run in one make, because a stage's content
# stamp is taken when make reads this file and a later make would find new
# inputs in the stamps and build the layouts again. The bench groups read
# only the RTL and the testbench; .ci/run starts them beside ci-layout.
CI_LAYOUT := proofs views early checks sims sims-bad equiv-slice equiv-top-stitched equiv-top-stitched-bad \
    equiv-top-routed equiv-top-routed-bad handoff handoff-bad

.PHONY: ci-layout

ci-layout: $(CI_LAYOUT)

ci: bench ci-layout

# ============================================================================
# Pictures for the README
# ============================================================================

.PHONY: pictures

pictures: runs/pleat_sf_placed.png runs/pleat_sf_final.png runs/sf_slice_final.png runs/pleat_sf_layout.png

# The routed top with the slices' contents, from the merged GDS, by the
# layout viewer's Python module.
PYTHON_EXE ?= python3

runs/pleat_sf_layout.png: $(TOP_BUILD)/final.gds flow/top/picture_gds.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/top/picture_gds.py $< $@ 1000

runs/pleat_sf_placed.png: $(TOP_BUILD)/3_4_detail.odb flow/top/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(SLICE_LEF) PICTURE_DEF=$(TOP_BUILD)/3_4_detail.def \
	    PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=1.0 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash flow/top/picture.tcl > $(TOP_BUILD)/readme_picture.log 2>&1

runs/pleat_sf_final.png: $(TOP_BUILD)/final.odb flow/top/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(SLICE_LEF) PICTURE_DEF=$(TOP_BUILD)/final.def \
	    PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=1.0 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_splash flow/top/picture.tcl > $(TOP_BUILD)/readme_final_picture.log 2>&1

runs/sf_slice_final.png: $(SLICE_BUILD)/final.odb flow/slice/picture.tcl
	PICTURE_DEF=$(SLICE_BUILD)/final.def PICTURE_PNG=$@ PICTURE_WIRES=1 PICTURE_WIDTH=480 \
	    $(call draw,flow/slice/picture.tcl,$(SLICE_BUILD)/readme_picture.log)
