# ============================================================================
# macro_clocks.tcl
# Macro clock gates hung on the register tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Each macro clock arrives this far ahead of the registers that feed the
# macro, so that their clock-to-output covers most of the macro hold time.
set macro_lead 50.0
set gate_delay 80.0

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Tree nets
# ============================================================================

proc ::sta_pin {pin} {
  return [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}

# Every buffer output of the ungated core_clk tree, with its arrival and
# location. A net behind another clock gate would gate the macro as well.
set tree_nets {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    lassign [$output getAvgXY] found x y
    lappend tree_nets [list [$output getNet] \
      [get_property [::sta_pin $output] arrival_max_rise] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    lappend pending [$output getNet]
  }
}
if {![llength $tree_nets]} {
  utl::error FLW 922 "macro_clocks: no buffers on the core_clk tree"
}

# ============================================================================
# Gates
# ============================================================================

proc ::macro_feed_arrival {macro clock_pin} {
  set inputs {}
  foreach pin [$macro getITerms] {
    set name [[$pin getMTerm] getName]
    if {![$pin isInputSignal] || $name eq $clock_pin || [$pin getNet] eq "NULL"} continue
    if {$clock_pin eq "clk" || [string index $name 0] eq [string index $clock_pin 0]} {
      lappend inputs [::sta_pin $pin]
    }
  }
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {![get_property $start is_register_clock]} continue
    lappend arrivals [get_property $start arrival_max_rise]
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}

proc ::macro_pick_net {tree_nets target} {
  set best ""
  set best_error 0
  foreach entry $tree_nets {
    lassign $entry net arrival
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $entry
      set best_error $error
    }
  }
  return $best
}

# Each gate gets a buffer of its own, placed at the driver of the tree net
# that it hangs on. The long wire to the gate is then on the new net, and the
# tree net gains one buffer input.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set gates {}
foreach entry $::macro_clock_gates {
  lassign $entry gate_name macro clock_pin
  set gate   [$block findInst $gate_name]
  set buffer [odb::dbInst_create $block $buffer_master ${gate_name}_clock_buffer]
  set net    [odb::dbNet_create $block ${gate_name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  lassign [::macro_feed_arrival [$block findInst $macro] $clock_pin] feed registers
  dict set gates $gate_name [list $buffer $macro $clock_pin $feed $registers $gate_delay "" ""]
}

# Hooks are sourced inside a procedure, so the procedures below take the
# database units from a global
set ::macro_dbu $dbu

# Manhattan distance in um from a tree net's driver to a gate
proc ::macro_gate_distance {entry gate} {
  lassign $entry net arrival x y
  lassign [$gate getLocation] gx gy
  return [expr {abs($x - $gx / double($::macro_dbu)) + abs($y - $gy / double($::macro_dbu))}]
}

proc ::macro_hang {buffer entry} {
  set dbu $::macro_dbu
  lassign $entry net arrival x y
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
}

# The delay from the buffer input to the macro pin grows with the distance
# from the tree net's driver, where the buffer stands, to the gate. Each pass
# predicts it for every candidate net from the gate's last measured delay and
# a slope fitted over all gates, and picks the net whose predicted lead is
# nearest the target. The best choice of every gate over the passes is kept.
set macro_passes 4
set slope 0.0
set best {}
for {set pass 0} {$pass < $macro_passes} {incr pass} {
  dict for {gate_name entry} $gates {
    lassign $entry buffer macro clock_pin feed registers delay distance
    set gate [$block findInst $gate_name]
    set pick ""
    set pick_error 0
    foreach candidate $tree_nets {
      set arrival [lindex $candidate 1]
      set predicted $delay
      if {$distance ne ""} {
        set predicted [expr {$delay + $slope * ([::macro_gate_distance $candidate $gate] - $distance)}]
      }
      set error [expr {abs($feed - $arrival - $predicted - $macro_lead)}]
      if {$pick eq "" || $error < $pick_error} {
        set pick $candidate
        set pick_error $error
      }
    }
    ::macro_hang $buffer $pick
    dict set gates $gate_name [list $buffer $macro $clock_pin $feed $registers $delay \
      [::macro_gate_distance $pick $gate] $pick]
  }
  estimate_parasitics -placement

  # Measured delays and leads, and the slope of delay against distance
  set points {}
  dict for {gate_name entry} $gates {
    lassign $entry buffer macro clock_pin feed registers delay distance pick
    set macro_pin [::sta_pin [[$block findInst $macro] findITerm $clock_pin]]
    set arrival [get_property $macro_pin arrival_max_rise]
    set delay [expr {$arrival - [get_property [::sta_pin [$buffer findITerm A]] arrival_max_rise]}]
    set lead [expr {$feed - $arrival}]
    dict set gates $gate_name [list $buffer $macro $clock_pin $feed $registers $delay $distance $pick]
    lappend points [list $distance $delay]
    if {![dict exists $best $gate_name] ||
        abs($lead - $macro_lead) < abs([lindex [dict get $best $gate_name] 1] - $macro_lead)} {
      dict set best $gate_name [list $pick $lead $pass]
    }
  }
  set n [llength $points]
  set sx 0.0; set sy 0.0; set sxx 0.0; set sxy 0.0
  foreach point $points {
    lassign $point px py
    set sx [expr {$sx + $px}]; set sy [expr {$sy + $py}]
    set sxx [expr {$sxx + $px * $px}]; set sxy [expr {$sxy + $px * $py}]
  }
  set denominator [expr {$n * $sxx - $sx * $sx}]
  if {$denominator > 0} {
    set slope [expr {max(0.0, ($n * $sxy - $sx * $sy) / $denominator)}]
  }
  utl::info FLW 926 [format "macro_clocks: pass %d, delay slope %.3f ps/um" $pass $slope]
}

# Every gate back on its best net
dict for {gate_name entry} $gates {
  ::macro_hang [lindex $entry 0] [lindex [dict get $best $gate_name] 0]
}
estimate_parasitics -placement

set report_lines {}
dict for {gate_name entry} $gates {
  lassign $entry buffer macro clock_pin feed registers delay
  lassign [::macro_feed_arrival [$block findInst $macro] $clock_pin] feed registers
  set arrival [get_property [::sta_pin [[$block findInst $macro] findITerm $clock_pin]] arrival_max_rise]
  lappend report_lines [format "%-48s %-5s %-30s %4d %8.1f %8.1f %7.1f" $macro $clock_pin \
    [[[$buffer findITerm A] getNet] getName] $registers $feed $arrival [expr {$feed - $arrival}]]
}

# ============================================================================
# Report
# ============================================================================

set report_file $::env(REPORTS_DIR)/macro_clocks.rpt
set report [open $report_file w]
puts $report "# Macro clock pins against the registers that feed them, slow corner, ps"
puts $report [format "%-48s %-5s %-30s %4s %8s %8s %7s" macro pin "tree net" regs feed macro lead]
foreach line $report_lines {
  puts $report $line
}
close $report

utl::info FLW 923 "macro_clocks: [llength $report_lines] macro clock gates on the core_clk tree,\
  report in $report_file"
