# ============================================================================
# lnk_top_eco1.toml
# Sign-off configuration for ECO 1 of lnk_top
# ============================================================================

include  = ["signoff/lnk_top_eco1.limits.toml", "signoff/lnk_top.power.toml", "signoff/lnk_top_eco1.frozen.toml"]
design   = "eco/eco1/design.json"
patience = 3

# Release 1.1's synthesized netlist with the ECO's cones (flow/eco_netlist.py,
# which simulates it equal to the patched RTL's synthesis), and the ECO's
# database on release 1.1's
[files]
synth = "build/lnk_top/results/asap7/lnk_top/eco1/1_2_patched.v"
odb   = "build/lnk_top/results/asap7/lnk_top/eco1/6_final.odb"
gds   = "build/lnk_top/results/asap7/lnk_top/eco1/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/lnk_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lnk_top_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["build/eco1/src/rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["build/eco1/src/rtl/models/fakeregfile_64x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain changes clock domain; transparent only in shift"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst_n*", "ring_rst_n"]
modes  = ["func"]
reason = "each reset clears its two-flop synchronizer asynchronously and is released through it in its own domain. The registers behind it take their reset values at their own clock's edges, so with ring_clk stopped the ring node keeps its power-up state and the core loads no CONFIG value while it sees the node in reset"

[[crossing]]
scheme = "synchroniser"
from   = ["*.write_gray", "*.read_gray"]
reason = "Gray-coded elastic buffer pointers, one bit change per count, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_eb.overflow_toggle", "u_ring.aligned_core", "u_ring.config_ack", "u_ring.config_ask",
          "u_ring.config_request", "u_ring.event_toggle", "u_ring.link_up_core"]
reason = "single-bit levels and toggles (overflow, status events, the CONFIG handshake and the core's ask for CONFIG), each into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["g_lane[*].u_reset_sync.stage2", "u_core_reset_sync.stage2", "u_ring_reset_sync.stage2"]
reason = "a synchronized reset that also resets another domain asserts there asynchronously and is released through that domain's own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_rx_align.lane_flush"]
reason = "the lane flush clears every lane's reset synchronizer asynchronously, and each lane leaves it through that synchronizer in its own domain"

[[crossing]]
scheme = "qualified"
from   = ["g_lane[*].u_eb.g_entry[*].entry_value"]
to     = ["g_lane[*].u_eb.stage_count", "g_lane[*].u_eb.stage_head", "g_lane[*].u_eb.stage_next"]
reason = "elastic buffer entries are read only below the synchronized Gray write pointer, so an entry is stable for at least two core cycles when read"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.config_value"]
to     = ["u_ring.cfg_retry_interval"]
reason = "CONFIG value is held from the edge that raises the request until the acknowledge falls, and loaded on the synchronized request"

# ============================================================================
# ECO goals
# ============================================================================

# From the patch's synthesis, before the ECO ran (specification, section 14.3)
[[goal]]
figure = "cells_added"
max    = 675

[[goal]]
figure = "cells_removed"
max    = 497

[[goal]]
figure = "nets_rerouted"
max    = 377
