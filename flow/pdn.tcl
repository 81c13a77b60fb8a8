# ============================================================================
# pdn.tcl
# Power grid from the M1 rails to the M9 mesh
# ============================================================================

# ============================================================================
# Supply connections
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# A uniform load of 136 mW (100 mW of logic, 36 mW of macros) over the core
# drops about 1% through the stock M5 and M6 pitch. The placed design has
# hot spots, the CRC trees at up to 90 W/mm2 against a mean of 5, so M6 runs
# at half the stock pitch and M8 and M9 carry the spread. M5 keeps the stock
# 5.4 um, because each M5 strap takes an M2-to-M5 via stack on every rail it
# crosses, and at 2.7 um those 28,000 stacks held the detailed router near
# 60 minutes a pass. M7 keeps 10.8 um, since it carries signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.400 -pitch 5.4  -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.400 -pitch 10.8 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}

# The stacks' M3 and M4 pads sit on the routing tracks. Off the tracks, run
# 10 left 647 router markers on them, mostly M3 spacing beside the M5 straps.
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the deck's cut spacing between these layers
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================

# The macros' supply pins are M4 stripes, joined to the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_64x64} -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
