# ============================================================================
# phy_rx_pin_check.tcl
# PHY receive timing from the lane clock pin
# ============================================================================

# The flow's SDC gives the PHY window at the lane clock pin, where sign-off
# counts it from the mean register arrival
set ::env(FLOW_SDC) 1
source [file dirname [info script]]/sta_corner.tcl

set lanes {0 1 2 3 4 5 6 7}
set misses 0

# A different hold bound, for the failing case only
if {[info exists ::env(PHY_RX_MIN_PS)]} {
  foreach lane $lanes {
    set_input_delay -clock rx_clk$lane -min $::env(PHY_RX_MIN_PS) \
      [get_ports [list phy_rx_data${lane}\[*\] phy_rx_ctl$lane]]
  }
}

# ============================================================================
# Lanes
# ============================================================================

puts ""
puts "PHY receive inputs against their lane clock pin (ps)"
puts [format "%-5s %6s %9s %9s %9s %9s  %s" lane inputs setup hold "tree min" "tree max" verdict]
foreach lane $lanes {
  set inputs [get_ports [list phy_rx_data${lane}\[*\] phy_rx_ctl$lane]]
  # A new path search frees the path ends of the last one
  set setup_path [lindex [find_timing_paths -from $inputs -path_delay max] 0]
  set setup [expr {$setup_path eq "" ? "" : [get_property $setup_path slack]}]
  set hold_path [lindex [find_timing_paths -from $inputs -path_delay min] 0]
  set hold [expr {$hold_path eq "" ? "" : [get_property $hold_path slack]}]
  if {$setup eq "" || $hold eq ""} {
    puts [format "%-5s %6d  no timed path, MISS" $lane [llength $inputs]]
    incr misses
    continue
  }

  # The lane tree at its register clock pins
  set arrivals {}
  foreach pin [all_registers -clock rx_clk$lane -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  set tree_min [expr {[llength $arrivals] ? [format %.1f [tcl::mathfunc::min {*}$arrivals]] : "--"}]
  set tree_max [expr {[llength $arrivals] ? [format %.1f [tcl::mathfunc::max {*}$arrivals]] : "--"}]

  set verdict ok
  if {$setup < 0 || $hold < 0} {
    set verdict MISS
    incr misses
  }
  puts [format "%-5s %6d %9.1f %9.1f %9s %9s  %s" $lane [llength $inputs] $setup $hold $tree_min $tree_max $verdict]
}

puts ""
if {$misses} {
  puts "FAIL  PHY receive, corner $corner: $misses lanes miss"
  exit 1
}
puts "PASS  PHY receive, corner $corner: every lane meets setup and hold from its clock pin"
