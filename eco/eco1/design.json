{
  "top": "lnk_top",
  "files": [
    "build/eco1/src/rtl/lnk_pkg.sv",
    "build/eco1/src/rtl/lnk_clock_gate.sv",
    "build/eco1/src/rtl/lnk_sync.sv",
    "build/eco1/src/rtl/lnk_reset_sync.sv",
    "build/eco1/src/rtl/lnk_sram_256x128.sv",
    "build/eco1/src/rtl/lnk_regfile_64x64.sv",
    "build/eco1/src/rtl/lnk_eb.sv",
    "build/eco1/src/rtl/lnk_rx_align.sv",
    "build/eco1/src/rtl/lnk_rx_gearbox.sv",
    "build/eco1/src/rtl/lnk_rx_crc.sv",
    "build/eco1/src/rtl/lnk_rx_unpack.sv",
    "build/eco1/src/rtl/lnk_rx_hdrq.sv",
    "build/eco1/src/rtl/lnk_rx_databuf.sv",
    "build/eco1/src/rtl/lnk_tx_hdrq.sv",
    "build/eco1/src/rtl/lnk_tx_databuf.sv",
    "build/eco1/src/rtl/lnk_tx_select.sv",
    "build/eco1/src/rtl/lnk_tx_pack.sv",
    "build/eco1/src/rtl/lnk_replay.sv",
    "build/eco1/src/rtl/lnk_tx_crc.sv",
    "build/eco1/src/rtl/lnk_tx_gearbox.sv",
    "build/eco1/src/rtl/lnk_link_ctrl.sv",
    "build/eco1/src/rtl/lnk_ring.sv",
    "build/eco1/src/rtl/lnk_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk2",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk3",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk4",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk5",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk6",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk7",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lnk_tb",
    "files": [
      "build/eco1/src/tb/lnk_ref_pkg.sv",
      "build/eco1/src/tb/lnk_tb_pkg.sv",
      "build/eco1/src/tb/lnk_far_end.sv",
      "build/eco1/src/tb/lnk_phy_lane.sv",
      "build/eco1/src/tb/lnk_fabric_agent.sv",
      "build/eco1/src/tb/lnk_tx_monitor.sv",
      "build/eco1/src/tb/lnk_ring_agent.sv",
      "build/eco1/src/tb/lnk_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=skew_ppm",
      "+test=crc_errors",
      "+test=credits",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=ring",
      "+test=latency",
      "+test=far_restart",
      "+test=replays",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lnk_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_halfflit_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
