# ============================================================================
# clock_leaves.tcl
# Leaf clock nets split where their slew is high
# ============================================================================

set block [ord::get_db_block]

# The gated subtrees of the header queues span up to 90 x 60 um, and the tree
# builder ends them in leaves of up to 15 registers. Run 10 routed 8 of
# their register pins at 66.9 ps of clock slew at the typical corner, where
# the same tree's estimate had read at most 57.5 ps at the slow corner. Every
# leaf whose estimated slow-corner slew passes 40 ps is therefore split in
# two along its longer side, the second half on a copy of its buffer.
set leaf_slew_limit 40.0

proc ::leaf_worst_slew {net} {
  set worst 0.0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set slew [get_property [::sta_pin $pin] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

set splits 0
for {set round 1} {$round <= 3} {incr round} {

  # Leaf nets over the limit
  set over {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 3} continue
    set worst [::leaf_worst_slew $net]
    if {$worst > $leaf_slew_limit} {
      lappend over [list $inst $net $worst]
    }
  }
  utl::info FLW 940 "clock_leaves: round $round, [llength $over] leaf nets over $leaf_slew_limit ps"
  if {[llength $over] == 0} break

  # Split
  foreach entry $over {
    lassign $entry driver net worst
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lassign [$pin getAvgXY] found x y
        lappend loads [list $pin $x $y]
      }
    }
    set xs [lsort -integer -index 1 $loads]
    set ys [lsort -integer -index 2 $loads]
    set width  [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
    set height [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
    set sorted [expr {$width >= $height ? $xs : $ys}]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]

    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$splits]
    set new_net [odb::dbNet_create $block clknet_split_$splits]
    $new_net setSigType CLOCK
    [$buffer getFirstInput] connect [[$driver getFirstInput] getNet]
    [$buffer getFirstOutput] connect $new_net
    set x 0
    set y 0
    foreach load $moved {
      set pin [lindex $load 0]
      $pin disconnect
      $pin connect $new_net
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    $buffer setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
    $buffer setPlacementStatus PLACED
    incr splits
  }
  estimate_parasitics -placement
}

utl::info FLW 941 "clock_leaves: $splits leaf nets split"
