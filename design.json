{
  "top": "kva_top",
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
    "rtl/kva_slice.sv",
    "rtl/kva_clock_mux.sv",
    "rtl/kva_sync.sv",
    "rtl/kva_reset_sync.sv",
    "rtl/kva_test_buf.sv",
    "rtl/kva_tap.sv",
    "rtl/kva_mbist_seq.sv",
    "rtl/kva_top_queue.sv",
    "rtl/kva_top_receiver.sv",
    "rtl/kva_top_output_queue.sv",
    "rtl/kva_top_credit.sv",
    "rtl/kva_top_arbiter.sv",
    "rtl/kva_top_ingress.sv",
    "rtl/kva_top_request_arbiter.sv",
    "rtl/kva_top_request_port.sv",
    "rtl/kva_top_result_port.sv",
    "rtl/kva_top_config.sv",
    "rtl/kva_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kva_top_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram_256x128.v",
      "model/kva_ref_pkg.sv",
      "tb/top/kva_top_bench_pkg.sv",
      "tb/top/kva_tap_driver.sv",
      "tb/kva_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hot_slice",
      "+test=reject",
      "+test=config",
      "+test=backpressure",
      "+test=mbist +ram_fault=3 +ram_fault_index=200",
      "+test=tap",
      "+test=reset_core",
      "+test=reset_tap",
      "+test=reset_both",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/kva_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "kva_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/kva_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
