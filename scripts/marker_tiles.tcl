# ============================================================================
# marker_tiles.tcl
# Per-tile cells, pins and hold buffers of a routed database
# ============================================================================

# openroad -exit -no_splash -threads 2 scripts/marker_tiles.tcl
# with LNK_ODB (database) and LNK_TILE_DIR (output folder) set

read_db $::env(LNK_ODB)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set outdir $::env(LNK_TILE_DIR)
set tile   [expr {round(5.0 * $dbu)}]
set columns [expr {([$die xMax] + $tile - 1) / $tile}]
set rows    [expr {([$die yMax] + $tile - 1) / $tile}]

proc um {value} {
  return [format %.4f [expr {$value / double($::dbu)}]]
}

# ============================================================================
# Cells, pins and hold buffers
# ============================================================================

array set cell_area {}
array set cell_count {}
array set pins {}
array set holds {}
set hold_nets [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]

  # Cells that straddle a tile border are split by area
  for {set ix [expr {$x1 / $tile}]} {$ix <= ($x2 - 1) / $tile} {incr ix} {
    for {set iy [expr {$y1 / $tile}]} {$iy <= ($y2 - 1) / $tile} {incr iy} {
      set dx [expr {min($x2, ($ix + 1) * $tile) - max($x1, $ix * $tile)}]
      set dy [expr {min($y2, ($iy + 1) * $tile) - max($y1, $iy * $tile)}]
      set key $ix,$iy
      if {![info exists cell_area($key)]} { set cell_area($key) 0.0 }
      set cell_area($key) [expr {$cell_area($key) + $dx * double($dy) / ($dbu * $dbu)}]
    }
  }

  set key [expr {(($x1 + $x2) / 2) / $tile}],[expr {(($y1 + $y2) / 2) / $tile}]
  incr cell_count($key)
  set is_hold [expr {[string match hold* [$inst getName]] || [string match HB* [$master getName]]}]
  if {$is_hold} { incr holds($key) }

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    if {$is_hold} { dict set hold_nets [$net getName] 1 }
    set pin [$iterm getBBox]
    incr pins([expr {(([$pin xMin] + [$pin xMax]) / 2) / $tile}],[expr {(([$pin yMin] + [$pin yMax]) / 2) / $tile}])
  }
}

set out [open $outdir/tiles.csv w]
puts $out "column,row,cell_area,cells,signal_pins,hold_buffers"
for {set ix 0} {$ix < $columns} {incr ix} {
  for {set iy 0} {$iy < $rows} {incr iy} {
    set key $ix,$iy
    set area  [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
    set count [expr {[info exists cell_count($key)] ? $cell_count($key) : 0}]
    set pin   [expr {[info exists pins($key)] ? $pins($key) : 0}]
    set hold  [expr {[info exists holds($key)] ? $holds($key) : 0}]
    puts $out "$ix,$iy,[format %.3f $area],$count,$pin,$hold"
  }
}
close $out

set out [open $outdir/hold_nets.txt w]
puts $out [join [dict keys $hold_nets] "\n"]
close $out

# ============================================================================
# Outline, macros, keep-out and grid
# ============================================================================

set out [open $outdir/shapes.csv w]
puts $out "kind,name,x1,y1,x2,y2"
puts $out "die,[$block getName],[um [$die xMin]],[um [$die yMin]],[um [$die xMax]],[um [$die yMax]]"
set core [$block getCoreArea]
puts $out "core,[$block getName],[um [$core xMin]],[um [$core yMin]],[um [$core xMax]],[um [$core yMax]]"

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "keepout,placement,[um [$box xMin]],[um [$box yMin]],[um [$box xMax]],[um [$box yMax]]"
}

# The pin edge is the hull of a macro's signal pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  puts $out "macro,$name,[um [$box xMin]],[um [$box yMin]],[um [$box xMax]],[um [$box yMax]]"
  set hull {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set corners [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    if {$hull eq {}} {
      set hull $corners
    } else {
      lassign $hull hx1 hy1 hx2 hy2
      set hull [list [expr {min($hx1, [$pin xMin])}] [expr {min($hy1, [$pin yMin])}] \
                     [expr {max($hx2, [$pin xMax])}] [expr {max($hy2, [$pin yMax])}]]
    }
  }
  lassign $hull hx1 hy1 hx2 hy2
  puts $out "pin_edge,$name,[um $hx1],[um $hy1],[um $hx2],[um $hy2]"
}

foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "POWER" && $type ne "GROUND"} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni {M2 M5 M6}} continue
      puts $out "$layer,[$net getName],[um [$wire xMin]],[um [$wire yMin]],[um [$wire xMax]],[um [$wire yMax]]"
    }
  }
}
close $out

puts "marker_tiles: $columns x $rows tiles of 5 um, [dict size $hold_nets] hold buffer nets"
