# ============================================================================
# handoff.mk : views of both levels for chip integration
# ============================================================================

include flow/common/stamp.mk

HANDOFF         := build/handoff
HANDOFF_SLICE   := $(HANDOFF)/sf_slice
HANDOFF_TOP     := $(HANDOFF)/pleat_sf
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

CHECK_VIEW  = python3 scripts/check_handoff.py
CHECK_STAMP    = $(call content_stamp,$(HANDOFF)/stamps/check.md5,scripts/check_handoff.py)

SLICE_LAYERS := M1 M2 M3 M4 M5 M6
TOP_LAYERS   := M1 M2 M3 M4 M5 M6 M7

# The kit ships no GDS for either SRAM, so their cells are empty in both
# merged GDS files.
SRAM_CELLS := fakeram*

HANDOFF_SLICE_VIEWS := $(addprefix $(HANDOFF_SLICE)/sf_slice, .gds .lef .v \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

HANDOFF_TOP_VIEWS := $(addprefix $(HANDOFF_TOP)/pleat_sf, .gds .lef .v _bumps.txt \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

.PHONY: handoff handoff-slice handoff-top handoff-bad

handoff: handoff-slice handoff-top

handoff-slice: $(HANDOFF_SLICE_VIEWS)

handoff-top: $(HANDOFF_TOP_VIEWS)

$(HANDOFF_SLICE) $(HANDOFF_TOP):
	mkdir -p $@

# ============================================================================
# Top abstract and timing views
# ============================================================================

$(TOP_BUILD)/pleat_sf.lef: $(TOP_BUILD)/final.odb $(call content_stamp,$(TOP_BUILD)/stamps/lef.md5, \
        $(TOP_COMMON) $(TOP_FLOW)/abstract.tcl $(BUMP_MAP))
	$(call top_run,$(TOP_FLOW)/abstract.tcl,abstract_lef,ABSTRACT_CORNER=lef)

# One session for each corner: with several corners loaded, the fast view
# took the slow clock-to-output, which hides hold at the next level.
$(TOP_BUILD)/pleat_sf_%.lib: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(SLICE_BUILD)/sf_slice_%.lib \
        $(call content_stamp,$(TOP_BUILD)/stamps/abstract.md5,$(TOP_COMMON) $(TOP_FLOW)/abstract.tcl $(TOP_SDC))
	$(call top_run,$(TOP_FLOW)/abstract.tcl,abstract_$*,ABSTRACT_CORNER=$*)

# ============================================================================
# Views checked, then copied
# ============================================================================

# ---------------------------------------------------------------- GDS
# The end rows' rails and wells reach 23 nm past the slice outline, and a
# pin label 46 nm.
$(HANDOFF_SLICE)/sf_slice.gds: $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/final.def $(CHECK_STAMP) | $(HANDOFF_SLICE)
	$(CHECK_VIEW) gds $< --top sf_slice --def $(SLICE_BUILD)/final.def --empty '$(SRAM_CELLS)' --overhang 0.05
	cp -f $< $@

$(HANDOFF_TOP)/pleat_sf.gds: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def $(CHECK_STAMP) | $(HANDOFF_TOP)
	$(CHECK_VIEW) gds $< --top pleat_sf --def $(TOP_BUILD)/final.def --empty '$(SRAM_CELLS)' --block sf_slice=6
	cp -f $< $@

# ---------------------------------------------------------------- LEF
$(HANDOFF_SLICE)/sf_slice.lef: $(SLICE_BUILD)/sf_slice.lef $(SLICE_BUILD)/final.def $(CHECK_STAMP) | $(HANDOFF_SLICE)
	$(CHECK_VIEW) lef $< --top sf_slice --def $(SLICE_BUILD)/final.def --layers $(SLICE_LAYERS) --supply-layer M6
	cp -f $< $@

$(HANDOFF_TOP)/pleat_sf.lef: $(TOP_BUILD)/pleat_sf.lef $(TOP_BUILD)/final.def $(BUMP_MAP) $(CHECK_STAMP) | $(HANDOFF_TOP)
	$(CHECK_VIEW) lef $< --top pleat_sf --def $(TOP_BUILD)/final.def --layers $(TOP_LAYERS) \
	    --power-layers M8 M9 --supply-layer M9 --bumps $(BUMP_MAP)
	cp -f $< $@

# ---------------------------------------------------------------- Liberty
# The corners are checked together, since the clock-to-output must fall
# from SS to FF. scan_en and test_mode are held by the functional mode.
SLICE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_BUILD)/sf_slice_$(corner).lib)
TOP_LIBS   := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_BUILD)/pleat_sf_$(corner).lib)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/sf_slice_$(corner).lib) &: $(SLICE_LIBS) \
        $(SLICE_BUILD)/final.v $(CHECK_STAMP) | $(HANDOFF_SLICE)
	$(CHECK_VIEW) liberty $(SLICE_LIBS) --netlist $(SLICE_BUILD)/final.v --top sf_slice --clock clk --held scan_en
	cp -f $(SLICE_LIBS) $(HANDOFF_SLICE)/

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/pleat_sf_$(corner).lib) &: $(TOP_LIBS) \
        $(TOP_BUILD)/final.v $(CHECK_STAMP) | $(HANDOFF_TOP)
	$(CHECK_VIEW) liberty $(TOP_LIBS) --netlist $(TOP_BUILD)/final.v --top pleat_sf --clock clk \
	    --held scan_en test_mode
	cp -f $(TOP_LIBS) $(HANDOFF_TOP)/

# ---------------------------------------------------------------- netlist
$(HANDOFF_SLICE)/sf_slice.v: $(SLICE_BUILD)/final.v $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.gds $(CHECK_STAMP) \
        | $(HANDOFF_SLICE)
	$(CHECK_VIEW) netlist $< --top sf_slice --def $(SLICE_BUILD)/final.def --gds $(SLICE_BUILD)/final.gds
	cp -f $< $@

$(HANDOFF_TOP)/pleat_sf.v: $(TOP_BUILD)/final.v $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(CHECK_STAMP) \
        | $(HANDOFF_TOP)
	$(CHECK_VIEW) netlist $< --top pleat_sf --def $(TOP_BUILD)/final.def --gds $(TOP_BUILD)/final.gds
	cp -f $< $@

# ---------------------------------------------------------------- SPEF
# The kit has one set of extraction rules, so every corner's SPEF is the
# same extraction: the router's of the routed slice, which the slice's
# timing views read, and OpenROAD's of the top's final DEF, as sign-off
# extracts it.
$(HANDOFF_SLICE)/sf_slice_%.spef: $(SLICE_BUILD)/final.spef $(SLICE_BUILD)/final.v $(CHECK_STAMP) | $(HANDOFF_SLICE)
	$(CHECK_VIEW) spef $< --netlist $(SLICE_BUILD)/final.v --top sf_slice
	cp -f $< $@

$(HANDOFF_TOP)/pleat_sf_%.spef: $(TOP_BUILD)/final.spef $(TOP_BUILD)/final.v $(CHECK_STAMP) | $(HANDOFF_TOP)
	$(CHECK_VIEW) spef $< --netlist $(TOP_BUILD)/final.v --top pleat_sf
	cp -f $< $@

# ---------------------------------------------------------------- SDC
# Each mode's SDC is read on the final netlist at SS, the top's with the
# slice's own view.
SDC_CHECK_STAMP = $(call content_stamp,$(HANDOFF)/stamps/check_sdc.md5,scripts/check_sdc.tcl flow/common/views.tcl)

STA ?= sta

# $(call check_sdc,TOP,NETLIST,BLOCK_LIBS,SDC,LOG)
check_sdc = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_TOP=$(1) CHECK_NETLIST=$(2) CHECK_BLOCK_LIBS="$(3)" CHECK_SDC=$(4) \
    $(STA) -no_splash -threads 1 -exit scripts/check_sdc.tcl > $(5) 2>&1; \
    $(CHECK_VIEW) sdc $(5)

$(HANDOFF_SLICE)/sf_slice.%.sdc: constraints/sf_slice.%.sdc $(SLICE_BUILD)/final.v $(CHECK_STAMP) $(SDC_CHECK_STAMP) \
        | $(HANDOFF_SLICE)
	$(call check_sdc,sf_slice,$(SLICE_BUILD)/final.v,,$<,$(HANDOFF_SLICE)/check_$*_sdc.log)
	cp -f $< $@

$(HANDOFF_TOP)/pleat_sf.%.sdc: constraints/pleat_sf.%.sdc $(TOP_BUILD)/final.v $(SLICE_LIB) $(CHECK_STAMP) \
        $(SDC_CHECK_STAMP) | $(HANDOFF_TOP)
	$(call check_sdc,pleat_sf,$(TOP_BUILD)/final.v,$(SLICE_LIB),$<,$(HANDOFF_TOP)/check_$*_sdc.log)
	cp -f $< $@

# ---------------------------------------------------------------- bump map
$(HANDOFF_TOP)/pleat_sf_bumps.txt: $(BUMP_MAP) $(TOP_BUILD)/final.def $(CHECK_STAMP) | $(HANDOFF_TOP)
	$(CHECK_VIEW) bumps $< --def $(TOP_BUILD)/final.def
	cp -f $< $@

# ============================================================================
# Checks on bad views
# ============================================================================

# Each check must fail on a copy with known faults and report every line of
# the expected list. The top's LEF and the slice's other views serve as the
# sources.
HANDOFF_BAD := $(HANDOFF)/bad

handoff-bad: $(TOP_BUILD)/pleat_sf.lef $(TOP_BUILD)/final.def $(SLICE_LIBS) $(SLICE_BUILD)/final.spef \
        $(SLICE_BUILD)/final.v $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.gds $(BUMP_MAP) $(SLICE_SDC_FUNC)
	python3 tests/cases/make_bad_views.py --out $(HANDOFF_BAD) --lef $(TOP_BUILD)/pleat_sf.lef --libs $(SLICE_LIBS) \
	    --spef $(SLICE_BUILD)/final.spef --netlist $(SLICE_BUILD)/final.v --gds $(SLICE_BUILD)/final.gds \
	    --bumps $(BUMP_MAP) --sdc $(SLICE_SDC_FUNC)
	! $(CHECK_VIEW) lef $(HANDOFF_BAD)/pleat_sf.lef --top pleat_sf --def $(TOP_BUILD)/final.def --layers $(TOP_LAYERS) \
	    --power-layers M8 M9 --supply-layer M9 --bumps $(BUMP_MAP) > $(HANDOFF_BAD)/checks.log
	! $(CHECK_VIEW) liberty $(addprefix $(HANDOFF_BAD)/sf_slice_,ss.lib tt.lib ff.lib) --netlist $(SLICE_BUILD)/final.v \
	    --top sf_slice --clock clk --held scan_en >> $(HANDOFF_BAD)/checks.log
	! $(CHECK_VIEW) spef $(HANDOFF_BAD)/sf_slice.spef --netlist $(SLICE_BUILD)/final.v --top sf_slice >> $(HANDOFF_BAD)/checks.log
	! $(CHECK_VIEW) netlist $(HANDOFF_BAD)/sf_slice.v --top sf_slice --def $(SLICE_BUILD)/final.def \
	    --gds $(SLICE_BUILD)/final.gds >> $(HANDOFF_BAD)/checks.log
	! $(CHECK_VIEW) gds $(HANDOFF_BAD)/sf_slice.gds --top sf_slice --def $(SLICE_BUILD)/final.def --empty '$(SRAM_CELLS)' \
	    --overhang 0.05 >> $(HANDOFF_BAD)/checks.log
	! $(CHECK_VIEW) bumps $(HANDOFF_BAD)/pleat_sf_bumps.txt --def $(TOP_BUILD)/final.def >> $(HANDOFF_BAD)/checks.log
	! ($(call check_sdc,sf_slice,$(SLICE_BUILD)/final.v,,$(HANDOFF_BAD)/sf_slice.func.sdc,$(HANDOFF_BAD)/check_sdc.log)) \
	    >> $(HANDOFF_BAD)/checks.log
	@$(call expect_lines,tests/cases/handoff_bad.expected,$(HANDOFF_BAD)/checks.log)
	@echo "handoff-bad: every check fails on its bad view with the expected misses"
