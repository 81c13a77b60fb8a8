# ============================================================================
# icg_scan_enable_held.tcl
# Times tests/cases/icg_scan_enable_held.v with scan_en held at 1, on the
# kit's Liberty file (LIBERTY=kit) or on the read-back's copy (LIBERTY=copy),
# and prints whether the register behind the clock gate has a clock
# ============================================================================

set root         [file normalize [file join [file dirname [info script]] ../..]]
set views_dir    $::env(WORK_DIR)
set lib_file     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

proc fail {message} {
  puts "FAIL  $message"
}

source $root/scripts/clock_gate_liberty.tcl

if {$::env(LIBERTY) eq "copy"} {
  set lib_file [unconditioned_clock_gates $lib_file]
}
read_liberty $lib_file
read_verilog $root/tests/cases/icg_scan_enable_held.v
link_design icg_scan_enable_held
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {enable scan_en d}]
set_output_delay 0 -clock clk [get_ports q]
set_case_analysis 1 [get_ports scan_en]

set path [lindex [find_timing_paths -to [get_pins u_reg/D] -path_delay max] 0]
if {$path ne "" && [get_property $path endpoint_clock] ne ""} {
  puts "CLOCKED  u_reg/D is timed against [get_full_name [get_property $path endpoint_clock]]"
} else {
  puts "UNCLOCKED  u_reg/D has no clock"
}
