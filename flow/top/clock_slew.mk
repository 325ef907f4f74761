# ============================================================================
# clock_slew.mk : pleat_sf clock tree slew on both extractions
# ============================================================================

# The slew at every pin of every clock net is measured for each corner and
# mode on two extractions of the final layout: the DEF's, as sign-off
# extracts it, and the router's own of the final database. They differ on
# wide nondefault-rule wires, which the DEF's extraction reads at the least
# width. Each fails over the Liberty limit.
CLOCK_SLEW_CASES   := ss_func ss_shift ff_func ff_shift
CLOCK_SLEW_REPORTS := $(foreach extraction,def router,$(foreach case,$(CLOCK_SLEW_CASES),$(TOP_BUILD)/clock_slew_$(case)_$(extraction).rpt))
CLOCK_SLEW_STAMP    = $(call content_stamp,$(TOP_BUILD)/stamps/clock_slew.md5, \
        $(TOP_BACK_VIEWS) constraints/pleat_sf.shift.sdc $(TOP_FLOW)/clock_slew.tcl)

.PHONY: clock-slew-top clock-slew-top-bad

clock-slew-top: $(CLOCK_SLEW_REPORTS)
	@cat $^

$(TOP_BUILD)/final_router.spef: $(TOP_BUILD)/final.odb \
        $(call content_stamp,$(TOP_BUILD)/stamps/extract_router.md5,$(TOP_COMMON) $(TOP_FLOW)/extract_router.tcl)
	$(call top_run,$(TOP_FLOW)/extract_router.tcl,extract_router,EXTRACT_SPEF=$@.new)
	mv -f $@.new $@

define clock_slew_rule
$(TOP_BUILD)/clock_slew_%_$(1).rpt: $(TOP_BUILD)/final_$(1).spef $$(CLOCK_SLEW_STAMP)
	$$(call top_run,$(TOP_FLOW)/clock_slew.tcl,clock_slew_$$*_$(1),CLOCK_SLEW_CORNER=$$(word 1,$$(subst _, ,$$*)) \
	    CLOCK_SLEW_MODE=$$(word 2,$$(subst _, ,$$*)) CLOCK_SLEW_SPEF=$$<)
	grep '^clock_slew' $(TOP_BUILD)/clock_slew_$$*_$(1).log > $$@
endef
$(foreach extraction,def router,$(eval $(call clock_slew_rule,$(extraction))))

# The bad input is the DEF's extraction with every resistance tripled, as
# a tree with runs three times too resistive would read.
$(TOP_BUILD)/clock_slew_bad.spef: $(TOP_BUILD)/final_def.spef
	awk 'BEGIN { section = "" } /^\*(RES|CAP|CONN|END|D_NET)/ { section = $$1 } \
	    section == "*RES" && NF == 4 && $$1 ~ /^[0-9]+$$/ { $$4 = 3 * $$4 } { print }' $< > $@.new
	mv -f $@.new $@

clock-slew-top-bad: $(TOP_BUILD)/clock_slew_bad.spef $(CLOCK_SLEW_STAMP)
	@if $(top_env) CLOCK_SLEW_CORNER=ss CLOCK_SLEW_MODE=func CLOCK_SLEW_SPEF=$< \
	    $(call lay_out,$(TOP_FLOW)/clock_slew.tcl,$(TOP_BUILD)/clock_slew_bad.log); then \
	    echo "clock-slew-top-bad: the extraction with tripled resistance passed"; exit 1; fi
	@grep -q 'clock pins over' $(TOP_BUILD)/clock_slew_bad.log || { echo "clock-slew-top-bad: failed without a slew line"; exit 1; }
	@grep '^clock_slew' $(TOP_BUILD)/clock_slew_bad.log
