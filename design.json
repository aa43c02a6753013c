{
  "top": "hydroid_rxtl",
  "files": [
    "rtl/axi_port.sv",
    "rtl/bank_port.sv",
    "rtl/clock_gate.sv",
    "rtl/cpl_builder.sv",
    "rtl/header_store.sv",
    "rtl/hydroid_rxtl.sv",
    "rtl/lane_deskew.sv",
    "rtl/pending_store.sv",
    "rtl/read_tracker.sv",
    "rtl/reg_file.sv",
    "rtl/req_decoder.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/rx_lane.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/sync_cell.sv",
    "rtl/tlp_framer.sv",
    "rtl/tlp_framer_dllp.sv",
    "rtl/write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "rx_clk0",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "rx_clk1",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "rx_clk2",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "rx_clk3",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hydroid_rxtl_tb",
    "files": [
      "tb/pcie_pkg.sv",
      "tb/ref_model.sv",
      "tb/axi_manager.sv",
      "tb/cpl_checker.sv",
      "tb/link_partner.sv",
      "tb/phy_lane.sv",
      "tb/ring_driver.sv",
      "tb/hydroid_rxtl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ppm_fast",
      "+test=ppm_slow",
      "+test=resets",
      "+test=axi",
      "+test=link_errors",
      "+test=ordering",
      "+test=ring",
      "+test=review",
      "+test=workload +seed=2",
      "+test=ordering +seed=2",
      "+test=resets +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read4k_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}