# ============================================================================
# scan_swap.tcl
# Plain flops to scan flops, before the core is sized
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 901 "scan_swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Flops by master
# DFFHQNxN becomes SDFHxN and DFFLQNxN becomes SDFLxN, in the same Vt.
# The Q-output flops have no scan twin, so they stop the run here.
set swaps {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Qx\d+_ASAP7_75t_} $master]} {
    utl::error FLW 902 "scan_swap: [$inst getName] is a $master, which has no scan twin;\
      put DFFHQx4* in DONT_USE_CELLS"
  }
  if {[regexp {^DFFASRHQN} $master]} {
    incr kept
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      set scan_master [$db findMaster SDF${edge}x1_ASAP7_75t_$vt]
    }
    if {$scan_master eq "NULL"} {
      utl::error FLW 903 "scan_swap: no SDF${edge}x1_ASAP7_75t_$vt in the loaded libraries"
    }
    lappend swaps $inst $scan_master
  }
}

# Swap
# The pins differ, so each flop is rebuilt under its own name. SI is tied to
# the flop's own QN until scan_stitch.tcl builds the chains.
foreach {inst scan_master} $swaps {
  set name [$inst getName]
  set group [$inst getGroup]
  set region [$inst getRegion]
  set dont_touch [$inst isDoNotTouch]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_scan_qn]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  if {$region ne "NULL" && $group eq "NULL"} {
    $region addInst $flop
  }
  if {$dont_touch} {
    $flop setDoNotTouch 1
  }
}

# Constraints on the rebuilt flops
# Deleting an instance empties the -from or -to of every exception that names
# it, and write_sdc then writes a list that no tool can read. The constraints
# are cleared and the synthesis SDC is read again.
if {[llength $swaps] > 0} {
  sta::clear_sta
  read_sdc $::env(RESULTS_DIR)/1_synth.sdc
}

utl::info FLW 904 "scan_swap: [expr {[llength $swaps] / 2}] flops swapped,\
  $kept asynchronous-reset flops kept"
