# ============================================================================
# release.mk : every level to GDS, whole sign-off runs, own checks
# ============================================================================

RELEASE      := build/release
SLICE_JOBS   ?= 4
TOP_JOBS     ?= 8
OWN_CHECKS   := checks sims sims-bad flat-timing flat-timing-bad ir-top ir-top-bad

.PHONY: signoff

# Both sign-off runs start once the views are built and run side by side
# with the own checks. The top's levels check reads the slice's verdict from
# build/signoff/sf_slice, which the slice run writes well before the top's
# run ends. Every step runs even when another fails, so every miss shows.
signoff: views handoff
	@rm -rf $(RELEASE) && mkdir -p $(RELEASE)
	@date +%s > $(RELEASE)/start
	( $(SIGNOFF) run signoff/sf_slice.toml -j $(SLICE_JOBS) > $(RELEASE)/sf_slice.log 2>&1; echo $$? > $(RELEASE)/sf_slice.rc ) & \
	( $(SIGNOFF) run signoff/pleat_sf.toml -j $(TOP_JOBS) > $(RELEASE)/pleat_sf.log 2>&1; echo $$? > $(RELEASE)/pleat_sf.rc ) & \
	for target in $(OWN_CHECKS); do \
	    $(MAKE) $$target > $(RELEASE)/$$target.log 2>&1; echo $$? > $(RELEASE)/$$target.rc; \
	done; \
	wait
	@{ \
	    echo "release run of commit $$(git rev-parse --short HEAD), $$(( ($$(date +%s) - $$(cat $(RELEASE)/start)) / 60 )) minutes"; \
	    for level in sf_slice pleat_sf; do \
	        printf '%-18s %s\n' "$$level" "$$(grep -E '^SIGNOFF ' $(RELEASE)/$$level.log | tail -1 || echo 'no verdict line')"; \
	    done; \
	    for target in $(OWN_CHECKS); do \
	        printf '%-18s %s\n' "$$target" "$$(test "$$(cat $(RELEASE)/$$target.rc)" = 0 && echo pass || echo "FAIL, see $(RELEASE)/$$target.log")"; \
	    done; \
	} | tee $(RELEASE)/summary.txt
	@! grep -q -v -E '^release run|SIGNOFF PASS| pass$$' $(RELEASE)/summary.txt
