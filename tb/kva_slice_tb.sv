// Self-checking testbench of one table slice.
`timescale 1ns/1ps

module kva_slice_tb;
  import kva_slice_bench_pkg::*;

  // CLOCK
  real period_ns;
  logic clk;

  initial begin
    period_ns = 0.851;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DESIGN
  kva_slice_if bus (.clk(clk));

  kva_slice dut (
    .clk(clk),
    .rst_n(bus.rst_n),
    .req_valid(bus.req_valid),
    .req_ready(bus.req_ready),
    .req_key(bus.req_key),
    .req_job(bus.req_job),
    .req_lanes(bus.req_lanes),
    .req_fanin(bus.req_fanin),
    .req_pipe(bus.req_pipe),
    .res_valid(bus.res_valid),
    .res_ready(bus.res_ready),
    .res_status(bus.res_status),
    .res_count(bus.res_count),
    .res_key(bus.res_key),
    .res_job(bus.res_job),
    .res_lanes(bus.res_lanes),
    .res_pipe(bus.res_pipe),
    .cfg_valid(bus.cfg_valid),
    .cfg_write(bus.cfg_write),
    .cfg_addr(bus.cfg_addr),
    .cfg_wdata(bus.cfg_wdata),
    .cfg_pipe(bus.cfg_pipe),
    .slice_id(bus.slice_id),
    .quiesce(bus.quiesce),
    .idle(bus.idle),
    .empty(bus.empty),
    .bist_en(bus.bist_en),
    .bist_start(bus.bist_start),
    .bist_done(bus.bist_done),
    .bist_fail(bus.bist_fail),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out),
    .scan_en(bus.scan_en),
    .test_mode(bus.test_mode)
  );

  // RUN
  initial begin
    slice_bench bench;
    string test_name;
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    bench = new(bus);
    bench.run(test_name);
  end

endmodule
