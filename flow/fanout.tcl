# ============================================================================
# fanout.tcl
# Load bound for the resizer's design repair, before the placement repair and
# before global routing
# ============================================================================

# The flow's wire model under-reads the extracted resistance of a spread net
# on M1 and M2. Run 15's placement estimate gave the 110 loads of net8603
# 162.6 ps of slew at the slow corner, where sign-off's extraction gave
# 332 ps for nearly the same wire capacitance (15.0 against 16.6 fF), so no
# slew margin in repair_design sees such a net. Its slew grows with the
# loads on one driver; bounding them bounds the part that the estimate
# misses. The bound is kept out of the project's SDC, which sign-off reads.
set_max_fanout $::env(LNK_MAX_FANOUT) [current_design]

utl::info FLW 966 "fanout: repair keeps every net to $::env(LNK_MAX_FANOUT) loads or fewer"
