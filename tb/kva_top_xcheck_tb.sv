// Four-state reset check of kva_top: no control output is unknown after each reset.
`timescale 1ns/1ps

module kva_top_xcheck_tb;

  localparam realtime CLK_HIGH_NS = 0.425;
  localparam realtime CLK_LOW_NS = 0.426;
  localparam realtime CLK_NS = CLK_HIGH_NS + CLK_LOW_NS;
  localparam realtime TCK_NS = 40.0;
  localparam realtime SCAN_CLK_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int TAP_RESET_CYCLES = 2;
  localparam int SETTLE_CYCLES = 4;
  localparam int WINDOW_CYCLES = 600;
  localparam int RESULT_TIMEOUT_CYCLES = 200;
  localparam realtime WATCHDOG_NS = 50000.0;
  localparam logic [31:0] IDCODE = 32'h1F05_A001;
  localparam logic [31:0] BLOCK_ID = 32'h4B56_4101;

  // PORTS
  logic clk;
  logic rst_n;
  logic [3:0] pipe_valid;
  logic [3:0] pipe_ready;
  logic [7:0] pipe_op;
  logic [191:0] pipe_key;
  logic [31:0] pipe_job;
  logic [511:0] pipe_lanes;
  logic [3:0] res_valid;
  logic [3:0] res_ready;
  logic [11:0] res_status;
  logic [27:0] res_count;
  logic [191:0] res_key;
  logic [31:0] res_job;
  logic [511:0] res_lanes;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic scan_clk;
  logic scan_en;
  logic [135:0] scan_in;
  logic [135:0] scan_out;

  // CHECK STATE
  bit core_checked;
  bit tap_checked;
  int core_cycles_checked;
  int tap_cycles_checked;
  int results_seen;
  int core_cycle;
  int release_cycle;
  int open_cycle;
  string phase;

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

  // CLOCKS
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

  initial begin
    tck = 1'b0;
    forever begin
      #(TCK_NS / 2.0);
      tck = ~tck;
    end
  end

  // The scan clock runs although functional mode deselects it, so an unknown select shows.
  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_CLK_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // CONTROL OUTPUTS
  // Sampled mid-cycle, where every register output has settled.
  always @(negedge clk) begin
    if (core_checked) begin
      core_cycles_checked++;
      if ($isunknown(pipe_ready)) begin
        $error("unknown pipe_ready %b, %s, %0d cycles checked", pipe_ready, phase, core_cycles_checked);
        $finish;
      end
      if ($isunknown(res_valid)) begin
        $error("unknown res_valid %b, %s, %0d cycles checked", res_valid, phase, core_cycles_checked);
        $finish;
      end
      for (int pipe = 0; pipe < 4; pipe++) begin
        if (res_valid[pipe]) begin
          if ($isunknown({res_status[3*pipe +: 3], res_count[7*pipe +: 7], res_key[48*pipe +: 48],
                          res_job[8*pipe +: 8], res_lanes[128*pipe +: 128]})) begin
            $error("unknown result data on pipe %0d with res_valid high, %s", pipe, phase);
            $finish;
          end
        end
      end
    end
  end

  // tdo has no enable and is driven low outside the shift states, so it is checked in every state.
  always @(posedge tck) begin
    if (tap_checked) begin
      tap_cycles_checked++;
      if ($isunknown(tdo)) begin
        $error("unknown tdo, %s, %0d tck cycles checked", phase, tap_cycles_checked);
        $finish;
      end
    end
  end

  always @(posedge clk) begin
    results_seen += $countones(res_valid & res_ready);
  end

  // OPENING
  always @(negedge clk) begin
    core_cycle++;
    if ((open_cycle < 0) && (pipe_ready === 4'hF)) begin
      open_cycle = core_cycle;
    end
  end

  // STEPS
  // Resets are timed by their minimum lengths and released between edges.
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // IDCODE is selected after the TAP reset, so a data scan from Run-Test/Idle reads it.
  task automatic read_idcode();
    logic bit_out;
    logic [31:0] code;
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int position = 0; position < 32; position++) begin
      tap_step(position == 31, 1'b0, bit_out);
      code[position] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    if (code !== IDCODE) begin
      $error("IDCODE read %h, expected %h, %s", code, IDCODE, phase);
      $finish;
    end
  endtask

  // One configuration read on a pipe, held until accepted.
  task automatic config_read(input int pipe, input logic [3:0] target, input logic [7:0] offset);
    pipe_op[2*pipe +: 2] = 2'd2;
    pipe_key[48*pipe +: 48] = {36'b0, target, offset};
    pipe_valid[pipe] = 1'b1;
    do begin
      @(posedge clk);
    end while (!pipe_ready[pipe]);
    @(negedge clk);
    pipe_valid[pipe] = 1'b0;
    pipe_op[2*pipe +: 2] = 2'd0;
    pipe_key[48*pipe +: 48] = '0;
  endtask

  // Two reads make results with res_valid high: the top's BLOCK_ID and a slice's RECORDS.
  task automatic traffic();
    int results_before;
    int waited;
    waited = 0;
    while (pipe_ready !== 4'hF) begin
      core_cycles(1);
      waited++;
      if (waited > RESULT_TIMEOUT_CYCLES) begin
        $error("pipe_ready still %b, %s", pipe_ready, phase);
        $finish;
      end
    end
    results_before = results_seen;
    res_ready = '1;
    config_read(0, 4'd8, 8'h30);
    config_read(1, 4'd0, 8'h10);
    waited = 0;
    while (results_seen < results_before + 2) begin
      core_cycles(1);
      waited++;
      if (waited > RESULT_TIMEOUT_CYCLES) begin
        $error("%0d of 2 results returned, %s", results_seen - results_before, phase);
        $finish;
      end
    end
  endtask

  // Runs the window after a release and reports what was checked.
  task automatic window();
    core_cycles(WINDOW_CYCLES);
    $display("%s: control outputs known from cycle %0d to %0d after release, pipe_ready open at cycle %0d",
             phase, SETTLE_CYCLES, core_cycle - release_cycle, open_cycle - release_cycle);
    read_idcode();
    traffic();
    $display("%s: IDCODE read, %0d results with known data so far, %0d tck cycles of tdo checked",
             phase, results_seen, tap_cycles_checked);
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
    trst_n = 1'b1;
    pipe_valid = '0;
    pipe_op = '0;
    pipe_key = '0;
    pipe_job = '0;
    pipe_lanes = '0;
    res_ready = '0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_checked = 1'b0;
    tap_checked = 1'b0;
    core_cycles_checked = 0;
    tap_cycles_checked = 0;
    results_seen = 0;
    core_cycle = 0;
    release_cycle = 0;
    open_cycle = -1;

    // A known output before any reset would mean the simulation did not start from X.
    phase = "start";
    #(0.05);
    if (!$isunknown(pipe_ready)) begin
      $error("pipe_ready %b before reset, the start is not four-state", pipe_ready);
      $finish;
    end

    // Both resets together from before the first clock edge, as at power-on, each for its
    // minimum length.
    phase = "rst_n and trst_n";
    rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        #(CORE_RESET_CYCLES * CLK_NS);
        rst_n = 1'b1;
        release_cycle = core_cycle;
        open_cycle = -1;
        core_cycles(SETTLE_CYCLES);
        core_checked = 1'b1;
      end
      begin
        #(TAP_RESET_CYCLES * TCK_NS);
        trst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(negedge tck);
        tap_checked = 1'b1;
      end
    join
    window();

    // rst_n alone, asserted between clock edges.
    phase = "rst_n alone";
    #(0.2);
    res_ready = '0;
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * CLK_NS);
    rst_n = 1'b1;
    release_cycle = core_cycle;
    open_cycle = -1;
    window();

    // trst_n alone, asserted between tck edges. The pipes stay open from the first cycle.
    phase = "trst_n alone";
    @(posedge tck);
    #(TCK_NS / 4.0);
    res_ready = '0;
    trst_n = 1'b0;
    #(TAP_RESET_CYCLES * TCK_NS);
    trst_n = 1'b1;
    release_cycle = core_cycle;
    open_cycle = -1;
    window();

    $display("%0d clk cycles and %0d tck cycles checked", core_cycles_checked, tap_cycles_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
