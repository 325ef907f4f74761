# ============================================================================
# slice.mk : sf_slice synthesis, floorplan, placement and abstract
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

export SLICE_BUILD SLICE_SDC_FUNC SLICE_SDC_SHIFT

.PHONY: synth-slice floorplan-slice place-slice abstract-slice

synth-slice:     $(SLICE_BUILD)/synth.v
floorplan-slice: $(SLICE_BUILD)/pdn.odb
place-slice:     $(SLICE_BUILD)/placed.odb $(SLICE_BUILD)/placed_func.rpt \
                 $(SLICE_BUILD)/placed_shift.rpt $(SLICE_BUILD)/placed.png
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
	$(call lay_out,$(SLICE_FLOW)/floorplan.tcl,$(SLICE_BUILD)/floorplan.log)

$(SLICE_BUILD)/pdn.odb: $(SLICE_BUILD)/floorplan.odb $(call content_stamp,$(SLICE_BUILD)/stamps/pdn.md5, \
        $(SLICE_FLOW)/pdn.tcl $(SLICE_COMMON))
	$(call lay_out,$(SLICE_FLOW)/pdn.tcl,$(SLICE_BUILD)/pdn.log)

# ---------------------------------------------------------------- placement and its reports
$(SLICE_BUILD)/placed.odb: $(SLICE_BUILD)/pdn.odb $(call content_stamp,$(SLICE_BUILD)/stamps/place.md5, \
        $(SLICE_FLOW)/place.tcl $(SLICE_COMMON) $(SLICE_SDC_FUNC))
	$(call lay_out,$(SLICE_FLOW)/place.tcl,$(SLICE_BUILD)/place.log)

$(SLICE_BUILD)/placed_%.rpt: $(SLICE_BUILD)/placed.odb $(call content_stamp,$(SLICE_BUILD)/stamps/report.md5, \
        $(SLICE_FLOW)/report.tcl $(SLICE_COMMON) $(SLICE_SDC_FUNC) $(SLICE_SDC_SHIFT))
	REPORT_STAGE=placed REPORT_MODE=$* $(call lay_out,$(SLICE_FLOW)/report.tcl,$(SLICE_BUILD)/report_$*.log)

$(SLICE_BUILD)/placed.png: $(SLICE_BUILD)/placed.odb $(call content_stamp,$(SLICE_BUILD)/stamps/picture.md5, \
        $(SLICE_FLOW)/picture.tcl flow/common/views.tcl)
	PICTURE_DEF=$(SLICE_BUILD)/placed.def PICTURE_PNG=$@ \
	    $(call draw,$(SLICE_FLOW)/picture.tcl,$(SLICE_BUILD)/picture.log)

# ---------------------------------------------------------------- abstract for the top
# One session for the LEF and one for each corner's timing view.
$(SLICE_BUILD)/sf_slice.lef: $(SLICE_BUILD)/placed.odb $(call content_stamp,$(SLICE_BUILD)/stamps/lef.md5, \
        $(SLICE_FLOW)/abstract.tcl $(SLICE_COMMON))
	ABSTRACT_CORNER=lef $(call lay_out,$(SLICE_FLOW)/abstract.tcl,$(SLICE_BUILD)/abstract_lef.log)

$(SLICE_BUILD)/sf_slice_%.lib: $(SLICE_BUILD)/placed.odb $(call content_stamp,$(SLICE_BUILD)/stamps/abstract.md5, \
        $(SLICE_FLOW)/abstract.tcl $(SLICE_COMMON) $(SLICE_SDC_FUNC))
	ABSTRACT_CORNER=$* $(call lay_out,$(SLICE_FLOW)/abstract.tcl,$(SLICE_BUILD)/abstract_$*.log)
