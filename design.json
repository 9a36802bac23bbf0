{
  "top": "gaultheria_src",
  "files": [
    "rtl/gaultheria_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/record_ram.sv",
    "rtl/table_ram.sv",
    "rtl/link_receiver.sv",
    "rtl/vote_steer.sv",
    "rtl/vote_bank.sv",
    "rtl/intake.sv",
    "rtl/address_table.sv",
    "rtl/victim_buffer.sv",
    "rtl/resolver.sv",
    "rtl/core_control.sv",
    "rtl/config_regs.sv",
    "rtl/gaultheria_src.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "cfg_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "gaultheria_src_tb",
    "files": ["tb/src_model.sv", "tb/gaultheria_src_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=timeout",
      "+test=mask",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=axi",
      "+test=race",
      "+test=review",
      "+test=entries"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/src_model.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/gaultheria_src.sdc"]},
  "goal": {"figure": "bench_cpl_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
