# ============================================================================
# floorplan_bad_inputs.tcl
# Broken copies of a placed database for the floorplan check
# ============================================================================

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set check $root/scripts/check_floorplan.tcl
set case_dir [expr {[info exists ::env(CASE_DIR)] ? $::env(CASE_DIR) : "$root/build/scan/cases"}]
file mkdir $case_dir

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
set cases {}

# Replay macro mirrored about the x axis
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set macro $inst
    break
  }
}
set orient [$macro getOrient]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient MX
write_db $case_dir/macro_mx.odb
$macro setOrient $orient
$macro setPlacementStatus $status
lappend cases macro_mx macros {}

# Scan input pin moved to the north edge
set pin [lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set old_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
set width [expr {[lindex $old_box 2] - [lindex $old_box 0]}]
set height [expr {[lindex $old_box 3] - [lindex $old_box 1]}]
set x [expr {([$die xMin] + [$die xMax]) / 3}]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]
write_db $case_dir/pin_north.odb
odb::dbBox_destroy [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin $layer {*}$old_box
lappend cases pin_north pins {}

# Keep-out without its placement blockage
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set removed {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [$die yMin] && [$box xMin] < $centre && [$box xMax] > $centre} {
    lappend removed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
write_db $case_dir/keepout_open.odb
foreach box $removed {
  odb::dbBlockage_create $block {*}$box
}
lappend cases keepout_open keep-out {}

# One stitched scan input cut, or an unstitched design held to chains
set cut ""
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set scan_input [$inst findITerm SI]
  set source [$scan_input getNet]
  if {$source ne [[$inst findITerm QN] getNet]} {
    set cut $scan_input
    break
  }
}
if {$cut ne ""} {
  $cut disconnect
  write_db $case_dir/chain_cut.odb
  $cut connect $source
  lappend cases chain_cut chains {}
} else {
  write_db $case_dir/chain_cut.odb
  lappend cases chain_cut chains {REQUIRE_CHAINS 1}
}

# Floorplan below the start
# A copy of the floorplan database loses one replay macro, which lowers its
# utilization by about 1.7 points
set ::env(FLOORPLAN_ODB) [file dirname [file normalize $::env(ODB_FILE)]]/2_1_floorplan.odb
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    odb::dbInst_destroy $inst
    break
  }
}
odb::write_db $floorplan_db $case_dir/start_low_floorplan.odb
odb::dbDatabase_destroy $floorplan_db
file copy -force $::env(ODB_FILE) $case_dir/start_low.odb
lappend cases start_low start [list FLOORPLAN_ODB $case_dir/start_low_floorplan.odb]

# Each copy must fail the named check and only that one
set failures 0
foreach {name expected settings} $cases {
  set ::env(ODB_FILE) $case_dir/$name.odb
  dict for {variable value} $settings {
    set ::env($variable) $value
  }
  set status [catch {exec openroad -exit -no_splash -threads 1 $check 2>@1} output]
  dict for {variable value} $settings {
    unset ::env($variable)
  }
  set failed_checks [regexp -all -inline -line {^FAIL  (\S+)} $output]
  set failed_checks [lmap {line failed_check} $failed_checks {set failed_check}]
  if {$status != 0 && $failed_checks eq [list $expected]} {
    puts "PASS  $name: the check fails $expected as expected"
    puts [lindex [regexp -inline -line {^FAIL  .*$} $output] 0]
  } else {
    incr failures
    puts "FAIL  $name: the check failed [list $failed_checks], wanted $expected only"
  }
}
if {$failures > 0} {
  exit 1
}
