{
  "top": "chest",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x256.v",
    "rtl/sram_64x256.v",
    "rtl/axis_out.v",
    "rtl/apb_regs.v",
    "rtl/core_ctrl.v",
    "rtl/anchor_store.v",
    "rtl/interp_lane.v",
    "rtl/interp.v",
    "rtl/resid_buffer.v",
    "rtl/cov_lane.v",
    "rtl/cov_engine.v",
    "rtl/smoother.v",
    "rtl/cov_path.v",
    "rtl/chest.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8138, "target_ns": 0.8138},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "chest_tb",
    "files": ["tb/chest_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=accumulate",
      "+test=stalls +seed=1",
      "+test=edges",
      "+test=k",
      "+test=resets",
      "+test=apb",
      "+test=one_group",
      "+test=restart"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/chest_model.py",
  "macros": ["fakeram7_256x256", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/chest_func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
