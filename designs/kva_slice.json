{
  "top": "kva_slice",
  "files": [
    "rtl/kva_pkg.sv",
    "rtl/kva_clock_gate.sv",
    "rtl/kva_sram_key.sv",
    "rtl/kva_sram_value.sv",
    "rtl/kva_mbist_engine.sv",
    "rtl/kva_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.851, "target_ns": 0.851}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "kva_slice_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram_256x128.v",
      "model/kva_ref_pkg.sv",
      "tb/kva_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/kva_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": ["constraints/kva_slice_func.sdc", "constraints/kva_slice_common.sdc"]
  },
  "goal": {"figure": "bench_updates_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
