# ============================================================================
# stamp.mk : content stamps for flow stages
# ============================================================================

ifndef stamp_mk_included
stamp_mk_included := 1

# $(call content_stamp,STAMP,FILES) names STAMP, which holds the md5 sums of
# FILES and is rewritten only when one of them changes. A stage that lists
# it among its prerequisites redoes when its inputs' content changes, not
# when a checkout or an editor only touches them.
# The scratch sum carries the shell's process id, because the bench and
# layout makes of continuous integration read the same stamps at once.
content_stamp = $(shell mkdir -p $(dir $(1)) && md5sum $(2) > $(1).$$$$ && \
    { cmp -s $(1).$$$$ $(1) || mv -f $(1).$$$$ $(1); }; rm -f $(1).$$$$)$(1)

# $(call copy_if_changed,FROM,TO) keeps TO and its time when FROM is equal.
copy_if_changed = cmp -s $(1) $(2) || cp -f $(1) $(2)

endif
