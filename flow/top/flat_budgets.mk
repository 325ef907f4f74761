# ============================================================================
# flat_budgets.mk : port delays of the top alone for flat timing
# ============================================================================

# The port budgets count from the mean clock arrival at the top's own
# registers. Read flat, the slices' registers move that reference into a
# slice, so each flat session of the final top takes the port delays that
# a session of the top alone resolves at the same corner and mode. Stages
# before the tree keep the SDC's own reading.
ifeq ($(FLAT_TOP_NETLIST),$(TOP_BUILD)/final.v)

export FLAT_BUDGET_DIR := $(FLAT_BUILD)

FLAT_BUDGET_INPUTS = $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef \
    $(call content_stamp,$(FLAT_BUILD)/stamps/budgets.md5,$(TOP_BACK_VIEWS) \
        constraints/pleat_sf.func.sdc constraints/pleat_sf.shift.sdc $(TOP_FLOW)/port_budgets.tcl)

$(FLAT_BUILD)/port_budgets_%.sdc: $(FLAT_BUDGET_INPUTS)
	@mkdir -p $(FLAT_BUILD)
	$(call top_run,$(TOP_FLOW)/port_budgets.tcl,port_budgets_$*, \
	    REPORT_CORNER=$(word 1,$(subst _, ,$*)) REPORT_MODE=$(word 2,$(subst _, ,$*)) PORT_BUDGETS=$@)

$(foreach case,$(FLAT_CASES),$(eval $(FLAT_BUILD)/$(case).rpt: $(FLAT_BUILD)/port_budgets_$(case).sdc))

flat-timing-bad: $(FLAT_BUILD)/port_budgets_ss_func.sdc

else

export FLAT_BUDGET_DIR :=

endif
