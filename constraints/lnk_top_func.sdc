# ============================================================================
# lnk_top_func.sdc
# Functional mode constraints for lnk_top
# ============================================================================

set lanes {0 1 2 3 4 5 6 7}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]

# Recovered lane clocks at 1.0 GHz plus 300 ppm, the fastest a far end can send
foreach lane $lanes {
  create_clock -name rx_clk$lane -period 999.7 [get_ports rx_clk$lane]
}

create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Test pins
# ============================================================================

# The functional mode never bypasses a reset synchronizer, and sign-off holds
# scan_en low as well. The flow leaves both free and bounds them as static
# inputs, since neither changes within a functional clock cycle. A free
# scan_en gives the shift paths hold repair, and a free test_mode gets a port
# buffer and a repaired fanout, which a constant input never gets.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} else {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
  set_false_path -hold -from [get_ports {test_mode scan_en}]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they carry 10% at every corner
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ============================================================================
# PHY receive, on each lane clock
# ============================================================================

source /opt/signoff/sdc.tcl

# The PHY gives its data window at the lane clock pin. Sign-off counts the
# budget from the mean register arrival, which hides a hold miss behind a
# late lane tree, so the flow repairs against the pin instead.
foreach lane $lanes {
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set lane_clock [at_mean_arrival rx_clk$lane]
  } else {
    set lane_clock [list -clock rx_clk$lane]
  }
  set lane_inputs [get_ports [list phy_rx_data${lane}\[*\] phy_rx_ctl$lane]]
  set_input_delay {*}$lane_clock -max 400 $lane_inputs
  set_input_delay {*}$lane_clock -min 40  $lane_inputs
}

# ============================================================================
# PHY transmit and fabric, on core_clk
# ============================================================================

set core_clock [at_mean_arrival core_clk]

# PHY transmit
set phy_outputs [get_ports {phy_tx_data* phy_tx_ctl*}]
set_output_delay {*}$core_clock -max 400 $phy_outputs
set_output_delay {*}$core_clock -min 0   $phy_outputs

# Fabric
set fabric_inputs  [get_ports fab_* -filter "direction == input"]
set fabric_outputs [get_ports fab_* -filter "direction == output"]
set_input_delay  {*}$core_clock -max 500 $fabric_inputs
set_input_delay  {*}$core_clock -min 0   $fabric_inputs
set_output_delay {*}$core_clock -max 500 $fabric_outputs
set_output_delay {*}$core_clock -min 0   $fabric_outputs

# ============================================================================
# Register ring, on ring_clk
# ============================================================================

set ring_clock [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_clock -max 4000 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ============================================================================
# Scan ports
# ============================================================================

# A chain runs through several domains, so each scan port is timed on the
# clock of the register at its own end of the chain. A port that drives
# nothing yet stays on core_clk.
proc chain_end_clock {port} {
  if {[get_property $port direction] eq "input"} {
    set toward input
    set away   output
  } else {
    set toward output
    set away   input
  }
  set nets [get_nets -quiet [get_name $port]]
  for {set step 0} {$step < 8 && [llength $nets]} {incr step} {
    set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $nets -filter "direction == $toward"]]
    foreach pin [get_pins -quiet -of_objects $cells] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks]} {
        return [get_name [lindex $clocks 0]]
      }
    }
    set nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cells -filter "direction == $away"]]
  }
  return core_clk
}

set chain_ports [dict create]
foreach port [get_ports {scan_in* scan_out*}] {
  dict lappend chain_ports [chain_end_clock $port] $port
}

dict for {clock ports} $chain_ports {
  set chain_clock [at_mean_arrival $clock]
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set_input_delay {*}$chain_clock -max 500 $port
      set_input_delay {*}$chain_clock -min 0   $port
    } else {
      set_output_delay {*}$chain_clock -max 500 $port
      set_output_delay {*}$chain_clock -min 0   $port
    }
  }
}

# ============================================================================
# Resets
# ============================================================================

# Every reset asserts asynchronously and is released through its own
# synchronizer, so the reset pins are bounded as asynchronous inputs.
set reset_ports [get_ports {core_rst_n rx_rst_n* ring_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ============================================================================
# Clock domain crossings
# ============================================================================

# The clocks are asynchronous. Each crossing is bounded by its datapath delay
# in place of a false path, and its hold check is dropped.

# Each lane's Gray write pointer crosses into core_clk and its read pointer
# into the lane clock. Both are held to 700 ps to bound the bit-to-bit skew.
set_max_delay 700 -ignore_clock_latency -from [get_cells {*.write_gray[*}] -to [get_clocks core_clk]
set_max_delay 700 -ignore_clock_latency -from [get_cells {*.read_gray[*}] -to [get_clocks rx_clk*]

# Every other crossing between a lane and the core, at one core period
foreach lane $lanes {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

# Configuration handshake and status toggles between the ring node and the core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
