# ============================================================================
# lnk_top_eco1.frozen.toml
# Frozen comparison of ECO 1, written by eco/eco1/frozen_toml.py
# ============================================================================

# Generated from the ECO run (make eco1-frozen). The removed cells are the
# gates that drove only the changed registers, and the added sinks are the
# new registers.
[frozen]
start  = "build/lnk_top/results/asap7/lnk_top/base/6_final.odb"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_109459_",
  "_092548_",
  "_092545_",
  "_092542_",
  "_092540_",
  "_092537_",
  "_092533_",
  "_092531_",
  "_109617_",
  "_087644_",
  "_087640_",
  "_087636_",
  "_087632_",
  "_087628_",
  "_087624_",
  "_087621_",
  "_109349_",
  "_109357_",
  "_092547_",
  "_092544_",
  "_092541_",
  "_092539_",
  "_092536_",
  "_092532_",
  "_092530_",
  "_109616_",
  "_087643_",
  "_087639_",
  "_087635_",
  "_087631_",
  "_087627_",
  "_087623_",
  "_087620_",
  "_109348_",
  "_109356_",
  "_092543_",
  "_092538_",
  "_092535_",
  "_092529_",
  "_109615_",
  "_087619_",
  "_092534_",
  "_092528_",
  "u_ring.config_ask$_SDFF_PN0_",
  "u_ring.config_loaded$_SDFF_PN0_",
  "u_ring.u_ask_sync.stage1$_SDFF_PN0_",
  "u_ring.u_ask_sync.sync_out$_SDFF_PN0_",
  "u_rx_align.flush_count[0]$_SDFFE_PN0P_",
  "u_rx_align.flush_count[1]$_SDFFE_PN0P_",
  "u_rx_align.flush_count[2]$_SDFFE_PN0P_",
  "u_rx_align.lane_flush$_SDFFE_PN0P_"
]
reason = "ECO 1 removes the gates that fed only the changed registers, and adds its new registers as sinks of ungated clock leaves"
