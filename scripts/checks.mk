# ============================================================================
# checks.mk : project checks of the placed layouts against targets
# ============================================================================

OPENROAD      ?= openroad
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
CHECK_THREADS ?= 2
CHECK_BUILD   ?= build/check_targets

CHECK_SLICE_DEF ?= build/sf_slice/placed.def
CHECK_SLICE_LEF ?= build/sf_slice/sf_slice.lef
CHECK_TOP_DEF   ?= build/pleat_sf/3_4_detail.def

.PHONY: check-targets-slice check-targets-top check-targets-bad check-vt-slice check-vt-top check-vt-bad check-slack-slice check-slack-top check-slack-bad

# $(call check_targets,LEVEL,FLOW_DIR,DEF,LOG)
check_targets = mkdir -p $(CHECK_BUILD) && \
    CHECK_LEVEL=$(1) CHECK_FLOW=$(2) CHECK_DEF=$(3) SLICE_LEF=$(CHECK_SLICE_LEF) PLATFORM_DIR=$(PLATFORM_DIR) \
    $(OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit scripts/check_targets.tcl > $(4) 2>&1; \
    status=$$?; grep -e '^ok:' -e '^miss:' -e '^listed:' -e '^check_targets:' -e 'Error' $(4); exit $$status

# $(call expect_lines,EXPECTED,LOG): every expected line must be in the log
expect_lines = while IFS= read -r line; do \
        grep -qF -- "$$line" $(2) || { echo "checks.mk: the check did not report '$$line'"; exit 1; }; \
    done < $(1)

# ---------------------------------------------------------------- real layouts
check-targets-slice: $(CHECK_SLICE_DEF)
	@$(call check_targets,sf_slice,flow/slice,$<,$(CHECK_BUILD)/targets_sf_slice.log)

check-targets-top: $(CHECK_TOP_DEF) $(CHECK_SLICE_LEF)
	@$(call check_targets,pleat_sf,flow/top,$<,$(CHECK_BUILD)/targets_pleat_sf.log)

# ---------------------------------------------------------------- bad inputs
# Each level gets a copy of its placed DEF with known misses, and the slice
# is also read against a router setting that reaches M7. Both runs must fail
# and report every line of their expected list.
check-targets-bad: $(CHECK_SLICE_DEF) $(CHECK_TOP_DEF) $(CHECK_SLICE_LEF)
	@mkdir -p $(CHECK_BUILD)
	tclsh tests/cases/make_bad_def.tcl sf_slice $(CHECK_SLICE_DEF) $(CHECK_BUILD)/sf_slice_bad.def
	tclsh tests/cases/make_bad_def.tcl pleat_sf $(CHECK_TOP_DEF) $(CHECK_BUILD)/pleat_sf_bad.def
	@! ($(call check_targets,sf_slice,tests/cases/bad_settings,$(CHECK_BUILD)/sf_slice_bad.def,$(CHECK_BUILD)/bad_sf_slice.log))
	@$(call expect_lines,tests/cases/sf_slice_bad.expected,$(CHECK_BUILD)/bad_sf_slice.log)
	@! ($(call check_targets,pleat_sf,flow/top,$(CHECK_BUILD)/pleat_sf_bad.def,$(CHECK_BUILD)/bad_pleat_sf.log))
	@$(call expect_lines,tests/cases/pleat_sf_bad.expected,$(CHECK_BUILD)/bad_pleat_sf.log)
	@echo "check-targets-bad: both bad layouts fail with the expected misses"

# ---------------------------------------------------------------- threshold-voltage share
CHECK_SLICE_NETLIST ?= build/sf_slice/final.v
CHECK_TOP_NETLIST   ?= build/pleat_sf/final.v

check-vt-slice: $(CHECK_SLICE_NETLIST)
	python3 scripts/vt_share.py $<

check-vt-top: $(CHECK_TOP_NETLIST)
	python3 scripts/vt_share.py $<

# The slice netlist against a 5% limit must fail.
check-vt-bad: $(CHECK_SLICE_NETLIST)
	! python3 scripts/vt_share.py $< 5

# ---------------------------------------------------------------- routed slack
# Setup and hold of the routed slice in both modes at SS and FF, as the
# router's final reports read them with the SDC's 40 fF output loads. A
# miss fails unless signoff/pending lists it under a key of its own, since
# sign-off's slack check judges the same layout on its own extraction.
CHECK_SLACK_REPORTS ?= build/sf_slice/final_func.rpt build/sf_slice/final_func_ff.rpt \
                       build/sf_slice/final_shift.rpt build/sf_slice/final_shift_ff.rpt

check-slack-slice: $(CHECK_SLACK_REPORTS)
	python3 scripts/check_slack.py 0 $^ --listed slice-router-slack

# The routed top in the functional mode at SS and FF.
CHECK_TOP_SLACK_REPORTS ?= build/pleat_sf/final_ss.rpt build/pleat_sf/final_ff.rpt

check-slack-top: $(CHECK_TOP_SLACK_REPORTS)
	python3 scripts/check_slack.py 0 $^ --listed top-router-slack

# A margin of 100 ps must fail on the same reports.
check-slack-bad: $(CHECK_SLACK_REPORTS)
	! python3 scripts/check_slack.py 100 $^

# ---------------------------------------------------------------- frozen slice pins
# The grid stage must stop on a pin table that lacks a port or names one
# that the slice does not have.
.PHONY: slice-pins-bad

slice-pins-bad: $(SLICE_BUILD)/floorplan.odb
	@rm -rf $(CHECK_BUILD)/pins && mkdir -p $(CHECK_BUILD)/pins
	cp $(SLICE_BUILD)/floorplan.odb $(CHECK_BUILD)/pins/floorplan.odb
	grep -v '^req_valid ' flow/slice/pins.txt > $(CHECK_BUILD)/pins/missing.txt
	{ cat flow/slice/pins.txt; echo 'req_spare M5 1.000 168.438 0.024 0.084'; } > $(CHECK_BUILD)/pins/extra.txt
	@for table in missing extra; do \
	    SLICE_BUILD=$(CHECK_BUILD)/pins SLICE_PINS=$(CHECK_BUILD)/pins/$$table.txt \
	        $(call lay_out,flow/slice/pdn.tcl,$(CHECK_BUILD)/pins/$$table.log) \
	        && { echo "slice-pins-bad: the $$table table was taken"; exit 1; }; \
	    grep -h 'pdn: ' $(CHECK_BUILD)/pins/$$table.log | grep -e 'no row' -e 'not a port' || { echo "slice-pins-bad: no message for the $$table table"; exit 1; }; \
	done
	@echo "slice-pins-bad: both bad pin tables stop the grid stage"
