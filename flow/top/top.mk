# ============================================================================
# top.mk : pleat_sf floorplan, power grid, placement and IR targets
# ============================================================================

ifeq ($(origin lay_out),undefined)
include tools/tools.mk
endif
include flow/common/stamp.mk

TOP_BUILD     ?= build/pleat_sf
TOP_FLOW      := flow/top
TOP_NETLIST   ?= $(TOP_BUILD)/synth.v
TOP_SDC       ?= constraints/pleat_sf.func.sdc
SLICE_LEF     ?= build/sf_slice/sf_slice.lef
SLICE_LIB     ?= build/sf_slice/sf_slice_ss.lib
SLICE_GRID_DB ?= build/sf_slice/placed.odb
BUMP_MAP      ?= flow/bumps/pleat_sf_bumps.txt

TOP_COMMON := $(TOP_FLOW)/setup.tcl flow/common/views.tcl flow/common/scan.tcl

.PHONY: floorplan-top place-top ir-top

floorplan-top: $(TOP_BUILD)/2_pdn.odb

place-top: $(TOP_BUILD)/3_place_timing.rpt $(TOP_BUILD)/placed.png

ir-top: $(TOP_BUILD)/ir_placement.rpt

# ---------------------------------------------------------------- stage runner
top_env = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
          SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) BUMP_MAP=$(BUMP_MAP)

# $(call top_run,SCRIPT,LOG_NAME,EXTRA_ENVIRONMENT)
define top_run
	@mkdir -p $(TOP_BUILD)
	$(top_env) $(3) $(call lay_out,$(1),$(TOP_BUILD)/$(2).log) || { tail -n 30 $(TOP_BUILD)/$(2).log; exit 1; }
endef

# ---------------------------------------------------------------- floorplan and grid
# The netlist and the slice's views may not exist yet when this file is
# read, so they count by their time and join the stamp once they exist.
$(TOP_BUILD)/1_floorplan.odb: $(TOP_NETLIST) $(SLICE_LEF) $(call content_stamp,$(TOP_BUILD)/stamps/floorplan.md5, \
        $(TOP_COMMON) $(TOP_FLOW)/floorplan.tcl $(wildcard $(TOP_NETLIST) $(SLICE_LEF) $(SLICE_LIB)) $(BUMP_MAP))
	$(call top_run,$(TOP_FLOW)/floorplan.tcl,1_floorplan)

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/1_floorplan.odb $(call content_stamp,$(TOP_BUILD)/stamps/pdn.md5, \
        $(TOP_COMMON) $(TOP_FLOW)/pdn.tcl $(BUMP_MAP))
	$(call top_run,$(TOP_FLOW)/pdn.tcl,2_pdn)

# ---------------------------------------------------------------- placement
TOP_PLACE_STAMP = $(call content_stamp,$(TOP_BUILD)/stamps/place.md5, \
        $(TOP_COMMON) $(TOP_FLOW)/place.tcl $(TOP_SDC) $(wildcard $(SLICE_LIB)))

$(TOP_BUILD)/3_1_tapscan.odb: $(TOP_BUILD)/2_pdn.odb $(TOP_PLACE_STAMP)
	$(call top_run,$(TOP_FLOW)/place.tcl,3_1_tapscan,PLACE_STAGE=tapscan)

$(TOP_BUILD)/3_2_global.odb: $(TOP_BUILD)/3_1_tapscan.odb $(TOP_PLACE_STAMP)
	$(call top_run,$(TOP_FLOW)/place.tcl,3_2_global,PLACE_STAGE=global)

$(TOP_BUILD)/3_3_repair.odb: $(TOP_BUILD)/3_2_global.odb $(TOP_PLACE_STAMP)
	$(call top_run,$(TOP_FLOW)/place.tcl,3_3_repair,PLACE_STAGE=repair)

$(TOP_BUILD)/3_4_detail.odb: $(TOP_BUILD)/3_3_repair.odb $(TOP_PLACE_STAMP)
	$(call top_run,$(TOP_FLOW)/place.tcl,3_4_detail,PLACE_STAGE=detail)

$(TOP_BUILD)/3_place_timing.rpt: $(TOP_BUILD)/3_4_detail.odb $(TOP_PLACE_STAMP)
	$(call top_run,$(TOP_FLOW)/place.tcl,3_5_timing,PLACE_STAGE=timing)

# The viewer runs without -gui: offscreen, save_image writes nothing under it.
$(TOP_BUILD)/placed.png: $(TOP_BUILD)/3_4_detail.odb \
        $(call content_stamp,$(TOP_BUILD)/stamps/picture.md5,$(TOP_FLOW)/picture.tcl)
	QT_QPA_PLATFORM=offscreen SLICE_LEF=$(SLICE_LEF) PICTURE_DEF=$(TOP_BUILD)/3_4_detail.def \
	    PICTURE_PNG=$(abspath $@) $(OPENROAD) -no_splash $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
	@test -s $@ || { echo "top.mk: no picture written, see $(TOP_BUILD)/picture.log"; exit 1; }

# ---------------------------------------------------------------- clock tree, routing and final views
# The tree bounds are set here, so the clock tree stamp covers this file.
TOP_MAX_SKEW      ?= 30
TOP_MAX_SINK_SLEW ?= 60

# The fast slice view lies beside the slow one, where the layout scripts
# look for it.
SLICE_LIB_FF := $(SLICE_LIB:_ss.lib=_ff.lib)

TOP_BACK_VIEWS = $(TOP_COMMON) $(TOP_SDC) $(wildcard $(SLICE_LIB) $(SLICE_LIB_FF))

.PHONY: cts-top route-top final-top

cts-top:   $(TOP_BUILD)/4_cts.odb
route-top: $(TOP_BUILD)/5_2_route.odb
final-top: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.png

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_4_detail.odb $(call content_stamp,$(TOP_BUILD)/stamps/cts.md5, \
        $(TOP_BACK_VIEWS) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/top.mk tools/tools.mk)
	$(call top_run,$(TOP_FLOW)/cts.tcl,4_cts,CTS_ARGS="$(call tree_bounds,$(TOP_MAX_SKEW),$(TOP_MAX_SINK_SLEW))")

# 5_1_grouted.odb is left on the way, after the repair on the global routes.
$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/4_cts.odb $(call content_stamp,$(TOP_BUILD)/stamps/route.md5, \
        $(TOP_BACK_VIEWS) $(TOP_FLOW)/route.tcl)
	$(call top_run,$(TOP_FLOW)/route.tcl,5_route)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/5_2_route.odb $(call content_stamp,$(TOP_BUILD)/stamps/finish.md5, \
        $(TOP_COMMON) $(TOP_FLOW)/finish.tcl)
	$(call top_run,$(TOP_FLOW)/finish.tcl,6_finish)

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb \
        $(call content_stamp,$(TOP_BUILD)/stamps/final_picture.md5,$(TOP_FLOW)/picture.tcl)
	QT_QPA_PLATFORM=offscreen SLICE_LEF=$(SLICE_LEF) PICTURE_DEF=$(TOP_BUILD)/final.def \
	    PICTURE_PNG=$(abspath $@) $(OPENROAD) -no_splash $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/final_picture.log 2>&1
	@test -s $@ || { echo "top.mk: no picture written, see $(TOP_BUILD)/final_picture.log"; exit 1; }

# ---------------------------------------------------------------- static IR for each slice placement
# The logic figures are estimates until a power report of the storm workload
# exists. They rest on 13,000 scan flops and 35,000 other cells a slice, and
# on the top's cells with the crossbar wires.
IR_SRAM_MW        ?= 2.5
IR_SLICE_LOGIC_MW ?= 40
IR_TOP_LOGIC_MW   ?= 30
IR_LOGIC_BASIS    ?= an estimate from cell counts

$(TOP_BUILD)/ir_top.dump: $(TOP_BUILD)/2_pdn.odb \
        $(call content_stamp,$(TOP_BUILD)/stamps/ir_dump.md5,$(TOP_FLOW)/ir_dump.tcl)
	$(call top_run,$(TOP_FLOW)/ir_dump.tcl,ir_top_dump,IR_DB=$(TOP_BUILD)/2_pdn.odb IR_DUMP=$@)

$(TOP_BUILD)/ir_slice.dump: $(SLICE_GRID_DB) $(call content_stamp,$(TOP_BUILD)/stamps/ir_slice.md5,$(TOP_FLOW)/ir_dump.tcl)
	$(call top_run,$(TOP_FLOW)/ir_dump.tcl,ir_slice_dump,IR_DB=$(SLICE_GRID_DB) IR_DUMP=$@)

$(TOP_BUILD)/ir_placement.rpt: $(TOP_BUILD)/ir_top.dump $(TOP_BUILD)/ir_slice.dump \
        $(call content_stamp,$(TOP_BUILD)/stamps/ir.md5,$(TOP_FLOW)/ir_placement.py $(BUMP_MAP))
	python3 $(TOP_FLOW)/ir_placement.py --top $(TOP_BUILD)/ir_top.dump --slice $(TOP_BUILD)/ir_slice.dump \
	    --bumps $(BUMP_MAP) --sram-mw $(IR_SRAM_MW) --slice-logic-mw $(IR_SLICE_LOGIC_MW) \
	    --top-logic-mw $(IR_TOP_LOGIC_MW) --logic-basis "$(IR_LOGIC_BASIS)" --report $@.new
	mv $@.new $@
