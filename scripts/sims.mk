# ============================================================================
# sims.mk : scan, reset and BIST simulations with their bad inputs
# ============================================================================

ifeq ($(origin simulate_netlist),undefined)
include tools/tools.mk
endif

SIM_BUILD   ?= build/sims
SIM_LIMIT_S ?= 3600
SIM_CELLS   := $(SIM_BUILD)/asap7_cells.v
SIM_SRAMS   := sim/fakeram_256x64.v sim/fakeram7_64x256.v

SIM_SLICE_NETLIST ?= build/sf_slice/final.v
SIM_SLICE_CHAINS  ?= build/sf_slice/scan_chains.tsv
SIM_TOP_NETLIST   ?= build/pleat_sf/final.v
SIM_TOP_CHAINS    ?= build/pleat_sf/scan_chains.tsv

SIM_PACKAGES := rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
SIM_RTL      := $(SIM_PACKAGES) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: sims sims-bad scan-sim scan-sim-slice scan-sim-top scan-sim-bad scan-sim-top-bad \
        reset-sim reset-sim-rtl reset-sim-netlist reset-sim-bad \
        bist-sim bist-sim-slice bist-sim-top bist-sim-bad bist-sim-top-bad

sims: scan-sim reset-sim bist-sim
sims-bad: scan-sim-bad scan-sim-top-bad reset-sim-bad bist-sim-bad bist-sim-top-bad

# ---------------------------------------------------------------- run recipes
# $(call file_list,LIST,FILES)
file_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1)

# Each chain's length and inversion from a chain file, as plusargs. A
# missing file gives none, and the testbench then fails.
chain_plusargs = $$(awk -F'\t' 'NR > 1 { printf "+length%d=%d +inverted%d=%d ", $$1, $$2, $$1, $$3 }' $(1))

# $(call verdict,WORD,LOG): a run passes on exit 0 with its PASS line only
verdict = status=$$?; grep -E '^$(1) (PASS|FAIL)' $(2) || { echo "sims.mk: no $(1) verdict in $(2)"; tail -n 20 $(2); }; \
    test $$status -eq 0 && grep -q '^$(1) PASS' $(2)

# $(call bad_verdict,WORD,LOG): a bad input must end in its FAIL line
bad_verdict = status=$$?; grep -E '^$(1) (PASS|FAIL)' $(2); \
    test $$status -ne 0 && grep -q '^$(1) FAIL' $(2) && ! grep -q '^$(1) PASS' $(2) || \
    { echo "sims.mk: the bad input of $(2) did not fail"; exit 1; }

# $(call run_netlist,LIST,TOP,DEFINES,PLUSARGS,LOG)
run_netlist = timeout $(SIM_LIMIT_S) $(call simulate_netlist,$(1),$(2),$(3),$(4),$(5))
run_rtl     = timeout $(SIM_LIMIT_S) $(call simulate_rtl,$(1),$(2),$(3),$(4),$(5))

$(SIM_CELLS): scripts/sim_cells.py
	python3 scripts/sim_cells.py $(PLATFORM_DIR)/verilog/stdcell $@

# ============================================================================
# Scan shift
# ============================================================================

scan-sim: scan-sim-slice scan-sim-top

scan-sim-slice: $(SIM_CELLS) $(SIM_SLICE_NETLIST) $(SIM_SLICE_CHAINS)
	@$(call file_list,$(SIM_BUILD)/scan_slice.f,$(SIM_SLICE_NETLIST) $(SIM_SRAMS) scripts/scan_shift_tb.sv)
	@$(call run_netlist,$(SIM_BUILD)/scan_slice.f,scan_shift_tb,,$(call chain_plusargs,$(SIM_SLICE_CHAINS)),$(SIM_BUILD)/scan_slice.log); \
	$(call verdict,SCAN,$(SIM_BUILD)/scan_slice.log)

# The top's netlist instantiates the six slices, which come from the slice
# netlist.
scan-sim-top: $(SIM_CELLS) $(SIM_TOP_NETLIST) $(SIM_TOP_CHAINS) $(SIM_SLICE_NETLIST)
	@$(call file_list,$(SIM_BUILD)/scan_top.f,$(SIM_TOP_NETLIST) $(SIM_SLICE_NETLIST) $(SIM_SRAMS) scripts/scan_shift_tb.sv)
	@$(call run_netlist,$(SIM_BUILD)/scan_top.f,scan_shift_tb,SCAN_TOP,$(call chain_plusargs,$(SIM_TOP_CHAINS)),$(SIM_BUILD)/scan_top.log); \
	$(call verdict,SCAN,$(SIM_BUILD)/scan_top.log)

# slice netlist with one link cut
scan-sim-bad: $(SIM_CELLS) $(SIM_SLICE_NETLIST) $(SIM_SLICE_CHAINS)
	python3 tests/cases/make_cut_chain.py $(SIM_SLICE_NETLIST) $(SIM_BUILD)/scan_cut/final.v
	@$(call file_list,$(SIM_BUILD)/scan_cut.f,$(SIM_BUILD)/scan_cut/final.v $(SIM_SRAMS) scripts/scan_shift_tb.sv)
	@$(call run_netlist,$(SIM_BUILD)/scan_cut.f,scan_shift_tb,,$(call chain_plusargs,$(SIM_SLICE_CHAINS)),$(SIM_BUILD)/scan_cut.log); \
	$(call bad_verdict,SCAN,$(SIM_BUILD)/scan_cut.log)

# the top netlist with one link cut
scan-sim-top-bad: $(SIM_CELLS) $(SIM_TOP_NETLIST) $(SIM_TOP_CHAINS) $(SIM_SLICE_NETLIST)
	python3 tests/cases/make_cut_chain.py $(SIM_TOP_NETLIST) $(SIM_BUILD)/scan_top_cut/top.v
	@$(call file_list,$(SIM_BUILD)/scan_top_cut.f,$(SIM_BUILD)/scan_top_cut/top.v $(SIM_SLICE_NETLIST) $(SIM_SRAMS) \
	    scripts/scan_shift_tb.sv)
	@$(call run_netlist,$(SIM_BUILD)/scan_top_cut.f,scan_shift_tb,SCAN_TOP,$(call chain_plusargs,$(SIM_TOP_CHAINS)),$(SIM_BUILD)/scan_top_cut.log); \
	$(call bad_verdict,SCAN,$(SIM_BUILD)/scan_top_cut.log)

# ============================================================================
# Four-state reset
# ============================================================================

reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl:
	@$(call file_list,$(SIM_BUILD)/reset.f,$(SIM_RTL) sim/asap7_cells.v $(SIM_SRAMS) scripts/reset_x_tb.sv)
	@$(call run_rtl,$(SIM_BUILD)/reset.f,reset_x_tb,,,$(SIM_BUILD)/reset.log); \
	$(call verdict,RESET,$(SIM_BUILD)/reset.log)

reset-sim-netlist: $(SIM_CELLS) $(SIM_TOP_NETLIST) $(SIM_SLICE_NETLIST)
	@$(call file_list,$(SIM_BUILD)/reset_netlist.f,$(SIM_TOP_NETLIST) $(SIM_SLICE_NETLIST) $(SIM_SRAMS) scripts/reset_x_tb.sv)
	@$(call run_netlist,$(SIM_BUILD)/reset_netlist.f,reset_x_tb,,,$(SIM_BUILD)/reset_netlist.log); \
	$(call verdict,RESET,$(SIM_BUILD)/reset_netlist.log)

# RTL copy with one reset removed
reset-sim-bad:
	python3 tests/cases/make_reset_cut.py rtl $(SIM_BUILD)/reset_cut/rtl
	@$(call file_list,$(SIM_BUILD)/reset_cut.f,$(patsubst rtl/%,$(SIM_BUILD)/reset_cut/rtl/%,$(SIM_RTL)) \
	    sim/asap7_cells.v $(SIM_SRAMS) scripts/reset_x_tb.sv)
	@$(call run_rtl,$(SIM_BUILD)/reset_cut.f,reset_x_tb,,,$(SIM_BUILD)/reset_cut.log); \
	$(call bad_verdict,RESET,$(SIM_BUILD)/reset_cut.log)

# ============================================================================
# March BIST
# ============================================================================

bist-sim: bist-sim-slice bist-sim-top

bist-sim-slice: $(SIM_CELLS) $(SIM_SLICE_NETLIST)
	@$(call file_list,$(SIM_BUILD)/bist_slice.f,$(SIM_SLICE_NETLIST) $(SIM_SRAMS) scripts/bist_slice_tb.sv)
	@$(call run_netlist,$(SIM_BUILD)/bist_slice.f,bist_slice_tb,,,$(SIM_BUILD)/bist_slice.log); \
	$(call verdict,BIST,$(SIM_BUILD)/bist_slice.log)

bist-sim-top: $(SIM_CELLS) $(SIM_TOP_NETLIST) $(SIM_SLICE_NETLIST)
	@$(call file_list,$(SIM_BUILD)/bist_top.f,$(SIM_TOP_NETLIST) $(SIM_SLICE_NETLIST) $(SIM_SRAMS) scripts/bist_top_tb.sv)
	@$(call run_netlist,$(SIM_BUILD)/bist_top.f,bist_top_tb,,,$(SIM_BUILD)/bist_top.log); \
	$(call verdict,BIST,$(SIM_BUILD)/bist_top.log)

# slice netlist on way SRAMs with a stuck read bit
bist-sim-bad: $(SIM_CELLS) $(SIM_SLICE_NETLIST)
	python3 tests/cases/make_stuck_sram.py sim/fakeram_256x64.v $(SIM_BUILD)/bist_stuck/fakeram_256x64.v
	@$(call file_list,$(SIM_BUILD)/bist_stuck.f,$(SIM_SLICE_NETLIST) $(SIM_BUILD)/bist_stuck/fakeram_256x64.v \
	    sim/fakeram7_64x256.v scripts/bist_slice_tb.sv)
	@$(call run_netlist,$(SIM_BUILD)/bist_stuck.f,bist_slice_tb,,,$(SIM_BUILD)/bist_stuck.log); \
	$(call bad_verdict,BIST,$(SIM_BUILD)/bist_stuck.log)

# the same at the top, where the fail map is read over AXI4-Lite
bist-sim-top-bad: $(SIM_CELLS) $(SIM_TOP_NETLIST) $(SIM_SLICE_NETLIST)
	python3 tests/cases/make_stuck_sram.py sim/fakeram_256x64.v $(SIM_BUILD)/bist_stuck/fakeram_256x64.v
	@$(call file_list,$(SIM_BUILD)/bist_top_stuck.f,$(SIM_TOP_NETLIST) $(SIM_SLICE_NETLIST) \
	    $(SIM_BUILD)/bist_stuck/fakeram_256x64.v sim/fakeram7_64x256.v scripts/bist_top_tb.sv)
	@$(call run_netlist,$(SIM_BUILD)/bist_top_stuck.f,bist_top_tb,,,$(SIM_BUILD)/bist_top_stuck.log); \
	$(call bad_verdict,BIST,$(SIM_BUILD)/bist_top_stuck.log)
