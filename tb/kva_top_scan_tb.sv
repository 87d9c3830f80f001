// Scan shift and capture check of the kva_top netlist and its slice netlists through all 136 chains.
`timescale 1ns/1ps

module kva_top_scan_tb;

  localparam int PIPES = 4;
  localparam int SLICES = 8;
  localparam int SLICE_CHAINS = 16;
  localparam int TOP_CHAINS = 8;
  localparam int CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;
  localparam int CAPTURES = 4;
  localparam realtime CLK_PERIOD_NS = 0.851;
  localparam bit [3:0] IR_CAPTURE = 4'b0001;
  localparam bit [3:0] IR_MODE = 4'h2;
  localparam bit [1:0] MODE_SCAN = 2'd2;

  // PORTS
  logic clk;
  logic rst_n;
  logic [PIPES-1:0] pipe_valid;
  logic [PIPES-1:0] pipe_ready;
  logic [PIPES*2-1:0] pipe_op;
  logic [PIPES*48-1:0] pipe_key;
  logic [PIPES*8-1:0] pipe_job;
  logic [PIPES*128-1:0] pipe_lanes;
  logic [PIPES-1:0] res_valid;
  logic [PIPES-1:0] res_ready;
  logic [PIPES*3-1:0] res_status;
  logic [PIPES*7-1:0] res_count;
  logic [PIPES*48-1:0] res_key;
  logic [PIPES*8-1:0] res_job;
  logic [PIPES*128-1:0] res_lanes;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic scan_clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  kva_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pipe_valid(pipe_valid),
    .pipe_ready(pipe_ready),
    .pipe_op(pipe_op),
    .pipe_key(pipe_key),
    .pipe_job(pipe_job),
    .pipe_lanes(pipe_lanes),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_status(res_status),
    .res_count(res_count),
    .res_key(res_key),
    .res_job(res_job),
    .res_lanes(res_lanes),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  kva_tap_driver tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n)
  );

  kva_scan_shifter #(.CHAINS(CHAINS)) shifter (
    .shift_clock(scan_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The core clock keeps running, so a register that it still reaches in scan mode breaks a chain.
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  // FUNCTIONAL INPUTS QUIET
  initial begin
    rst_n = 1'b1;
    pipe_valid = '0;
    pipe_op = '0;
    pipe_key = '0;
    pipe_job = '0;
    pipe_lanes = '0;
    res_ready = '0;
  end

  // SCAN MODE THROUGH THE TAP, THEN SHIFT
  initial begin
    string top_chains;
    string slice_chains;
    int unsigned seed;
    bit [3:0] captured;
    bit [127:0] mode_out;

    trst_n = 1'b0;
    scan_en = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("top_chains=%s", top_chains) || !$value$plusargs("slice_chains=%s", slice_chains)) begin
      $fatal(1, "no chain lists given (+top_chains=FILE +slice_chains=FILE)");
    end

    shifter.load_chains(top_chains, 0);
    for (int slice = 0; slice < SLICES; slice++) begin
      shifter.load_chains(slice_chains, slice * SLICE_CHAINS);
    end

    repeat (3) @(posedge tck);
    trst_n = 1'b1;
    tap.reset_by_tms();
    tap.shift_ir(IR_MODE, captured);
    if (captured !== IR_CAPTURE) begin
      $error("instruction register captured %b, expected %b", captured, IR_CAPTURE);
      shifter.errors++;
    end
    tap.shift_dr(2, {126'b0, MODE_SCAN}, mode_out);

    // MODE captures its own value, so a second scan reads back the mode just loaded.
    tap.shift_dr(2, {126'b0, MODE_SCAN}, mode_out);
    if (mode_out[1:0] !== MODE_SCAN || tap.tdo_faults != 0) begin
      $error("MODE reads %0d after loading scan mode, %0d tdo faults", mode_out[1:0], tap.tdo_faults);
      shifter.errors++;
    end else begin
      $display("TAP holds MODE = %0d (scan)", mode_out[1:0]);
    end

    scan_en = 1'b1;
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
