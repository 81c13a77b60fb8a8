# ============================================================================
# clock_gate_liberty.tcl
# A run-time copy of a kit Liberty file whose clock gates OpenSTA can clock
# through with the scan enable held at 1
# ============================================================================

# The caller defines fail and ::views_dir; the copy goes under
# $::views_dir/readback.
# The kit's clock gates time CLK to GCLK's falling edge by two arcs, each
# with a `when` condition on ENA and SE. Where SE is held at 1, as scan_en
# is in shift mode, OpenSTA then passes no clock through the gate, and every
# register behind it is left without a clock (11,607 endpoints on run 13's
# views). A copy of the kit's file without the conditions on the GCLK arcs
# keeps both arcs, and OpenSTA takes the worse of the two. It is written at
# run time beside the read-back logs and nothing else in it changes.
proc unconditioned_clock_gates {lib_file} {
  set copy $::views_dir/readback/[file tail $lib_file]
  file mkdir [file dirname $copy]
  set in [open $lib_file r]
  set out [open $copy w]
  set in_gate 0
  set in_gclk 0
  set dropped 0
  while {[gets $in line] >= 0} {
    set text [string trim $line]
    if {[string match "cell (*" $text]} {
      set in_gate [string match "cell (ICG*" $text]
      set in_gclk 0
    } elseif {$in_gate && [string match "pin (*" $text]} {
      set in_gclk [string match "pin (GCLK)*" $text]
    }
    if {$in_gclk && ([string match "when :*" $text] || [string match "sdf_cond :*" $text])} {
      incr dropped
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  if {$dropped == 0} {
    fail "Liberty: no condition on a clock gate's GCLK arcs in [file tail $lib_file]"
  }
  puts "Liberty: [file tail $lib_file] read without $dropped conditions on clock gate GCLK arcs"
  return $copy
}
