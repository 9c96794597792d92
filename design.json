{
  "top": "hornblende_dmc",
  "files": [
    "rtl/dmc_sync.v",
    "rtl/dmc_reset_sync.v",
    "rtl/dmc_clock_gate.v",
    "rtl/dmc_clock_mux.v",
    "rtl/dmc_link.v",
    "rtl/dmc_async_fifo.v",
    "rtl/dmc_ecc_encode.v",
    "rtl/dmc_ecc_correct.v",
    "rtl/dmc_sram_256x64.v",
    "rtl/dmc_client.v",
    "rtl/dmc_planner.v",
    "rtl/dmc_scrubber.v",
    "rtl/dmc_rmw.v",
    "rtl/dmc_wdata_path.v",
    "rtl/dmc_rdata_path.v",
    "rtl/dmc_rd_lane.v",
    "rtl/dmc_rd_align.v",
    "rtl/dmc_cmd_gen.v",
    "rtl/dmc_wr_lane.v",
    "rtl/dmc_apb_regs.v",
    "rtl/hornblende_dmc.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_mem",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hornblende_dmc_tb",
    "files": [
      "tb/dmc_bench_pkg.sv",
      "tb/dmc_reference_model.sv",
      "tb/ddr_device_model.sv",
      "tb/dmc_client_driver.sv",
      "tb/dmc_apb_driver.sv",
      "tb/hornblende_dmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ecc",
      "+test=collide",
      "+test=rmw",
      "+test=strobe",
      "+test=commit",
      "+test=reset_core",
      "+test=reset_mem",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=apb",
      "+test=scrub"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dmc_reference_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hornblende_dmc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_use_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}