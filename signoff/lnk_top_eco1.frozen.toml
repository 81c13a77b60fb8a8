# ============================================================================
# lnk_top_eco1.frozen.toml
# Frozen comparison of ECO 1, written by eco/eco1/frozen_toml.py
# ============================================================================

# Generated from the ECO run (make eco1-frozen). The removed cells are the
# gates that drove only the changed registers and the filler cells that the
# new cells displaced, and the added sinks are the new registers.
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
  "_109357_",
  "_092547_",
  "_092544_",
  "_092541_",
  "_092539_",
  "_092536_",
  "_092532_",
  "_092530_",
  "_109616_",
  "_109356_",
  "_092543_",
  "_092538_",
  "_092535_",
  "_092529_",
  "_109615_",
  "_092534_",
  "_092528_",
  "FILLER_51_102",
  "FILLER_57_169",
  "FILLER_57_191",
  "FILLER_63_176",
  "FILLER_63_186",
  "FILLER_73_145",
  "FILLER_73_167",
  "FILLER_73_173",
  "FILLER_84_151",
  "FILLER_89_215",
  "FILLER_114_522",
  "FILLER_138_647",
  "FILLER_141_874",
  "FILLER_141_896",
  "FILLER_164_877",
  "FILLER_164_899",
  "FILLER_164_921",
  "FILLER_222_1495",
  "FILLER_222_1517",
  "FILLER_222_1519",
  "FILLER_237_1605",
  "FILLER_238_1608",
  "FILLER_240_1603",
  "FILLER_240_1625",
  "FILLER_241_1600",
  "FILLER_241_1622",
  "FILLER_244_1513",
  "FILLER_259_1447",
  "FILLER_261_1441",
  "FILLER_261_1491",
  "FILLER_261_1505",
  "FILLER_261_1507",
  "FILLER_262_1419",
  "FILLER_264_1424",
  "FILLER_265_1411",
  "FILLER_265_1421",
  "FILLER_265_1435",
  "FILLER_267_1409",
  "FILLER_268_1400",
  "FILLER_268_1408",
  "FILLER_268_1418",
  "FILLER_270_1414",
  "FILLER_273_1466",
  "FILLER_273_1468",
  "FILLER_275_1606",
  "u_ring.config_ask$_SDFF_PN0_",
  "u_ring.config_loaded$_SDFF_PN0_",
  "u_ring.u_ask_sync.stage1$_SDFF_PN0_",
  "u_ring.u_ask_sync.sync_out$_SDFF_PN0_"
]
reason = "ECO 1 removes the gates that fed only the changed registers and the fillers under its new cells, and adds its new registers as sinks of ungated clock leaves"
