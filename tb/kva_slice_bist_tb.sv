// Memory test of the kva_slice netlist, driven at its ports as the top's sequencer does.
`timescale 1ns/1ps

module kva_slice_bist_tb;

  localparam realtime CLK_PERIOD_NS = 0.851;
  localparam int MEMORIES = 8;
  localparam int RESET_CYCLES = 8;
  localparam int WAIT_CYCLES = 8;
  localparam int MARCH_OPERATIONS = 2560;
  localparam int SWEEP_LIMIT = 600;
  localparam int RUN_LIMIT = 4000;
  localparam int DONE_HOLD_CYCLES = 16;
  localparam realtime WATCHDOG_NS = 12000.0;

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
  logic [MEMORIES-1:0] bist_fail;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic scan_en;
  logic test_mode;

  // CHECK STATE
  int errors;
  int cycle;
  int fault_memory;
  logic [MEMORIES-1:0] expected_fail;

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
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle++;
  end

  // FUNCTIONAL AND SCAN INPUTS QUIET
  initial begin
    req_valid = 1'b0;
    req_key = '0;
    req_job = '0;
    req_lanes = '0;
    req_fanin = '0;
    req_pipe = '0;
    res_ready = 1'b1;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cfg_pipe = '0;
    slice_id = '0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
  end

  initial begin
    #(WATCHDOG_NS);
    $error("watchdog: still running after %0.0f ns", WATCHDOG_NS);
    $display("BIST FAIL");
    $finish;
  end

  // STEPS
  // Inputs change and outputs are sampled on the falling edge.
  task automatic step(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic fail(input string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // The sequencer counts idle only once it has held for 8 cycles in a row.
  task automatic wait_idle(input string when, input int limit);
    int held;
    int waited;
    held = 0;
    waited = 0;
    while (held < WAIT_CYCLES && waited < limit) begin
      step();
      waited++;
      held = idle === 1'b1 ? held + 1 : 0;
    end
    if (held < WAIT_CYCLES) begin
      fail($sformatf("%s: idle not settled after %0d cycles", when, limit));
    end
  endtask

  // MEMORY TEST
  initial begin
    int waited;
    int run_cycles;
    logic [MEMORIES-1:0] flags;

    errors = 0;
    cycle = 0;
    fault_memory = -1;
    expected_fail = '0;
    if ($value$plusargs("ram_fault=%d", fault_memory)) begin
      if (fault_memory < 0 || fault_memory >= MEMORIES) begin
        $fatal(1, "+ram_fault=%0d names no memory of the slice", fault_memory);
      end
      expected_fail[fault_memory] = 1'b1;
    end

    // Reset and the clearing sweep behind it
    rst_n = 1'b0;
    quiesce = 1'b0;
    bist_en = 1'b0;
    bist_start = 1'b0;
    step(RESET_CYCLES);
    rst_n = 1'b1;
    waited = 0;
    while (req_ready !== 1'b1 && waited < SWEEP_LIMIT) begin
      step();
      waited++;
    end
    if (req_ready !== 1'b1) begin
      fail($sformatf("req_ready still %b %0d cycles after reset", req_ready, SWEEP_LIMIT));
    end
    $display("reset: req_ready after %0d cycles", waited);

    // Entry
    quiesce = 1'b1;
    wait_idle("entry", SWEEP_LIMIT);
    bist_en = 1'b1;
    step(WAIT_CYCLES);
    bist_start = 1'b1;

    // Run until done
    run_cycles = 0;
    while (bist_done !== 1'b1 && run_cycles < RUN_LIMIT) begin
      step();
      run_cycles++;
      if (req_ready !== 1'b0) begin
        fail($sformatf("req_ready %b with bist_en high", req_ready));
      end
      if (run_cycles > 2 && bist_done !== 1'b1 && idle !== 1'b0) begin
        fail($sformatf("idle %b while the engine runs", idle));
      end
    end
    flags = bist_fail;
    if (bist_done !== 1'b1) begin
      fail($sformatf("bist_done still %b %0d cycles after bist_start", bist_done, RUN_LIMIT));
    end else if (run_cycles < MARCH_OPERATIONS) begin
      fail($sformatf("bist_done after %0d cycles, fewer than the %0d operations", run_cycles, MARCH_OPERATIONS));
    end
    $display("memory test: bist_done %b after %0d cycles, bist_fail %b, expected %b", bist_done, run_cycles,
             flags, expected_fail);
    if (flags !== expected_fail) begin
      fail($sformatf("bist_fail %b, expected %b", flags, expected_fail));
    end else if (fault_memory >= 0) begin
      $display("stuck bit found in memory %0d alone", fault_memory);
    end

    // Done and the flags hold while bist_start stays high
    for (int i = 0; i < DONE_HOLD_CYCLES; i++) begin
      step();
      if (bist_done !== 1'b1 || bist_fail !== flags) begin
        fail($sformatf("bist_done %b bist_fail %b %0d cycles after done", bist_done, bist_fail, i + 1));
        break;
      end
    end

    // Exit
    bist_start = 1'b0;
    step(3);
    if (bist_done !== 1'b0) begin
      fail($sformatf("bist_done %b after bist_start fell", bist_done));
    end
    wait_idle("exit", SWEEP_LIMIT);
    bist_en = 1'b0;
    step(WAIT_CYCLES);
    bist_start = 1'b1;
    step();
    bist_start = 1'b0;
    step(2);
    if (idle !== 1'b0 || req_ready !== 1'b0) begin
      fail($sformatf("idle %b req_ready %b in the clearing sweep", idle, req_ready));
    end
    wait_idle("sweep", SWEEP_LIMIT);
    quiesce = 1'b0;
    step(2);
    if (req_ready !== 1'b1) begin
      fail($sformatf("req_ready %b after the clearing sweep", req_ready));
    end

    // The flags stay until the next start.
    if (bist_fail !== flags) begin
      fail($sformatf("bist_fail %b after the exit, %b at done", bist_fail, flags));
    end

    // VERDICT
    if (errors == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
