# ============================================================================
# views.tcl
# Hand-off views from the routed database
# ============================================================================

# Runs under the flow's run target, one view set for each session. The
# database is read and never written.
set view      $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set design    $::env(DESIGN_NAME)

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set digits [expr {int(ceil(log10($dbu)))}]

proc microns {value} {
  return [format %.*f $::digits [expr {$value / double($::dbu)}]]
}

proc lef_rect {box} {
  return "RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

# ============================================================================
# Abstract LEF
# ============================================================================

proc write_lef {file_name} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set die   [$block getDieArea]

  # The PHY keep-out is the die obstruction that reaches M1
  set outline [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
      set outline [odb::subtractSet $outline \
        [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }

  # Signal pins, each with its own shapes
  set signal_pins {}
  set supply_pins {}
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes $box
      }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict set supply_pins [$bterm getName] [list [$bterm getSigType] $boxes]
    } else {
      dict set signal_pins [$bterm getName] [list [$bterm getIoType] $boxes]
    }
  }

  # The M8 straps join the M9 pins as further shapes of their nets, since M8
  # carries nothing else and a router over the block must see them
  dict for {name entry} $supply_pins {
    set boxes [lindex $entry 1]
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          lappend boxes $box
        }
      }
    }
    dict set supply_pins $name [list [lindex $entry 0] $boxes]
  }

  set stream [open $file_name w]
  puts $stream "VERSION 5.8 ;"
  puts $stream "BUSBITCHARS \"\[\]\" ;"
  puts $stream "DIVIDERCHAR \"/\" ;"
  puts $stream "UNITS\n  DATABASE MICRONS $::dbu ;\nEND UNITS\n"
  puts $stream "MACRO $::design"
  puts $stream "  CLASS BLOCK ;"
  puts $stream "  ORIGIN 0 0 ;"
  puts $stream "  FOREIGN $::design 0 0 ;"
  puts $stream "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
  puts $stream "  SYMMETRY X Y ;"

  foreach name [lsort -dictionary [dict keys $signal_pins]] {
    lassign [dict get $signal_pins $name] direction boxes
    puts $stream "  PIN $name"
    puts $stream "    DIRECTION $direction ;"
    puts $stream "    USE SIGNAL ;"
    foreach box $boxes {
      puts $stream "    PORT\n      LAYER [[$box getTechLayer] getName] ;\n        [lef_rect $box]\n    END"
    }
    puts $stream "  END $name"
  }

  dict for {name entry} $supply_pins {
    lassign $entry use boxes
    puts $stream "  PIN $name"
    puts $stream "    DIRECTION INOUT ;"
    puts $stream "    USE $use ;"
    puts $stream "    PORT"
    foreach layer {M8 M9} {
      puts $stream "      LAYER $layer ;"
      foreach box $boxes {
        if {[[$box getTechLayer] getName] eq $layer} {
          puts $stream "        [lef_rect $box]"
        }
      }
    }
    puts $stream "    END"
    puts $stream "  END $name"
  }

  # Obstructions cover the outline on M1 to M7, less each signal pin and one
  # spacing on either side of it, so that a route can reach the pin from the
  # edge. The keep-out is left open on every layer.
  puts $stream "  OBS"
  foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer   [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set covered $outline
    dict for {name entry} $signal_pins {
      foreach box [lindex $entry 1] {
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        if {[$box getDX] < [$box getDY]} {
          set cut [odb::newSetFromRect [expr {[$box xMin] - $spacing}] [$box yMin] \
                     [expr {[$box xMax] + $spacing}] [$box yMax]]
        } else {
          set cut [odb::newSetFromRect [$box xMin] [expr {[$box yMin] - $spacing}] \
                     [$box xMax] [expr {[$box yMax] + $spacing}]]
        }
        set covered [odb::subtractSet $covered $cut]
      }
    }
    puts $stream "    LAYER $layer_name ;"
    foreach box [odb::getRectangles $covered] {
      puts $stream "      [lef_rect $box]"
    }
  }

  puts $stream "  END"
  puts $stream "END $::design\n\nEND LIBRARY"
  close $stream
}

# ============================================================================
# Constraints for the block's users
# ============================================================================

# The project's SDC takes its port budgets from the register nearest the mean
# clock arrival, by a reference pin that /opt/signoff/sdc.tcl chooses. Each
# reference pin is replaced here by that register's clock arrival at this
# corner, early or late as the check uses it, so the written SDC needs
# nothing beside the netlist and times as the project's does. In the
# functional mode the PHY receive window stays at the lane clock pin, where
# the PHY gives it.
proc write_user_sdc {mode corner file_name} {
  set process [dict get {slow SS fast FF} $corner]
  set ::env(SIGNOFF_MODE)   $mode
  set ::env(SIGNOFF_CORNER) $process
  set ::clock_tree_built 1
  read_sdc $::env(LNK_FLOW_DIR)/../constraints/lnk_top_$mode.sdc

  set means {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set means $name [mean_clock_arrival $name]
  }

  set flat $file_name.flat
  write_sdc -no_timestamp -digits 4 $flat
  set stream [open $flat]
  set text [string map [list "\\\n" ""] [read $stream]]
  close $stream
  file delete $flat

  # Input arrivals start with the launch clock, late for setup and early for
  # hold. Output requirements end with the capture clock, early for setup
  # and late for hold.
  set delay_pattern {^(set_(?:input|output)_delay) ([-0-9.]+) -clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
  set references {}
  set lines {}
  set resolved 0
  foreach line [split $text "\n"] {
    if {[regexp $delay_pattern $line -> command value clock options pin_name ports]} {
      set pin [get_pins $pin_name]
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      dict set references $clock [list $pin_name $early $late]
      set side [expr {[string match "* -max*" $options] ? "max" : "min"}]
      if {$mode eq "func" && [string match "*phy_rx_*" $ports]} {
        set shift 0.0
      } elseif {$command eq "set_input_delay"} {
        set shift [expr {$side eq "max" ? $late : $early}]
      } else {
        set shift [expr {$side eq "max" ? -$early : -$late}]
      }
      set line "$command [format %.1f [expr {$value + $shift}]] -clock \[get_clocks \{$clock\}\]$options$ports"
      incr resolved
    } elseif {[string match "*-reference_pin*" $line]} {
      error "views: unresolved reference pin in $line"
    }
    lappend lines $line
  }

  set stream [open $file_name w]
  puts $stream "# [file tail $file_name], generated by scripts/views.tcl from"
  puts $stream "# constraints/lnk_top_$mode.sdc on the routed database, corner $corner."
  puts $stream "# Port delays count from the clock edge at the block's clock pin. Where the"
  puts $stream "# budget counts from the mean register clock arrival, the early or late"
  puts $stream "# arrival at the register nearest that mean is added (ps):"
  puts $stream [format "#   %-10s %8s %8s %8s  %s" clock mean early late register]
  dict for {clock reference} $references {
    lassign $reference pin_name early late
    puts $stream [format "#   %-10s %8.1f %8.1f %8.1f  %s" $clock [dict get $means $clock] $early $late $pin_name]
  }
  puts $stream [join $lines "\n"]
  close $stream
  puts "views: $file_name, $resolved port delays resolved"
}

# ============================================================================
# Views
# ============================================================================

switch $view {
  lef {
    write_lef $views_dir/$design.lef
    puts "views: $views_dir/$design.lef"
  }

  netlist {
    # Fill and tap cells carry no logic and have no Liberty view
    set ::env(CORNERS) slow
    suppress_message STA 1212
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    set physical [find_physical_only_masters]
    write_verilog -remove_cells $physical $views_dir/$design.v
    write_verilog -include_pwr_gnd -remove_cells $physical $views_dir/${design}_pg.v
    puts "views: $views_dir/$design.v, $views_dir/${design}_pg.v"
  }

  spef {
    # The flow's extraction, as in its final report. ASAP7 has one set of
    # rules, so both corners get the same parasitics.
    source $::env(LNK_FLOW_DIR)/final_rc.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach corner {slow fast} {
      write_spef $views_dir/${design}_$corner.spef
    }
    puts "views: $views_dir/${design}_slow.spef, $views_dir/${design}_fast.spef"
  }

  timing {
    # One corner and mode for each session. With both corners loaded,
    # write_timing_model gave the fast view the slow clock-to-output.
    set view_corner $::env(CORNERS)
    set mode   $::env(VIEW_MODE)
    suppress_message STA 1212
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_spef $views_dir/${design}_$view_corner.spef
    source /opt/signoff/sdc.tcl
    write_user_sdc $mode $view_corner $views_dir/${design}_${mode}_$view_corner.sdc

    # The Liberty model keeps the scan arcs, so scan_en is released
    if {$mode eq "func"} {
      unset_case_analysis [get_ports scan_en]
      write_timing_model -library_name ${design}_$view_corner -cell_name $design \
        $views_dir/${design}_$view_corner.lib
      puts "views: $views_dir/${design}_$view_corner.lib"
    }
  }

  default {
    error "views: unknown view $view"
  }
}
