// Memory test of the kva_top netlist and its slice netlists, run and read through the TAP.
`timescale 1ns/1ps

module kva_top_bist_tb;

  localparam int PIPES = 4;
  localparam int SLICES = 8;
  localparam int MEMORIES = 8;
  localparam int CHAINS = SLICES * 16 + 8;
  localparam realtime CLK_PERIOD_NS = 0.851;
  localparam int RESET_CYCLES = 20;
  localparam int READY_LIMIT = 4000;
  localparam int STATUS_POLLS = 6;
  localparam int WAIT_CYCLES = 8;
  localparam realtime WATCHDOG_NS = 60000.0;
  localparam bit [3:0] IR_CAPTURE = 4'b0001;
  localparam bit [3:0] IR_MODE = 4'h2;
  localparam bit [3:0] IR_MBIST_CTRL = 4'h3;
  localparam bit [3:0] IR_MBIST_STATUS = 4'h4;
  localparam bit [31:0] IDCODE_VALUE = 32'h1F05_A001;
  localparam bit [1:0] MODE_FUNCTIONAL = 2'd0;
  localparam bit [1:0] MODE_MBIST = 2'd1;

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

  // SLICE PINS
  logic [SLICES-1:0] slice_bist_en;
  logic [SLICES-1:0] slice_bist_start;
  logic [SLICES-1:0] slice_bist_done;

  // CHECK STATE
  int errors;
  int cycle;
  bit checking;
  int update_cycle;
  int hold_cycle;
  int enable_cycle;
  int start_cycle;
  int done_cycle;
  int start_low_cycles;
  int enable_stable_cycles;
  logic previous_enable;
  logic previous_start;
  int fault_memory;
  int fault_slice;
  logic [SLICES*MEMORIES-1:0] expected_fail;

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

  // The slices are netlist instances with escaped names, so their pins and memory models are
  // reached by name, one slice at a time.
  `define SLICE_PINS(INDEX, SLICE) \
    assign slice_bist_en[INDEX] = dut.SLICE.bist_en; \
    assign slice_bist_start[INDEX] = dut.SLICE.bist_start; \
    assign slice_bist_done[INDEX] = dut.SLICE.bist_done;

  `SLICE_PINS(0, \g_slice[0].u_slice )
  `SLICE_PINS(1, \g_slice[1].u_slice )
  `SLICE_PINS(2, \g_slice[2].u_slice )
  `SLICE_PINS(3, \g_slice[3].u_slice )
  `SLICE_PINS(4, \g_slice[4].u_slice )
  `SLICE_PINS(5, \g_slice[5].u_slice )
  `SLICE_PINS(6, \g_slice[6].u_slice )
  `SLICE_PINS(7, \g_slice[7].u_slice )

  // The memory models put the stuck bit into the same memory of every slice, so it is held
  // off in every slice but the one under test.
  `define FAULT_OFF(SLICE) \
    force dut.SLICE.\u_banks.g_bank[0].u_key.u_ram .fault_on = 1'b0; \
    force dut.SLICE.\u_banks.g_bank[0].u_value.u_ram .fault_on = 1'b0; \
    force dut.SLICE.\u_banks.g_bank[1].u_key.u_ram .fault_on = 1'b0; \
    force dut.SLICE.\u_banks.g_bank[1].u_value.u_ram .fault_on = 1'b0; \
    force dut.SLICE.\u_banks.g_bank[2].u_key.u_ram .fault_on = 1'b0; \
    force dut.SLICE.\u_banks.g_bank[2].u_value.u_ram .fault_on = 1'b0; \
    force dut.SLICE.\u_banks.g_bank[3].u_key.u_ram .fault_on = 1'b0; \
    force dut.SLICE.\u_banks.g_bank[3].u_value.u_ram .fault_on = 1'b0;

  task automatic faults_off_but(input int keep);
    if (keep != 0) begin
      `FAULT_OFF(\g_slice[0].u_slice )
    end
    if (keep != 1) begin
      `FAULT_OFF(\g_slice[1].u_slice )
    end
    if (keep != 2) begin
      `FAULT_OFF(\g_slice[2].u_slice )
    end
    if (keep != 3) begin
      `FAULT_OFF(\g_slice[3].u_slice )
    end
    if (keep != 4) begin
      `FAULT_OFF(\g_slice[4].u_slice )
    end
    if (keep != 5) begin
      `FAULT_OFF(\g_slice[5].u_slice )
    end
    if (keep != 6) begin
      `FAULT_OFF(\g_slice[6].u_slice )
    end
    if (keep != 7) begin
      `FAULT_OFF(\g_slice[7].u_slice )
    end
  endtask

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle++;
  end

  // FUNCTIONAL AND SCAN INPUTS QUIET
  initial begin
    pipe_valid = '0;
    pipe_op = '0;
    pipe_key = '0;
    pipe_job = '0;
    pipe_lanes = '0;
    res_ready = '1;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  initial begin
    #(WATCHDOG_NS);
    $error("watchdog: still running after %0.0f ns", WATCHDOG_NS);
    $display("BIST FAIL");
    $finish;
  end

  task automatic fail(input string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(tap.updated) begin
    update_cycle = cycle;
  end

  // SEQUENCER RULES AT THE SLICE PINS
  // bist_en changes only with bist_start low for 8 cycles before, and bist_start rises only
  // with bist_en steady for 8 cycles, in every slice alike. The pipes stay held while any
  // slice's memories belong to the engine.
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({slice_bist_en, slice_bist_start, slice_bist_done, pipe_ready})) begin
        fail($sformatf("unknown: bist_en %b bist_start %b bist_done %b pipe_ready %b", slice_bist_en,
                       slice_bist_start, slice_bist_done, pipe_ready));
      end
      if (slice_bist_en != {SLICES{slice_bist_en[0]}} || slice_bist_start != {SLICES{slice_bist_start[0]}}) begin
        fail($sformatf("slices differ: bist_en %b bist_start %b", slice_bist_en, slice_bist_start));
      end
      if (slice_bist_en[0] && pipe_ready !== '0) begin
        fail($sformatf("pipe_ready %b with bist_en high", pipe_ready));
      end
      if (slice_bist_en[0] != previous_enable && (slice_bist_start[0] || start_low_cycles < WAIT_CYCLES)) begin
        fail($sformatf("bist_en changed with bist_start %b, low for %0d cycles before", slice_bist_start[0],
                       start_low_cycles));
      end
      if (slice_bist_start[0] && !previous_start && enable_stable_cycles < WAIT_CYCLES) begin
        fail($sformatf("bist_start rose with bist_en steady for %0d cycles", enable_stable_cycles));
      end

      start_low_cycles = slice_bist_start[0] ? 0 : start_low_cycles + 1;
      enable_stable_cycles = slice_bist_en[0] != previous_enable ? 1 : enable_stable_cycles + 1;
      previous_enable = slice_bist_en[0];
      previous_start = slice_bist_start[0];
      if (hold_cycle < 0 && update_cycle >= 0 && pipe_ready === '0) begin
        hold_cycle = cycle;
      end
      if (enable_cycle < 0 && slice_bist_en[0]) begin
        enable_cycle = cycle;
      end
      if (start_cycle < 0 && slice_bist_en[0] && slice_bist_start[0]) begin
        start_cycle = cycle;
      end
      if (done_cycle < 0 && &slice_bist_done) begin
        done_cycle = cycle;
      end
    end
  end

  // TAP ACCESS
  task automatic load_instruction(input bit [3:0] code);
    bit [3:0] captured;
    tap.shift_ir(code, captured);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
    end
  endtask

  // MODE and MBIST_CTRL capture the value they hold.
  task automatic load_data(input int width, input bit [127:0] value, input bit [127:0] expected_capture);
    bit [127:0] captured;
    bit [127:0] mask;
    mask = (128'd1 << width) - 1;
    tap.shift_dr(width, value, captured);
    if ((captured & mask) !== expected_capture) begin
      fail($sformatf("data register captured %0h, expected %0h", captured & mask, expected_capture));
    end
  endtask

  task automatic read_status(output bit done, output bit [SLICES*MEMORIES-1:0] flags);
    bit [127:0] captured;
    load_instruction(IR_MBIST_STATUS);
    tap.shift_dr(SLICES * MEMORIES + 1, '0, captured);
    done = captured[0];
    flags = captured[SLICES*MEMORIES:1];
  endtask

  task automatic wait_pipes_ready(input string when);
    int waited;
    waited = 0;
    while (pipe_ready !== '1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (pipe_ready !== '1) begin
      fail($sformatf("%s: pipe_ready %b after %0d cycles", when, pipe_ready, READY_LIMIT));
    end
  endtask

  // MEMORY TEST
  initial begin
    bit [127:0] captured;
    bit done;
    bit [SLICES*MEMORIES-1:0] flags;
    bit [SLICES*MEMORIES-1:0] flags_after;
    int polls;
    int request_cycle;
    int release_cycle;
    int exit_cycles;

    errors = 0;
    cycle = 0;
    checking = 1'b0;
    update_cycle = -1;
    hold_cycle = -1;
    enable_cycle = -1;
    start_cycle = -1;
    done_cycle = -1;
    start_low_cycles = 0;
    enable_stable_cycles = 0;
    previous_enable = 1'b0;
    previous_start = 1'b0;
    expected_fail = '0;
    fault_memory = -1;
    fault_slice = 0;
    if ($value$plusargs("ram_fault=%d", fault_memory)) begin
      void'($value$plusargs("fault_slice=%d", fault_slice));
      if (fault_memory < 0 || fault_memory >= MEMORIES || fault_slice < 0 || fault_slice >= SLICES) begin
        $fatal(1, "+ram_fault=%0d +fault_slice=%0d names no memory", fault_memory, fault_slice);
      end
      faults_off_but(fault_slice);
      expected_fail[MEMORIES * fault_slice + fault_memory] = 1'b1;
    end

    // Both resets, then the clearing sweep
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge tck);
    trst_n = 1'b1;
    wait_pipes_ready("after reset");
    checking = 1'b1;
    $display("reset: pipe_ready after %0d cycles", cycle);

    // IDCODE, then MODE = MBIST and run = 1
    tap.reset_by_tms();
    tap.shift_dr(32, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h, expected %h", captured[31:0], IDCODE_VALUE));
    end
    load_instruction(IR_MODE);
    load_data(2, MODE_MBIST, MODE_FUNCTIONAL);
    load_instruction(IR_MBIST_CTRL);
    update_cycle = -1;
    load_data(1, 1, 0);
    request_cycle = update_cycle;

    // Read the status until done
    done = 1'b0;
    polls = 0;
    while (!done && polls < STATUS_POLLS) begin
      read_status(done, flags);
      polls++;
    end
    if (!done) begin
      fail($sformatf("MBIST_STATUS done still 0 after %0d reads", STATUS_POLLS));
    end
    $display("memory test: done in read %0d, fail flags %h, expected %h", polls, flags, expected_fail);
    if (flags !== expected_fail) begin
      fail($sformatf("fail flags %h, expected %h", flags, expected_fail));
    end else if (fault_memory >= 0) begin
      $display("stuck bit found in slice %0d memory %0d alone", fault_slice, fault_memory);
    end

    // Exit
    load_instruction(IR_MBIST_CTRL);
    load_data(1, 0, 1);
    release_cycle = update_cycle;
    wait_pipes_ready("after the exit");
    exit_cycles = cycle - release_cycle;

    // Done and the flags stay after the exit.
    read_status(done, flags_after);
    if (!done || flags_after !== flags) begin
      fail($sformatf("after the exit done %0d fail flags %h, %h before", done, flags_after, flags));
    end
    if (tap.tdo_faults != 0) begin
      fail($sformatf("tdo high outside a shift %0d times", tap.tdo_faults));
    end

    // CYCLES
    if (hold_cycle < 0 || enable_cycle < 0 || start_cycle < 0 || done_cycle < 0) begin
      fail($sformatf("sequence incomplete: hold %0d bist_en %0d bist_start %0d done %0d", hold_cycle,
                     enable_cycle, start_cycle, done_cycle));
    end else begin
      $display("cycles: request to pipes held %0d, to bist_en %0d, to bist_start %0d", hold_cycle - request_cycle,
               enable_cycle - request_cycle, start_cycle - request_cycle);
      $display("cycles: bist_start to done in every slice %0d, request to done %0d", done_cycle - start_cycle,
               done_cycle - request_cycle);
      $display("cycles: request low to pipe_ready %0d", exit_cycles);
    end

    // VERDICT
    if (errors == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL: %0d errors", errors);
    end
    $finish;
  end

  `undef SLICE_PINS
  `undef FAULT_OFF

endmodule
