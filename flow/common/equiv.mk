# ============================================================================
# equiv.mk : netlists of the slice and the top against their RTL
# ============================================================================

include tools/tools.mk

EQUIV_BUILD    := build/equiv
EQUIV_BUDGET_S := 900

# The slow views, as synthesis reads them. Only the cell functions count
# here, and they are the same at every corner.
EQUIV_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBERTY := $(foreach vt,RVT LVT SLVT, \
                     $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                     $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                     $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                     $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                     $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                 $(EQUIV_LIB_DIR)/fakeram_256x64.lib \
                 $(EQUIV_LIB_DIR)/fakeram7_64x256.lib

.PHONY: equiv-slice equiv-top equiv-top-stitched equiv-top-stitched-bad equiv-top-routed equiv-top-routed-bad

equiv-slice: $(EQUIV_BUILD)/sf_slice/proved
equiv-top:   $(EQUIV_BUILD)/pleat_sf/proved

# ---------------------------------------------------------------- slice
# The routed netlist has its scan chains stitched. Scan is held off, and the
# chain outputs are taken off both sides, since the RTL ties them low.
$(SLICE_BUILD)/final.v: $(SLICE_BUILD)/final.odb ;

$(EQUIV_BUILD)/sf_slice/proved: $(SLICE_BUILD)/final.v $(SLICE_RTL) $(PROVE_FILES)
	rm -f $@
	$(call prove_netlist,sf_slice,$(SLICE_BUILD)/final.v,$(SLICE_RTL),$(SLICE_BUILD)/synth/stages,$(@D),,scan_out)
	touch $@

# ---------------------------------------------------------------- top
# The synthesized top, each slice a black box compared at its pins. The
# slice RTL is read only for the ports of the box. This file must be
# included after TOP_RTL is set, or the prerequisites are empty.
EQUIV_TOP_RTL = $(TOP_RTL) rtl/sf_slice.sv

$(EQUIV_BUILD)/pleat_sf/proved: $(TOP_BUILD)/synth.v $(EQUIV_TOP_RTL) $(PROVE_FILES)
	rm -f $@
	$(call prove_netlist,pleat_sf,$(TOP_BUILD)/synth.v,$(EQUIV_TOP_RTL),,$(@D),sf_slice,scan_out)
	touch $@

# ---------------------------------------------------------------- stitched top
# The placed top with its chains stitched, scan held off. The chains reach
# the slices' scan_in pins, which the RTL ties low, so the copy ties them
# low as well. That a slice ignores scan_in while scan_en is 0 is the
# slice's own proof. Together they show that no chain link acts in the
# functional mode.
EQUIV_STITCHED_TOP ?= build/flat_timing/3_4_detail.v

equiv-top-stitched: $(EQUIV_STITCHED_TOP) $(EQUIV_TOP_RTL) $(PROVE_FILES)
	$(call prove_netlist,pleat_sf,$(EQUIV_STITCHED_TOP),$(EQUIV_TOP_RTL),,$(EQUIV_BUILD)/pleat_sf_stitched,sf_slice,scan_out,scan_in)

# One scan flop with its scan enable tied high loads its chain in the
# functional mode, and the proof must fail.
equiv-top-stitched-bad: $(EQUIV_STITCHED_TOP) $(EQUIV_TOP_RTL) $(PROVE_FILES)
	python3 tests/cases/make_scan_leak.py $(EQUIV_STITCHED_TOP) $(EQUIV_BUILD)/pleat_sf_leak_netlist/leak.v
	$(call prove_netlist,pleat_sf,$(EQUIV_BUILD)/pleat_sf_leak_netlist/leak.v,$(EQUIV_TOP_RTL),,$(EQUIV_BUILD)/pleat_sf_leak,sf_slice,scan_out,scan_in,bad)

# ---------------------------------------------------------------- routed top
# The tree builder copies clock gates next to their registers, and with the
# copies most registers stay unpaired in the proof. Each copy is folded back
# into an original gate whose clock, enable and test enable reach the same
# nets through buffers alone, and the folded netlist is proved as the
# stitched one is. The fold fails on a copy without such an original.
EQUIV_ROUTED_TOP ?= $(TOP_BUILD)/final.v
EQUIV_FOLDED_TOP := $(EQUIV_BUILD)/pleat_sf_folded/final_folded.v

$(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb ;

# Only the sequential views hold clock gate cells.
EQUIV_FOLD_ARGS = $(addprefix --liberty ,$(filter %_SEQ_RVT_SS_nldm_220123.lib %_SEQ_LVT_SS_nldm_220123.lib \
                      %_SEQ_SLVT_SS_nldm_220123.lib,$(EQUIV_LIBERTY)))

$(EQUIV_FOLDED_TOP): $(EQUIV_ROUTED_TOP) scripts/fold_gate_copies.py
	@mkdir -p $(@D)
	python3 scripts/fold_gate_copies.py $< $@.new $(EQUIV_FOLD_ARGS)
	mv $@.new $@

equiv-top-routed: $(EQUIV_FOLDED_TOP) $(EQUIV_TOP_RTL) $(PROVE_FILES)
	$(call prove_netlist,pleat_sf,$(EQUIV_FOLDED_TOP),$(EQUIV_TOP_RTL),,$(EQUIV_BUILD)/pleat_sf_routed,sf_slice,scan_out,scan_in)

# A copy whose enable is moved to a net that no original gate uses must not
# fold, and the folded netlist with one scan enable tied high must differ.
equiv-top-routed-bad: $(EQUIV_ROUTED_TOP) $(EQUIV_FOLDED_TOP) $(EQUIV_TOP_RTL) $(PROVE_FILES)
	@mkdir -p $(EQUIV_BUILD)/pleat_sf_fold_bad
	python3 tests/cases/make_gate_copy_mismatch.py $(EQUIV_ROUTED_TOP) $(EQUIV_BUILD)/pleat_sf_fold_bad/mismatch.v
	! python3 scripts/fold_gate_copies.py $(EQUIV_BUILD)/pleat_sf_fold_bad/mismatch.v $(EQUIV_BUILD)/pleat_sf_fold_bad/folded.v \
	    $(EQUIV_FOLD_ARGS)
	@echo "equiv-top-routed-bad: the copy with a foreign enable does not fold, as it must"
	python3 tests/cases/make_scan_leak.py $(EQUIV_FOLDED_TOP) $(EQUIV_BUILD)/pleat_sf_fold_bad/leak.v
	$(call prove_netlist,pleat_sf,$(EQUIV_BUILD)/pleat_sf_fold_bad/leak.v,$(EQUIV_TOP_RTL),,$(EQUIV_BUILD)/pleat_sf_routed_leak,sf_slice,scan_out,scan_in,bad)
