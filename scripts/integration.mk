# ============================================================================
# integration.mk : generated tables of the integration notes
# ============================================================================

INTEGRATION_DOC        ?= doc/integration.rst
INTEGRATION_BUILD      ?= build/integration
INTEGRATION_RUN        ?= T17
INTEGRATION_SLICE_RUN  ?= S9
INTEGRATION_SO_RUN     ?= whole run of T17
INTEGRATION_TOP_DEF    ?= build/pleat_sf/final.def
INTEGRATION_SLICE_DEF  ?= build/sf_slice/final.def
INTEGRATION_IR         ?= build/pleat_sf/ir_placement.rpt
INTEGRATION_CHAINS     ?= build/pleat_sf/scan_chains.tsv
INTEGRATION_SIGNOFF    ?= build/signoff/pleat_sf
INTEGRATION_CLOCKS     ?= build/signoff/pleat_sf
INTEGRATION_CLOCKS_RUN ?= whole run of T17
INTEGRATION_TOP_V      ?= build/pleat_sf/final.v
INTEGRATION_SLICE_V    ?= build/sf_slice/final.v

INTEGRATION_TABLES := $(INTEGRATION_BUILD)/pins.rst $(INTEGRATION_BUILD)/grid.rst $(INTEGRATION_BUILD)/reports.rst \
    $(INTEGRATION_BUILD)/scan.rst

.PHONY: integration-generate integration-tables integration-check integration-bad integration-scan

# The inputs are not prerequisites, so that these targets never start a
# layout run. Each script stops on a missing or unreadable input.

# ---------------------------------------------------------------- tables
# The scan chains are traced through the final netlists of both levels,
# because the timing ECO takes out the lockup latch that placement puts at
# every scan_out, and the chain file of placement still counts it.
scan_table = python3 scripts/scan_chains.py --top-netlist $(1) --slice-netlist $(INTEGRATION_SLICE_V) \
    --run "$(INTEGRATION_RUN)" --slice-run "$(INTEGRATION_SLICE_RUN)" --tables $(2)

integration-generate:
	mkdir -p $(INTEGRATION_BUILD)
	$(call scan_table,$(INTEGRATION_TOP_V),$(INTEGRATION_BUILD)/scan.rst)
	python3 scripts/pin_map.py $(INTEGRATION_TOP_DEF) --run "$(INTEGRATION_RUN)" \
	    --tables $(INTEGRATION_BUILD)/pins.rst --pins $(INTEGRATION_BUILD)/pins.tsv
	python3 scripts/grid_map.py $(INTEGRATION_TOP_DEF) $(INTEGRATION_SLICE_DEF) --run "$(INTEGRATION_RUN)" \
	    --slice-run "$(INTEGRATION_SLICE_RUN)" --tables $(INTEGRATION_BUILD)/grid.rst
	python3 scripts/report_tables.py --ir $(INTEGRATION_IR) \
	    --signoff $(INTEGRATION_SIGNOFF) --top-netlist $(INTEGRATION_TOP_V) --slice-netlist $(INTEGRATION_SLICE_V) \
	    --run "$(INTEGRATION_RUN)" --slice-run "$(INTEGRATION_SLICE_RUN)" --signoff-run "$(INTEGRATION_SO_RUN)" \
	    --clock-signoff $(INTEGRATION_CLOCKS) --clock-signoff-run "$(INTEGRATION_CLOCKS_RUN)" \
	    --tables $(INTEGRATION_BUILD)/reports.rst

integration-tables: integration-generate
	python3 scripts/doc_tables.py $(INTEGRATION_DOC) $(INTEGRATION_TABLES)

# Fails when a table of the notes differs from what the present build gives.
integration-check: integration-generate
	python3 scripts/doc_tables.py --check $(INTEGRATION_DOC) $(INTEGRATION_TABLES)

# The scan chain table alone, for a layout without an IR report or a
# sign-off run. The tracer also prints the chain figures that the
# specification gives.
integration-scan:
	mkdir -p $(INTEGRATION_BUILD)
	$(call scan_table,$(INTEGRATION_TOP_V),$(INTEGRATION_BUILD)/scan.rst)
	python3 scripts/doc_tables.py $(INTEGRATION_DOC) $(INTEGRATION_BUILD)/scan.rst

# ---------------------------------------------------------------- bad inputs
INTEGRATION_BAD := $(INTEGRATION_BUILD)/bad
INTEGRATION_BAD_RUNS = --top-netlist $(INTEGRATION_TOP_V) --slice-netlist $(INTEGRATION_SLICE_V) \
    --run bad --slice-run bad --signoff-run bad

# $(call must_fail,COMMAND,MESSAGE,LOG): the command must fail and print the message
must_fail = if ($(1)) > $(3) 2>&1; then echo "integration-bad: '$(1)' passed"; exit 1; fi; \
    grep -qF -- "$(2)" $(3) || { echo "integration-bad: no '$(2)' in $(3)"; cat $(3); exit 1; }

# A cut-down copy of the top DEF must pass, and each copy with one fault must
# fail with its message, as must a missing DEF, a report with a line that is
# not understood, a top netlist with one chain link cut, notes whose scan
# chain table comes from the placement's chain file and a stale table.
integration-bad: integration-generate
	mkdir -p $(INTEGRATION_BAD)
	for fault in clean unparsed keepout m8; do \
	    python3 tests/cases/make_bad_top_def.py $(INTEGRATION_TOP_DEF) $(INTEGRATION_BAD)/$$fault.def $$fault || exit 1; \
	done
	python3 scripts/pin_map.py $(INTEGRATION_BAD)/clean.def --run bad --tables $(INTEGRATION_BAD)/pins.rst \
	    --pins $(INTEGRATION_BAD)/pins.tsv
	python3 scripts/grid_map.py $(INTEGRATION_BAD)/clean.def $(INTEGRATION_SLICE_DEF) --run bad --slice-run bad \
	    --tables $(INTEGRATION_BAD)/grid.rst
	@$(call must_fail,python3 scripts/pin_map.py $(INTEGRATION_BAD)/missing.def --run bad \
	    --tables $(INTEGRATION_BAD)/x.rst --pins $(INTEGRATION_BAD)/x.tsv,cannot read,$(INTEGRATION_BAD)/missing.log)
	@$(call must_fail,python3 scripts/pin_map.py $(INTEGRATION_BAD)/unparsed.def --run bad \
	    --tables $(INTEGRATION_BAD)/x.rst --pins $(INTEGRATION_BAD)/x.tsv,unparsed line: + LAYR M5,$(INTEGRATION_BAD)/unparsed.log)
	@$(call must_fail,python3 scripts/pin_map.py $(INTEGRATION_BAD)/keepout.def --run bad \
	    --tables $(INTEGRATION_BAD)/x.rst --pins $(INTEGRATION_BAD)/x.tsv,host_req_valid[15] reaches into the keep-out,$(INTEGRATION_BAD)/keepout.log)
	@$(call must_fail,python3 scripts/grid_map.py $(INTEGRATION_BAD)/m8.def $(INTEGRATION_SLICE_DEF) --run bad \
	    --slice-run bad --tables $(INTEGRATION_BAD)/x.rst,1 signal wires on M8,$(INTEGRATION_BAD)/m8.log)
	sed 's/^u_slice_3 .*/u_slice_3   6.47 mV/' $(INTEGRATION_IR) > $(INTEGRATION_BAD)/ir_placement.rpt
	@$(call must_fail,python3 scripts/report_tables.py --ir $(INTEGRATION_BAD)/ir_placement.rpt \
	    --signoff $(INTEGRATION_SIGNOFF) $(INTEGRATION_BAD_RUNS) \
	    --tables $(INTEGRATION_BAD)/x.rst,unparsed line: u_slice_3,$(INTEGRATION_BAD)/ir.log)
	python3 tests/cases/make_cut_chain.py $(INTEGRATION_TOP_V) $(INTEGRATION_BAD)/cut_chain.v
	@$(call must_fail,python3 scripts/scan_chains.py --top-netlist $(INTEGRATION_BAD)/cut_chain.v \
	    --slice-netlist $(INTEGRATION_SLICE_V) --run bad --slice-run bad \
	    --tables $(INTEGRATION_BAD)/x.rst,reaches 0 successors,$(INTEGRATION_BAD)/chains.log)
	python3 tests/cases/make_placement_chains.py $(INTEGRATION_CHAINS) $(INTEGRATION_BUILD)/scan.rst \
	    $(INTEGRATION_BAD)/placement_scan.rst
	cp -f $(INTEGRATION_DOC) $(INTEGRATION_BAD)/placement_chains.rst
	python3 scripts/doc_tables.py $(INTEGRATION_BAD)/placement_chains.rst $(INTEGRATION_BAD)/placement_scan.rst
	@$(call must_fail,python3 scripts/doc_tables.py --check $(INTEGRATION_BAD)/placement_chains.rst \
	    $(INTEGRATION_TABLES),block scan-chains differs,$(INTEGRATION_BAD)/placement.log)
	sed 's/^\(u_slice_0  \)[0-9.]* mV, [0-9.]*%/\11.91 mV, 0.30%/' $(INTEGRATION_DOC) > $(INTEGRATION_BAD)/integration.rst
	! cmp -s $(INTEGRATION_DOC) $(INTEGRATION_BAD)/integration.rst
	@$(call must_fail,python3 scripts/doc_tables.py --check $(INTEGRATION_BAD)/integration.rst $(INTEGRATION_TABLES),block ir-placements differs,$(INTEGRATION_BAD)/stale.log)
	@echo "integration-bad: every bad input fails with its message"
