# ============================================================================
# eco1_apply.tcl
# ECO 1 cones, clock leaves, scan and repair
# ============================================================================

package require json

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco1_base.odb 5_eco1_base.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

set stream [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $stream]]
close $stream

# Pins of every net before the edit, to find the nets that change
proc ::eco_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [::eco_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Registers by name
# ============================================================================

# Yosys appends the flop type to a register's name, and it can differ
# between the two syntheses, so a register is found by the name before it.
# The database keeps the brackets of a name escaped.
set registers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|DLL|ICG)} [[$inst getMaster] getName]]} continue
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} key
  dict set registers $key $inst
}

proc ::eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1001 "eco1: no cell $name in the loaded libraries"
  }
  return $master
}

proc ::eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# ============================================================================
# New registers
# ============================================================================

# Every flop of the block is a scan flop, so a new one is placed as the scan
# twin of the flop that synthesis gave it
set new_registers [dict create]
set register_outputs [dict create]
set register_entries [dict create]
foreach register [dict get $patch registers] {
  dict set register_entries [dict get $register key] $register
  set type [dict get $register type]
  if {![regexp {^DFF([HL])QNx\d+_ASAP7_75t_(\w+)$} $type -> edge vt]} {
    utl::error FLW 1002 "eco1: register [dict get $register name] is a $type, which has no scan twin here"
  }
  # The database holds a bus bit's brackets escaped, as the Verilog reader
  # gave them. Unescaped, the extracted parasitics of the new flop's pins are
  # not found when read back (run 21).
  set name [string map [list "\[" "\\\[" "\]" "\\\]"] [dict get $register name]]
  set flop [odb::dbInst_create $block [::eco_master SDF${edge}x1_ASAP7_75t_$vt] $name]
  dict set new_registers [dict get $register key] $flop
  dict set registers [dict get $register key] $flop
  dict for {pin net} [dict get $register outputs] {
    [$flop findITerm $pin] connect [::eco_net eco1_$net]
    dict set register_outputs [dict get $register key] $pin eco1_$net
  }
}

proc ::eco_source {reference} {
  set block [ord::get_db_block]
  dict for {kind value} $reference break
  switch $kind {
    net {
      return [::eco_net eco1_$value]
    }
    existing {
      set net [$block findNet $value]
      if {$net eq "NULL"} {
        utl::error FLW 1003 "eco1: net $value of the frozen netlist is not in the database"
      }
      return $net
    }
    port {
      set net [[$block findBTerm $value] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 1004 "eco1: port $value has no net"
      }
      # The flow buffers every input port, and the logic hangs on the
      # buffer's output
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              return [$iterm getNet]
            }
          }
        }
      }
      return $net
    }
    register {
      set key $value
      set pin [dict get $reference pin]
      if {[dict exists $::register_outputs $key $pin]} {
        return [::eco_net [dict get $::register_outputs $key $pin]]
      }
      if {![dict exists $::registers $key]} {
        utl::error FLW 1005 "eco1: register $key is not in the database"
      }
      set net [[[dict get $::registers $key] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 1006 "eco1: $key/$pin drives no net"
      }
      return $net
    }
    default {
      utl::error FLW 1007 "eco1: a $kind source is not handled"
    }
  }
}

# ============================================================================
# Cones
# ============================================================================

set new_cells {}
set frozen_net_loads [dict create]
foreach cell [dict get $patch cells] {
  set inst [odb::dbInst_create $block [::eco_master [dict get $cell type]] eco1_[dict get $cell name]]
  lappend new_cells $inst
  dict for {pin reference} [dict get $cell pins] {
    set net [::eco_source $reference]
    [$inst findITerm $pin] connect $net
    set kind [lindex $reference 0]
    if {$kind eq "existing" || ($kind eq "register" && ![dict exists $new_registers [dict get $reference register]])} {
      dict lappend frozen_net_loads [$net getName] "[$inst getName]/$pin"
    }
  }
}

# Sinks, and the nets that they leave
set left_nets {}
foreach sink [dict get $patch sinks] {
  regexp {^(.*)/([^/]+)$} [dict get $sink sink] -> key pin
  if {$key eq "port"} {
    utl::error FLW 1008 "eco1: a changed output port ($pin) is not handled"
  }
  set inst [dict get $registers $key]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend left_nets $old
  }
  $iterm connect [::eco_source [dict get $sink source]]
}

# Gates that no longer drive anything, from the nets that the sinks left
proc ::eco_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
set removed {}
while {[llength $left_nets] > 0} {
  set net [lindex $left_nets 0]
  set left_nets [lrange $left_nets 1 end]
  if {[::eco_loads $net] > 0} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal]} continue
    if {[regexp {^(SDF|DFF|DLL|ICG|fake)} [[$inst getMaster] getName]]} continue
    set outputs_used 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [::eco_loads [$other getNet]] > 0} {
        incr outputs_used
      }
    }
    if {$outputs_used > 0} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend left_nets [$input getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
# Nets left with no pin at all
set removed_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
utl::info FLW 1009 "eco1: [llength $new_cells] cone cells and [dict size $new_registers] registers added,\
  [llength $removed] gates and [llength $removed_nets] empty nets removed"

# ============================================================================
# Clock leaves
# ============================================================================

# The root of a clock net through the tree's buffers, or the clock gate that
# drives it
proc ::eco_clock_root {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|CKBUF|HB)} $master]} {
      return [list gate [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Ungated leaves of each clock port: nets of the tree that clock flops
set leaves [dict create]
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set flops 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops == 0 || $driver eq ""} continue
  lassign [::eco_clock_root $net] kind root
  if {$kind ne "port"} continue
  dict lappend leaves $root [list $net $driver]
}

proc ::eco_distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# ============================================================================
# Placement
# ============================================================================

# Each new cell starts at the mean of the cells that it connects to, new
# cells taking their neighbours' places over a few rounds
proc ::eco_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
set added [concat $new_cells [dict values $new_registers]]
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
    dict set placed $inst 1
  }
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach other [::eco_neighbours $inst] {
      if {![dict exists $placed $other]} continue
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} continue
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    utl::error FLW 1010 "eco1: [$inst getName] connects to no placed cell"
  }
}

global_connect

# Filler cells are taken out only around the new cells, in windows that
# widen until the legalizer finds sites with every other cell locked, and
# the gaps are filled again at the end
set removed_fillers {}
proc ::eco_clear_fillers {cells margin} {
  set block [ord::get_db_block]
  set margin [expr {int($margin * [$block getDbUnitsPerMicron])}]
  set windows {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend ::removed_fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
          [$inst getOrient]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}

proc ::eco_legalize {} {
  set new_cells [dict keys $::cells_before_new]
  foreach margin {1 2 4 8 16} {
    ::eco_clear_fillers $new_cells $margin
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::cells_before_new $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {!$failed} {
      return
    }
    utl::warn FLW 1020 "eco1: no legal sites with fillers cleared within $margin um ($message)"
  }
  utl::error FLW 1021 "eco1: the new cells could not be legalized with every other cell locked"
}

# Cells that may move: the ones that this ECO adds
proc ::eco_mark_new {} {
  set ::cells_before_new [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::cells_before [$inst getName]]} {
      dict set ::cells_before_new $inst 1
    }
  }
}
::eco_mark_new
::eco_legalize

# ============================================================================
# Clock and scan of the new registers
# ============================================================================

# The next chain element after a net, through hold and repair buffers
proc ::eco_chain_next {net depth} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
      return [list port $chain]
    }
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set pin [[$load getMTerm] getName]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
      return [list element $inst]
    }
  }
  if {$depth > 8} {
    return {}
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set found [::eco_chain_next [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    if {[llength $found] > 0} {
      return $found
    }
  }
  return {}
}

# The scan output port that a flop's chain ends at
proc ::eco_chain_of {flop} {
  set inst $flop
  for {set step 0} {$step < 5000} {incr step} {
    set output [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
    set found [::eco_chain_next [[$inst findITerm $output] getNet] 0]
    if {[llength $found] == 0} {
      utl::error FLW 1016 "eco1: the chain breaks after [$inst getName]"
    }
    lassign $found kind value
    if {$kind eq "port"} {
      return $value
    }
    set inst $value
  }
  utl::error FLW 1017 "eco1: no scan output within 5000 elements of [$flop getName]"
}

set inserted [dict create]
dict for {key flop} $new_registers {
  set register [dict get $register_entries $key]
  set reference [dict get $register clock_driver]
  if {[lindex [dict keys $reference] 0] ne "port"} {
    utl::error FLW 1011 "eco1: register $key is clocked by [dict get $register clock], not by a clock port"
  }
  set root [dict get $reference port]
  lassign [$flop getLocation] x y

  # Nearest ungated leaf of the register's own clock
  set best ""
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net driver
    set distance [::eco_distance $driver $x $y]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    utl::error FLW 1012 "eco1: clock $root has no ungated leaf"
  }
  set leaf [lindex $best 1]
  [$flop findITerm CLK] connect $leaf

  # Chain neighbours on the same leaf: the new flop goes between a flop and
  # its successor, so that the chain keeps its clock and needs no lockup
  set best ""
  foreach iterm [$leaf getITerms] {
    set previous [$iterm getInst]
    if {$previous eq $flop || ![string match SDF* [[$previous getMaster] getName]]} continue
    set output [[$previous findITerm QN] getNet]
    if {$output eq "NULL"} continue
    foreach load [$output getITerms] {
      set next [$load getInst]
      if {[[$load getMTerm] getName] ne "SI" || $next eq $flop} continue
      if {[[$next findITerm CLK] getNet] ne $leaf} continue
      set distance [::eco_distance $previous $x $y]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $previous $next $load]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1013 "eco1: no chain link on leaf [$leaf getName] for $key"
  }
  lassign $best distance previous next load
  $load disconnect
  $load connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  set chain [::eco_chain_of $flop]
  dict incr inserted "$chain $root"
  utl::info FLW 1014 "eco1: $key on leaf [$leaf getName] ($root), chain $chain between\
    [$previous getName] and [$next getName]"
}

# The chain report of the frozen design with the new flops counted in
set stream [open $::env(ECO_BASE_CHAINS)]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set stream [open $::env(ECO_CHAIN_REPORT) w]
foreach line $lines {
  if {![regexp {^(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(.*)$} $line -> chain length lockups inverted domains]} {
    puts $stream $line
    continue
  }
  set counts [dict create]
  foreach group $domains {
    lassign [split $group :] clock count
    dict set counts $clock $count
  }
  dict for {entry count} $inserted {
    lassign $entry entry_chain clock
    if {$entry_chain != $chain} continue
    if {![dict exists $counts $clock]} {
      utl::error FLW 1018 "eco1: chain $chain has no $clock segment for its new flop"
    }
    dict incr counts $clock $count
    incr length $count
  }
  set domains [join [lmap {clock count} $counts {string cat $clock : $count}] " "]
  puts $stream [format "%-6d %-7d %-8d %-9d %s" $chain $length $lockups [expr {$length % 2}] $domains]
}
close $stream

# ============================================================================
# Repair
# ============================================================================

# Only the new cells and the nets whose pins changed may be repaired
proc ::eco_touched {} {
  set touched [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [::eco_pins $net]} {
      dict set touched $name $net
    }
  }
  return $touched
}

# Functional mode with scan_en free, as in the flow, so that the repair also
# covers the new flops' shift paths. test_mode is held low: free, it puts the
# ring outputs behind the reset bypass against a 1 ns bound that no mode has.
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# Paths into and out of the new registers and changed sinks
set eco_endpoints {}
foreach sink [dict get $patch sinks] {
  regexp {^(.*)/([^/]+)$} [dict get $sink sink] -> key pin
  lappend eco_endpoints [dict get $registers $key]/$pin
}
dict for {key flop} $new_registers {
  lappend eco_endpoints $flop/SI
}
proc ::eco_report {stage} {
  set block [ord::get_db_block]
  set pins {}
  foreach endpoint $::eco_endpoints {
    lassign [split $endpoint /] inst pin
    lappend pins [sta::find_pin "[$inst getName]/$pin"]
  }
  set starts [lmap flop [dict values $::new_registers] {sta::find_pin "[$flop getName]/CLK"}]
  foreach kind {max min} {
    set worst ""
    foreach pin $pins {
      set slack [get_property $pin slack_$kind]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    utl::info FLW 1019 "eco1: $stage, worst $kind slack into the changed registers [format %.1f $worst] ps"
    report_checks -path_delay $kind -to $pins -format end -group_path_count 5
    report_checks -path_delay $kind -from $starts -format end -group_path_count 5
  }
}
::eco_report "before repair"
set touched [::eco_touched]
set frozen_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend frozen_cells $inst
  }
}
set frozen_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend frozen_nets $net
  }
}

# New loads on a net that a cell of release 1.1 drives go behind a buffer of
# their own, since the frozen driver cannot be resized. In run 21 the cones'
# loads took _077827_ over its capacitance limit and 20 pins over the slew
# limit, which the placement's wire estimate reads low.
# Without -buffer_name the buffer's naming crashed (run 21's trial).
set load_buffers 0
dict for {name pins} $frozen_net_loads {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets $name] \
    -load_pins [get_pins [lsort -unique $pins]] \
    -buffer_name eco1_load_buffer_$load_buffers -net_name eco1_load_net_$load_buffers
  utl::info FLW 1020 "eco1: [llength [lsort -unique $pins]] new loads of $name behind eco1_load_buffer_$load_buffers"
  incr load_buffers
}
estimate_parasitics -placement

repair_timing -setup -setup_margin 0 -verbose
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
::eco_report "after repair"

foreach object [concat $frozen_cells $frozen_nets] {
  $object setDoNotTouch 0
}
::eco_mark_new
::eco_legalize

# ============================================================================
# Touched nets
# ============================================================================

# Every net whose pins changed loses its wire and is routed again, with every
# other net held. A net left with one pin keeps no wire.
set touched [::eco_touched]
set stream [open $::env(ECO_TOUCHED) w]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    puts $stream $name
  } else {
    dict unset touched $name
  }
}
close $stream

# Fillers clear of the new cells go back under their own names
set new_boxes [lmap inst [dict keys $cells_before_new] {$inst getBBox}]
set kept_fillers 0
set lost_fillers {}
foreach filler $removed_fillers {
  lassign $filler name master location orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  set box [$inst getBBox]
  set clear 1
  foreach other $new_boxes {
    if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] &&
        [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    $inst setPlacementStatus PLACED
    incr kept_fillers
  } else {
    odb::dbInst_destroy $inst
    lappend lost_fillers $name
  }
}
set removed_fillers $lost_fillers

# The legalizer keeps its site map from its last run, which misses the
# restored fillers, so it runs once more with every cell locked before the
# gaps are filled
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

set added_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr added_cells
  }
}
utl::info FLW 1015 "eco1: $added_cells cells added (fillers among them), [llength $removed] gates and\
  [llength $removed_fillers] fillers removed, [dict size $touched] nets to route"
set stream [open $::env(ECO_REMOVED) w]
puts $stream [join [concat $removed $removed_fillers] \n]
close $stream

# The wire comparison with release 1.1 takes these as removed, not changed
set stream [open $::env(ECO_REMOVED_NETS) w]
puts $stream [join $removed_nets \n]
close $stream

orfs_write_db $::env(RESULTS_DIR)/5_eco1_placed.odb
