# ============================================================================
# sta_corner.tcl
# One timing corner of a database for the own reports
# ============================================================================

set odb_file $::env(ODB_FILE)
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/lnk_top_func.sdc"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : ""}]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set process  [dict get {slow SS fast FF} $corner]

# ============================================================================
# Libraries
# ============================================================================

suppress_message STA 1212
foreach flavour {RVT LVT SLVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $pattern $flavour $process]
  }
}

# The macros have a typical view only, which serves every corner
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

# ============================================================================
# Database, parasitics and constraints
# ============================================================================

read_db $odb_file

# Sign-off names each SPEF by its corner. A flat layout may give it a divider
# other than the slash, which must be set while the file is read.
set spef_file $spef_dir/$process.spef
if {$spef_dir ne "" && [file exists $spef_file]} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
  read_spef $spef_file
  sta::set_path_divider /
  set parasitics "extracted ([file tail $spef_file])"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The SDC is read as sign-off reads it, with the tree built, or as the flow
# reads it where FLOW_SDC is 1
if {![info exists ::env(FLOW_SDC)] || $::env(FLOW_SDC) != 1} {
  set ::env(SIGNOFF_MODE) func
}
set ::env(SIGNOFF_CORNER) $process
set ::clock_tree_built 1
read_sdc $sdc_file

puts "corner $corner ($process), [file tail $odb_file], parasitics $parasitics"
