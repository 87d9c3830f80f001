// Scan shift and capture check of the kva_slice netlist through its sixteen chains.
`timescale 1ns/1ps

module kva_slice_scan_tb;

  localparam int CHAINS = 16;
  localparam int CAPTURES = 16;

  // PORTS
  logic clk;
  logic rst_n;
  logic req_valid;
  logic req_ready;
  logic [47:0] req_key;
  logic [7:0] req_job;
  logic [127:0] req_lanes;
  logic [6:0] req_fanin;
  logic [1:0] req_pipe;
  logic res_valid;
  logic res_ready;
  logic [2:0] res_status;
  logic [6:0] res_count;
  logic [47:0] res_key;
  logic [7:0] res_job;
  logic [127:0] res_lanes;
  logic [1:0] res_pipe;
  logic cfg_valid;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [1:0] cfg_pipe;
  logic [2:0] slice_id;
  logic quiesce;
  logic idle;
  logic empty;
  logic bist_en;
  logic bist_start;
  logic bist_done;
  logic [7:0] bist_fail;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic scan_en;
  logic test_mode;

  kva_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_key(req_key),
    .req_job(req_job),
    .req_lanes(req_lanes),
    .req_fanin(req_fanin),
    .req_pipe(req_pipe),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_status(res_status),
    .res_count(res_count),
    .res_key(res_key),
    .res_job(res_job),
    .res_lanes(res_lanes),
    .res_pipe(res_pipe),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_pipe(cfg_pipe),
    .slice_id(slice_id),
    .quiesce(quiesce),
    .idle(idle),
    .empty(empty),
    .bist_en(bist_en),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // The shifter drives clk, the slice's shift clock in scan mode.
  kva_scan_shifter #(.CHAINS(CHAINS)) shifter (
    .shift_clock(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // FUNCTIONAL INPUTS QUIET
  initial begin
    req_valid = 1'b0;
    req_key = '0;
    req_job = '0;
    req_lanes = '0;
    req_fanin = '0;
    req_pipe = '0;
    res_ready = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cfg_pipe = '0;
    slice_id = '0;
    quiesce = 1'b0;
    bist_en = 1'b0;
    bist_start = 1'b0;
  end

  // SHIFT MODE
  initial begin
    string chains;
    int unsigned seed;

    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("chains=%s", chains)) begin
      $fatal(1, "no chain list given (+chains=FILE)");
    end

    shifter.load_chains(chains, 0);
    #(20.0);
    shifter.shift(seed);

    // Captures with the memories' chip enables low, so their outputs are unknown since power-on:
    // every register 0, every register 1, then random states, each setting the clock gate
    // enables and multiplexer selects of its own
    shifter.load(0, seed);
    for (int capture = 0; capture < CAPTURES; capture++) begin
      scan_en = 1'b0;
      shifter.pulse();
      scan_en = 1'b1;
      shifter.unload_check(capture, capture + 1, seed);
    end
    shifter.report();
    $finish;
  end

endmodule
