# ============================================================================
# slice.mk : sf_slice flow from synthesis to GDS and abstract
# ============================================================================

include tools/tools.mk
include flow/common/stamp.mk

SLICE_BUILD     := build/sf_slice
SLICE_FLOW      := flow/slice
SLICE_SDC_FUNC  := constraints/sf_slice.func.sdc
SLICE_SDC_SHIFT := constraints/sf_slice.shift.sdc

# Packages first, sf_pkg ahead of the others, then every slice unit. The
# top's own units start with psf_, and the top's wrappers among the sf_
# files are parsed but not built.
SLICE_PACKAGES := rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(sort $(wildcard rtl/sf_*_pkg.sv)))
SLICE_RTL      := $(SLICE_PACKAGES) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/sf_*.sv)))

SLICE_COMMON := flow/common/views.tcl flow/common/scan.tcl $(SLICE_FLOW)/setup.tcl

# clock tree bounds, ps
SLICE_MAX_SKEW      := 30
SLICE_MAX_SINK_SLEW := 60

export SLICE_BUILD SLICE_SDC_FUNC SLICE_SDC_SHIFT

# $(call slice_run,SCRIPT,LOG): one stage in a session of its own. A stage
# can fail after it has saved its database, so a failed session removes its
# target and the DEF beside it, and the next make runs the stage again.
slice_run = $(call lay_out,$(1),$(2)) || { rm -f $@ $(@:.odb=.def); exit 1; }

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice eco-slice final-slice abstract-slice

synth-slice:     $(SLICE_BUILD)/synth.v
floorplan-slice: $(SLICE_BUILD)/pdn.odb
place-slice:     $(SLICE_BUILD)/placed.odb $(SLICE_BUILD)/placed_func.rpt \
                 $(SLICE_BUILD)/placed_shift.rpt $(SLICE_BUILD)/placed.png
cts-slice:       $(SLICE_BUILD)/cts.odb $(SLICE_BUILD)/cts_func.rpt $(SLICE_BUILD)/cts_func_ff.rpt
route-slice:     $(SLICE_BUILD)/routed.odb
eco-slice:       $(SLICE_BUILD)/eco.odb
final-slice:     $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/final.png \
                 $(SLICE_BUILD)/final_func.rpt $(SLICE_BUILD)/final_func_ff.rpt \
                 $(SLICE_BUILD)/final_shift.rpt $(SLICE_BUILD)/final_shift_ff.rpt
abstract-slice:  $(SLICE_BUILD)/sf_slice.lef $(SLICE_BUILD)/sf_slice_ss.lib \
                 $(SLICE_BUILD)/sf_slice_ff.lib $(SLICE_BUILD)/sf_slice_tt.lib

# ---------------------------------------------------------------- synthesis
# The netlist keeps its time when a run gives the same one, so that layout
# stages do not redo.
$(SLICE_BUILD)/synth.done: $(call content_stamp,$(SLICE_BUILD)/stamps/synth.md5, \
        $(SLICE_RTL) $(SLICE_SDC_FUNC) tools/synth.tcl flow/common/views.tcl)
	mkdir -p $(SLICE_BUILD)/synth
	$(call synthesize,sf_slice,$(SLICE_BUILD)/synth,$(SLICE_SDC_FUNC),$(SLICE_RTL))
	$(call copy_if_changed,$(SLICE_BUILD)/synth/synth.v,$(SLICE_BUILD)/synth.v)
	touch $@

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.done ;

# ---------------------------------------------------------------- floorplan, scan swap, taps and grid
$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/synth.v $(call content_stamp,$(SLICE_BUILD)/stamps/floorplan.md5, \
        $(SLICE_FLOW)/floorplan.tcl $(SLICE_COMMON) $(SLICE_SDC_FUNC))
	$(call slice_run,$(SLICE_FLOW)/floorplan.tcl,$(SLICE_BUILD)/floorplan.log)

$(SLICE_BUILD)/pdn.odb: $(SLICE_BUILD)/floorplan.odb $(call content_stamp,$(SLICE_BUILD)/stamps/pdn.md5, \
        $(SLICE_FLOW)/pdn.tcl $(SLICE_FLOW)/pins.txt $(SLICE_COMMON))
	$(call slice_run,$(SLICE_FLOW)/pdn.tcl,$(SLICE_BUILD)/pdn.log)

# ---------------------------------------------------------------- placement and its reports
$(SLICE_BUILD)/placed.odb: $(SLICE_BUILD)/pdn.odb $(call content_stamp,$(SLICE_BUILD)/stamps/place.md5, \
        $(SLICE_FLOW)/place.tcl $(SLICE_COMMON) $(SLICE_SDC_FUNC))
	$(call slice_run,$(SLICE_FLOW)/place.tcl,$(SLICE_BUILD)/place.log)

$(SLICE_BUILD)/placed_%.rpt: $(SLICE_BUILD)/placed.odb $(call content_stamp,$(SLICE_BUILD)/stamps/report.md5, \
        $(SLICE_FLOW)/report.tcl $(SLICE_COMMON) $(SLICE_SDC_FUNC) $(SLICE_SDC_SHIFT))
	REPORT_STAGE=placed REPORT_MODE=$* $(call slice_run,$(SLICE_FLOW)/report.tcl,$(SLICE_BUILD)/report_$*.log)

$(SLICE_BUILD)/placed.png: $(SLICE_BUILD)/placed.odb $(call content_stamp,$(SLICE_BUILD)/stamps/picture.md5, \
        $(SLICE_FLOW)/picture.tcl flow/common/views.tcl)
	PICTURE_DEF=$(SLICE_BUILD)/placed.def PICTURE_PNG=$@ \
	    $(call draw,$(SLICE_FLOW)/picture.tcl,$(SLICE_BUILD)/picture.log)

# ---------------------------------------------------------------- clock tree and its reports
# The tree bounds are set in this file, which the stamp therefore covers.
$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/placed.odb $(call content_stamp,$(SLICE_BUILD)/stamps/cts.md5, \
        $(SLICE_FLOW)/cts.tcl $(SLICE_COMMON) $(SLICE_SDC_FUNC) $(SLICE_FLOW)/slice.mk tools/tools.mk)
	CTS_ARGS="$(call tree_bounds,$(SLICE_MAX_SKEW),$(SLICE_MAX_SINK_SLEW))" \
	    $(call slice_run,$(SLICE_FLOW)/cts.tcl,$(SLICE_BUILD)/cts.log)

$(SLICE_BUILD)/cts_func.rpt: $(SLICE_BUILD)/cts.odb $(call content_stamp,$(SLICE_BUILD)/stamps/cts_report.md5, \
        $(SLICE_FLOW)/report.tcl $(SLICE_COMMON) $(SLICE_SDC_FUNC))
	REPORT_STAGE=cts REPORT_MODE=func $(call slice_run,$(SLICE_FLOW)/report.tcl,$(SLICE_BUILD)/report_cts_func.log)

$(SLICE_BUILD)/cts_func_ff.rpt: $(SLICE_BUILD)/cts.odb $(call content_stamp,$(SLICE_BUILD)/stamps/cts_report.md5, \
        $(SLICE_FLOW)/report.tcl $(SLICE_COMMON) $(SLICE_SDC_FUNC))
	REPORT_STAGE=cts REPORT_MODE=func REPORT_CORNER=ff \
	    $(call slice_run,$(SLICE_FLOW)/report.tcl,$(SLICE_BUILD)/report_cts_func_ff.log)

# ---------------------------------------------------------------- global and detailed route
# grouted.odb is left on the way, after the repair on the global routes.
$(SLICE_BUILD)/routed.odb: $(SLICE_BUILD)/cts.odb $(call content_stamp,$(SLICE_BUILD)/stamps/route.md5, \
        $(SLICE_FLOW)/route.tcl $(SLICE_COMMON) $(SLICE_SDC_FUNC))
	$(call slice_run,$(SLICE_FLOW)/route.tcl,$(SLICE_BUILD)/route.log)

# ---------------------------------------------------------------- threshold swaps on the routed database
$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/routed.odb $(call content_stamp,$(SLICE_BUILD)/stamps/eco.md5, \
        $(SLICE_FLOW)/eco.tcl $(SLICE_COMMON) $(SLICE_SDC_FUNC))
	$(call slice_run,$(SLICE_FLOW)/eco.tcl,$(SLICE_BUILD)/eco.log)

# ---------------------------------------------------------------- fill, final views, GDS and picture
$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/eco.odb $(call content_stamp,$(SLICE_BUILD)/stamps/finish.md5, \
        $(SLICE_FLOW)/finish.tcl $(SLICE_COMMON))
	$(call slice_run,$(SLICE_FLOW)/finish.tcl,$(SLICE_BUILD)/finish.log)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb $(call content_stamp,$(SLICE_BUILD)/stamps/stream.md5, \
        $(SLICE_FLOW)/stream.py)
	STREAM_DEF=$(SLICE_BUILD)/final.def STREAM_GDS=$@.new \
	    $(call stream,$(SLICE_FLOW)/stream.py,$(SLICE_BUILD)/stream.log)
	mv -f $@.new $@

$(SLICE_BUILD)/final.png: $(SLICE_BUILD)/final.odb $(call content_stamp,$(SLICE_BUILD)/stamps/final_picture.md5, \
        $(SLICE_FLOW)/picture.tcl flow/common/views.tcl)
	PICTURE_DEF=$(SLICE_BUILD)/final.def PICTURE_PNG=$@ PICTURE_WIRES=1 \
	    $(call draw,$(SLICE_FLOW)/picture.tcl,$(SLICE_BUILD)/final_picture.log)

# One session for each mode and corner, as sign-off times them. The slow
# corner's reports carry no corner in their names.
$(SLICE_BUILD)/final_%.rpt: $(SLICE_BUILD)/final.odb $(call content_stamp,$(SLICE_BUILD)/stamps/final_report.md5, \
        $(SLICE_FLOW)/report.tcl $(SLICE_COMMON) $(SLICE_SDC_FUNC) $(SLICE_SDC_SHIFT))
	REPORT_STAGE=final REPORT_MODE=$* $(call slice_run,$(SLICE_FLOW)/report.tcl,$(SLICE_BUILD)/report_final_$*.log)

$(SLICE_BUILD)/final_%_ff.rpt: $(SLICE_BUILD)/final.odb $(call content_stamp,$(SLICE_BUILD)/stamps/final_report.md5, \
        $(SLICE_FLOW)/report.tcl $(SLICE_COMMON) $(SLICE_SDC_FUNC) $(SLICE_SDC_SHIFT))
	REPORT_STAGE=final REPORT_MODE=$* REPORT_CORNER=ff \
	    $(call slice_run,$(SLICE_FLOW)/report.tcl,$(SLICE_BUILD)/report_final_$*_ff.log)

# ---------------------------------------------------------------- abstract for the top
# One session for the LEF and one for each corner's timing view, all from
# the routed slice.
$(SLICE_BUILD)/sf_slice.lef: $(SLICE_BUILD)/final.odb $(call content_stamp,$(SLICE_BUILD)/stamps/lef.md5, \
        $(SLICE_FLOW)/abstract.tcl $(SLICE_COMMON))
	ABSTRACT_CORNER=lef $(call slice_run,$(SLICE_FLOW)/abstract.tcl,$(SLICE_BUILD)/abstract_lef.log)

# The final DEF is extracted as sign-off extracts it, by the open tool, and
# the timing views are written on that extraction.
$(SLICE_BUILD)/final_def.spef: $(SLICE_BUILD)/final.odb $(call content_stamp,$(SLICE_BUILD)/stamps/extract_def.md5, \
        $(SLICE_FLOW)/extract_def.tcl $(SLICE_COMMON))
	EXTRACT_DEF=$(SLICE_BUILD)/final.def EXTRACT_SPEF=$@.new \
	    $(OPENROAD) -threads $(THREADS) -no_splash -exit $(SLICE_FLOW)/extract_def.tcl > $(SLICE_BUILD)/extract_final.log 2>&1 \
	    || { tail -n 20 $(SLICE_BUILD)/extract_final.log; exit 1; }
	mv -f $@.new $@

$(SLICE_BUILD)/sf_slice_%.lib: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final_def.spef \
        $(call content_stamp,$(SLICE_BUILD)/stamps/abstract.md5, \
        $(SLICE_FLOW)/abstract.tcl $(SLICE_COMMON) $(SLICE_SDC_FUNC))
	ABSTRACT_CORNER=$* $(call slice_run,$(SLICE_FLOW)/abstract.tcl,$(SLICE_BUILD)/abstract_$*.log)
