{
  "top": "chert_epr",
  "files": [
    "rtl/epr_adapter.sv",
    "rtl/epr_async_fifo.sv",
    "rtl/epr_bank.sv",
    "rtl/epr_bufmgr.sv",
    "rtl/epr_cfg.sv",
    "rtl/epr_clkrst.sv",
    "rtl/epr_clock_gate.sv",
    "rtl/epr_clock_mux.sv",
    "rtl/epr_ecc_decode.sv",
    "rtl/epr_ecc_encode.sv",
    "rtl/epr_engine.sv",
    "rtl/epr_find_first.sv",
    "rtl/epr_flow.sv",
    "rtl/epr_link_counts.sv",
    "rtl/epr_link_rx.sv",
    "rtl/epr_link_tx.sv",
    "rtl/epr_map.sv",
    "rtl/epr_march.sv",
    "rtl/epr_mbist.sv",
    "rtl/epr_owner.sv",
    "rtl/epr_reset_mux.sv",
    "rtl/epr_sram.sv",
    "rtl/epr_sync.sv",
    "rtl/epr_tap.sv",
    "rtl/epr_tap_controller.sv",
    "rtl/epr_xbar.sv",
    "rtl/chert_epr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "link_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chert_epr_tb",
    "files": [
      "tb/epr_model_pkg.sv",
      "tb/chert_epr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +link_ppm=600",
      "+test=latency +then=rx_drop_walk,cut_full_queue",
      "+test=short",
      "+test=resets",
      "+test=erdy +then=erdy_count_zero,erdy_status",
      "+test=config",
      "+test=ecc",
      "+test=iso",
      "+test=mbist",
      "+test=lock +then=erdy_lock",
      "+test=switch",
      "+test=budget"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
