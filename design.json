{
  "top": "baselard_pcp",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.121, "target_ns": 12.121},
    {"port": "clk_rx", "period_ns": 13.468, "target_ns": 13.468},
    {"port": "clk_tx", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "baselard_pcp_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "tb/pcp_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/baselard_pcp_func.sdc"]},
  "goal": {"figure": "bench_mpixels_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ISCPE-10 Protocol Engine Description"]}
}
