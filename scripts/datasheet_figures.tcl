# ============================================================================
# datasheet_figures.tcl
# Layout figures of the integration datasheet
# ============================================================================

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ============================================================================
# Outline
# ============================================================================

puts [format "die            %.3f x %.3f um, %.0f um2" [um [$die dx]] [um [$die dy]] \
  [expr {[um [$die dx]] * [um [$die dy]]}]]
puts [format "core           (%.3f, %.3f), %.3f x %.3f um, margins W %.3f E %.3f S %.3f N %.3f um" \
  [um [$core xMin]] [um [$core yMin]] [um [$core dx]] [um [$core dy]] \
  [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$core xMax]}]] \
  [um [expr {[$core yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$core yMax]}]]]

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts [format "blockage       x %.3f to %.3f, y %.3f to %.3f um, %s" [um [$box xMin]] [um [$box xMax]] \
    [um [$box yMin]] [um [$box yMax]] [expr {[$blockage isSoft] ? "soft" : "hard"}]]
}
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend obstructions [format "x %.3f to %.3f, y %.3f to %.3f um" [um [$box xMin]] [um [$box xMax]] \
    [um [$box yMin]] [um [$box yMax]]] [[$box getTechLayer] getName]
}
dict for {region layers} $obstructions {
  puts "obstruction    $region on [join $layers {, }]"
}

# Utilization, fillers left out as in the floorplan check
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "utilization    %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts "routing layers [[[ord::get_db_tech] findRoutingLayer [$block getMinRoutingLayer]] getName] to\
  [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]"

# ============================================================================
# Pins
# ============================================================================

set groups {
  {^phy_(rx|tx)_(data|ctl)[0-3]|^rx_(clk|rst_n)[0-3]$}  "lanes 0 to 3"
  {^phy_(rx|tx)_(data|ctl)[4-7]|^rx_(clk|rst_n)[4-7]$}  "lanes 4 to 7"
  {^fab_rx_}                                      "fabric receive"
  {^(core_rst_n|core_clk|fab_link_up)$}           "core and link up"
  {^fab_tx_}                                      "fabric transmit"
  {^(test_mode|scan_)}                            "scan and test"
  {^ring_}                                        "register ring"
}

set shapes {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  set group other
  foreach {pattern label} $groups {
    if {[regexp $pattern $name]} {
      set group $label
      break
    }
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      set distances [list south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
                          west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
      set edge ""
      set nearest ""
      foreach {side distance} $distances {
        if {$nearest eq "" || $distance < $nearest} {
          set edge $side
          set nearest $distance
        }
      }
      set along [expr {$edge in {south north} ? $x : $y}]
      set key [list $edge [[$box getTechLayer] getName] $group]
      dict lappend shapes $key $along
      dict set sizes [format "%.3f x %.3f" [um [$box getDX]] [um [$box getDY]]] 1
    }
  }
}
dict for {key positions} $shapes {
  set positions [lsort -real $positions]
  puts [format "pins           %-6s %-3s %-17s %4d  %.3f to %.3f um" {*}$key [llength $positions] \
    [lindex $positions 0] [lindex $positions end]]
}
puts "pin sizes      [dict keys $sizes]"

# Pin order along each edge, runs of one bus
proc pin_runs {edge_pins} {
  set runs {}
  set previous ""
  foreach item [lsort -integer -index 0 $edge_pins] {
    set name [regsub {\[\d+\]$} [lindex $item 1] {}]
    if {$name ne $previous} {
      lappend runs $name 0
      set previous $name
    }
    lset runs end [expr {[lindex $runs end] + 1}]
  }
  return $runs
}

set edge_pins {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} {
    dict lappend edge_pins north [list [$box xMin] [$port getName]]
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend edge_pins south [list [$box xMin] [$port getName]]
  } elseif {[$box xMin] == [$die xMin]} {
    dict lappend edge_pins west [list [$box yMin] [$port getName]]
  } else {
    dict lappend edge_pins other [list [$box xMin] [$port getName]]
  }
}
dict for {edge pins} $edge_pins {
  puts "pin order      $edge: [pin_runs $pins]"
}

# ============================================================================
# Supply straps
# ============================================================================

foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M5 M6 M7 M8 M9}} continue
      dict lappend straps $layer [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  dict for {layer boxes} $straps {
    set vertical [lsort -real -unique [lmap box $boxes {
      lassign $box x1 y1 x2 y2
      if {$y2 - $y1 <= $x2 - $x1} continue
      expr {($x1 + $x2) / 2.0}
    }]]
    set horizontal [lsort -real -unique [lmap box $boxes {
      lassign $box x1 y1 x2 y2
      if {$y2 - $y1 > $x2 - $x1} continue
      expr {($y1 + $y2) / 2.0}
    }]]
    set widths [lsort -real -unique [lmap box $boxes {
      lassign $box x1 y1 x2 y2
      format %.3f [expr {min($x2 - $x1, $y2 - $y1)}]
    }]]
    set centres [expr {[llength $vertical] ? $vertical : $horizontal}]
    set pitches [lsort -real -unique [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
      format %.3f [expr {$b - $a}]
    }]]
    puts [format "straps         %s %s %d boxes, %d vertical, %d horizontal, widths %s, pitch %s" \
      $net_name $layer [llength $boxes] [llength $vertical] [llength $horizontal] $widths $pitches]
    if {$layer eq "M9"} {
      puts "               $net_name M9 x [join [lmap x $vertical {format %.3f $x}] { }]"
      set bottoms {}
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        dict lappend bottoms [format %.3f $y1] [format %.3f [expr {($x1 + $x2) / 2.0}]]
      }
      dict for {bottom xs} $bottoms {
        puts "               $net_name M9 from y $bottom: [llength $xs] ([join $xs { }])"
      }
    }
  }
}

# ============================================================================
# Macros
# ============================================================================

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  puts [format "macro          %-46s %-18s %.2f x %.2f um %-3s (%.3f, %.3f) to (%.3f, %.3f) %s" \
    [$inst getName] [$master getName] [um [$master getWidth]] [um [$master getHeight]] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getPlacementStatus]]
}

# ============================================================================
# Scan chains
# ============================================================================

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB\d|INV|CKINV)} $master_name]
}

# Clock port behind tree buffers and clock gates
proc clock_domain {net} {
  global domain_of_net
  if {$net eq "NULL"} {
    return unclocked
  }
  if {[info exists domain_of_net($net)]} {
    return $domain_of_net($net)
  }
  set domain unclocked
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
      set domain [clock_domain [[$inst findITerm CLK] getNet]]
    } elseif {[is_buffer $master]} {
      set domain [clock_domain [[$inst getFirstInput] getNet]]
    } else {
      set domain "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
  set domain_of_net($net) $domain
  return $domain
}

# Next scan element on a net, with the buffers and inverters passed
proc scan_loads {net {passed {}}} {
  set found {}
  foreach port [$net getBTerms] {
    if {[string match "scan_out*" [$port getName]]} {
      lappend found [list port $port $passed]
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set pin_name [[$pin getMTerm] getName]
    if {[regexp {^SDF} $master] && $pin_name eq "SI"} {
      lappend found [list flop $inst $passed]
    } elseif {[regexp {^(DLL|DHL)} $master] && $pin_name eq "D"} {
      lappend found [list latch $inst $passed]
    } elseif {[is_buffer $master]} {
      lappend found {*}[scan_loads [[$inst getFirstOutput] getNet] [concat $passed [list $inst]]]
    }
  }
  return $found
}

set total_flops   0
set total_latches 0
set port_buffers  0
for {set chain 0} {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set loads [scan_loads [$scan_in getNet]]
  set length 0
  set latches 0
  set inversions 0
  set domains {}
  set first 1
  while {[llength $loads] == 1} {
    lassign [lindex $loads 0] kind element passed
    foreach inst $passed {
      if {[string match *INV* [[$inst getMaster] getName]]} {
        incr inversions
      }
    }
    if {$first} {
      set driver [expr {[llength $passed] ? [join [lmap inst $passed {[$inst getMaster] getName}] ", "] : "none"}]
      if {[llength $passed]} {
        incr port_buffers
      }
      set first 0
    }
    if {$kind eq "port"} {
      set ending [$element getName]
      break
    }
    if {$kind eq "latch"} {
      incr latches
      set loads [scan_loads [[$element findITerm Q] getNet]]
      continue
    }
    incr length
    incr inversions
    set domain [clock_domain [[$element findITerm CLK] getNet]]
    if {![llength $domains] || [lindex $domains end-1] ne $domain} {
      lappend domains $domain 0
    }
    lset domains end [expr {[lindex $domains end] + 1}]
    set loads [scan_loads [[$element findITerm QN] getNet]]
  }
  if {[llength $loads] != 1} {
    puts "chain          $chain breaks after $length flops"
    continue
  }
  incr total_flops $length
  incr total_latches $latches
  puts [format "chain          %2d %4d flops %d latches inverted %d to %s, port buffer %s, %s" $chain $length \
    $latches [expr {$inversions % 2}] $ending $driver $domains]
}
puts "chains         $chain chains, $total_flops flops, $total_latches lockup latches, $port_buffers with a port buffer"

# ============================================================================
# Test mode
# ============================================================================

# Buffers and inverters from the port to the gates it drives
proc fanout_tree {net} {
  global tree_cells tree_loads
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB\d|INV)} $master]} {
      dict incr tree_cells $master
      fanout_tree [[$inst getFirstOutput] getNet]
    } else {
      dict incr tree_loads $master
    }
  }
}

set test_net [[$block findBTerm test_mode] getNet]
set tree_cells {}
set tree_loads {}
fanout_tree $test_net
puts "test_mode      port net [llength [$test_net getITerms]] load ([[[lindex [$test_net getITerms] 0] getInst] getName]),\
  tree [::tcl::mathop::+ 0 {*}[dict values $tree_cells]] cells ($tree_cells),\
  [::tcl::mathop::+ 0 {*}[dict values $tree_loads]] gates ($tree_loads)"
