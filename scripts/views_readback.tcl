# ============================================================================
# views_readback.tcl
# Hand-off views read back in OpenROAD and OpenSTA
# ============================================================================

set views_dir    $::env(VIEWS_DIR)
set check        $::env(VIEW_CHECK)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design       lnk_top
set failures     0

proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "FAIL  $::check: $::failures failures"
    exit 1
  }
  puts "PASS  $::check"
  exit 0
}

# Any error in a reader is a failure, not a stop without a verdict
proc guarded {script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$::check: $message"
    finish
  }
}

source [file join [file dirname [info script]] clock_gate_liberty.tcl]

# The kit's own warning on timing groups from output ports is left out
proc read_cell_libraries {corner {mode func}} {
  if {[llength [info commands suppress_message]]} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  set process [dict get {slow SS fast FF} $corner]
  foreach flavour {RVT LVT SLVT} {
    foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      set lib_file $::platform_dir/lib/NLDM/asap7sc7p5t_[format $pattern $flavour $process]
      if {$mode eq "shift" && [string match "SEQ_*" $pattern]} {
        set lib_file [unconditioned_clock_gates $lib_file]
      }
      read_liberty $lib_file
    }
  }
  read_liberty $::platform_dir/lib/NLDM/fakeram_256x128.lib
  read_liberty $::platform_dir/lib/NLDM/fakeregfile_64x64.lib
}

proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

# Names of the first list that the second lacks
proc missing_from {first second} {
  set found {}
  set present [dict create]
  foreach name $second {
    dict set present $name 1
  }
  foreach name $first {
    if {![dict exists $present $name]} {
      lappend found $name
    }
  }
  return $found
}

# The first value of an output's clock-to-output table in a Liberty file
proc clock_to_output {lib_file pin} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0 || ![regexp -start $start {cell_rise[^v]*values\("([-0-9.]+)} $text -> value]} {
    error "no clock-to-output table for $pin in [file tail $lib_file]"
  }
  return $value
}

# ============================================================================
# Abstract LEF and Liberty, in OpenROAD
# ============================================================================

if {$check eq "layout"} {
  guarded {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    read_lef $views_dir/$design.lef
  }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "LEF: no macro $design"
    finish
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [$master getWidth]
  set height [$master getHeight]
  puts [format "LEF: %s, %.3f x %.3f um, class %s" $design \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [$master getType]]
  if {![$master isBlock]} {
    fail "LEF: $design is not a block"
  }

  # Every signal pin sits on an edge
  set sides {}
  set supplies {}
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
      dict set supplies $name [list [$mterm getSigType] [lsort [dict keys $layers]]]
      continue
    }
    lappend lef_pins $name
    set side ""
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {[$box yMax] == $height} { set side north } \
        elseif {[$box yMin] == 0}   { set side south } \
        elseif {[$box xMin] == 0}   { set side west } \
        elseif {[$box xMax] == $width} { set side east }
      }
    }
    if {$side eq ""} {
      fail "LEF: pin $name is on no edge"
      continue
    }
    dict incr sides "$side $layer"
  }
  dict for {side count} $sides {
    puts "LEF: [format %4d $count] signal pins on the [lindex $side 0] edge, [lindex $side 1]"
  }
  foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name] || [lindex [dict get $supplies $name] 0] ne $type} {
      fail "LEF: no $type pin $name"
    } else {
      puts "LEF: supply pin $name ($type) on [join [lindex [dict get $supplies $name] 1] {, }]"
    }
  }

  # Obstructions on M1 to M7 and nowhere else
  set obstructed {}
  foreach box [$master getObstructions] {
    dict incr obstructed [[$box getTechLayer] getName] [expr {[$box getDX] * [$box getDY]}]
  }
  dict for {layer area} $obstructed {
    puts [format "LEF: obstruction on %s covers %.1f%% of the outline" $layer [expr {100.0 * $area / ($width * $height)}]]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructed $layer]} {
      fail "LEF: no obstruction on $layer"
    }
  }
  foreach layer {M8 M9} {
    if {[dict exists $obstructed $layer]} {
      fail "LEF: obstruction on $layer, which holds the supply pins"
    }
  }

  # Each Liberty view carries the LEF's pins, and the fast corner is faster
  foreach corner {slow fast} {
    set lib_file $views_dir/${design}_$corner.lib
    guarded {
      read_liberty $lib_file
    }
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {$cell eq ""} {
      fail "Liberty: no cell $design in ${design}_$corner"
      continue
    }
    # A bus is listed both whole and by bit
    set lib_pins {}
    foreach pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
      set name [get_name $pin]
      if {$name ni {VDD VSS} && "$name\[0\]" ni $lef_pins} {
        lappend lib_pins $name
      }
    }
    set missing [missing_from $lef_pins $lib_pins]
    set extra   [missing_from $lib_pins $lef_pins]
    puts "Liberty: ${design}_$corner, [llength $lib_pins] signal pins"
    if {[llength $missing] || [llength $extra]} {
      fail "Liberty: ${design}_$corner lacks [llength $missing] LEF pins ([lrange $missing 0 4])\
        and has [llength $extra] others ([lrange $extra 0 4])"
    }
    dict set clock_to_output $corner [clock_to_output $lib_file fab_link_up]
  }
  set slow [dict get $clock_to_output slow]
  set fast [dict get $clock_to_output fast]
  puts "Liberty: core_clk to fab_link_up at 1.44 fF, slow $slow ps, fast $fast ps"
  if {$fast >= $slow} {
    fail "Liberty: the fast view's clock-to-output is not below the slow one's"
  }
  finish
}

# ============================================================================
# Netlist with supply pins, in OpenROAD on the cell and macro LEF
# ============================================================================

# The macros' Liberty views have no supply pins, and a link with them drops
# the macros' supply connections. This netlist is therefore linked on the
# LEF views alone, which makes every master lack its Liberty cell.
if {$check eq "netlist_pg"} {
  suppress_message ORD 2011
  guarded {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram_256x128.lef
    read_lef $platform_dir/lef/fakeregfile_64x64.lef
    read_verilog $views_dir/${design}_pg.v
    link_design $design
  }
  set block [ord::get_db_block]
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  puts "Netlist: ${design}_pg.v, [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
  foreach name {VDD VSS} {
    if {[$block findBTerm $name] eq "NULL"} {
      fail "Netlist: ${design}_pg.v has no port $name"
    }
  }
  if {$unconnected} {
    fail "Netlist: $unconnected supply pins of instances are unconnected"
  }
  finish
}

# ============================================================================
# Netlist, SPEF and SDC of one mode and corner, in OpenSTA
# ============================================================================

lassign [split $check _] mode corner
if {$mode ni {func shift} || $corner ni {slow fast}} {
  fail "unknown check $check"
  finish
}

guarded {
  read_cell_libraries $corner $mode
  read_verilog $views_dir/$design.v
  link_design $design
  read_spef $views_dir/${design}_$corner.spef
  read_sdc $views_dir/${design}_${mode}_$corner.sdc
}
puts "Netlist: $design.v, [llength [get_cells *]] instances, [llength [get_nets *]] nets"

# A driver whose net has no load (the tree's dummy loads) needs no parasitics
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]} {
  fail "SPEF: no count of unannotated drivers"
}
set unloaded 0
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  set loads {}
  if {$net ni {"" NULL}} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    lappend unannotated "[get_full_name $net] (driver $name)"
  } else {
    incr unloaded
  }
}
puts "SPEF: ${design}_$corner.spef, $drivers drivers unannotated, $unloaded of them without a load"
foreach net $unannotated {
  puts "  no parasitics: $net"
}
if {[llength $unannotated]} {
  fail "SPEF: [llength $unannotated] loaded nets without parasitics"
}
if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial > 0} {
  fail "SPEF: $partial nets with partial parasitics"
}

# The resets are asynchronous inputs, bounded by set_max_delay with no input
# delay
set setup_report [string trim [captured {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}]]
set input_report [captured {check_setup -verbose -no_input_delay}]
set undelayed {}
foreach line [split $input_report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} continue
  if {![string match {*rst_n*} $name]} {
    lappend undelayed $name
  }
}
if {$setup_report ne ""} {
  puts [join [lrange [split $setup_report "\n"] 0 19] "\n"]
  fail "SDC: check_setup is not clean"
}
if {[llength $undelayed]} {
  fail "SDC: inputs without a delay: [lrange $undelayed 0 9]"
}
if {$setup_report eq "" && ![llength $undelayed]} {
  puts "SDC: ${design}_${mode}_$corner.sdc, check_setup clean but for the resets' input delays"
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Timing: %s at %s, setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
finish
