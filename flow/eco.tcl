# ============================================================================
# eco.tcl
# Timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Sign-off's functional mode holds scan_en and test_mode low. The flow's
# bounds on them are left out here. With test_mode free, the ring outputs
# behind its reset bypass read their 4 ns output delay against its 1 ns
# bound, a miss of about 3 ns that no mode of the block has.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ============================================================================
# Timing before
# ============================================================================

# Extraction rewrites every wire of the database it runs in and drops the
# router's patches. A detailed route after it in the same session sees faults
# at nearly every wire end, which gave run 10's first ECO over a million. The
# parasitics are therefore extracted from the file in a session of its own,
# and read back here for each corner.
proc ::eco_parasitics {odb_file} {
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  set script $::env(RESULTS_DIR)/5_4_eco_extract.tcl
  set stream [open $script w]
  puts $stream "read_db $odb_file"
  puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $stream "write_spef $spef"
  close $stream
  exec openroad -exit -no_splash -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

::eco_parasitics $::env(RESULTS_DIR)/5_2_route_drt.odb
set setup_before [sta::worst_slack_cmd max]
set hold_before  [sta::worst_slack_cmd min]
utl::info FLW 950 "eco: routed setup [format %.1f [sta::time_sta_ui $setup_before]] ps,\
  hold [format %.1f [sta::time_sta_ui $hold_before]] ps"

if {$setup_before >= 0 && $hold_before >= 0} {
  utl::info FLW 951 "eco: no violation, the routed database is kept"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# ============================================================================
# Repair
# ============================================================================

# The Vt flavours of a cell share one footprint and pin layout, so a swap
# between them needs no new placement
proc ::eco_footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} cell
  return [list $cell [$inst getLocation]]
}

set before [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [::eco_footprint $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Setup is repaired by Vt swaps, and the hold buffers are held so that no
# swap changes a footprint. The repair runs in the incremental global route,
# whose callback on a swap crashed the resizer without it. In it, the
# resizer takes each touched net's parasitics from a new global route, which
# destroys the net's routed wire: every one of the 158 nets on run 13a's 78
# swapped cells lost its wire. Swaps alone are therefore applied again to a
# fresh copy of the routed database below, where each keeps its wires.
global_route -start_incremental

# The resizer swaps and sizes the cells along a path, never the cell at its
# end, so a clock gate whose enable misses its gating check keeps its own
# setup time. Run 15's worst path ended so: the enable of
# u_rx_databuf.u_skid_gate, on a 16 fF wire, missed by 20.2 ps, most of it
# the RVT gate's 74 ps setup at that slew, which no sizing of the drivers
# recovered. Such a gate is swapped to its SLVT flavour, whose setup is about
# 35 ps shorter, before the repair.
proc ::eco_gate_swaps {} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICGx[0-9p]+)_ASAP7_75t_(L|R)$} $master -> cell]} continue
    set enable [get_pins [$inst getName]/ENA]
    set slack [get_property $enable slack_max]
    if {$slack >= 0} continue
    replace_cell [$inst getName] ${cell}_ASAP7_75t_SL
    incr swapped
    # The pin's slack property is in the SDC's units (ps)
    utl::info FLW 965 "eco: clock gate [$inst getName] from $master to ${cell}_ASAP7_75t_SL,\
      enable slack [format %.1f $slack] ps before, [format %.1f [get_property $enable slack_max]] ps after"
  }
  return $swapped
}
::eco_gate_swaps

set_dont_touch [get_cells hold*]
repair_timing -setup -sequence vt_swap -setup_margin 0 -verbose
unset_dont_touch [get_cells hold*]
if {[sta::worst_slack_cmd min] < 0} {
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin 2 -verbose
}

proc ::eco_changed {before} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [::eco_footprint $inst]} continue
    incr changed
    set was [expr {[dict exists $before $name] ? [dict get $before $name] : "new"}]
    utl::info FLW 955 "eco: $name was $was, now [::eco_footprint $inst]"
  }
  return $changed
}

# Signal nets with two or more pins and no wire
proc ::eco_unrouted {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Routes the touched nets with every other net held, in a session of its own
# that writes the ECO's database, and reads its parasitics extracted apart.
# The router read the clock trees' wires from the database against their
# non-default rules as 1,898 spacing markers that its own route had not left,
# and with the rules taken off it routed untouched clock nets again at default
# spacing. It routes a rule net's pin access tapered, at the default spacing,
# and writes those paths without the rule, but its reader skips a path's rule
# and judges every segment of the net at the rule's spacing (Run 17: ECO 1 on
# Release 1.1's Routed Database, section 5.1). Holding every other net as fixed shapes keeps their wires and rules
# exactly as they were; a held signal net that stays in the touched nets'
# markers after a short first route is released and routed with them, and the
# comparison after the route fails on any other changed wire (runs/17_eco1.rst).
proc ::eco_route {touched} {
  set unrouted_file $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
  set net_file $::env(RESULTS_DIR)/5_4_eco_touched.txt
  set stream [open $net_file w]
  puts $stream [join [dict keys $touched] \n]
  close $stream
  orfs_write_db $unrouted_file
  exec env ECO_HELD_INPUT=$unrouted_file ECO_HELD_OUTPUT=$::env(RESULTS_DIR)/5_2_route.odb \
    ECO_HELD_NETS=$net_file ECO_HELD_THREADS=$::env(NUM_CORES) \
    ECO_HELD_WORK=$::env(RESULTS_DIR)/5_4_eco_held ECO_HELD_RELEASE=1 \
    ECO_HELD_BASE=$::env(RESULTS_DIR)/5_2_route_drt.odb \
    openroad -python -exit -no_splash -threads $::env(NUM_CORES) $::env(LNK_FLOW_DIR)/eco_route_held.py \
    >@ stdout 2>@ stderr
  ::eco_parasitics $::env(RESULTS_DIR)/5_2_route.odb
}

# Legalization and routing run only when a cell was added or changed its
# footprint
if {[::eco_changed $before] > 0} {

  # Only new and resized cells may move. A neighbour moved by the legalizer
  # would need its nets routed again too.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $before $name] || [dict get $before $name] ne [::eco_footprint $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set placed [expr {![catch {detailed_placement}]}]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Where the free sites near a new cell are too few, the neighbours are
  # freed and their moves rerouted with it
  if {!$placed} {
    utl::warn FLW 958 "eco: no legal site with the other cells locked, legalizing with them free"
    detailed_placement
  }

  # A moved, resized or new cell loses the wires on its pins
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [::eco_footprint $inst]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set touched [dict merge $touched [::eco_unrouted]]
  utl::info FLW 952 "eco: [dict size $touched] nets routed again"

  global_route -end_incremental
  ::eco_route $touched
} else {
  # The swaps, applied with replace_cell to the routed database as read, in a
  # session of its own, which checks that every net keeps its wire and
  # writes the ECO's database
  set swaps {}
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 964 "eco: $name was removed by the repair"
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend swaps [list $name [[$inst getMaster] getName]]
    }
  }
  set unrouted [::eco_unrouted]
  utl::info FLW 954 "eco: [llength $swaps] Vt swaps, [dict size $unrouted] nets left\
    without wires by the repair here, swaps applied to the routed database"
  set swap_file $::env(RESULTS_DIR)/5_4_eco_swaps.txt
  set stream [open $swap_file w]
  foreach swap $swaps {
    puts $stream [join $swap " "]
  }
  close $stream
  exec openroad -exit -no_splash -threads $::env(NUM_CORES) $::env(LNK_FLOW_DIR)/eco_swaps.tcl \
    >@ stdout 2>@ stderr
  utl::info FLW 953 "eco: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps after the repair,\
    with the swapped cells' nets estimated by the global route"
  exit
}

# ============================================================================
# Timing after
# ============================================================================

# The routed database was written by the route's own session, which fails on
# a touched net left without a wire. The parasitics here are extracted from it.
utl::info FLW 953 "eco: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps after the repair
