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

export THREADS PLATFORM_DIR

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

# ---------------------------------------------------------------- simulation
# $(call simulate,FILE_LIST,TOP,SEED,LOG)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# ---------------------------------------------------------------- equivalence
# $(call prove,JOB,LOG): run in the job's own folder, inputs one level below
prove = cd $(dir $(1)) && $(EQCHECK) --config $(notdir $(1)) > $(abspath $(2)) 2>&1

# $(call prove_netlist,TOP,NETLIST,RTL_FILES,STAGES,WORK_DIR,BLACKBOXES,REMOVED_PORTS)
# writes the reference and the job from tools/eqcheck/TOP.yaml, and passes
# on exit 0 alone. STAGES may be empty where the job takes no hints. The
# caller sets EQUIV_LIBERTY and EQUIV_BUDGET_S (s).
PROVE_FILES := tools/eqcheck/prove.py $(wildcard tools/eqcheck/*.yaml)

prove_netlist = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) python3 tools/eqcheck/prove.py \
    --top $(1) --netlist $(2) $(addprefix --stages ,$(4)) --work $(5) \
    $(addprefix --blackbox ,$(6)) $(addprefix --remove-port ,$(7)) \
    $(addprefix --liberty ,$(EQUIV_LIBERTY)) --budget $(EQUIV_BUDGET_S) --threads $(THREADS) \
    $(3)

endif
