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
  set setup_path [lindex [find_timing_paths -from $inputs -path_delay max] 0]
  set hold_path  [lindex [find_timing_paths -from $inputs -path_delay min] 0]
  if {$setup_path eq "" || $hold_path eq ""} {
    puts [format "%-5s %6d  no timed path, MISS" $lane [llength $inputs]]
    incr misses
    continue
  }
  set setup [sta::time_sta_ui [$setup_path slack]]
  set hold  [sta::time_sta_ui [$hold_path slack]]

  # The lane tree as the first registers see it
  set arrivals {}
  foreach path [find_timing_paths -from $inputs -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
    lappend arrivals [sta::time_sta_ui [$path target_clk_delay]]
  }
  set tree_min [format %.1f [tcl::mathfunc::min {*}$arrivals]]
  set tree_max [format %.1f [tcl::mathfunc::max {*}$arrivals]]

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
