# ============================================================================
# eco_swaps.tcl
# The ECO's Vt swaps, applied to the routed database as read
# ============================================================================

# Run by eco.tcl in a session of its own, with the flow's environment. Each
# line of 5_4_eco_swaps.txt names an instance and its new master, which has
# the same footprint and pins. In this session the swaps keep every wire
# (run 13b), where in the repair's incremental global route they lost them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]

proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

set swapped 0
set stream [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
foreach line [split [string trim [read $stream]] "\n"] {
  if {$line eq ""} continue
  # An instance name keeps its escaped brackets (g_entry\[0\]), which a
  # Tcl list read of the line would take away
  set cut [string last " " $line]
  set name [string range $line 0 [expr {$cut - 1}]]
  set master [string range $line [expr {$cut + 1}] end]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 961 "eco_swaps: no instance $name"
  }
  set old [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_cell
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} new_cell
  if {$old_cell ne $new_cell} {
    utl::error FLW 962 "eco_swaps: $name from $old to $master is no Vt swap"
  }
  replace_cell $name $master
  incr swapped
}
close $stream

set after [unrouted_nets]
if {[llength $after] > 0} {
  utl::error FLW 960 "eco_swaps: [llength $after] nets without wires, first [lindex $after 0]"
}
utl::info FLW 963 "eco_swaps: $swapped Vt swaps applied, every net keeps its wire"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
