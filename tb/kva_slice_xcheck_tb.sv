// Four-state reset check of kva_slice: no control output is unknown after reset.
`timescale 1ns/1ps

module kva_slice_xcheck_tb;

  localparam realtime CLK_HIGH_NS = 0.425;
  localparam realtime CLK_LOW_NS = 0.426;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int WINDOW_CYCLES = 600;
  localparam int TIMEOUT_CYCLES = 400;
  localparam int STREAM_UPDATES = 24;
  localparam realtime WATCHDOG_NS = 20000.0;
  localparam logic [7:0] RECORDS_OFFSET = 8'h10;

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
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic scan_en;
  logic test_mode;

  // CHECK STATE
  bit checked;
  int cycle;
  int release_cycle;
  int ready_cycle;
  int results_seen;
  string phase;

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

  // CLOCK
  // The two half periods differ by a picosecond so that the period is exactly 851 ps.
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW_NS);
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  // Sampled mid-cycle, where every register output has settled.
  always @(negedge clk) begin
    cycle++;
    if ((ready_cycle < 0) && (req_ready === 1'b1)) begin
      ready_cycle = cycle;
    end
    if (checked) begin
      if ($isunknown({req_ready, res_valid, idle, empty, bist_done, bist_fail})) begin
        $error("unknown control output, %s, cycle %0d after release: req_ready %b res_valid %b idle %b empty %b bist_done %b bist_fail %b",
               phase, cycle - release_cycle, req_ready, res_valid, idle, empty, bist_done, bist_fail);
        $finish;
      end
      if (res_valid && $isunknown({res_status, res_count, res_key, res_job, res_lanes, res_pipe})) begin
        $error("unknown result data with res_valid high, %s, cycle %0d after release: status %b count %b pipe %b",
               phase, cycle - release_cycle, res_status, res_count, res_pipe);
        $finish;
      end
    end
  end

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      results_seen++;
    end
  end

  // STEPS
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_for_results(input int target);
    int waited;
    waited = 0;
    while (results_seen < target) begin
      cycles(1);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $error("%0d results of %0d after %0d cycles, %s", results_seen, target, TIMEOUT_CYCLES, phase);
        $finish;
      end
    end
  endtask

  task automatic wait_for_ready();
    int waited;
    waited = 0;
    while (req_ready !== 1'b1) begin
      cycles(1);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $error("req_ready still %b, %s", req_ready, phase);
        $finish;
      end
    end
  endtask

  // Results left from before the window are taken first, so that the counts below are this traffic's.
  task automatic wait_for_drain();
    int waited;
    waited = 0;
    while (!((idle === 1'b1) && (res_valid === 1'b0))) begin
      cycles(1);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $error("slice not idle after %0d cycles, %s", TIMEOUT_CYCLES, phase);
        $finish;
      end
    end
  endtask

  // One update, held until accepted.
  task automatic update(input logic [47:0] key, input logic [6:0] fanin, input logic [31:0] lane_value);
    req_key = key;
    req_job = 8'h5A;
    req_fanin = fanin;
    req_lanes = {lane_value + 32'd3, lane_value + 32'd2, lane_value + 32'd1, lane_value};
    req_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (!req_ready);
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic config_read(input logic [7:0] offset);
    cfg_addr = offset;
    cfg_write = 1'b0;
    cfg_valid = 1'b1;
    cycles(1);
    cfg_valid = 1'b0;
  endtask

  // A miss that inserts, the hit that completes it from the value memory, and a register read.
  task automatic traffic();
    int first;
    res_ready = 1'b1;
    wait_for_ready();
    wait_for_drain();
    first = results_seen;
    update(48'h0123_4567_89AB, 7'd2, 32'd100);
    update(48'h0000_0000_0001, 7'd3, 32'd7);
    wait_for_results(first + 2);
    update(48'h0123_4567_89AB, 7'd2, 32'd200);
    wait_for_results(first + 3);
    config_read(RECORDS_OFFSET);
    wait_for_results(first + 4);
  endtask

  task automatic window();
    cycles(WINDOW_CYCLES);
    $display("%s: control outputs known from cycle %0d to %0d after release, req_ready high at cycle %0d",
             phase, SETTLE_CYCLES, cycle - release_cycle, ready_cycle - release_cycle);
    traffic();
    $display("%s: %0d results with known data so far, 4 of them from this traffic", phase, results_seen);
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $error("bench still running after %0.0f ns, %s", WATCHDOG_NS, phase);
    $finish;
  end

  // SEQUENCE
  // The result sink holds res_ready low through each reset and window, so that an unknown
  // valid register cannot be flushed by a transfer and must be cleared by the reset.
  initial begin
    rst_n = 1'b1;
    req_valid = 1'b0;
    req_key = '0;
    req_job = '0;
    req_lanes = '0;
    req_fanin = 7'd1;
    req_pipe = 2'd1;
    res_ready = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cfg_pipe = 2'd2;
    slice_id = 3'd5;
    quiesce = 1'b0;
    bist_en = 1'b0;
    bist_start = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    checked = 1'b0;
    cycle = 0;
    release_cycle = 0;
    ready_cycle = -1;
    results_seen = 0;

    // A known output before any reset would mean the simulation did not start from X.
    phase = "start";
    #(0.05);
    if (!$isunknown(req_ready)) begin
      $error("req_ready %b before reset, the start is not four-state", req_ready);
      $finish;
    end

    // Reset from before the first clock edge, as at power-on, for its minimum length.
    phase = "rst_n at power-on";
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    release_cycle = cycle;
    ready_cycle = -1;
    cycles(SETTLE_CYCLES);
    checked = 1'b1;
    window();

    // rst_n in mid-traffic, while a stream of updates waits on req_ready.
    phase = "rst_n in traffic";
    fork
      begin
        for (int number = 0; number < STREAM_UPDATES; number++) begin
          update({16'hBEEF, 32'(number)}, 7'd4, 32'(number));
        end
      end
      begin
        cycles(STREAM_UPDATES / 2);
        res_ready = 1'b0;
        rst_n = 1'b0;
        cycles(RESET_CYCLES);
        rst_n = 1'b1;
        release_cycle = cycle;
        ready_cycle = -1;
      end
    join
    window();

    $display("BENCH PASS");
    $finish;
  end

endmodule
