# ============================================================================
# pnr_hooks.tcl : laypnr's own options in the layout flow
# ============================================================================

# ------------------------------------------------------------- clock tree
# laypnr's tree builder spends skew on timing unless -max_skew bounds it;
# unbounded, the sample clock's tree came out with 790 ps of skew.
set cts_tool_options [list -max_skew $::env(CTS_MAX_SKEW)]

# ------------------------------------------------------------ hold repair
# laypnr's hold repair also pads ends that meet its margin already. At
# global route it padded all 80 BIST input paths where 18 missed, and in
# the ECO stage on a routed layout two ends 15 ps short of a 50 ps margin
# took 215 buffers. Both stages pad only the ends that miss.
set hold_tool_options [list -hold_missed_only]
