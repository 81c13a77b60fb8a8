# ============================================================================
# scan_stitch.tcl
# Scan chains by location or by clock leaf
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Scan flops and their clock domains
# ============================================================================

# A clock net's domain is the port behind its buffers, inverters and clock
# gates, with a leading ! where the inversions are odd.
proc ::scan_clock_domain {net} {
  global scan_domain_of_net
  if {[info exists scan_domain_of_net($net)]} {
    return $scan_domain_of_net($net)
  }
  set domain "unclocked"
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      set domain [$port getName]
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set domain [::scan_clock_domain [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input [$inst getFirstInput]
      set domain [::scan_clock_domain [$input getNet]]
      if {[regexp {INV} $master]} {
        set domain [expr {[string index $domain 0] eq "!" ? [string range $domain 1 end] : "!$domain"}]
      }
    } else {
      set domain "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
  set scan_domain_of_net($net) $domain
  return $domain
}

# A stitched design has a scan input on scan_in[0], maybe behind a port buffer
set scan_input_nets {}
set first_port [$block findBTerm "scan_in\[0\]"]
if {$first_port ne "NULL" && [$first_port getNet] ne "NULL"} {
  lappend scan_input_nets [$first_port getNet]
  foreach pin [[$first_port getNet] getITerms] {
    set output [[$pin getInst] getFirstOutput]
    if {[$pin isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend scan_input_nets [$output getNet]
    }
  }
}
# Chains are first stitched by location after global placement, and stitched
# again by clock leaf once the tree is built (::scan_order leaf)
if {![info exists ::scan_order]} {
  set ::scan_order location
}
foreach net $scan_input_nets {
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "SI" && $::scan_order ne "leaf"} {
      utl::error FLW 911 "scan_stitch: scan_in\[0\] reaches a scan input, so the design is stitched already"
    }
  }
}

set flops {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set box [$inst getBBox]
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [::scan_clock_domain $clock_net]
  lappend flops [list $inst $domain [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$clock_net getName]]
}
if {[llength $flops] == 0} {
  utl::error FLW 912 "scan_stitch: no scan flops; run scan_swap.tcl before the floorplan"
}
if {$unplaced > 0} {
  utl::error FLW 913 "scan_stitch: $unplaced scan flops are not placed; source this script\
    after a global placement that places the cells"
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  utl::error FLW 914 "scan_stitch: no scan_in ports"
}

# ============================================================================
# Order
# ============================================================================

# Domains run from the smallest centroid x, with the largest domain last.
# Within a domain the flops follow a serpentine of rows about two flop
# pitches high.
set domains {}
foreach flop $flops {
  dict lappend domains [lindex $flop 1] $flop
}
set domain_order {}
set largest ""
dict for {domain members} $domains {
  if {$largest eq "" || [llength $members] > [llength [dict get $domains $largest]]} {
    set largest $domain
  }
}
dict for {domain members} $domains {
  if {$domain eq $largest} continue
  set sum 0
  foreach flop $members {
    set sum [expr {$sum + [lindex $flop 2]}]
  }
  lappend domain_order [list $domain [expr {$sum / [llength $members]}]]
}
set domain_order [lmap entry [lsort -integer -index 1 $domain_order] {lindex $entry 0}]
lappend domain_order $largest

# A synchronizer's first stage never ends a domain group, because it would
# then feed a lockup latch or a scan output.
proc ::scan_is_first_stage {flop} {
  return [string match "*stage1*" [[lindex $flop 0] getName]]
}

# Serpentine order of items {x y payload}, in rows about two item pitches high
proc ::scan_serpentine {items} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x_min [lindex [lsort -integer -index 0 $items] 0 0]
  set x_max [lindex [lsort -integer -index 0 $items] end 0]
  set y_min [lindex [lsort -integer -index 1 $items] 0 1]
  set y_max [lindex [lsort -integer -index 1 $items] end 1]
  set area [expr {double($x_max - $x_min + $dbu) * ($y_max - $y_min + $dbu)}]
  set row_height [expr {max(int(2 * sqrt($area / [llength $items])), $dbu)}]
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set row [expr {($y - $y_min) / $row_height}]
    if {$row % 2} {
      set x [expr {$x_max - $x}]
    }
    lappend keyed [list $row $x $payload]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Greedy nearest-neighbour path through flops, from a given point
proc ::scan_nearest_path {members x y} {
  set ordered {}
  while {[llength $members]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $members {
      set distance [expr {abs([lindex $flop 2] - $x) + abs([lindex $flop 3] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend ordered $flop
    set x [lindex $flop 2]
    set y [lindex $flop 3]
  }
  return $ordered
}

# By location, the flops of a domain follow one serpentine. By clock leaf,
# the leaves follow a serpentine of their centroids and each leaf's flops a
# nearest-neighbour path, so that neighbours on a chain share a leaf buffer
# and their shift paths need no hold buffers.
set sequence {}
foreach domain $domain_order {
  set members [dict get $domains $domain]
  if {$::scan_order eq "leaf"} {
    set leaves [dict create]
    foreach flop $members {
      dict lappend leaves [lindex $flop 4] $flop
    }
    set centroids {}
    dict for {leaf leaf_members} $leaves {
      set x 0
      set y 0
      foreach flop $leaf_members {
        incr x [lindex $flop 2]
        incr y [lindex $flop 3]
      }
      set count [llength $leaf_members]
      lappend centroids [list [expr {$x / $count}] [expr {$y / $count}] $leaf]
    }
    set ordered {}
    set x [lindex $centroids 0 0]
    set y [lindex $centroids 0 1]
    foreach leaf [::scan_serpentine $centroids] {
      set path [::scan_nearest_path [dict get $leaves $leaf] $x $y]
      lappend ordered {*}$path
      set x [lindex $path end 2]
      set y [lindex $path end 3]
    }
  } else {
    set ordered [::scan_serpentine [lmap flop $members {list [lindex $flop 2] [lindex $flop 3] $flop}]]
  }
  set last [expr {[llength $ordered] - 1}]
  for {set k $last} {$k >= 0 && [::scan_is_first_stage [lindex $ordered $k]]} {incr k -1} {}
  if {$k >= 0 && $k < $last} {
    set swap [lindex $ordered $k]
    lset ordered $k [lindex $ordered $last]
    lset ordered $last $swap
  }
  lappend sequence {*}$ordered
}

# Cuts into equal chains, moved off first stages
set total [llength $sequence]
set cuts {0}
for {set i 1} {$i < $chain_count} {incr i} {
  set cut [expr {($i * $total + $chain_count / 2) / $chain_count}]
  set step 0
  while {[::scan_is_first_stage [lindex $sequence [expr {$cut - 1}]]]} {
    incr step
    set cut [expr {$step % 2 ? $cut + $step : $cut - $step}]
  }
  lappend cuts $cut
}
lappend cuts $total

# ============================================================================
# Stitch
# ============================================================================

# Vt suffix of a cell, for the latches and buffers added beside it
proc ::scan_vt {inst} {
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
  return $vt
}

# Removes a net that no buffer or tie cell output needs any more, with its
# driver and the driver's own input cone.
proc ::scan_prune {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} return
    lappend drivers [$pin getInst]
  }
  foreach inst $drivers {
    if {![regexp {^(BUF|TIEHI|TIELO)} [[$inst getMaster] getName]]} return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      ::scan_prune $input
    }
  }
}

# Placement repair may have buffered the temporary tie from QN to SI
proc ::scan_connect {pin net} {
  set old [$pin getNet]
  if {$old ne "NULL"} {
    $pin disconnect
    ::scan_prune $old
  }
  $pin connect $net
}

# A second stitch first takes the old chains apart: lockup latches, scan
# output buffers and every scan input's connection
if {$::scan_order eq "leaf"} {
  foreach inst [$block getInsts] {
    if {[regexp {^scan_(lockup|out_buffer)_} [$inst getName]]} {
      set output [[$inst getFirstOutput] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
  }
  foreach flop $flops {
    set pin [[lindex $flop 0] findITerm SI]
    set old [$pin getNet]
    if {$old ne "NULL"} {
      $pin disconnect
      ::scan_prune $old
    }
  }
}

set report_lines {}
set lockup_total 0
set port_buffers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $sequence [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]

  # Scan input
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $source
  }
  set port_net $source
  foreach pin [$port_net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set source [[$inst getFirstOutput] getNet]
    }
  }

  # Port buffer
  # A scan input that the RTL leaves unread gets no buffer from buffer_ports
  if {$source eq $port_net} {
    set first [lindex $members 0 0]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_[::scan_vt $first]] \
      "scan_in_buffer_$chain"]
    set source [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $source
    set box [$first getBBox]
    foreach pin_shape [$scan_in getBPins] {
      set box [$pin_shape getBBox]
    }
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
  }

  # Flops, with a lockup latch at each change of domain
  # The latch is open while the launching clock is low, so the next domain
  # captures half a cycle later and tolerates skew between the trees.
  set previous ""
  set lockups 0
  set groups {}
  foreach flop $members {
    lassign $flop inst domain
    if {$previous ne "" && $domain ne [lindex $previous 1]} {
      set launch [lindex $previous 0]
      set latch_type [expr {[string match "SDFL*" [[$launch getMaster] getName]] ? "DHLx1" : "DLLx1"}]
      set latch_master [$db findMaster ${latch_type}_ASAP7_75t_[::scan_vt $launch]]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set source [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $source
      set box [$launch getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    ::scan_connect [$inst findITerm SI] $source
    set source [[$inst findITerm QN] getNet]
    if {[llength $groups] == 0 || [lindex $groups end 0] ne $domain} {
      lappend groups [list $domain 0]
    }
    lset groups end 1 [expr {[lindex $groups end 1] + 1}]
    set previous $flop
  }

  # Scan output through a buffer
  # The port loses its old driver, the RTL's constant and any port buffer.
  set last [lindex $previous 0]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    ::scan_prune $old_net
  }
  if {[$block findNet "scan_out\[$chain\]"] eq "NULL"} {
    $port_net rename "scan_out\[$chain\]"
  }
  $scan_out connect $port_net
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_[::scan_vt $last]] \
    "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $port_net
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  set length [llength $members]
  set domain_list [join [lmap group $groups {join $group ":"}] " "]
  lappend report_lines [format "%-6d %-7d %-8d %-9d %s" $chain $length $lockups [expr {$length % 2}] \
    $domain_list]
  incr lockup_total $lockups
}

# ============================================================================
# Report
# ============================================================================

set report_file $::env(REPORTS_DIR)/scan_chains.rpt
set report [open $report_file w]
puts $report "# Scan chains of [$block getName], from scan_in\[i\] to scan_out\[i\]"
puts $report "# inverted: 1 where scan_out carries the complement of the bit shifted in"
puts $report [format "%-6s %-7s %-8s %-9s %s" chain length lockups inverted domains]
foreach line $report_lines {
  puts $report $line
}
close $report

utl::info FLW 915 "scan_stitch: $total flops on $chain_count chains by $::scan_order,\
  $lockup_total lockup latches, $port_buffers port buffers added, report in $report_file"
