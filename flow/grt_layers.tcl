# ============================================================================
# grt_layers.tcl
# Global routing capacity per layer, before global routing
# ============================================================================

# Run 09 reserved 0.50 of M2, 0.40 of M3 and 0.10 of M5 to M7. Its guides
# cost the detailed router 9.8 CPU hours in the first pass (7.8 on a lighter
# grid), where run 08 with 0.25 on every layer took 5.7, with more faults
# left after each pass but shorter passes. The passes, not the faults they
# leave, bound the flow's time, so every layer is back at 0.25.
set_global_routing_layer_adjustment M2-M7 0.25

utl::info FLW 930 "grt_layers: capacity reduced by 0.25 on M2 to M7"

# The repair after global routing keeps the load bound of the placement
# repair, since the SDC read here is the one written by the clock tree stage
source $::env(LNK_FLOW_DIR)/fanout.tcl
