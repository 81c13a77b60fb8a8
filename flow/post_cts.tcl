# ============================================================================
# post_cts.tcl
# Macro clocks, chains by leaf, port budgets, timing repair
# ============================================================================

source $::env(LNK_FLOW_DIR)/macro_clocks.tcl

# Chains again by clock leaf, ahead of hold repair
set ::scan_order leaf
source $::env(LNK_FLOW_DIR)/scan_stitch.tcl

source $::env(LNK_FLOW_DIR)/clock_leaves.tcl

# The port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built
set ::clock_tree_built 1
read_sdc $::env(LNK_FUNC_SDC)
estimate_parasitics -placement

# The platform bars every *xp* cell, the HB delay cells among them, so hold
# repair strings BUFx2 cells of about 11 ps each. Run 09's first attempt used
# up the repair's buffer allowance (13,212 buffers, 20% of the cells) with
# hold still 30 ps short. The delay cells give several times the delay for
# one cell.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

repair_timing_helper

detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_latency -clocks core_clk
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

set macro_hold_report 4_macro_hold.rpt
source $::env(LNK_FLOW_DIR)/macro_hold.tcl
