# ============================================================================
# grt_layers.tcl
# Global routing capacity per layer, before global routing
# ============================================================================

# Run 08 routed the global route of run 07 with the stock reduction of 0.25
# on every layer. Global routing then filled M2 to 48.5% and M3 to 45.1% while
# M5 to M7 stayed under 18%, and the detailed router spent two passes of
# 44 and 55 minutes on M2 and M3 end-of-line and spacing faults. Reserving
# more of M2 and M3 for pin access and less of M5 to M7 moves the long
# connections up. The placer keeps the stock figures, since this hook runs at
# global routing only.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

utl::info FLW 930 "grt_layers: capacity reduced by 0.50 on M2, 0.40 on M3, 0.25 on M4, 0.10 on M5 to M7"
