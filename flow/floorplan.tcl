# ============================================================================
# floorplan.tcl
# Outline report and PHY keep-out
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ============================================================================
# Outline
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area   [expr {$core_width * $core_height}]

puts "Outline: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"
puts "Outline: core [format %.2f $core_width] x [format %.2f $core_height] um,\
  aspect [format %.3f [expr {$core_width / $core_height}]],\
  utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"
puts "Outline: die [format %.2f [expr {[$die dx] / double($dbu)}]] x\
  [format %.2f [expr {[$die dy] / double($dbu)}]] um"

# ============================================================================
# PHY keep-out
# ============================================================================

# The PHY's shared PLL and its reference routing sit in a notch centred on the
# south edge. Nothing is placed or routed there, on any layer.
set keepout_width 30.0
set keepout_depth 25.0

set keepout_x1 [expr {round(([$die xMin] + [$die xMax]) / 2.0 - $keepout_width * $dbu / 2.0)}]
set keepout_x2 [expr {$keepout_x1 + round($keepout_width * $dbu)}]
set keepout_y1 [$die yMin]
set keepout_y2 [expr {$keepout_y1 + round($keepout_depth * $dbu)}]

set placement_blockage [odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
puts "Keep-out: [expr {$keepout_x1 / double($dbu)}] [expr {$keepout_y1 / double($dbu)}]\
  [expr {$keepout_x2 / double($dbu)}] [expr {$keepout_y2 / double($dbu)}] um"

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}

# Rows that cross the keep-out are cut, so that no tap, rail or cell lands in it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y2 || [$box xMax] <= $keepout_x1 || [$box xMin] >= $keepout_x2} continue
  set site    [$row getSite]
  set spacing [$row getSpacing]
  set name    [$row getName]
  set origin  [$row getOrigin]
  set orient  [$row getOrient]
  set west_sites [expr {($keepout_x1 - [lindex $origin 0]) / $spacing}]
  set east_start [expr {[lindex $origin 0] + ((($keepout_x2 - [lindex $origin 0]) + $spacing - 1) / $spacing) * $spacing}]
  set east_sites [expr {([$box xMax] - $east_start) / $spacing}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $west_sites $spacing
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start [lindex $origin 1] $orient HORIZONTAL $east_sites $spacing
  }
}
