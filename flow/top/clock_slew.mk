# ============================================================================
# clock_slew.mk : pleat_sf clock tree slew on the router's extraction
# ============================================================================

# Sign-off extracts the final DEF with every M7 wire of a nondefault rule at
# the layer's least width, while the DEF's rule and the GDS give the clock
# trunk runs 0.160 um. The slew at every pin of every clock net is
# therefore also measured on the router's extraction of the final
# database, for each corner and mode, and fails over the Liberty limit.
# The same check on the DEF's extraction must fail on the trunk runs.
CLOCK_SLEW_CASES   := ss_func ss_shift ff_func ff_shift
CLOCK_SLEW_REPORTS := $(foreach case,$(CLOCK_SLEW_CASES),$(TOP_BUILD)/clock_slew_$(case).rpt)
CLOCK_SLEW_STAMP    = $(call content_stamp,$(TOP_BUILD)/stamps/clock_slew.md5, \
        $(TOP_BACK_VIEWS) constraints/pleat_sf.shift.sdc $(TOP_FLOW)/clock_slew.tcl)

.PHONY: clock-slew-top clock-slew-top-bad

clock-slew-top: $(CLOCK_SLEW_REPORTS)
	@cat $^

$(TOP_BUILD)/final_router.spef: $(TOP_BUILD)/final.odb \
        $(call content_stamp,$(TOP_BUILD)/stamps/extract_router.md5,$(TOP_COMMON) $(TOP_FLOW)/extract_router.tcl)
	$(call top_run,$(TOP_FLOW)/extract_router.tcl,extract_router,EXTRACT_SPEF=$@.new)
	mv -f $@.new $@

$(TOP_BUILD)/clock_slew_%.rpt: $(TOP_BUILD)/final_router.spef $(CLOCK_SLEW_STAMP)
	$(call top_run,$(TOP_FLOW)/clock_slew.tcl,clock_slew_$*,CLOCK_SLEW_CORNER=$(word 1,$(subst _, ,$*)) \
	    CLOCK_SLEW_MODE=$(word 2,$(subst _, ,$*)) CLOCK_SLEW_SPEF=$<)
	grep '^clock_slew' $(TOP_BUILD)/clock_slew_$*.log > $@

clock-slew-top-bad: $(TOP_BUILD)/final_def.spef $(CLOCK_SLEW_STAMP)
	@if $(top_env) CLOCK_SLEW_CORNER=ss CLOCK_SLEW_MODE=func CLOCK_SLEW_SPEF=$< \
	    $(call lay_out,$(TOP_FLOW)/clock_slew.tcl,$(TOP_BUILD)/clock_slew_bad.log); then \
	    echo "clock-slew-top-bad: the DEF's extraction passed, where its trunk runs must fail"; exit 1; fi
	@grep -q 'clock pins over' $(TOP_BUILD)/clock_slew_bad.log || { echo "clock-slew-top-bad: failed without a slew line"; exit 1; }
	@grep '^clock_slew' $(TOP_BUILD)/clock_slew_bad.log
