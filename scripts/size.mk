# ============================================================================
# size.mk : cell counts of both levels by unit and source
# ============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIZE_BUILD   ?= build/size

SIZE_SLICE_NETLIST ?= build/sf_slice/synth.v
SIZE_SLICE_DEF     ?= build/sf_slice/final.def
SIZE_TOP_NETLIST   ?= build/pleat_sf/synth.v
SIZE_TOP_DEF       ?= build/pleat_sf/final.def
SIZE_SLICE_LEF     ?= build/sf_slice/sf_slice.lef

SIZE_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# $(call size_breakdown,SLICE_NETLIST,SLICE_DEF,TOP_NETLIST,TOP_DEF)
size_breakdown = python3 scripts/size_breakdown.py --design $(1) $(2) --design $(3) $(4) \
    $(foreach lef,$(SIZE_LEFS) $(SIZE_SLICE_LEF),--lef $(lef))

# The finish stage writes each DEF beside its database.
$(SIZE_SLICE_DEF): $(SIZE_SLICE_DEF:.def=.odb) ;
$(SIZE_TOP_DEF): $(SIZE_TOP_DEF:.def=.odb) ;

.PHONY: size-breakdown size-breakdown-bad

size-breakdown: $(SIZE_BUILD)/size_breakdown.rst

$(SIZE_BUILD)/size_breakdown.rst: scripts/size_breakdown.py $(SIZE_SLICE_NETLIST) $(SIZE_SLICE_DEF) \
        $(SIZE_TOP_NETLIST) $(SIZE_TOP_DEF) $(SIZE_SLICE_LEF)
	@mkdir -p $(SIZE_BUILD)
	$(call size_breakdown,$(SIZE_SLICE_NETLIST),$(SIZE_SLICE_DEF),$(SIZE_TOP_NETLIST),$(SIZE_TOP_DEF)) > $@.new
	mv $@.new $@
	cat $@

# ---------------------------------------------------------------- bad inputs
# Each run must fail with its message: a missing DEF, a netlist with one
# instance header cut short, and a DEF whose component count is one off.
# $(call size_must_fail,MESSAGE,LOG,SLICE_NETLIST,SLICE_DEF)
size_must_fail = ! $(call size_breakdown,$(3),$(4),$(SIZE_TOP_NETLIST),$(SIZE_TOP_DEF)) > $(2) 2>&1 && \
    grep -q -- "$(1)" $(2) || { echo "size.mk: $(2) did not fail with '$(1)'"; cat $(2); exit 1; }

size-breakdown-bad: $(SIZE_SLICE_NETLIST) $(SIZE_SLICE_DEF) $(SIZE_TOP_NETLIST) $(SIZE_TOP_DEF) $(SIZE_SLICE_LEF)
	@mkdir -p $(SIZE_BUILD)
	python3 tests/cases/make_size_bad.py $(SIZE_SLICE_NETLIST) $(SIZE_SLICE_DEF) $(SIZE_BUILD)/bad
	@$(call size_must_fail,cannot read $(SIZE_BUILD)/bad/missing.def,$(SIZE_BUILD)/bad_missing.log, \
	    $(SIZE_SLICE_NETLIST),$(SIZE_BUILD)/bad/missing.def)
	@$(call size_must_fail,cannot parse,$(SIZE_BUILD)/bad_netlist.log,$(SIZE_BUILD)/bad/synth.v,$(SIZE_SLICE_DEF))
	@$(call size_must_fail,where COMPONENTS says,$(SIZE_BUILD)/bad_def.log,$(SIZE_SLICE_NETLIST),$(SIZE_BUILD)/bad/final.def)
	@cat $(SIZE_BUILD)/bad_missing.log $(SIZE_BUILD)/bad_netlist.log $(SIZE_BUILD)/bad_def.log
	@echo "size-breakdown-bad: every bad input fails with its message"
