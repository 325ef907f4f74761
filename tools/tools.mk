# ============================================================================
# tools.mk : tool names and the recipes that call them
# ============================================================================

ifndef tools_mk_included
tools_mk_included := 1

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
POPPY    ?= poppy
EQCHECK  ?= eqcheck
OPENROAD ?= openroad
KLAYOUT  ?= klayout

THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# router-specific steps that the layout scripts call by name
LAYOUT_HOOKS ?= $(abspath tools/layout_hooks.tcl)

export THREADS PLATFORM_DIR LAYOUT_HOOKS

# ---------------------------------------------------------------- synthesis
# $(call synthesize,LEVEL,OUT_DIR,SDC,RTL_FILES)
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1

# ---------------------------------------------------------------- layout
# $(call lay_out,SCRIPT,LOG): one layout stage in a session of its own
lay_out = $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# $(call draw,SCRIPT,LOG): a picture from a DEF, with the open tool's viewer
draw = QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash $(1) > $(2) 2>&1

# $(call stream,SCRIPT,LOG): a GDS from a DEF, by the open layout viewer in batch
stream = $(KLAYOUT) -b -r $(1) > $(2) 2>&1

# $(call tree_bounds,SKEW,SLEW): laypnr's own bounds on a clock tree, in ps.
# A level passes them in CTS_ARGS, which its clock tree script adds to
# clock_tree_synthesis, so the script names no option beyond OpenROAD's.
tree_bounds = -max_skew $(1) -max_sink_slew $(2)

# laypnr copies integrated clock gates next to their registers only when
# asked; a level that wants it adds this to CTS_ARGS.
tree_gate_copies = -clone_clock_gates

# ---------------------------------------------------------------- simulation
# $(call simulate,FILE_LIST,TOP,SEED,LOG)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# $(call simulate_rtl,FILE_LIST,TOP,DEFINES,PLUSARGS,LOG): four states, every
# variable starting unknown
simulate_rtl = $(POPPY) sim --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) \
    $(addprefix -D,$(3)) -f $(1) --top $(2) --seed 1 $(4) > $(5) 2>&1

# $(call simulate_netlist,FILE_LIST,TOP,DEFINES,PLUSARGS,LOG): the same with
# the kit's cell models in SIM_CELLS, timing paths and checks off
simulate_netlist = $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) \
    $(addprefix -D,$(3)) $(addprefix -v ,$(SIM_CELLS)) -f $(1) --top $(2) --seed 1 $(4) > $(5) 2>&1

# $(call compile_rtl,FILE_LIST,TOP,BUILD_DIR,LOG): a two-state binary
# BUILD_DIR/TOP, built once and run many times
compile_rtl = $(POPPY) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(THREADS) \
    --top-module $(2) -f $(1) --Mdir $(3) -o $(2) > $(4) 2>&1

# $(call run_compiled,BINARY,SEED,PLUSARGS,LOG): the root seed is passed
# beside the testbench's own, because $urandom(seed) in one initial block
# reseeds only that process and the always blocks draw from the root seed.
run_compiled = $(1) +verilator+seed+$(2) $(3) > $(4) 2>&1

# ---------------------------------------------------------------- equivalence
# $(call prove,JOB,LOG): run in the job's own folder, inputs one level below
prove = cd $(dir $(1)) && $(EQCHECK) --config $(notdir $(1)) > $(abspath $(2)) 2>&1

# $(call prove_netlist,TOP,NETLIST,RTL_FILES,STAGES,WORK_DIR,BLACKBOXES,REMOVED_PORTS,TIED_BOX_INPUTS,BAD)
# writes the reference and the job from tools/eqcheck/TOP.yaml, and passes
# on exit 0 alone. STAGES may be empty where the job takes no hints, and
# TIED_BOX_INPUTS names box pins that the netlist copy ties low. With BAD
# set, the run passes only when a difference is found. The caller sets
# EQUIV_LIBERTY and EQUIV_BUDGET_S (s).
PROVE_FILES := tools/eqcheck/prove.py $(wildcard tools/eqcheck/*.yaml)

prove_netlist = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) python3 tools/eqcheck/prove.py \
    --top $(1) --netlist $(2) $(addprefix --stages ,$(4)) --work $(5) \
    $(addprefix --blackbox ,$(6)) $(addprefix --remove-port ,$(7)) $(addprefix --tie-box-input ,$(8)) \
    $(if $(9),--expect-difference) \
    $(addprefix --liberty ,$(EQUIV_LIBERTY)) --budget $(EQUIV_BUDGET_S) --threads $(THREADS) \
    $(3)

endif
