{
  "top": "spicebush_src",
  "files": [
    "rtl/sr_pkg.sv",
    "rtl/sr_sync.sv",
    "rtl/sr_clock_gate.sv",
    "rtl/sr_bank_ram.sv",
    "rtl/sr_delay_ram.sv",
    "rtl/sr_pixel_in.sv",
    "rtl/sr_coord.sv",
    "rtl/sr_footprint.sv",
    "rtl/sr_fill_in.sv",
    "rtl/sr_tap_sched.sv",
    "rtl/sr_gather.sv",
    "rtl/sr_pcf_filter.sv",
    "rtl/sr_pixel_delay.sv",
    "rtl/sr_composite.sv",
    "rtl/sr_pixel_out.sv",
    "rtl/sr_isp_pipe.sv",
    "rtl/sr_apb_regs.sv",
    "rtl/sr_cfg_cdc.sv",
    "rtl/spicebush_src.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "sr_tb",
    "files": ["tb/sr_model_pkg.sv", "tb/sr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sustained",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +seed=7",
      "+test=apply_handshake",
      "+test=apply_frame",
      "+test=adjacent_factors",
      "+test=fill_double_banks",
      "+test=window_edges",
      "+test=apb_regs",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sr_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_fill_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
