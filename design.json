{
  "top": "baselard_pcp",
  "files": [
    "rtl/baselard_pcp.sv",
    "rtl/pcp_aging_lane.sv",
    "rtl/pcp_axi_slave.sv",
    "rtl/pcp_carry_save_tree.sv",
    "rtl/pcp_chroma_lane.sv",
    "rtl/pcp_clock_divider.sv",
    "rtl/pcp_clock_gate.sv",
    "rtl/pcp_compensate.sv",
    "rtl/pcp_curve_eval.sv",
    "rtl/pcp_curve_table.sv",
    "rtl/pcp_degamma.sv",
    "rtl/pcp_demura_fetch.sv",
    "rtl/pcp_demura_lane.sv",
    "rtl/pcp_frame_ctrl.sv",
    "rtl/pcp_host_bridge.sv",
    "rtl/pcp_input_fifo.sv",
    "rtl/pcp_lock_filter.sv",
    "rtl/pcp_output_fifo.sv",
    "rtl/pcp_peak_limiter.sv",
    "rtl/pcp_perf_counters.sv",
    "rtl/pcp_regamma.sv",
    "rtl/pcp_reset_sync.sv",
    "rtl/pcp_sram_512x32.sv",
    "rtl/pcp_standby_ctrl.sv",
    "rtl/pcp_stress_accum.sv",
    "rtl/pcp_sync_bit.sv",
    "rtl/pcp_white_extract.sv",
    "rtl/pcp_white_pixel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.121,
      "target_ns": 12.121
    },
    {
      "port": "clk_rx",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "clk_tx",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "baselard_pcp_tb",
    "files": [
      "tb/baselard_pcp_tb.sv",
      "tb/pcp_model_pkg.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=restart +seed=1",
      "+test=restart +seed=2 +rx_ns=16.835 +tx_ns=15.625",
      "+test=resets +seed=3",
      "+test=host +seed=4",
      "+test=frames +seed=5",
      "+test=incomplete +seed=6",
      "+test=receiver +seed=7",
      "+test=banks +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pcp_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/baselard_pcp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ISCPE-10 Protocol Engine Description"
    ]
  }
}
