{
  "top": "kva_slice",
  "files": [
    "rtl/kva_pkg.sv",
    "rtl/kva_slice_pkg.sv",
    "rtl/kva_clock_gate.sv",
    "rtl/kva_sram_key.sv",
    "rtl/kva_sram_value.sv",
    "rtl/kva_mbist_engine.sv",
    "rtl/kva_slice_input_queue.sv",
    "rtl/kva_slice_front.sv",
    "rtl/kva_slice_banks.sv",
    "rtl/kva_slice_lookup.sv",
    "rtl/kva_slice_stash.sv",
    "rtl/kva_slice_kick.sv",
    "rtl/kva_slice_write_queue.sv",
    "rtl/kva_slice_accumulate.sv",
    "rtl/kva_slice_result_fifo.sv",
    "rtl/kva_slice_registers.sv",
    "rtl/kva_slice_control.sv",
    "rtl/kva_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kva_slice_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram_256x128.v",
      "model/kva_ref_pkg.sv",
      "tb/slice/kva_slice_bench_pkg.sv",
      "tb/slice/kva_slice_if.sv",
      "tb/kva_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=repeat",
      "+test=kicks",
      "+test=chains",
      "+test=config",
      "+test=onebank",
      "+test=backpressure",
      "+test=mbist +ram_fault=5 +ram_fault_index=37",
      "+test=reset",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=random +seed=1",
      "+test=random +seed=2 +any_order"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/kva_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/kva_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
