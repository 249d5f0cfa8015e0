# ============================================================================
# pnr_hooks.tcl : laypnr's own options in the layout flow
# ============================================================================

# ------------------------------------------------------------- clock tree
# laypnr's tree builder spends skew on timing unless -max_skew bounds it;
# unbounded, the sample clock's tree came out with 790 ps of skew.
set cts_tool_options [list -max_skew $::env(CTS_MAX_SKEW)]
