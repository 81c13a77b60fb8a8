# ============================================================================
# lnk_top.toml
# Sign-off configuration for lnk_top
# ============================================================================

include  = ["signoff/lnk_top.limits.toml", "signoff/lnk_top.power.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/lnk_top/results/asap7/lnk_top/base/1_2_yosys.v"
odb   = "build/lnk_top/results/asap7/lnk_top/base/6_final.odb"
gds   = "build/lnk_top/results/asap7/lnk_top/base/6_final.gds"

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
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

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
reason = "each reset clears its two-flop synchronizer asynchronously and is released through it in its own domain. The registers behind it take their reset values at their own clock's edges, so with ring_clk stopped the ring node keeps its power-up state"

[[crossing]]
scheme = "synchroniser"
from   = ["*.write_gray", "*.read_gray"]
reason = "Gray-coded elastic buffer pointers, one bit change per count, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_eb.overflow_toggle", "u_ring.aligned_core", "u_ring.config_ack", "u_ring.config_request",
          "u_ring.event_toggle", "u_ring.link_up_core"]
reason = "single-bit levels and toggles (overflow, status events, the CONFIG handshake), each into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["g_lane[*].u_reset_sync.stage2", "u_core_reset_sync.stage2", "u_ring_reset_sync.stage2"]
reason = "a synchronized reset that also resets another domain asserts there asynchronously and is released through that domain's own synchronizer"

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
