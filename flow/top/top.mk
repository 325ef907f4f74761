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

# $(call top_run,SCRIPT,LOG_NAME,EXTRA_ENVIRONMENT): one stage in a session
# of its own. A stage can fail after it has saved its database, so a failed
# session removes its target and the DEF beside it, and the next make runs
# the stage again.
define top_run
	@mkdir -p $(TOP_BUILD)
	$(top_env) $(3) $(call lay_out,$(1),$(TOP_BUILD)/$(2).log) \
	    || { tail -n 30 $(TOP_BUILD)/$(2).log; rm -f $@ $(@:.odb=.def); exit 1; }
endef

# ---------------------------------------------------------------- floorplan and grid
# The netlist and the slice's views may not exist yet when this file is
# read, so they count by their time alone. A stamp that took them in once
# they existed changed between the make that built them and the next one,
# which then laid out the whole top again.
$(TOP_BUILD)/1_floorplan.odb: $(TOP_NETLIST) $(SLICE_LEF) $(SLICE_LIB) $(call content_stamp,$(TOP_BUILD)/stamps/floorplan.md5, \
        $(TOP_COMMON) $(TOP_FLOW)/floorplan.tcl $(BUMP_MAP))
	$(call top_run,$(TOP_FLOW)/floorplan.tcl,1_floorplan)

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/1_floorplan.odb $(call content_stamp,$(TOP_BUILD)/stamps/pdn.md5, \
        $(TOP_COMMON) $(TOP_FLOW)/pdn.tcl $(BUMP_MAP))
	$(call top_run,$(TOP_FLOW)/pdn.tcl,2_pdn)

# ---------------------------------------------------------------- placement
TOP_PLACE_STAMP = $(call content_stamp,$(TOP_BUILD)/stamps/place.md5, \
        $(TOP_COMMON) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_chains.tcl $(TOP_FLOW)/port_buffers.tcl $(TOP_SDC))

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

# The slice's views count by their time: the floorplan waits for the slow
# one and the tree stage for the fast one, and every later stage follows.
TOP_BACK_VIEWS = $(TOP_COMMON) $(TOP_SDC)

SLICE_GDS ?= build/sf_slice/final.gds

.PHONY: cts-top route-top eco-top eco-timing-top eco-close-top eco-final-top eco-runs-top final-top

cts-top:        $(TOP_BUILD)/4_cts.odb
route-top:      $(TOP_BUILD)/5_2_route.odb
eco-top:        $(TOP_BUILD)/5_3_eco.odb
eco-timing-top: $(TOP_BUILD)/5_4_eco_timing.odb
eco-close-top:  $(TOP_BUILD)/5_5_eco_close.odb
eco-final-top:  $(TOP_BUILD)/5_6_eco_final.odb
eco-runs-top:   $(TOP_BUILD)/5_7_eco_runs.odb
final-top: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png \
           $(TOP_BUILD)/final_ss.rpt $(TOP_BUILD)/final_ff.rpt

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_4_detail.odb $(SLICE_LIB_FF) $(call content_stamp,$(TOP_BUILD)/stamps/cts.md5, \
        $(TOP_BACK_VIEWS) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/top.mk tools/tools.mk)
	$(call top_run,$(TOP_FLOW)/cts.tcl,4_cts,CTS_ARGS="$(call tree_bounds,$(TOP_MAX_SKEW),$(TOP_MAX_SINK_SLEW)) $(tree_gate_copies)")

# 5_1_grouted.odb is left on the way, after the repair on the global routes.
$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/4_cts.odb $(call content_stamp,$(TOP_BUILD)/stamps/route.md5, \
        $(TOP_BACK_VIEWS) $(TOP_FLOW)/route.tcl)
	$(call top_run,$(TOP_FLOW)/route.tcl,5_route)

# The ECO stage works on the routed database and its SPEF.
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/5_2_route.odb $(call content_stamp,$(TOP_BUILD)/stamps/eco.md5, \
        $(TOP_BACK_VIEWS) $(TOP_FLOW)/eco.tcl)
	$(call top_run,$(TOP_FLOW)/eco.tcl,5_3_eco)

# Each routed stage is also extracted from its DEF by OpenROAD, as sign-off
# extracts the final DEF. That extraction reads every M7 wire of a wide
# nondefault rule at the least width, where the router's reads it as drawn.
EXTRACT_STAMP = $(call content_stamp,$(TOP_BUILD)/stamps/extract_def.md5,$(TOP_COMMON) $(TOP_FLOW)/extract_def.tcl)

$(TOP_BUILD)/%_def.spef: $(TOP_BUILD)/%.odb $(EXTRACT_STAMP)
	$(top_env) EXTRACT_DEF=$(TOP_BUILD)/$*.def EXTRACT_SPEF=$@.new \
	    $(OPENROAD) -threads $(THREADS) -no_splash -exit $(TOP_FLOW)/extract_def.tcl > $(TOP_BUILD)/extract_$*.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/extract_$*.log; exit 1; }
	mv -f $@.new $@

# The second ECO stage repairs setup, hold and slew on the extracted wires
# of the first, and the third on those of the second.
$(TOP_BUILD)/5_4_eco_timing.odb: $(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_3_eco_def.spef \
        $(call content_stamp,$(TOP_BUILD)/stamps/eco_timing.md5,$(TOP_BACK_VIEWS) $(TOP_FLOW)/eco_timing.tcl)
	$(call top_run,$(TOP_FLOW)/eco_timing.tcl,5_4_eco_timing)

$(TOP_BUILD)/5_5_eco_close.odb: $(TOP_BUILD)/5_4_eco_timing.odb $(TOP_BUILD)/5_4_eco_timing_def.spef \
        $(call content_stamp,$(TOP_BUILD)/stamps/eco_close.md5,$(TOP_BACK_VIEWS) $(TOP_FLOW)/eco_close.tcl $(TOP_FLOW)/port_buffers.tcl \
        $(LAYOUT_HOOKS))
	$(call top_run,$(TOP_FLOW)/eco_close.tcl,5_5_eco_close)

# The last stage takes hold buffers off late paths, clocks late clock gates
# later and swaps late registers to faster flops, on the extraction of the
# third's DEF.
$(TOP_BUILD)/5_6_eco_final.odb: $(TOP_BUILD)/5_5_eco_close.odb $(TOP_BUILD)/5_5_eco_close_def.spef \
        $(call content_stamp,$(TOP_BUILD)/stamps/eco_final.md5,$(TOP_BACK_VIEWS) $(TOP_FLOW)/eco_final.tcl)
	$(call top_run,$(TOP_FLOW)/eco_final.tcl,5_6_eco_final)

# The runs stage gives the runs across both slice rows that are still slow
# on the extraction of the last stage's DEF a free M7 lane, and sizes the
# cells on the setup ends still short there.
$(TOP_BUILD)/5_7_eco_runs.odb: $(TOP_BUILD)/5_6_eco_final.odb $(TOP_BUILD)/5_6_eco_final_def.spef \
        $(call content_stamp,$(TOP_BUILD)/stamps/eco_runs.md5,$(TOP_BACK_VIEWS) $(TOP_FLOW)/eco_runs.tcl)
	$(call top_run,$(TOP_FLOW)/eco_runs.tcl,5_7_eco_runs)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/5_7_eco_runs.odb $(call content_stamp,$(TOP_BUILD)/stamps/finish.md5, \
        $(TOP_COMMON) $(TOP_FLOW)/finish.tcl)
	$(call top_run,$(TOP_FLOW)/finish.tcl,6_finish)

# The hand-off SPEF is the extraction of the final DEF.
$(TOP_BUILD)/final.spef: $(TOP_BUILD)/final_def.spef
	cp -f $< $@

# The slice GDS is merged as the sf_slice cell. It and the abstract that
# the DEF was read with count by their time, since the slice flow may
# remake both in the same run.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(SLICE_GDS) $(SLICE_LEF) \
        $(call content_stamp,$(TOP_BUILD)/stamps/stream.md5,$(TOP_FLOW)/stream.py)
	STREAM_DEF=$(TOP_BUILD)/final.def STREAM_GDS=$@.new SLICE_LEF=$(SLICE_LEF) SLICE_GDS=$(SLICE_GDS) \
	    $(call stream,$(TOP_FLOW)/stream.py,$(TOP_BUILD)/stream.log) || { tail -n 20 $(TOP_BUILD)/stream.log; exit 1; }
	mv -f $@.new $@

# One session for each corner, as sign-off times them, on the final SPEF.
$(TOP_BUILD)/final_%.rpt: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(call content_stamp,$(TOP_BUILD)/stamps/final_report.md5, \
        $(TOP_BACK_VIEWS) $(TOP_FLOW)/report.tcl)
	$(call top_run,$(TOP_FLOW)/report.tcl,final_report_$*,REPORT_CORNER=$*)

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb \
        $(call content_stamp,$(TOP_BUILD)/stamps/final_picture.md5,$(TOP_FLOW)/picture.tcl)
	QT_QPA_PLATFORM=offscreen SLICE_LEF=$(SLICE_LEF) PICTURE_DEF=$(TOP_BUILD)/final.def \
	    PICTURE_PNG=$(abspath $@) $(OPENROAD) -no_splash $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/final_picture.log 2>&1
	@test -s $@ || { echo "top.mk: no picture written, see $(TOP_BUILD)/final_picture.log"; exit 1; }

# ---------------------------------------------------------------- static IR for each slice placement
# The slice's logic and SRAM power come from the sign-off power of the
# routed slice on the storm workload. The top's logic power comes from the
# same once the top is routed. Until then it is an estimate from the top's
# cells with the crossbar wires.
IR_SLICE_POWER_DIR ?= build/signoff/sf_slice.power
IR_TOP_POWER_DIR   ?= build/signoff/pleat_sf.power
IR_TOP_LOGIC_MW    ?= 30
IR_TOP_BASIS       ?= from cell counts until the top is routed
IR_HEAVY_FACTOR    ?= 4

$(IR_SLICE_POWER_DIR)/report.json: build/sf_slice/final.def signoff/sf_slice.toml signoff/sf_slice.limits.toml
	$(SIGNOFF) run signoff/sf_slice.toml --only power -j $(JOBS) --out $(IR_SLICE_POWER_DIR)

$(IR_TOP_POWER_DIR)/report.json: $(TOP_BUILD)/final.def signoff/pleat_sf.toml signoff/pleat_sf.limits.toml
	$(SIGNOFF) run signoff/pleat_sf.toml --only power -j $(JOBS) --out $(IR_TOP_POWER_DIR)

ifneq ($(wildcard $(TOP_BUILD)/final.def),)
IR_TOP_POWER      ?= $(IR_TOP_POWER_DIR)/report.json
IR_TOP_POWER_ARGS  = --top-power $(IR_TOP_POWER)
else
IR_TOP_POWER      ?=
IR_TOP_POWER_ARGS  = --top-logic-mw $(IR_TOP_LOGIC_MW) --top-basis "$(IR_TOP_BASIS)"
endif

$(TOP_BUILD)/ir_top.dump: $(TOP_BUILD)/2_pdn.odb \
        $(call content_stamp,$(TOP_BUILD)/stamps/ir_dump.md5,$(TOP_FLOW)/ir_dump.tcl)
	$(call top_run,$(TOP_FLOW)/ir_dump.tcl,ir_top_dump,IR_DB=$(TOP_BUILD)/2_pdn.odb IR_DUMP=$@)

$(TOP_BUILD)/ir_slice.dump: $(SLICE_GRID_DB) $(call content_stamp,$(TOP_BUILD)/stamps/ir_slice.md5,$(TOP_FLOW)/ir_dump.tcl)
	$(call top_run,$(TOP_FLOW)/ir_dump.tcl,ir_slice_dump,IR_DB=$(SLICE_GRID_DB) IR_DUMP=$@)

IR_INPUTS = $(TOP_BUILD)/ir_top.dump $(TOP_BUILD)/ir_slice.dump $(IR_SLICE_POWER_DIR)/report.json $(IR_TOP_POWER) \
    $(call content_stamp,$(TOP_BUILD)/stamps/ir.md5,$(TOP_FLOW)/ir_placement.py $(BUMP_MAP))

# $(call ir_run,SLICE_POWER,REPORT)
ir_run = python3 $(TOP_FLOW)/ir_placement.py --top $(TOP_BUILD)/ir_top.dump --slice $(TOP_BUILD)/ir_slice.dump \
    --bumps $(BUMP_MAP) --slice-power $(1) $(IR_TOP_POWER_ARGS) --report $(2)

$(TOP_BUILD)/ir_placement.rpt: $(IR_INPUTS)
	$(call ir_run,$(IR_SLICE_POWER_DIR)/report.json,$@.new)
	mv $@.new $@

# The slice report with its power raised IR_HEAVY_FACTOR times must fail on
# the drop itself (exit 1), not on its inputs.
.PHONY: ir-top-bad

ir-top-bad: $(IR_INPUTS)
	@mkdir -p $(TOP_BUILD)/ir_bad
	python3 tests/cases/make_heavy_power.py $(IR_SLICE_POWER_DIR)/report.json $(TOP_BUILD)/ir_bad/report.json $(IR_HEAVY_FACTOR)
	$(call ir_run,$(TOP_BUILD)/ir_bad/report.json,$(TOP_BUILD)/ir_bad/ir_placement.rpt); status=$$?; \
	    test $$status -eq 1 || { echo "ir-top-bad: exit $$status where the drop must fail with 1"; exit 1; }
	@echo "ir-top-bad: $(IR_HEAVY_FACTOR) times the slice power fails as it must"

# ---------------------------------------------------------------- flat timing across the levels
# The routed slice netlist and the extraction of its final DEF, the one
# sign-off makes and the slice's views are written on, stand in each of the
# six copies; the router's own extraction of the slice reads the SRAM
# address path of way 10 at -1.88 ps where this one reads it met. The
# top's final netlist and SPEF, also its DEF's extraction, are used once
# both exist. Until then a top
# stage is written out with its wires estimated, the placed one unless
# FLAT_TOP_STAGE names another. Without a tree its clocks are taken as a
# balanced tree at the top's sink slew bound.
FLAT_BUILD         ?= build/flat_timing
FLAT_TOP_STAGE     ?= 3_4_detail
FLAT_SLICE_NETLIST ?= build/sf_slice/final.v
FLAT_SLICE_SPEF    ?= build/sf_slice/final_def.spef
FLAT_TIGHT_PERIOD  ?= 700

ifneq ($(and $(wildcard $(TOP_BUILD)/final.v),$(wildcard $(TOP_BUILD)/final.spef)),)
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/final.v
FLAT_TOP_SPEF    ?= $(TOP_BUILD)/final.spef
FLAT_TOP_TREE    ?= 1
else
FLAT_TOP_NETLIST ?= $(FLAT_BUILD)/$(FLAT_TOP_STAGE).v
FLAT_TOP_SPEF    ?= $(FLAT_BUILD)/$(FLAT_TOP_STAGE).spef
FLAT_TOP_TREE    ?= $(if $(filter 3_%,$(FLAT_TOP_STAGE)),0,1)
endif

FLAT_CASES   := ss_func ss_shift ff_func ff_shift
FLAT_REPORTS := $(foreach case,$(FLAT_CASES),$(FLAT_BUILD)/$(case).rpt)

.PHONY: flat-timing flat-timing-bad

flat-timing: $(FLAT_REPORTS)
	python3 scripts/check_slack.py 0 $^

$(FLAT_BUILD)/$(FLAT_TOP_STAGE).v: $(TOP_BUILD)/$(FLAT_TOP_STAGE).odb \
        $(call content_stamp,$(FLAT_BUILD)/stamps/export.md5,$(TOP_COMMON) $(TOP_FLOW)/flat_export.tcl)
	@mkdir -p $(FLAT_BUILD)
	$(top_env) FLAT_STAGE=$(FLAT_TOP_STAGE) FLAT_DIR=$(FLAT_BUILD) \
	    $(call lay_out,$(TOP_FLOW)/flat_export.tcl,$(FLAT_BUILD)/export.log) || { tail -n 30 $(FLAT_BUILD)/export.log; exit 1; }

$(FLAT_BUILD)/$(FLAT_TOP_STAGE).spef: $(FLAT_BUILD)/$(FLAT_TOP_STAGE).v ;

# $(call flat_run,CORNER,MODE,SDC,REPORT,LOG)
flat_run = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(3) FLAT_SLICE_SDC=constraints/sf_slice.$(2).sdc \
    FLAT_REPORT=$(4) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
    FLAT_TOP_TREE=$(FLAT_TOP_TREE) FLAT_SINK_SLEW=$(TOP_MAX_SINK_SLEW) \
    FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
    $(call lay_out,$(TOP_FLOW)/flat_timing.tcl,$(5)) || { tail -n 30 $(5); exit 1; }

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) \
    $(call content_stamp,$(FLAT_BUILD)/stamps/timing.md5,flow/common/views.tcl $(TOP_FLOW)/flat_timing.tcl \
        constraints/pleat_sf.func.sdc constraints/pleat_sf.shift.sdc \
        constraints/sf_slice.func.sdc constraints/sf_slice.shift.sdc)

$(FLAT_BUILD)/%.rpt: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BUILD)
	$(call flat_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),constraints/pleat_sf.$(word 2,$(subst _, ,$*)).sdc,$@.new,$(FLAT_BUILD)/$*.log)
	mv $@.new $@

# A copy of the functional SDC with a shorter core clock must fail at SS.
flat-timing-bad: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BUILD)/bad
	tclsh tests/cases/make_tight_sdc.tcl constraints/pleat_sf.func.sdc $(FLAT_BUILD)/bad/pleat_sf.func.sdc $(FLAT_TIGHT_PERIOD)
	$(call flat_run,ss,func,$(FLAT_BUILD)/bad/pleat_sf.func.sdc,$(FLAT_BUILD)/bad/ss_func.rpt,$(FLAT_BUILD)/bad/ss_func.log)
	! python3 scripts/check_slack.py 0 $(FLAT_BUILD)/bad/ss_func.rpt
	@echo "flat-timing-bad: the $(FLAT_TIGHT_PERIOD) ps core clock fails as it must"
