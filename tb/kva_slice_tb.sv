// Self-checking testbench of one table slice.
`timescale 1ns/1ps

module kva_slice_tb;
  import kva_slice_bench_pkg::*;

  // CLOCK
  real period_ns;
  logic clk = 1'b0;                 // no edge at time 0, whatever the start state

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

  logic rst_n;
  logic req_valid;
  logic [47:0] req_key;
  logic [7:0] req_job;
  logic [127:0] req_lanes;
  logic [6:0] req_fanin;
  logic [1:0] req_pipe;
  logic res_ready;
  logic cfg_valid;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [1:0] cfg_pipe;
  logic [2:0] slice_id;
  logic quiesce;
  logic bist_en;
  logic bist_start;
  logic [15:0] scan_in;
  logic scan_en;
  logic test_mode;

  // The bench's class writes the inputs through the interface at the falling edge. They are
  // copied here a quarter period later by a module process, so that the simulator sees every
  // change of the design's inputs.
  initial begin
    rst_n = '0;
    req_valid = '0;
    req_key = '0;
    req_job = '0;
    req_lanes = '0;
    req_fanin = '0;
    req_pipe = '0;
    res_ready = '0;
    cfg_valid = '0;
    cfg_write = '0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cfg_pipe = '0;
    slice_id = '0;
    quiesce = '0;
    bist_en = '0;
    bist_start = '0;
    scan_in = '0;
    scan_en = '0;
    test_mode = '0;
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);
      rst_n = bus.rst_n;
      req_valid = bus.req_valid;
      req_key = bus.req_key;
      req_job = bus.req_job;
      req_lanes = bus.req_lanes;
      req_fanin = bus.req_fanin;
      req_pipe = bus.req_pipe;
      res_ready = bus.res_ready;
      cfg_valid = bus.cfg_valid;
      cfg_write = bus.cfg_write;
      cfg_addr = bus.cfg_addr;
      cfg_wdata = bus.cfg_wdata;
      cfg_pipe = bus.cfg_pipe;
      slice_id = bus.slice_id;
      quiesce = bus.quiesce;
      bist_en = bus.bist_en;
      bist_start = bus.bist_start;
      scan_in = bus.scan_in;
      scan_en = bus.scan_en;
      test_mode = bus.test_mode;
    end
  end

  kva_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(bus.req_ready),
    .req_key(req_key),
    .req_job(req_job),
    .req_lanes(req_lanes),
    .req_fanin(req_fanin),
    .req_pipe(req_pipe),
    .res_valid(bus.res_valid),
    .res_ready(res_ready),
    .res_status(bus.res_status),
    .res_count(bus.res_count),
    .res_key(bus.res_key),
    .res_job(bus.res_job),
    .res_lanes(bus.res_lanes),
    .res_pipe(bus.res_pipe),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_pipe(cfg_pipe),
    .slice_id(slice_id),
    .quiesce(quiesce),
    .idle(bus.idle),
    .empty(bus.empty),
    .bist_en(bist_en),
    .bist_start(bist_start),
    .bist_done(bus.bist_done),
    .bist_fail(bus.bist_fail),
    .scan_in(scan_in),
    .scan_out(bus.scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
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
