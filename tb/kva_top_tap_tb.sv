// TAP instructions, register lengths and test modes of the kva_top netlist against the interface specification.
`timescale 1ns/1ps

module kva_top_tap_tb;

  localparam int PIPES = 4;
  localparam int SLICES = 8;
  localparam int MEMORIES = 8;
  localparam int CHAINS = SLICES * 16 + 8;
  localparam realtime CLK_PERIOD_NS = 0.851;
  localparam realtime WATCHDOG_NS = 600000.0;

  // INTERFACE SPECIFICATION
  // The bench takes every code, value and length from the specification, never from the design.
  localparam int IR_BITS = 4;
  localparam bit [3:0] IR_CAPTURE = 4'b0001;
  localparam bit [3:0] IR_IDCODE = 4'h1;
  localparam bit [3:0] IR_MODE = 4'h2;
  localparam bit [3:0] IR_MBIST_CTRL = 4'h3;
  localparam bit [3:0] IR_MBIST_STATUS = 4'h4;
  localparam bit [3:0] IR_BYPASS = 4'hF;
  localparam int IDCODE_BITS = 32;
  localparam bit [31:0] IDCODE_VALUE = 32'h1F05_A001;
  localparam int MODE_BITS = 2;
  localparam int CTRL_BITS = 1;
  localparam int STATUS_BITS = SLICES * MEMORIES + 1;
  localparam int BYPASS_BITS = 1;
  localparam bit [1:0] MODE_FUNCTIONAL = 2'd0;
  localparam bit [1:0] MODE_MBIST = 2'd1;
  localparam bit [1:0] MODE_SCAN = 2'd2;
  localparam bit [1:0] MODE_FUNCTIONAL_3 = 2'd3;
  localparam int MARCH_CYCLES = 2560;
  localparam int SWEEP_CYCLES = 256;
  localparam int TOP_RESET_CYCLES = 16;
  localparam int TRST_CYCLES = 2;
  localparam bit [1:0] OP_READ = 2'd2;
  localparam bit [2:0] CONFIG_DONE = 3'd4;
  localparam bit [3:0] TARGET_TOP = 4'd8;
  localparam bit [7:0] BLOCK_ID = 8'h30;
  localparam bit [31:0] BLOCK_ID_VALUE = 32'h4B56_4101;
  localparam bit [7:0] REQUESTS = 8'h20;
  localparam bit [7:0] SEED0 = 8'h00;
  localparam bit [31:0] SEED0_RESET = 32'h9E37_79B9;
  localparam bit [7:0] KICK_LIMIT = 8'h02;
  localparam bit [31:0] KICK_LIMIT_RESET = 32'd16;
  localparam bit [7:0] RECORDS = 8'h10;

  // BENCH BOUNDS
  // Bits shifted past a register show its length. The cycle limits are the bench's own, far
  // above what the sequence needs.
  localparam int TRAIL_BITS = 24;
  localparam int HOLD_LIMIT = 200;
  localparam int READY_LIMIT = 4000;
  localparam int RESULT_LIMIT = 200;
  localparam int QUIET_CYCLES = 400;
  localparam int STATUS_POLLS = 8;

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

  // CHECK STATE
  int errors;
  int cycle;
  bit watch_ready;
  bit watch_hold;
  realtime open_time;                      // pipes open again after a memory test
  int ready_faults;
  int hold_faults;
  int tdo_edge_faults;
  int unsigned seed;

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

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle++;
  end

  initial begin
    #(WATCHDOG_NS);
    $error("watchdog: still running after %0.0f ns", WATCHDOG_NS);
    $display("TAP FAIL");
    $finish;
  end

  task automatic fail(input string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // PORT WATCH
  // Outside the memory test the pipes stay ready and no result comes without a request. From the
  // entry of a test every pipe is held, until all open together at the end of the exit.
  always @(negedge clk) begin
    if (watch_ready && (pipe_ready !== '1 || res_valid !== '0)) begin
      ready_faults++;
      if (ready_faults <= 3) begin
        fail($sformatf("pipe_ready %b res_valid %b where the pipes must stay open and quiet", pipe_ready, res_valid));
      end
    end
    if (watch_hold && pipe_ready === '1) begin
      watch_hold = 1'b0;
      open_time = $realtime;
    end else if (watch_hold && pipe_ready !== '0) begin
      hold_faults++;
      if (hold_faults <= 3) begin
        fail($sformatf("pipe_ready %b during the memory test", pipe_ready));
      end
    end
  end

  // tdo changes on the falling edge of tck and is low while trst_n is low.
  always @(tdo) begin
    if (trst_n === 1'b1 && tck !== 1'b0 && $realtime > 0) begin
      tdo_edge_faults++;
      if (tdo_edge_faults <= 3) begin
        fail($sformatf("tdo changed to %b with tck high", tdo));
      end
    end
  end

  function automatic string code_name(input bit [3:0] code);
    case (code)
      IR_IDCODE:       return "IDCODE";
      IR_MODE:         return "MODE";
      IR_MBIST_CTRL:   return "MBIST_CTRL";
      IR_MBIST_STATUS: return "MBIST_STATUS";
      default:         return "BYPASS";
    endcase
  endfunction

  function automatic int register_bits(input bit [3:0] code);
    case (code)
      IR_IDCODE:       return IDCODE_BITS;
      IR_MODE:         return MODE_BITS;
      IR_MBIST_CTRL:   return CTRL_BITS;
      IR_MBIST_STATUS: return STATUS_BITS;
      default:         return BYPASS_BITS;
    endcase
  endfunction

  // The delay from tdi to tdo of a scan, where the output follows at least 8 bits of the input.
  function automatic int measured_length(input int width, input bit [127:0] data_in, input bit [127:0] data_out);
    for (int delay = 1; delay <= width - 8; delay++) begin
      bit same;
      same = 1'b1;
      for (int i = 0; i + delay < width; i++) begin
        same &= data_out[i + delay] == data_in[i];
      end
      if (same) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // INSTRUCTION SCAN
  // The instruction register is shifted TRAIL_BITS past its length: the first bits out are the
  // captured 0001, the rest is tdi delayed by the register's length, and the code is shifted last.
  task automatic load_instruction(input bit [3:0] code, input bit measure = 1'b0);
    bit [127:0] data_in;
    bit [127:0] data_out;
    int width;
    if (!measure) begin
      bit [3:0] captured;
      tap.shift_ir(code, captured);
      if (captured !== IR_CAPTURE) begin
        fail($sformatf("loading instruction 0x%h: the instruction register captured %b, the specification gives %b",
                       code, captured, IR_CAPTURE));
      end
      return;
    end
    width = IR_BITS + TRAIL_BITS;
    data_in = {$urandom, $urandom};
    data_in[TRAIL_BITS +: IR_BITS] = code;
    tap.scan(1'b1, width, data_in, data_out);
    if (data_out[IR_BITS-1:0] !== IR_CAPTURE) begin
      fail($sformatf("loading instruction 0x%h: the instruction register captured %b, the specification gives %b",
                     code, data_out[IR_BITS-1:0], IR_CAPTURE));
    end
    if (data_out[IR_BITS +: TRAIL_BITS] !== data_in[TRAIL_BITS-1:0]) begin
      fail($sformatf("loading instruction 0x%h: the instruction register is %0d bits long, the specification gives %0d",
                     code, measured_length(width, data_in, data_out), IR_BITS));
    end
  endtask

  // DATA SCAN
  // The selected register is shifted TRAIL_BITS past the length that the specification gives
  // for the instruction, so the tail of the output shows the length. Where mask is set, the
  // captured bits must equal capture. The register takes value at Update-DR.
  task automatic scan_data(input bit [3:0] code, input string when, input bit [127:0] capture, input bit [127:0] mask,
                           input bit [127:0] value, output bit [127:0] captured, input int trail = TRAIL_BITS);
    bit [127:0] data_in;
    bit [127:0] data_out;
    int bits;
    int width;
    int length;
    bits = register_bits(code);
    width = bits + trail;
    data_in = {$urandom, $urandom, $urandom, $urandom};
    for (int i = trail; i < 128; i++) begin
      data_in[i] = i < width ? value[i - trail] : 1'b0;
    end
    tap.scan(1'b0, width, data_in, data_out);
    captured = '0;
    for (int i = 0; i < bits; i++) begin
      captured[i] = data_out[i];
    end
    if ((captured & mask) !== (capture & mask)) begin
      fail($sformatf("%s: instruction 0x%h (%s) captured %0h where the specification gives %0h", when, code,
                     code_name(code), captured & mask, capture & mask));
    end
    for (int i = 0; i < trail; i++) begin
      if (data_out[bits + i] !== data_in[i]) begin
        length = measured_length(width, data_in, data_out);
        fail($sformatf("%s: instruction 0x%h (%s) selects a register of %s bits, the specification gives %0d", when,
                       code, code_name(code), length > 0 ? $sformatf("%0d", length) : $sformatf("more than %0d", width - 8),
                       bits));
        break;
      end
    end
  endtask

  task automatic check_register(input bit [3:0] code, input string when, input bit [127:0] capture,
                                input bit [127:0] mask, input bit [127:0] value, input int trail = TRAIL_BITS);
    bit [127:0] captured;
    scan_data(code, when, capture, mask, value, captured, trail);
  endtask

  // MODE and MBIST_CTRL capture the value they hold and take the new one at Update-DR, whose
  // time is returned.
  task automatic set_mode(input bit [1:0] mode, input bit [1:0] held, input string when, output realtime update_time);
    load_instruction(IR_MODE);
    check_register(IR_MODE, when, held, '1, mode);
    update_time = tap.update_time;
  endtask

  task automatic set_run(input bit run, input bit held, input string when, output realtime update_time,
                         input int trail = TRAIL_BITS);
    load_instruction(IR_MBIST_CTRL);
    check_register(IR_MBIST_CTRL, when, held, '1, run, trail);
    update_time = tap.update_time;
  endtask

  task automatic read_status(input string when, output bit done, output bit [SLICES*MEMORIES-1:0] flags);
    bit [127:0] captured;
    load_instruction(IR_MBIST_STATUS);
    scan_data(IR_MBIST_STATUS, when, '0, '0, '0, captured);
    done = captured[0];
    flags = captured[SLICES*MEMORIES:1];
  endtask

  task automatic expect_status(input string when, input bit done_expected);
    bit done;
    bit [SLICES*MEMORIES-1:0] flags;
    read_status(when, done, flags);
    if (done !== done_expected || (done && flags !== '0)) begin
      fail($sformatf("%s: MBIST_STATUS done %0d fail flags %h, expected done %0d%s", when, done, flags, done_expected,
                     done_expected ? " and no flag" : ""));
    end
  endtask

  // PORT WAITS
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // The pipes stay open and quiet for a while.
  task automatic expect_open(input string when);
    int faults;
    faults = ready_faults;
    watch_ready = 1'b1;
    wait_cycles(QUIET_CYCLES);
    watch_ready = 1'b0;
    if (ready_faults == faults) begin
      $display("%s: pipes open for %0d cycles", when, QUIET_CYCLES);
    end
  endtask

  // Cycles from now until every pipe is ready, or -1.
  task automatic wait_ready(input string when, output int waited);
    waited = 0;
    while (pipe_ready !== '1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (pipe_ready !== '1) begin
      fail($sformatf("%s: pipe_ready %b after %0d cycles", when, pipe_ready, READY_LIMIT));
      waited = -1;
    end
  endtask

  task automatic wait_hold(input string when, input realtime request_time);
    int waited;
    waited = 0;
    while (pipe_ready !== '0 && waited < HOLD_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (pipe_ready !== '0) begin
      fail($sformatf("%s: pipe_ready %b %0d cycles after the request", when, pipe_ready, HOLD_LIMIT));
    end else begin
      $display("%s: pipes held %0d cycles after the update", when, int'(($realtime - request_time) / CLK_PERIOD_NS));
    end
    open_time = 0;
    watch_hold = 1'b1;
  endtask

  // The exit ends with the clearing sweep, so the pipes cannot open sooner than its 256 cycles
  // after the update that ends the test.
  task automatic wait_exit(input string when, input realtime exit_time);
    int waited;
    int cycles;
    waited = 0;
    while (watch_hold && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (watch_hold) begin
      watch_hold = 1'b0;
      fail($sformatf("%s: pipe_ready %b after %0d cycles", when, pipe_ready, READY_LIMIT));
      return;
    end
    cycles = int'((open_time - exit_time) / CLK_PERIOD_NS);
    if (cycles < SWEEP_CYCLES) begin
      fail($sformatf("%s: pipes open %0d cycles after the update that ends the test, before a %0d-cycle sweep could end",
                     when, cycles, SWEEP_CYCLES));
    end else begin
      $display("%s: pipes open %0d cycles after the update", when, cycles);
    end
  endtask

  // CORE RESET
  // rst_n for its minimum length with clk running. pipe_ready and res_valid fall with the pin,
  // and the pipes open only after the clearing sweep.
  task automatic core_reset(input string when);
    int waited;
    @(negedge clk);
    rst_n = 1'b0;
    #(0.1);
    if (pipe_ready !== '0 || res_valid !== '0) begin
      fail($sformatf("%s: pipe_ready %b res_valid %b with rst_n low", when, pipe_ready, res_valid));
    end
    wait_cycles(TOP_RESET_CYCLES);
    rst_n = 1'b1;
    wait_ready(when, waited);
    if (waited >= 0 && waited < SWEEP_CYCLES) begin
      fail($sformatf("%s: pipes open %0d cycles after rst_n, before the %0d-cycle sweep", when, waited, SWEEP_CYCLES));
    end else if (waited >= 0) begin
      $display("%s: rst_n for %0d cycles, pipes open %0d cycles after release", when, TOP_RESET_CYCLES, waited);
    end
  endtask

  // CONFIGURATION READ
  // One read on one pipe: the request waits for pipe_ready, and the answer must be CONFIG_DONE
  // with the key echo of a configuration answer and the value in lanes[31:0].
  task automatic config_read(input int pipe, input bit [3:0] target, input bit [7:0] offset, input bit [31:0] expected,
                             input string name);
    int waited;
    bit [47:0] key;
    key = {36'b0, target, offset};
    @(negedge clk);
    pipe_op[2*pipe +: 2] = OP_READ;
    pipe_key[48*pipe +: 48] = key;
    pipe_job[8*pipe +: 8] = '0;
    pipe_lanes[128*pipe +: 128] = '0;
    pipe_valid[pipe] = 1'b1;
    waited = 0;
    while (pipe_ready[pipe] !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    pipe_valid[pipe] = 1'b0;
    if (waited >= READY_LIMIT) begin
      fail($sformatf("read of %s on pipe %0d not accepted", name, pipe));
      return;
    end

    waited = 0;
    while (res_valid[pipe] !== 1'b1 && waited < RESULT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (res_valid[pipe] !== 1'b1) begin
      fail($sformatf("read of %s on pipe %0d: no answer after %0d cycles", name, pipe, RESULT_LIMIT));
      return;
    end
    if (res_status[3*pipe +: 3] !== CONFIG_DONE || res_key[48*pipe +: 48] !== key || res_job[8*pipe +: 8] !== '0 ||
        res_count[7*pipe +: 7] !== '0 || res_lanes[128*pipe +: 128] !== {96'b0, expected}) begin
      fail($sformatf("read of %s on pipe %0d: status %0d key %h job %h count %0d lanes %h, expected status %0d value %h",
                     name, pipe, res_status[3*pipe +: 3], res_key[48*pipe +: 48], res_job[8*pipe +: 8],
                     res_count[7*pipe +: 7], res_lanes[128*pipe +: 128], CONFIG_DONE, expected));
    end
    @(negedge clk);
  endtask

  // After rst_n the registers hold their reset values and the counters start from 0, whatever
  // the chains left in them. A read of REQUESTS counts itself, so it reads 2 after one other.
  task automatic check_reset_state(input string when);
    int errors_before;
    errors_before = errors;
    config_read(0, TARGET_TOP, BLOCK_ID, BLOCK_ID_VALUE, "BLOCK_ID");
    config_read(1, TARGET_TOP, REQUESTS, 32'd2, "REQUESTS");
    config_read(2, 4'd5, KICK_LIMIT, KICK_LIMIT_RESET, "KICK_LIMIT of slice 5");
    config_read(3, 4'd2, SEED0, SEED0_RESET, "SEED0 of slice 2");
    config_read(0, 4'd7, RECORDS, 32'd0, "RECORDS of slice 7");
    if (errors == errors_before) begin
      $display("%s: BLOCK_ID, REQUESTS, KICK_LIMIT, SEED0 and RECORDS read their reset values", when);
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    bit done;
    bit [SLICES*MEMORIES-1:0] flags;
    realtime request_time;
    realtime exit_time;
    realtime update_time;
    int polls;
    int waited;
    string top_chains;
    string slice_chains;

    errors = 0;
    cycle = 0;
    watch_ready = 1'b0;
    watch_hold = 1'b0;
    ready_faults = 0;
    hold_faults = 0;
    tdo_edge_faults = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    pipe_valid = '0;
    pipe_op = '0;
    pipe_key = '0;
    pipe_job = '0;
    pipe_lanes = '0;
    res_ready = '1;
    scan_en = 1'b0;
    if (!$value$plusargs("top_chains=%s", top_chains) || !$value$plusargs("slice_chains=%s", slice_chains)) begin
      $fatal(1, "no chain lists given (+top_chains=FILE +slice_chains=FILE)");
    end
    shifter.load_chains(top_chains, 0);
    for (int slice = 0; slice < SLICES; slice++) begin
      shifter.load_chains(slice_chains, slice * 16);
    end

    // POWER-UP
    // Both resets, trst_n for its minimum of two tck cycles, with tdo low throughout.
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (TRST_CYCLES) begin
      @(posedge tck);
      if (tdo !== 1'b0) begin
        fail($sformatf("tdo %b with trst_n low", tdo));
      end
    end
    trst_n = 1'b1;
    wait_cycles(TOP_RESET_CYCLES);
    rst_n = 1'b1;
    wait_ready("power-up", waited);
    $display("power-up: pipes open %0d cycles after rst_n", waited);

    // INSTRUCTIONS AND REGISTER LENGTHS
    // IDCODE is selected from Test-Logic-Reset. Every other code of the instruction register
    // acts as BYPASS, which captures 0.
    tap.quiet_step(1'b0);
    check_register(IR_IDCODE, "after trst_n", IDCODE_VALUE, '1, '0);
    load_instruction(IR_IDCODE, 1'b1);
    check_register(IR_IDCODE, "IDCODE loaded", IDCODE_VALUE, '1, '0);
    load_instruction(IR_BYPASS, 1'b1);
    check_register(IR_BYPASS, "BYPASS loaded", '0, '1, '0);
    for (int code = 0; code < 16; code++) begin
      if (code inside {IR_IDCODE, IR_MODE, IR_MBIST_CTRL, IR_MBIST_STATUS, IR_BYPASS}) begin
        continue;
      end
      load_instruction(4'(code), 1'b1);
      check_register(4'(code), "unused code", '0, '1, '0);
    end
    load_instruction(IR_MODE, 1'b1);
    check_register(IR_MODE, "MODE after trst_n", MODE_FUNCTIONAL, '1, MODE_FUNCTIONAL);
    load_instruction(IR_MBIST_CTRL, 1'b1);
    check_register(IR_MBIST_CTRL, "MBIST_CTRL after trst_n", 1'b0, '1, 1'b0);
    load_instruction(IR_MBIST_STATUS, 1'b1);
    check_register(IR_MBIST_STATUS, "MBIST_STATUS after rst_n", '0, 1, '0);
    $display("instructions: %0d errors after IDCODE, BYPASS, the unused codes, MODE, MBIST_CTRL and MBIST_STATUS",
             errors);

    // MODE 3 AND MODE 0 WITH RUN 1
    // Both are functional, so run = 1 requests nothing.
    set_mode(MODE_FUNCTIONAL_3, MODE_FUNCTIONAL, "MODE 3", update_time);
    check_register(IR_MODE, "MODE 3 read back", MODE_FUNCTIONAL_3, '1, MODE_FUNCTIONAL_3);
    set_run(1'b1, 1'b0, "run 1 in MODE 3", update_time);
    expect_open("MODE 3, run 1");
    config_read(3, TARGET_TOP, BLOCK_ID, BLOCK_ID_VALUE, "BLOCK_ID in MODE 3");
    set_mode(MODE_FUNCTIONAL, MODE_FUNCTIONAL_3, "MODE 0", update_time);
    expect_open("MODE 0, run 1");
    expect_status("MODE 0 and 3 with run 1", 1'b0);

    // MEMORY TEST LEFT BY RUN 0
    // MODE 1 with run 1 held enters the test. run = 0, in a scan without trailing bits, ends it
    // before the March C- can finish, the pipes open after the exit, and done stays 0.
    set_mode(MODE_MBIST, MODE_FUNCTIONAL, "MODE 1 with run 1", request_time);
    wait_hold("MBIST entry", request_time);
    set_run(1'b0, 1'b1, "run 0 in mid-test", exit_time, 0);
    if (exit_time - request_time >= MARCH_CYCLES * CLK_PERIOD_NS) begin
      fail($sformatf("the abort came %0.0f ns after the entry, too late to cut the test short", exit_time - request_time));
    end
    wait_exit("MBIST left by run 0", exit_time);
    expect_status("after the aborted test", 1'b0);

    // MODE 1 WITH RUN 0
    load_instruction(IR_MBIST_CTRL);
    check_register(IR_MBIST_CTRL, "run 0 read back", 1'b0, '1, 1'b0);
    expect_open("MODE 1, run 0");

    // MEMORY TEST LEFT BY MODE 0
    // run = 1 enters the test. MBIST_STATUS reads done 0 until the March C- has had its 2,560
    // cycles, then done 1 with every fail flag 0. MODE = 0 ends the test, and done and the flags
    // stay until the next entry or rst_n.
    set_run(1'b1, 1'b0, "run 1 in MODE 1", request_time);
    wait_hold("MBIST entry", request_time);
    done = 1'b0;
    polls = 0;
    while (!done && polls < STATUS_POLLS) begin
      read_status("MBIST running", done, flags);
      polls++;
      if (done && tap.capture_time - request_time < MARCH_CYCLES * CLK_PERIOD_NS) begin
        fail($sformatf("done captured %0.0f ns after the request, within the %0d cycles of the March C-",
                       tap.capture_time - request_time, MARCH_CYCLES));
      end
    end
    if (!done) begin
      fail($sformatf("MBIST_STATUS done still 0 after %0d reads", STATUS_POLLS));
    end else if (flags !== '0) begin
      fail($sformatf("fail flags %h with good memories", flags));
    end else begin
      $display("MBIST: done in read %0d, %0.0f ns after the request, no fail flag", polls,
               tap.capture_time - request_time);
    end
    set_mode(MODE_FUNCTIONAL, MODE_MBIST, "MODE 0 after the test", exit_time);
    wait_exit("MBIST left by MODE 0", exit_time);
    expect_status("after the exit", 1'b1);
    expect_open("MODE 0 after the test, run 1");

    // SCAN MODE
    // MODE 2 puts the core on scan_clk with its reset held inactive. With clk still running,
    // every chain must shift exactly its length from the hand-off chain lists, and rst_n held low
    // for a stretch of the shift must change nothing.
    set_mode(MODE_SCAN, MODE_FUNCTIONAL, "MODE 2", update_time);
    check_register(IR_MODE, "MODE 2 read back", MODE_SCAN, '1, MODE_SCAN);
    scan_en = 1'b1;
    #(20.0);
    fork
      shifter.shift(seed);
      begin
        #(5000.0);
        rst_n = 1'b0;
        #(5000.0);
        rst_n = 1'b1;
      end
    join
    scan_en = 1'b0;
    if (shifter.errors == 0) begin
      $display("scan mode: %0d chains shift their lengths on scan_clk, rst_n low for 5000 ns of it", CHAINS);
    end

    // Leaving scan mode by MODE 0 leaves the core undefined until rst_n. rst_n keeps the TAP,
    // so the instruction register still selects MODE after it.
    set_mode(MODE_FUNCTIONAL, MODE_SCAN, "MODE 0 after scan", update_time);
    core_reset("rst_n after scan");
    check_register(IR_MODE, "MODE after rst_n", MODE_FUNCTIONAL, '1, MODE_FUNCTIONAL);
    expect_status("after rst_n", 1'b0);
    check_reset_state("after scan and rst_n");
    expect_open("functional after scan");

    // trst_n in scan mode returns the TAP to IDCODE, MODE 0 and run 0, and the core to clk,
    // which again needs rst_n.
    set_mode(MODE_SCAN, MODE_FUNCTIONAL, "MODE 2 again", update_time);
    wait_cycles(50);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (TRST_CYCLES) begin
      @(posedge tck);
      if (tdo !== 1'b0) begin
        fail($sformatf("tdo %b with trst_n low", tdo));
      end
    end
    @(negedge tck);
    trst_n = 1'b1;
    tap.quiet_step(1'b0);
    check_register(IR_IDCODE, "after trst_n in scan mode", IDCODE_VALUE, '1, '0);
    load_instruction(IR_MODE);
    check_register(IR_MODE, "MODE after trst_n in scan mode", MODE_FUNCTIONAL, '1, MODE_FUNCTIONAL);
    load_instruction(IR_MBIST_CTRL);
    check_register(IR_MBIST_CTRL, "MBIST_CTRL after trst_n in scan mode", 1'b0, '1, 1'b0);
    core_reset("rst_n after trst_n");
    check_reset_state("after trst_n and rst_n");

    // VERDICT
    if (tap.tdo_faults != 0) begin
      fail($sformatf("tdo high outside Shift-IR and Shift-DR %0d times", tap.tdo_faults));
    end
    errors += shifter.errors;
    if (errors == 0) begin
      $display("TAP PASS");
    end else begin
      $display("TAP FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
