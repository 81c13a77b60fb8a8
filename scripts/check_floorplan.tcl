# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets on a placed database
# ============================================================================

if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(ODB_FILE)]} {
    puts "FAIL  input         no database: set ODB_FILE, or open one with openroad -db"
    exit 1
  }
  read_db $::env(ODB_FILE)
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set passed 0
set failed 0

proc result {ok check figure {details {}}} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-13s %s" $check $figure]
  } else {
    incr failed
    puts [format "FAIL  %-13s %s" $check $figure]
  }
  foreach line [lrange $details 0 19] {
    puts "      $line"
  }
  if {[llength $details] > 20} {
    puts "      and [expr {[llength $details] - 20}] more"
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Area of a box list, clipped to a region, each point counted once
proc covered_area {region boxes} {
  lassign $region x1 y1 x2 y2
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  set clipped {}
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    set bx1 [expr {max($bx1, $x1)}]
    set by1 [expr {max($by1, $y1)}]
    set bx2 [expr {min($bx2, $x2)}]
    set by2 [expr {min($by2, $y2)}]
    if {$bx1 >= $bx2 || $by1 >= $by2} continue
    lappend clipped [list $bx1 $by1 $bx2 $by2]
    lappend xs $bx1 $bx2
    lappend ys $by1 $by2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach box $clipped {
        lassign $box bx1 by1 bx2 by2
        if {$cx > $bx1 && $cx < $bx2 && $cy > $by1 && $cy < $by2} {
          set area [expr {$area + double([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

proc overlaps {box region} {
  lassign $box bx1 by1 bx2 by2
  lassign $region x1 y1 x2 y2
  return [expr {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ============================================================================
# Settings
# ============================================================================

# Plain assignments in the make file named by FLOW_CONFIG, with the
# environment as a fallback
set script_dir [file dirname [file normalize [info script]]]
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "$script_dir/../flow/config.mk"}]
set settings {}
if {[file exists $config_file]} {
  set stream [open $config_file]
  foreach line [split [read $stream] "\n"] {
    regsub {#.*$} $line "" line
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $stream
}
foreach name {MAX_ROUTING_LAYER CORE_UTILIZATION CORE_ASPECT_RATIO} {
  if {![dict exists $settings $name] && [info exists ::env($name)]} {
    dict set settings $name $::env($name)
  }
}

set start_utilization 53.0
set aspect_target     1.3
set top_layer         M7

proc setting {name} {
  global settings
  return [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
}

# ============================================================================
# Utilization and outline
# ============================================================================

# The outline is sized for 53% from the scanned cells and macros, and is
# rounded to whole rows and sites. Taps and placement repair add little
# before the clock tree. The band allows a point below the start and stops at
# 65%, above which legalisation starts to cost timing.
set utilization_low  [expr {$start_utilization - 1}]
set utilization_high 65.0

# Filler and decap cells of a filled database are left out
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
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set problems {}
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  lappend problems "the placed utilization is outside the band"
}
set value [setting CORE_UTILIZATION]
if {$value ne "unset" && !([string is double -strict $value] && $value == $start_utilization)} {
  lappend problems "CORE_UTILIZATION is $value, the start is [format %.0f $start_utilization]"
}
result [expr {[llength $problems] == 0}] utilization \
  [format "%.1f%% of the core, band %.0f to %.0f%% (cells %.0f um2, macros %.0f um2, core %.0f um2,\
    %.1f%% of the free area), CORE_UTILIZATION %s" $utilization $utilization_low $utilization_high \
    $cell_area $macro_area $core_area $free_utilization $value] $problems

# Starting utilization
# The floorplan stage's own database, scan flops swapped in and before the
# taps, must stand at the start within the rounding to rows and sites
set floorplan_file ""
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set floorplan_file $::env(FLOORPLAN_ODB)
} elseif {[info exists ::env(ODB_FILE)]} {
  set floorplan_file [file dirname [file normalize $::env(ODB_FILE)]]/2_1_floorplan.odb
}
set problems {}
set start_figure "no floorplan database at $floorplan_file"
if {$floorplan_file ne "" && [file exists $floorplan_file]} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_file
  set floorplan_block [[$floorplan_db getChip] getBlock]
  set floorplan_core [$floorplan_block getCoreArea]
  set start_area 0.0
  set unscanned 0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    if {[string match DFFHQN* [$master getName]]} {
      incr unscanned
    }
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set start [expr {100.0 * $start_area / ([um [$floorplan_core dx]] * [um [$floorplan_core dy]])}]
  if {abs($start - $start_utilization) > 0.5} {
    lappend problems "the floorplan starts at [format %.2f $start]%, not $start_utilization% within 0.5"
  }
  if {$unscanned > 0} {
    lappend problems "$unscanned plain flops in the floorplan, so the core was sized before the scan swap"
  }
  set start_figure [format "%.2f%% of the core at the floorplan (cells and macros %.0f um2, core %.2f x %.2f um)" \
    $start $start_area [um [$floorplan_core dx]] [um [$floorplan_core dy]]]
  odb::dbDatabase_destroy $floorplan_db
} else {
  lappend problems "the starting utilization cannot be measured"
}
result [expr {[llength $problems] == 0}] start $start_figure $problems

# The core margin moves the die ratio by about half a percent
set aspect [expr {double([$die dx]) / [$die dy]}]
set problems {}
if {abs($aspect - $aspect_target) > 0.01 * $aspect_target} {
  lappend problems "the die is not $aspect_target:1 within 1%"
}
set value [setting CORE_ASPECT_RATIO]
if {$value ne "unset" && !([string is double -strict $value] && abs(1.0 / $value - $aspect_target) <= 0.01 * $aspect_target)} {
  lappend problems "CORE_ASPECT_RATIO is $value, the height over the width of a $aspect_target:1 core"
}
result [expr {[llength $problems] == 0}] aspect \
  [format "die %.2f x %.2f um, %.3f:1, CORE_ASPECT_RATIO %s" [um [$die dx]] [um [$die dy]] $aspect $value] \
  $problems

# ============================================================================
# Keep-out
# ============================================================================

set keepout_width 30.0
set keepout_depth 25.0
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set keepout [list [expr {round($centre - $keepout_width * $dbu / 2)}] [$die yMin] \
                  [expr {round($centre + $keepout_width * $dbu / 2)}] [expr {[$die yMin] + round($keepout_depth * $dbu)}]]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set problems {}

# The blockages are held to the keep-out less a rounding step on each side
set rounding 2
set covered_region [list [expr {$keepout_x1 + $rounding}] $keepout_y1 [expr {$keepout_x2 - $rounding}] \
                         [expr {$keepout_y2 - $rounding}]]
set covered_target [expr {double($keepout_x2 - $keepout_x1 - 2 * $rounding) * ($keepout_y2 - $keepout_y1 - $rounding)}]

# Global placement leaves cells over a hard blockage for legalisation to
# move, so standard cells count only once every cell sits on a row site.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_origins {}
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] [lindex [$row getOrigin] 0]
}
set legalized 1
set overlapping {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {![$master isBlock] && $legalized} {
    set row_x [expr {[dict exists $row_origins [$box yMin]] ? [dict get $row_origins [$box yMin]] : ""}]
    if {$row_x eq "" || ([$box xMin] - $row_x) % $site_width != 0} {
      set legalized 0
    }
  }
  if {[overlaps [box_list $box] $keepout]} {
    lappend overlapping $inst
  }
}
set unlegalized 0
foreach inst $overlapping {
  if {!$legalized && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    incr unlegalized
    continue
  }
  lappend problems "instance [$inst getName] ([[$inst getMaster] getName]) overlaps it"
}

set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [box_list [$blockage getBBox]]
  }
}
if {[covered_area $covered_region $blockages] < $covered_target} {
  lappend problems "the hard placement blockages leave part of it open"
}

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers $layer
  }
}
foreach layer $routing_layers {
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend obstructions [box_list $box]
    }
  }
  if {[covered_area $covered_region $obstructions] < $covered_target} {
    lappend problems "no routing blockage covers it on [$layer getName]"
  }
}

foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps [box_list $box] $keepout]} {
        lappend problems "pin [$port getName] lies in it"
      }
    }
  }
}

foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      if {[$box isVia]} continue
      if {[overlaps [box_list $box] $keepout]} {
        lappend problems "[$net getName] has a shape on [[$box getTechLayer] getName] in it"
        break
      }
    }
  }
}

set figure [format "%.2f %.2f %.2f %.2f um, %d routing layers blocked" [um $keepout_x1] [um $keepout_y1] \
  [um $keepout_x2] [um $keepout_y2] [llength $routing_layers]]
if {$unlegalized > 0} {
  append figure ", $unlegalized cells over it before legalisation"
}
result [expr {[llength $problems] == 0}] keep-out $figure $problems

# ============================================================================
# Pins
# ============================================================================

# Each port lies on the die edge nearest to it, within a micron
proc pin_side {port} {
  global die dbu
  set box ""
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set box [box_list $shape]
    }
  }
  if {$box eq ""} {
    return [list unplaced 0 0]
  }
  lassign $box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  set distances [list \
    south [expr {$y1 - [$die yMin]}] north [expr {[$die yMax] - $y2}] \
    west  [expr {$x1 - [$die xMin]}] east  [expr {[$die xMax] - $x2}]]
  set side inside
  set nearest $dbu
  foreach {edge distance} $distances {
    if {$distance <= $nearest} {
      set side $edge
      set nearest $distance
    }
  }
  return [list $side $x $y]
}

set wanted_sides {
  {^phy_}       south
  {^rx_clk\d}   south
  {^rx_rst_n\d} south
  {^fab_}       north
  {^core_}      north
  {^ring_}      west
  {^scan_}      west
  {^test_mode$} west
}

set problems {}
set side_count {}
array unset pin_x
array unset pin_y
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  lassign [pin_side $port] side x y
  set pin_x($name) $x
  set pin_y($name) $y
  dict incr side_count $side
  set wanted ""
  foreach {pattern edge} $wanted_sides {
    if {[regexp $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    lappend problems "$name has no side in the pin plan"
  } elseif {$side ne $wanted} {
    lappend problems "$name is $side, wanted $wanted"
  }
}

# Lanes west to east, receive group then transmit group, keep-out after lane 3
proc span {names} {
  global pin_x
  set xs {}
  foreach name $names {
    if {[info exists pin_x($name)]} {
      lappend xs $pin_x($name)
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

set previous_east ""
for {set lane 0} {$lane < 8} {incr lane} {
  set receive_data [lsearch -all -inline [array names pin_x] "phy_rx_data$lane\\\[*"]
  set receive [span [concat $receive_data phy_rx_ctl$lane rx_clk$lane rx_rst_n$lane]]
  set transmit [span [concat [lsearch -all -inline [array names pin_x] "phy_tx_data$lane\\\[*"] phy_tx_ctl$lane]]
  if {$receive eq "" || $transmit eq ""} {
    lappend problems "lane $lane has no receive or no transmit pins"
    continue
  }
  if {[lindex $receive 1] >= [lindex $transmit 0]} {
    lappend problems "lane $lane transmit pins do not follow its receive pins"
  }
  if {$previous_east ne "" && [lindex $receive 0] <= $previous_east} {
    lappend problems "lane $lane does not lie east of lane [expr {$lane - 1}]"
  }
  if {$lane < 4 && [lindex $transmit 1] > $keepout_x1} {
    lappend problems "lane $lane reaches past the west side of the keep-out"
  }
  if {$lane >= 4 && [lindex $receive 0] < $keepout_x2} {
    lappend problems "lane $lane reaches past the east side of the keep-out"
  }
  set data [span $receive_data]
  if {[info exists pin_x(rx_clk$lane)] && $data ne ""
      && ($pin_x(rx_clk$lane) <= [lindex $data 0] || $pin_x(rx_clk$lane) >= [lindex $data 1])} {
    lappend problems "rx_clk$lane is not inside its receive data pins"
  }
  set previous_east [lindex $transmit 1]
}

# Fabric receive west of the centre, fabric transmit east of it
foreach name [array names pin_x fab_rx_*] {
  if {$pin_x($name) >= $centre} {
    lappend problems "$name lies east of the centre"
  }
}
foreach name [array names pin_x fab_tx_*] {
  if {$pin_x($name) <= $centre} {
    lappend problems "$name lies west of the centre"
  }
}

# Ring and test pins below the west replay macro
set west_macro_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  if {[$box xMax] < $centre} {
    set west_macro_bottom [$box yMin]
  }
}
if {$west_macro_bottom ne ""} {
  foreach name [array names pin_y] {
    if {[regexp {^(ring_|scan_|test_mode$)} $name] && $pin_y($name) >= $west_macro_bottom} {
      lappend problems "$name lies beside the west replay macro, not below it"
    }
  }
}

set figure {}
dict for {side count} $side_count {
  lappend figure "$count $side"
}
result [expr {[llength $problems] == 0}] pins [join $figure ", "] [lsort $problems]

# ============================================================================
# Macros
# ============================================================================

# Replay macros stand on the east and west core edges, within 5 um, with
# their pin edge toward the core's centre
set edge_margin [expr {5 * $dbu}]
set problems {}
set orientations {}
set replay_sides {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set orient [$inst getOrient]
  dict incr orientations $orient
  if {$orient ni {R0 MY}} {
    lappend problems "$name is $orient, only R0 and MY keep the pins on a vertical edge"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    lappend problems "$name is not placed"
  }
  if {[$master getName] ne "fakeram_256x128"} continue

  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] <= $edge_margin} {
    set side west
  } elseif {[$core xMax] - [$box xMax] <= $edge_margin} {
    set side east
  } else {
    set side none
    lappend problems "$name stands on neither side edge"
  }
  lappend replay_sides $side
  set sum 0.0
  set count 0
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] ne "SIGNAL"} continue
    set pin_box [$pin getBBox]
    set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr count
  }
  set macro_centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set facing [expr {$sum / $count < $macro_centre ? "west" : "east"}]
  if {($side eq "west" && $facing ne "east") || ($side eq "east" && $facing ne "west")} {
    lappend problems "$name on the $side edge has its pins facing $facing"
  }
}
if {[lsort $replay_sides] ne {east west}} {
  lappend problems "fakeram_256x128 sides are [list $replay_sides], wanted one east and one west"
}
set figure {}
dict for {orient count} $orientations {
  lappend figure "$count $orient"
}
result [expr {[llength $problems] == 0}] macros \
  "[join $figure {, }], fakeram_256x128 on the [join [lsort $replay_sides] { and }] edges" $problems

# ============================================================================
# Scan chains
# ============================================================================

set chain_count      16
set kept_flop_count  20

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB\d|INV|CKINV)} $master_name]
}

# Clock port behind buffers, inverters and clock gates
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
      if {[regexp {INV} $master]} {
        set domain [expr {[string index $domain 0] eq "!" ? [string range $domain 1 end] : "!$domain"}]
      }
    } else {
      set domain "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
  set domain_of_net($net) $domain
  return $domain
}

# Next scan elements on a net: scan inputs of flops, latch data pins and
# scan outputs, through buffers and inverters
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach port [$net getBTerms] {
    if {[string match "scan_out*" [$port getName]]} {
      lappend found [list port $port]
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    set pin_name [[$pin getMTerm] getName]
    if {[regexp {^SDF} $master] && $pin_name eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(DLL|DHL)} $master] && $pin_name eq "D"} {
      lappend found [list latch $inst]
    } elseif {[is_buffer $master]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $found
}

set problems {}
set on_chain {}
set lengths {}
set lockup_total 0
set stitched_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    lappend problems "chain $chain has no scan_in or scan_out port"
    continue
  }
  set loads [scan_loads [$scan_in getNet]]
  if {[llength $loads] == 0} {
    continue
  }
  incr stitched_count

  set length 0
  set domain ""
  set latch_domain ""
  set previous ""
  set ending ""
  while {1} {
    if {[llength $loads] != 1} {
      lappend problems "chain $chain branches or breaks after $length flops\
        ([llength $loads] next elements after [expr {$previous eq {} ? {scan_in} : [$previous getName]}])"
      break
    }
    lassign [lindex $loads 0] kind element
    if {$kind eq "port"} {
      if {$element ne $scan_out} {
        lappend problems "chain $chain ends at [$element getName]"
      }
      set ending [$previous getName]
      break
    }
    if {[dict exists $on_chain $element]} {
      lappend problems "chain $chain meets [$element getName] a second time"
      break
    }
    dict set on_chain $element $chain
    set clock [clock_domain [[$element findITerm CLK] getNet]]
    if {$kind eq "latch"} {
      incr lockup_total
      if {$latch_domain ne ""} {
        lappend problems "chain $chain has two lockup latches in a row at [$element getName]"
      }
      if {$clock ne $domain} {
        lappend problems "lockup latch [$element getName] is clocked by $clock, not by $domain"
      }
      if {$previous ne "" && [string match "*stage1*" [$previous getName]]} {
        lappend problems "synchronizer first stage [$previous getName] feeds lockup latch [$element getName]"
      }
      set latch_domain $clock
      set loads [scan_loads [[$element findITerm Q] getNet]]
      continue
    }
    if {$domain ne "" && $clock ne $domain && $latch_domain eq ""} {
      lappend problems "chain $chain goes from $domain to $clock at [$element getName] without a lockup latch"
    }
    if {$latch_domain ne "" && $clock eq $domain} {
      lappend problems "chain $chain has a lockup latch inside $domain before [$element getName]"
    }
    incr length
    set domain $clock
    set latch_domain ""
    set previous $element
    set loads [scan_loads [[$element findITerm QN] getNet]]
  }
  lappend lengths $length
  if {[string match "*stage1*" $ending]} {
    lappend problems "chain $chain ends on synchronizer first stage $ending"
  }
}

# Flops off the chains, reset synchronizers only
set kept {}
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master] || [dict exists $on_chain $inst]} continue
  if {[regexp {^DFFASRHQN} $master] && [regexp {stage[12]} [$inst getName]]} {
    lappend kept [$inst getName]
  } else {
    lappend loose "[$inst getName] ($master)"
  }
}

# REQUIRE_CHAINS=1 holds a database from before stitching to the chains too
set require_chains [expr {[info exists ::env(REQUIRE_CHAINS)] && $::env(REQUIRE_CHAINS)}]
if {$stitched_count == 0} {
  set flop_count [expr {[llength $kept] + [llength $loose]}]
  result [expr {!$require_chains}] chains \
    "not yet stitched ($flop_count flops, [llength $kept] of them reset synchronizer flops)"
} else {
  if {$stitched_count != $chain_count || [llength $lengths] != $chain_count} {
    lappend problems "$stitched_count of $chain_count chains are stitched"
  }
  if {[llength $kept] != $kept_flop_count} {
    lappend problems "[llength $kept] reset synchronizer flops, the design has $kept_flop_count"
  }
  foreach flop $loose {
    lappend problems "flop $flop is on no chain"
  }
  if {[llength $lengths] == 0} {
    set lengths 0
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  set total_length [::tcl::mathop::+ {*}$lengths]
  set mean [expr {double($total_length) / $chain_count}]
  if {$longest - $shortest > max(2, 0.02 * $mean)} {
    lappend problems "chain lengths run from $shortest to $longest"
  }
  result [expr {[llength $problems] == 0}] chains \
    "$stitched_count chains, $total_length flops, lengths $shortest to $longest, $lockup_total lockup latches,\
      [llength $kept] reset synchronizer flops off the chains" $problems
  foreach name [lsort $kept] {
    puts "      off the chains: $name"
  }
}

# ============================================================================
# Routing layers
# ============================================================================

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set problems {}
set wired 0
set guided 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
      } else {
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
  foreach guide [$net getGuides] {
    incr guided
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      lappend problems "[$net getName] has a route guide on [[$guide getLayer] getName]"
      break
    }
  }
}
if {$wired > 0} {
  set figure "$wired nets routed, [llength $problems] with a wire above $top_layer"
} elseif {$guided > 0} {
  set figure "global route guides only, [llength $problems] nets above $top_layer"
} else {
  set figure "not routed"
}
set block_top [$block getMaxRoutingLayer]
if {$block_top > $top_level} {
  lappend problems "the database allows signal routing up to level $block_top"
}
if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
  lappend problems "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER] in $config_file"
}
result [expr {[llength $problems] == 0}] routing "$figure, MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER]" $problems

# ============================================================================
# Summary
# ============================================================================

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
