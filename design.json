{
  "top": "seguidilla_attn",
  "files": [
    "rtl/seguidilla_pkg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "seguidilla_attn_tb",
    "files": ["tb/tb_probe_pkg.sv", "tb/seguidilla_attn_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload +case=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/seguidilla/__init__.py",
  "macros": ["fakeram7_256x256", "fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/seguidilla_attn.func.sdc"]},
  "goal": {"figure": "cube_cycles_at_width_32", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
