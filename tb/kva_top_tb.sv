// Self-checking testbench of kva_top, written from the interface specification.
`timescale 1ns/1ps

module kva_top_tb;
  import kva_ref_pkg::*;
  import kva_top_bench_pkg::*;

  localparam int PIPES = 4;
  localparam int SLICES = 8;
  localparam int JOBS = 16;
  localparam realtime TCK_NS = 40.0;
  localparam realtime SCAN_CLK_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int SWEEP_CYCLES = 256;
  localparam int ERROR_LIMIT = 30;
  localparam int CARRY_UPDATES = 8300;      // fan-in 1 updates a slice, past bit 13 of its counters
  localparam int FILL = 128;                // records a slice and way before the stash test
  localparam int STASH_ENTRIES = 8;
  localparam int OFFERED = 32;              // updates a pipe offers in an arbitration round
  localparam int EXIT_CYCLES = 8 + 8 + SWEEP_CYCLES;        // least cycles from run = 0 to open pipes
  localparam int MBIST_EARLIEST = SWEEP_CYCLES + 8 + 2560;  // least cycles from rst_n release to done
  localparam int RUN_LEAST = 9 + 2560;                       // least cycles from bist_en to done
  localparam int RESULT_PATH = 4 + 3 + 15;  // output queue, capture queue and result FIFO less its kept entry
  localparam int SLICE_INPUT = 2;           // slice input queue
  localparam int STRIP_ENTRIES = 3;         // port strip queue
  localparam int HOT_SLICE_LEAST = 850;     // applied updates a kcycle at one slice
  localparam int GATHER_LIMIT = 3000;       // cycles for the three answers of a seed gather round

  // GENERATORS
  localparam int GEN_NONE = 0;
  localparam int GEN_PLAN = 1;
  localparam int GEN_MIX = 2;
  localparam int GEN_CARRY = 3;
  localparam int GEN_STREAM = 4;

  // RUN CONTROL
  string test_name;
  int seed;
  int errors;
  longint cycle;
  longint cycle_limit;
  bit progress;
  realtime period_ns;
  realtime clk_high_ns;
  realtime clk_low_ns;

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

  // REFERENCE MODEL
  kva_ref_scoreboard board;
  kva_ref_config registers;

  // ERRORS
  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    period_ns = 0.851;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  bit scan_clk_run;
  initial begin
    scan_clk = 1'b0;
    scan_clk_run = 1'b0;
    forever begin
      #(SCAN_CLK_NS / 2.0);
      scan_clk = scan_clk_run ? ~scan_clk : 1'b0;
    end
  end

  // BENCH STATE
  request_c current [PIPES];
  request_c waiting [PIPES][$];
  request_c pending [bit [63:0]][$];
  int generator;
  bit [PIPES-1:0] generator_pipes;
  bit manual_ports;
  int next_id;
  int outstanding;
  bit [55:0] used_keys [bit [55:0]];
  bit [47:0] slice_keys [bit [7:0]][$];

  // counters of the bench
  longint accepted_requests;
  longint pipe_accepts [PIPES];
  longint applied_results;
  longint complete_results;

  // resets and holds
  bit core_in_reset;
  longint core_release_cycle;
  bit mbist_hold;
  bit scan_mode;
  bit [1:0] tap_mode_loaded;
  bit tap_run_loaded;

  // the last cycle with pipe_ready high and the requests accepted in it
  longint open_cycle;
  request_c open_accepts [$];

  // key plans
  plan_c plans [$];
  bit [7:0] plan_jobs [$];
  int plan_target;
  int plan_slice;
  longint plans_started;

  // fan-in 1 updates that every pipe sends round the slices
  int carry_left [PIPES];
  bit [47:0] carry_keys [SLICES];

  // fan-in 1 updates of one key a pipe, offered in every cycle
  int stream_left [PIPES];
  bit [47:0] stream_key [PIPES];

  // stash test: slots held (slice * 1024 + slot), the keys spilled and the resident that frees a slot
  bit [47:0] held [int];
  bit [47:0] stash_keys [SLICES][$];
  bit [47:0] overflow_key [SLICES];
  bit [47:0] freed_key [SLICES];
  int freed_slot [SLICES];
  bit has_overflow [SLICES];
  int placed [SLICES];
  bit [31:0] spills_before [SLICES];
  bit [31:0] kicks_before [SLICES];
  request_c overflows [SLICES];
  request_c batch [$];

  // memory fault of the SRAM models, in every slice: -1 none, else the memory number and its word
  int fault_memory;
  memory_fault_c fault;
  bit [63:0] expected_fails;

  // result stream backpressure
  int ready_policy;
  int stall_left [PIPES];
  bit [PIPES-1:0] ready_hold;    // res_ready held low whatever the policy
  longint pipe_results [PIPES];

  // previous cycle of each result stream, for the hold rule
  bit offered [PIPES];
  bit [2:0] offered_status [PIPES];
  bit [6:0] offered_count [PIPES];
  bit [47:0] offered_key [PIPES];
  bit [7:0] offered_job [PIPES];
  bit [127:0] offered_lanes [PIPES];

  // RANDOM VALUES
  function automatic bit [127:0] random_lanes();
    bit [127:0] lanes;
    for (int lane = 0; lane < 4; lane++) begin
      int pick;
      pick = $urandom_range(15);
      if (pick == 0) begin
        lanes[32*lane +: 32] = 32'h7FFF_FFF0 + 32'($urandom_range(15));
      end else if (pick == 1) begin
        lanes[32*lane +: 32] = 32'h8000_0000 + 32'($urandom_range(15));
      end else if (pick < 4) begin
        lanes[32*lane +: 32] = $urandom();
      end else begin
        lanes[32*lane +: 32] = 32'($signed($urandom_range(131071)) - 65536);
      end
    end
    return lanes;
  endfunction

  // A key not used before in this run, with key[47:12] never zero
  // Keys of one slice come from a pool that the test fills beforehand.
  function automatic bit [47:0] fresh_key(bit [7:0] job, int slice);
    bit [47:0] key;
    if (slice >= 0) begin
      if (!slice_keys.exists(job) || slice_keys[job].size() == 0) begin
        fail($sformatf("no key of job %h for slice %0d left", job, slice));
        return '0;
      end
      return slice_keys[job].pop_front();
    end
    do begin
      key = {$urandom(), 16'($urandom())};
    end while (key[47:12] == 0 || used_keys.exists({job, key}) || !fault.avoids(key, job, registers));
    used_keys[{job, key}] = '1;
    return key;
  endfunction

  task automatic fill_slice_keys(bit [7:0] job, int slice, int count);
    bit [47:0] key;
    int slice_of_key;
    slice_keys[job].delete();
    while (slice_keys[job].size() < count) begin
      key = {$urandom(), 16'($urandom())};
      slice_of_key = select_slice(key, job, registers.select_seed);
      if (key[47:12] != 0 && !used_keys.exists({job, key}) && slice_of_key == slice && fault.avoids(key, job, registers)) begin
        used_keys[{job, key}] = '1;
        slice_keys[job].push_back(key);
      end
    end
  endtask

  // A key not used before whose slice under the given select seed is the given one
  function automatic bit [47:0] key_in_slice(bit [7:0] job, int slice, bit [31:0] select_seed);
    bit [47:0] key;
    do begin
      key = {$urandom(), 16'($urandom())};
    end while (key[47:12] == 0 || used_keys.exists({job, key}) || !fault.avoids(key, job, registers)
               || select_slice(key, job, select_seed) != slice);
    used_keys[{job, key}] = '1;
    return key;
  endfunction

  // REQUESTS
  function automatic request_c make_request(int pipe, bit [1:0] op, bit [47:0] key, bit [7:0] job,
                                            bit [127:0] lanes);
    request_c request;
    request = new();
    request.id = next_id;
    next_id++;
    request.pipe = pipe;
    request.op = op;
    request.key = key;
    request.job = job;
    request.lanes = lanes;
    return request;
  endfunction

  function automatic request_c make_config(int pipe, bit write, int target, bit [7:0] offset,
                                           bit [31:0] data);
    bit [47:0] key;
    key = {36'd0, target[3:0], offset};
    return make_request(pipe, write ? REF_OP_CONFIG_WRITE : REF_OP_CONFIG_READ, key, 8'h00,
                        {96'd0, data});
  endfunction

  function automatic bit every_slice_empty();
    for (int s = 0; s < SLICES; s++) begin
      if (board.records_of(s) != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // ACCEPTANCE
  // The expectation is fixed when the top accepts a request, since the job table it matches is
  // the one standing then.
  function automatic void accept(request_c request);
    bit [3:0] target;
    int fanin;
    request.accepted = 1;
    request.accept_cycle = cycle;
    accepted_requests++;
    pipe_accepts[request.pipe]++;
    registers.requests++;
    if (request.op == REF_OP_UPDATE) begin
      fanin = registers.fanin_of(request.job);
      request.slice = select_slice(request.key, request.job, registers.select_seed);
      request.expect_kind = EXPECT_UPDATE;
      request.echo_key = request.key;
      request.echo_job = request.job;
      if (request.apart) begin
        // The seed that places it is decided after its acceptance, so its test checks it.
      end else if (fanin == 0) begin
        void'(board.sent(request.slice, request.pipe, request.key, request.job, request.lanes, 1, 1));
      end else begin
        void'(board.sent(request.slice, request.pipe, request.key, request.job, request.lanes, fanin, 0));
      end
    end else if (request.op == OP_RESERVED) begin
      request.expect_kind = EXPECT_RESERVED;
      request.echo_key = request.key;
      request.echo_job = request.job;
    end else begin
      target = request.key[11:8];
      request.expect_kind = EXPECT_CONFIG;
      request.echo_key = {36'd0, target, request.key[7:0]};
      request.echo_job = 8'h00;
      if (target > 4'd8) begin
        request.config_check = 1;
        request.config_status = REF_REJECTED;
        request.config_data = '0;
      end
      if (request.job_entry_check >= 0) begin
        request.config_check = 1;
        request.config_status = REF_CONFIG_DONE;
        request.config_data = registers.job_entry[request.job_entry_check];
      end
    end
    pending[match_key(request.pipe, request.echo_job, request.echo_key)].push_back(request);
    outstanding++;
  endfunction

  // Pipes that still owe a result
  function automatic bit [PIPES-1:0] owing();
    bit [PIPES-1:0] pipes;
    pipes = '0;
    foreach (pending[match]) begin
      pipes[match[57:56]] = 1'b1;
    end
    return pipes;
  endfunction

  // RESULT CHECKS
  function automatic void take_result(int pipe, bit [2:0] status, bit [6:0] count, bit [47:0] key,
                                      bit [7:0] job, bit [127:0] lanes);
    bit [63:0] match;
    request_c request;
    match = match_key(pipe, job, key);
    if (!pending.exists(match) || pending[match].size() == 0) begin
      fail($sformatf("pipe %0d: result %s count %0d key %h job %h with no request in flight", pipe,
                     status_name(status), count, key, job));
      return;
    end
    request = pending[match].pop_front();
    if (pending[match].size() == 0) begin
      pending.delete(match);
    end
    outstanding--;
    pipe_results[pipe]++;
    request.done = 1;
    request.result_cycle = cycle;
    request.result_status = status;
    request.result_count = count;
    request.result_lanes = lanes;
    if (status > REF_CONFIG_DONE) begin
      fail($sformatf("pipe %0d: status code %0d", pipe, status));
    end
    case (request.expect_kind)
      EXPECT_UPDATE: begin
        if (!request.apart) begin
          board.result(pipe, status, int'(count), key, job, lanes);
        end
        if (status == REF_REJECTED) begin
          registers.rejects++;
        end
        if (status == REF_ACCUMULATED || status == REF_COMPLETE) begin
          applied_results++;
        end
        if (status == REF_COMPLETE) begin
          complete_results++;
        end
        if (status == REF_OVERFLOW && request.resend) begin
          waiting[pipe].push_front(make_request(pipe, REF_OP_UPDATE, request.key, request.job, request.lanes));
        end
      end
      EXPECT_RESERVED: begin
        registers.rejects++;
        if (status != REF_REJECTED || count != 0 || lanes != 0) begin
          fail($sformatf("pipe %0d: reserved opcode key %h answered %s count %0d lanes %h, expected REJECTED with 0",
                         pipe, key, status_name(status), count, lanes));
        end
      end
      EXPECT_CONFIG: begin
        if (status == REF_REJECTED && (key[11:8] >= 4'd8)) begin
          registers.rejects++;
        end
        if (status != REF_CONFIG_DONE && status != REF_REJECTED) begin
          fail($sformatf("pipe %0d: configuration %h answered %s", pipe, key, status_name(status)));
        end else if (count != 0 || lanes[127:32] != 0 || (status == REF_REJECTED && lanes != 0)) begin
          fail($sformatf("pipe %0d: configuration %h answer %s has count %0d lanes %h", pipe, key,
                         status_name(status), count, lanes));
        end else if (request.config_check) begin
          if (status != request.config_status
              || (status == REF_CONFIG_DONE && lanes[31:0] != request.config_data)) begin
            fail($sformatf("pipe %0d: configuration %s %h data %h answered %s %h, expected %s %h", pipe,
                           request.op == REF_OP_CONFIG_WRITE ? "write" : "read", key, request.lanes[31:0],
                           status_name(status), lanes[31:0], status_name(request.config_status),
                           request.config_data));
          end
        end
      end
      default: fail("request without an expectation");
    endcase
  endfunction

  // KEY PLANS
  function automatic request_c plan_update(int pipe);
    plan_c plan;
    int index;
    if (plans_started - complete_results < plan_target || plans.size() == 0) begin
      bit [7:0] job;
      int fanin;
      job = plan_jobs[$urandom_range(plan_jobs.size() - 1)];
      fanin = registers.fanin_of(job);
      plan = new(fresh_key(job, plan_slice), job, fanin);
      plans_started++;
      if (fanin > 1) begin
        plans.push_back(plan);
      end
    end else begin
      index = $urandom_range(plans.size() - 1);
      plan = plans[index];
      if (plan.issued + 1 >= plan.fanin) begin
        plans[index] = plans[plans.size() - 1];
        void'(plans.pop_back());
      end
    end
    plan.issued++;
    return make_request(pipe, REF_OP_UPDATE, plan.key, plan.job, random_lanes());
  endfunction

  // A job tag that no enabled entry holds
  function automatic bit [7:0] unknown_tag();
    bit [7:0] tag;
    do begin
      tag = 8'($urandom());
    end while (registers.fanin_of(tag) != 0);
    return tag;
  endfunction

  // Mixed traffic: updates of a few keys from every pipe, rejections and configuration reads
  function automatic request_c mix_request(int pipe);
    int pick;
    request_c request;
    pick = $urandom_range(99);
    if (pick < 5) begin
      return make_request(pipe, REF_OP_UPDATE, fresh_key(8'h00, -1), unknown_tag(), random_lanes());
    end
    if (pick < 8) begin
      return make_request(pipe, OP_RESERVED, fresh_key(8'h00, -1), 8'($urandom()), random_lanes());
    end
    if (pick < 10) begin
      request = make_config(pipe, 0, 8, REF_REG_BLOCK_ID, 32'($urandom()));
      request.config_check = 1;
      request.config_status = REF_CONFIG_DONE;
      request.config_data = REF_BLOCK_ID;
      return request;
    end
    if (pick < 11) begin
      int entry;
      entry = $urandom_range(JOBS - 1);
      request = make_config(pipe, 0, 8, REF_REG_JOB_BASE + 8'(entry), 32'($urandom()));
      request.job_entry_check = entry;
      return request;
    end
    if (pick < 12) begin
      return make_config(pipe, $urandom_range(1), 9 + $urandom_range(6), 8'($urandom()), $urandom());
    end
    return plan_update(pipe);
  endfunction

  // RESULT STREAM READY
  function automatic bit next_ready(int pipe);
    if (ready_hold[pipe]) begin
      return 1'b0;
    end
    case (ready_policy)
      0: return 1'b1;
      1: return $urandom_range(99) < 60;
      default: begin
        if (stall_left[pipe] > 0) begin
          stall_left[pipe]--;
          return 1'b0;
        end
        if ($urandom_range(99) < 2) begin
          stall_left[pipe] = 40 + $urandom_range(260);
          return 1'b0;
        end
        return $urandom_range(99) < 85;
      end
    endcase
  endfunction

  // PORTS AT EVERY CLOCK EDGE
  // One process checks, takes results and drives requests, so that every check of an edge sees the
  // same cycle number.
  always @(posedge clk) begin
    bit [3:0] valid_next;
    bit [7:0] op_next;
    bit [191:0] key_next;
    bit [31:0] job_next;
    bit [511:0] lanes_next;
    bit [3:0] ready_next;
    cycle++;
    if (progress && cycle % 500 == 0) begin
      $display("cycle %0d: %0d accepted, %0d applied, %0d in flight, pipe_ready %b res_valid %b", cycle,
               accepted_requests, applied_results, outstanding, pipe_ready, res_valid);
    end
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test_name);
      $finish;
    end

    // reset and MBIST rules
    if (!manual_ports && !scan_mode) begin
      if (rst_n === 1'b0 && (pipe_ready !== 4'b0 || res_valid !== 4'b0)) begin
        fail($sformatf("rst_n low: pipe_ready %b res_valid %b", pipe_ready, res_valid));
      end
      if (rst_n === 1'b1 && cycle - core_release_cycle <= SWEEP_CYCLES && pipe_ready !== 4'b0) begin
        fail($sformatf("pipe_ready %b only %0d cycles after rst_n ends, inside the sweep", pipe_ready,
                       cycle - core_release_cycle));
      end
      if (mbist_hold && (pipe_ready !== 4'b0 || (res_valid & ~owing()) !== 4'b0)) begin
        fail($sformatf("MBIST: pipe_ready %b res_valid %b between the entry and the end of the exit, results owed on %b",
                       pipe_ready, res_valid, owing()));
      end
    end

    if (!manual_ports) begin
      // results
      for (int p = 0; p < PIPES; p++) begin
        bit [2:0] status;
        bit [6:0] count;
        bit [47:0] key;
        bit [7:0] job;
        bit [127:0] lanes;
        status = res_status[3*p +: 3];
        count = res_count[7*p +: 7];
        key = res_key[48*p +: 48];
        job = res_job[8*p +: 8];
        lanes = res_lanes[128*p +: 128];

        // valid and payload hold until the transfer
        if (offered[p] && rst_n && !core_in_reset) begin
          if (res_valid[p] !== 1'b1 || status != offered_status[p] || count != offered_count[p]
              || key != offered_key[p] || job != offered_job[p] || lanes != offered_lanes[p]) begin
            fail($sformatf("pipe %0d: result withdrawn or changed before its transfer", p));
          end
        end
        offered[p] = res_valid[p] === 1'b1 && res_ready[p] !== 1'b1;
        offered_status[p] = status;
        offered_count[p] = count;
        offered_key[p] = key;
        offered_job[p] = job;
        offered_lanes[p] = lanes;

        if (res_valid[p] === 1'b1 && res_ready[p] === 1'b1) begin
          take_result(p, status, count, key, job, lanes);
        end
        ready_next[p] = next_ready(p);
      end
      res_ready <= ready_next;

      // requests
      if (pipe_ready !== 4'h0) begin
        open_cycle = cycle;
        open_accepts.delete();
      end
      for (int p = 0; p < PIPES; p++) begin
        if (pipe_valid[p] && pipe_ready[p] === 1'b1 && current[p] != null) begin
          accept(current[p]);
          open_accepts.push_back(current[p]);
          current[p] = null;
        end
        if (current[p] == null) begin
          if (waiting[p].size() > 0) begin
            current[p] = waiting[p].pop_front();
          end else if (generator == GEN_PLAN && generator_pipes[p]) begin
            current[p] = plan_update(p);
          end else if (generator == GEN_MIX && generator_pipes[p]) begin
            current[p] = mix_request(p);
          end else if (generator == GEN_CARRY && carry_left[p] > 0) begin
            current[p] = make_request(p, REF_OP_UPDATE, carry_keys[(2 * p + carry_left[p]) % SLICES], 8'h33,
                                      random_lanes());
            carry_left[p]--;
          end else if (generator == GEN_STREAM && stream_left[p] > 0) begin
            current[p] = make_request(p, REF_OP_UPDATE, stream_key[p], 8'h33, random_lanes());
            stream_left[p]--;
          end
        end
        valid_next[p] = current[p] != null;
        if (current[p] != null) begin
          op_next[2*p +: 2] = current[p].op;
          key_next[48*p +: 48] = current[p].key;
          job_next[8*p +: 8] = current[p].job;
          lanes_next[128*p +: 128] = current[p].lanes;
        end else begin
          op_next[2*p +: 2] = 2'($urandom());
          key_next[48*p +: 48] = {$urandom(), 16'($urandom())};
          job_next[8*p +: 8] = 8'($urandom());
          lanes_next[128*p +: 128] = {$urandom(), $urandom(), $urandom(), $urandom()};
        end
      end
      pipe_valid <= valid_next;
      pipe_op <= op_next;
      pipe_key <= key_next;
      pipe_job <= job_next;
      pipe_lanes <= lanes_next;
    end
  end

  // TAP PIN RULES
  // tdo changes only on a falling edge of tck, and is low while trst_n is low.
  always @(tdo) begin
    if (trst_n === 1'b1 && tck !== 1'b0) begin
      fail($sformatf("tdo changed to %b with tck high", tdo));
    end
  end

  always @(posedge tck) begin
    if (trst_n === 1'b0 && tdo !== 1'b0) begin
      fail("tdo not low while trst_n is low");
    end
  end

  // WAITS
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_done(request_c request, int limit = 20000);
    int waited;
    waited = 0;
    while (!request.done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!request.done) begin
      fail($sformatf("no result for request %0d (op %0d key %h) after %0d cycles", request.id, request.op,
                     request.key, limit));
    end
  endtask

  function automatic bit sending();
    for (int p = 0; p < PIPES; p++) begin
      if (current[p] != null || waiting[p].size() > 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Every request sent and answered
  task automatic wait_quiet(int limit = 30000);
    int waited;
    waited = 0;
    while ((sending() || outstanding != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (sending() || outstanding != 0) begin
      fail($sformatf("not quiet after %0d cycles: %0d results missing", limit, outstanding));
    end
  endtask

  task automatic wait_pipes_ready(int limit);
    int waited;
    waited = 0;
    while (pipe_ready !== 4'hF && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (pipe_ready !== 4'hF) begin
      fail($sformatf("pipe_ready %b after %0d cycles", pipe_ready, limit));
    end
  endtask

  task automatic stop_traffic();
    generator = GEN_NONE;
    wait_quiet();
  endtask

  // CONFIGURATION ACCESS
  task automatic config_access(int pipe, bit write, int target, bit [7:0] offset, bit [31:0] data,
                               output bit [2:0] status, output bit [31:0] value);
    request_c request;
    request = make_config(pipe, write, target, offset, data);
    waiting[pipe].push_back(request);
    wait_done(request);
    status = request.result_status;
    value = request.result_lanes[31:0];
  endtask

  // An access whose answer the model predicts, with the traffic quiet
  task automatic config_model(int pipe, bit write, int target, bit [7:0] offset, bit [31:0] data);
    bit [2:0] want_status;
    bit [31:0] want_data;
    bit known;
    bit [2:0] status;
    bit [31:0] value;
    bit [31:0] held;
    held = data;
    if (target == 8 && offset >= REF_REG_JOB_BASE && offset < REF_REG_JOB_BASE + 16) begin
      held = data & 32'h8000_7FFF;
    end
    if (target < 8) begin
      registers.slice_answer(target, write, offset, held, board, want_status, want_data, known);
    end else if (target == 8) begin
      registers.top_answer(write, offset, held, every_slice_empty(), want_status, want_data, known);
    end else begin
      want_status = REF_REJECTED;
      want_data = '0;
      known = 1;
    end
    if (target == 8 && !write && offset == REF_REG_REQUESTS) begin
      want_data++;
    end
    config_access(pipe, write, target, offset, data, status, value);
    if (status != want_status || (known && status == REF_CONFIG_DONE && value != want_data)) begin
      fail($sformatf("configuration %s target %0d offset %h data %h: got %s %h, expected %s %h",
                     write ? "write" : "read", target, offset, data, status_name(status), value,
                     status_name(want_status), want_data));
    end
  endtask

  task automatic config_expect(int pipe, bit write, int target, bit [7:0] offset, bit [31:0] data,
                               bit [2:0] want_status, bit [31:0] want_data, string what);
    bit [2:0] status;
    bit [31:0] value;
    config_access(pipe, write, target, offset, data, status, value);
    if (status != want_status || (status == REF_CONFIG_DONE && value != want_data)) begin
      fail($sformatf("%s: got %s %h, expected %s %h", what, status_name(status), value,
                     status_name(want_status), want_data));
    end
  endtask

  task automatic job_write(int entry, bit [7:0] tag, int fanin, bit enable);
    config_model($urandom_range(3), 1, 8, REF_REG_JOB_BASE + 8'(entry), {enable, 16'd0, 7'(fanin), tag});
  endtask

  // Counters of every slice and of the top against the model, with the traffic quiet
  task automatic check_counters();
    bit [2:0] status;
    bit [31:0] value;
    for (int s = 0; s < SLICES; s++) begin
      config_model(s % PIPES, 0, s, REF_REG_RECORDS, 0);
      config_model(s % PIPES, 0, s, REF_REG_UPDATES, 0);
      config_model(s % PIPES, 0, s, REF_REG_COMPLETES, 0);
      config_model(s % PIPES, 0, s, REF_REG_OVERFLOWS, 0);
      config_access(s % PIPES, 0, s, REF_REG_STASH_USED, 0, status, value);
      if (status != REF_CONFIG_DONE || value > 8 || (board.records_of(s) == 0 && value != 0)) begin
        fail($sformatf("slice %0d STASH_USED %s %0d with %0d records", s, status_name(status), value,
                       board.records_of(s)));
      end
    end
    config_model(0, 0, 8, REF_REG_REQUESTS, 0);
    config_model(1, 0, 8, REF_REG_REJECTS, 0);
  endtask

  // Seeds, kick limits, SELECT_SEED and the job table against the model
  task automatic check_configuration();
    config_model(0, 0, 8, REF_REG_SELECT_SEED, 0);
    for (int j = 0; j < JOBS; j++) begin
      config_model(j % PIPES, 0, 8, REF_REG_JOB_BASE + 8'(j), 0);
    end
    for (int s = 0; s < SLICES; s++) begin
      config_model(s % PIPES, 0, s, REF_REG_SEED0, 0);
      config_model(s % PIPES, 0, s, REF_REG_SEED1, 0);
      config_model(s % PIPES, 0, s, REF_REG_KICK_LIMIT, 0);
    end
  endtask

  // STANDARD SET-UP
  // Entries: 0x11 and 0x22 fan-in 8, 0x33 fan-in 1, 0x44 fan-in 3, 0x55 disabled,
  // 0x66 fan-in 127, and a second 0x11 entry that the first one hides.
  task automatic setup_jobs();
    job_write(0, 8'h11, 8, 1);
    job_write(1, 8'h22, 8, 1);
    job_write(2, 8'h33, 1, 1);
    job_write(3, 8'h44, 3, 1);
    job_write(4, 8'h55, 5, 0);
    job_write(5, 8'h66, 127, 1);
    job_write(6, 8'h11, 2, 1);
  endtask

  // RESETS
  function automatic void lose_records();
    for (int s = 0; s < SLICES; s++) begin
      board.clear_slice(s);
    end
    plans.delete();
    plans_started = complete_results;
  endfunction

  // Everything in flight is dropped at the assertion of rst_n
  function automatic void core_reset_model();
    pending.delete();
    outstanding = 0;
    for (int s = 0; s < SLICES; s++) begin
      board.reset_slice(s);
      registers.reset_slice(s);
    end
    registers.reset_top();
    plans.delete();
    plans_started = complete_results;
    accepted_requests = 0;
    for (int p = 0; p < PIPES; p++) begin
      offered[p] = 0;
    end
  endfunction

  // rst_n for its minimum length, asserted and released at a random point of a cycle
  task automatic core_reset();
    #(period_ns * (real'($urandom_range(997)) + 1.5) / 1000.0);
    core_reset_now();
  endtask

  task automatic core_reset_now(int length = CORE_RESET_CYCLES);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_model();
    #(period_ns * real'(length));
    rst_n = 1'b1;
    core_release_cycle = cycle;
    core_in_reset = 1'b0;
  endtask

  // trst_n for exactly its minimum length
  // TMS is 0 from the assertion on, so the first rising edge of tck after the release moves the TAP
  // to Run-Test/Idle. A scan that trst_n cuts ends without driving the pins; clear_abort = 0 leaves
  // that to the caller, who waits for the scan first.
  task automatic tap_reset(bit random_phase = 1, bit clear_abort = 1);
    if (random_phase) begin
      #(TCK_NS * (real'($urandom_range(997)) + 1.5) / 1000.0);
    end
    tap.abort_scan = 1'b1;
    trst_n = 1'b0;
    tap.tms = 1'b0;
    tap.tdi = 1'b0;
    tap_mode_loaded = MODE_FUNCTIONAL;
    tap_run_loaded = 1'b0;
    #(2.0 * TCK_NS);
    trst_n = 1'b1;
    @(posedge tck);
    if (clear_abort) begin
      tap.abort_scan = 1'b0;
    end
  endtask

  // Before leaving scan mode, scan_clk stops low and then scan_en falls. The scan flops take their
  // enable from scan_en in every mode, and with it high they would shift through the reset.
  task automatic stop_scan();
    if (scan_clk_run) begin
      @(negedge scan_clk);
      scan_clk_run = 1'b0;
    end
    #(SCAN_CLK_NS);
    scan_en = 1'b0;
    #(SCAN_CLK_NS);
  endtask

  task automatic tap_reset_done();
    tap.abort_scan = 1'b0;
    tap_mode_loaded = MODE_FUNCTIONAL;
    tap_run_loaded = 1'b0;
  endtask

  // TAP ACCESS
  task automatic tap_ir(bit [3:0] code);
    bit [3:0] captured;
    tap.shift_ir(code, captured);
    if (captured != IR_CAPTURE && !tap.abort_scan) begin
      fail($sformatf("instruction register captured %b, expected 0001", captured));
    end
  endtask

  task automatic tap_dr(int width, bit [127:0] data_in, output bit [127:0] data_out);
    tap.shift_dr(width, data_in, data_out);
  endtask

  task automatic read_idcode(string when);
    bit [127:0] out;
    tap_dr(32, 0, out);
    if (out[31:0] != IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE %h", when, out[31:0]));
    end
  endtask

  task automatic set_mode(bit [1:0] mode);
    bit [127:0] out;
    tap_ir(IR_MODE);
    tap_dr(2, {126'd0, mode}, out);
    if (out[1:0] != tap_mode_loaded) begin
      fail($sformatf("MODE captured %0d, expected %0d", out[1:0], tap_mode_loaded));
    end
    tap_mode_loaded = mode;
  endtask

  task automatic set_run(bit run);
    bit [127:0] out;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, {127'd0, run}, out);
    if (out[0] != tap_run_loaded) begin
      fail($sformatf("MBIST_CTRL captured %0d, expected %0d", out[0], tap_run_loaded));
    end
    tap_run_loaded = run;
  endtask

  task automatic read_status(output bit done, output bit [63:0] fails);
    bit [127:0] out;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(65, 0, out);
    done = out[0];
    fails = out[64:1];
  endtask

  // MBIST
  // Records are lost once every accepted request is answered with the pipes held
  task automatic wait_mbist_entry(int limit = 20000);
    int held;
    int waited;
    held = 0;
    waited = 0;
    while (held < 24 && waited < limit) begin
      @(posedge clk);
      waited++;
      if (pipe_ready === 4'b0 && outstanding == 0) begin
        held++;
      end else begin
        held = 0;
      end
    end
    if (held < 24) begin
      fail($sformatf("MBIST entry: pipes not held and drained after %0d cycles (%0d results missing)",
                     limit, outstanding));
    end
    lose_records();
    mbist_hold = 1'b1;
  endtask

  task automatic wait_mbist_done(int polls, output bit done, output bit [63:0] fails);
    done = 1'b0;
    fails = '0;
    for (int i = 0; i < polls && !done; i++) begin
      read_status(done, fails);
    end
  endtask

  // A whole test from the TAP; the pipes come back after the exit
  task automatic mbist_run(string when);
    bit done;
    bit [63:0] fails;
    set_mode(MODE_MBIST);
    set_run(1'b1);
    wait_mbist_entry();
    wait_mbist_done(8, done, fails);
    if (!done || fails != expected_fails) begin
      fail($sformatf("%s: MBIST done %0d fail flags %h, expected %h", when, done, fails, expected_fails));
    end
    mbist_hold = 1'b0;
    set_run(1'b0);
    wait_pipes_ready(4000);
    read_status(done, fails);
    if (!done || fails != expected_fails) begin
      fail($sformatf("%s: after the exit MBIST_STATUS done %0d fail flags %h, expected %h", when, done, fails,
                     expected_fails));
    end
    set_mode(MODE_FUNCTIONAL);
  endtask

  // TESTS
  task automatic start_plan(int target, int slice, int pipes_mask);
    plan_target = target;
    plan_slice = slice;
    generator_pipes = 4'(pipes_mask);
    generator = GEN_PLAN;
  endtask

  task automatic start_mix(int target);
    plan_target = target;
    plan_slice = -1;
    generator_pipes = 4'hF;
    generator = GEN_MIX;
  endtask

  // Sustained workload: every pipe at full rate, fan-in 8, 460 records a slice
  task automatic test_workload();
    longint start_cycle;
    longint start_accepted;
    longint start_applied;
    longint window;
    realtime start_ns;
    plan_jobs = '{8'h11, 8'h22};
    start_plan(460 * SLICES, -1, 4'hF);
    wait_cycles(1400);
    start_cycle = cycle;
    start_ns = $realtime;
    start_accepted = accepted_requests;
    start_applied = applied_results;
    $display("FIGURE workload_start_ns %0d", $rtoi(start_ns));
    wait_cycles(2500);
    window = cycle - start_cycle;
    $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
    $display("FIGURE workload_requests_per_kcycle %0d", (accepted_requests - start_accepted) * 1000 / window);
    $display("FIGURE workload_applied_per_kcycle %0d", (applied_results - start_applied) * 1000 / window);
    $display("workload: %0d records live at the end of the window", plans_started - complete_results);
    stop_traffic();
    check_counters();
  endtask

  // Uncontended latency on every pipe to every slice, for a miss and a hit
  task automatic test_latency();
    request_c request;
    longint worst;
    worst = 0;
    for (int p = 0; p < PIPES; p++) begin
      longint pipe_worst;
      pipe_worst = 0;
      for (int s = 0; s < SLICES; s++) begin
        bit [47:0] key;
        fill_slice_keys(8'h22, s, 1);
        key = fresh_key(8'h22, s);
        for (int hit = 0; hit < 2; hit++) begin
          request = make_request(p, REF_OP_UPDATE, key, 8'h22, random_lanes());
          waiting[p].push_back(request);
          wait_done(request);
          if (request.result_cycle - request.accept_cycle > pipe_worst) begin
            pipe_worst = request.result_cycle - request.accept_cycle;
          end
          wait_cycles(4);
        end
      end
      $display("latency: pipe %0d at most %0d cycles to the eight slices", p, pipe_worst);
      if (pipe_worst > worst) begin
        worst = pipe_worst;
      end
    end
    request = make_config(2, 0, 8, REF_REG_BLOCK_ID, 0);
    waiting[2].push_back(request);
    wait_done(request);
    $display("latency: configuration read %0d cycles", request.result_cycle - request.accept_cycle);
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > 16) begin
      fail($sformatf("uncontended latency %0d cycles, more than 16", worst));
    end
    wait_quiet();
    check_counters();
  endtask

  // Every pipe sends keys of one slice
  task automatic test_hot_slice();
    int hot;
    longint start_cycle;
    longint start_applied;
    longint start_slice;
    longint applied;
    hot = $urandom_range(SLICES - 1);
    plan_jobs = '{8'h11, 8'h22};
    fill_slice_keys(8'h11, hot, 3000);
    fill_slice_keys(8'h22, hot, 3000);
    start_plan(460, hot, 4'hF);
    wait_cycles(1500);
    start_cycle = cycle;
    start_applied = applied_results;
    start_slice = board.updates[hot];
    wait_cycles(2500);
    applied = board.updates[hot] - start_slice;
    $display("hot slice %0d: %0d applied updates in %0d cycles, %0d overflows so far", hot, applied,
             cycle - start_cycle, board.overflows[hot]);
    $display("FIGURE hot_slice_updates_per_kcycle %0d", applied * 1000 / (cycle - start_cycle));
    if (applied * 1000 / (cycle - start_cycle) < HOT_SLICE_LEAST) begin
      fail($sformatf("hot slice %0d: %0d applied updates a kcycle, fewer than %0d", hot,
                     applied * 1000 / (cycle - start_cycle), HOT_SLICE_LEAST));
    end
    if (applied_results - start_applied != applied) begin
      fail("hot slice: updates applied at other slices");
    end
    stop_traffic();
    check_counters();

    // round-robin request arbitration in every slice
    for (int t = 0; t < SLICES; t++) begin
      arbitration_round(t);
    end
    check_counters();

    // one pipe alone at one request a cycle
    single_pipe_rate();
  endtask

  // Every pipe offers 32 updates of one slice at once. The slice's arbiter takes the pipes in turn,
  // so when one pipe has all of its updates accepted, every other pipe has at least half of them.
  task automatic arbitration_round(int slice);
    bit [47:0] key;
    longint start [PIPES];
    longint least;
    bit finished;
    fill_slice_keys(8'h33, slice, 1);
    key = fresh_key(8'h33, slice);
    for (int p = 0; p < PIPES; p++) begin
      start[p] = pipe_accepts[p];
      for (int i = 0; i < OFFERED; i++) begin
        waiting[p].push_back(make_request(p, REF_OP_UPDATE, key, 8'h33, random_lanes()));
      end
    end
    finished = 0;
    while (!finished) begin
      @(posedge clk);
      for (int p = 0; p < PIPES; p++) begin
        if (pipe_accepts[p] - start[p] >= OFFERED) begin
          finished = 1;
        end
      end
    end
    least = OFFERED;
    for (int p = 0; p < PIPES; p++) begin
      if (pipe_accepts[p] - start[p] < least) begin
        least = pipe_accepts[p] - start[p];
      end
    end
    if (least < OFFERED / 2) begin
      fail($sformatf("slice %0d: one pipe had all %0d updates accepted while another had %0d", slice, OFFERED,
                     least));
    end
    wait_quiet();

    // fan-in 1 keys are no plans
    plans_started += PIPES * OFFERED;
  endtask

  // REJECTED answers of the top and of the slices
  task automatic test_reject();
    request_c request;
    bit [47:0] key;
    bit [2:0] status;
    bit [31:0] value;

    // unknown and disabled tags, reserved opcode
    for (int p = 0; p < PIPES; p++) begin
      waiting[p].push_back(make_request(p, REF_OP_UPDATE, fresh_key(8'h00, -1), unknown_tag(), random_lanes()));
      waiting[p].push_back(make_request(p, REF_OP_UPDATE, fresh_key(8'h55, -1), 8'h55, random_lanes()));
      waiting[p].push_back(make_request(p, OP_RESERVED, fresh_key(8'h00, -1), 8'h11, random_lanes()));
    end
    wait_quiet();

    // a tag that is disabled, enabled, then disabled again
    key = fresh_key(8'h77, -1);
    waiting[0].push_back(make_request(0, REF_OP_UPDATE, key, 8'h77, random_lanes()));
    wait_quiet();
    job_write(7, 8'h77, 2, 1);
    waiting[1].push_back(make_request(1, REF_OP_UPDATE, key, 8'h77, random_lanes()));
    waiting[1].push_back(make_request(1, REF_OP_UPDATE, key, 8'h77, random_lanes()));
    wait_quiet();
    job_write(7, 8'h77, 2, 0);
    waiting[2].push_back(make_request(2, REF_OP_UPDATE, key, 8'h77, random_lanes()));
    wait_quiet();

    // bad targets, unknown offsets, writes to read-only registers, fan-in 0
    for (int target = 9; target < 16; target++) begin
      config_model(target % PIPES, target % 2, target, 8'($urandom()), $urandom());
    end
    config_model(0, 1, 8, REF_REG_REQUESTS, 32'h1234);
    config_model(1, 1, 8, REF_REG_REJECTS, 32'h1234);
    config_model(2, 1, 8, REF_REG_BLOCK_ID, 32'h1234);
    config_model(3, 0, 8, 8'h31, 0);
    config_model(0, 1, 8, 8'h40, 32'h1);
    config_model(1, 0, 8, 8'hFF, 0);
    config_model(2, 1, 8, REF_REG_JOB_BASE + 8'd9, 32'h8000_0042);
    config_model(3, 0, 8, REF_REG_JOB_BASE + 8'd9, 0);
    for (int s = 0; s < SLICES; s++) begin
      config_model(s % PIPES, 1, s, REF_REG_RECORDS + 8'($urandom_range(6)), $urandom());
      config_model(s % PIPES, 0, s, 8'h03 + 8'($urandom_range(12)), 0);
      config_model(s % PIPES, 1, s, 8'h20 + 8'($urandom_range(200)), $urandom());
    end

    // key[47:12] of a configuration request is ignored
    request = make_request(3, REF_OP_CONFIG_READ, {36'hABCDE1234, 4'd8, REF_REG_BLOCK_ID}, 8'h5A, 0);
    request.config_check = 1;
    request.config_status = REF_CONFIG_DONE;
    request.config_data = REF_BLOCK_ID;
    waiting[3].push_back(request);
    wait_quiet();

    // mixed with traffic on every pipe
    setup_mix_jobs();
    start_mix(24);
    wait_cycles(3000);
    stop_traffic();
    check_counters();
  endtask

  task automatic setup_mix_jobs();
    plan_jobs = '{8'h11, 8'h22, 8'h33, 8'h44, 8'h66};
  endtask

  // Registers of the top and the slices
  task automatic test_config();
    bit [2:0] status;
    bit [31:0] value;
    bit [47:0] key;
    request_c request;
    int s;

    // reset values
    config_model(0, 0, 8, REF_REG_SELECT_SEED, 0);
    config_model(1, 0, 8, REF_REG_BLOCK_ID, 0);
    for (int j = 7; j < JOBS; j++) begin
      config_model(j % PIPES, 0, 8, REF_REG_JOB_BASE + 8'(j), 0);
    end
    for (int t = 0; t < SLICES; t++) begin
      config_model(t % PIPES, 0, t, REF_REG_SEED0, 0);
      config_model(t % PIPES, 0, t, REF_REG_SEED1, 0);
      config_model(t % PIPES, 0, t, REF_REG_KICK_LIMIT, 0);
      config_model(t % PIPES, 0, t, REF_REG_KICKS, 0);
      config_model(t % PIPES, 0, t, REF_REG_SPILLS, 0);
    end

    // job table entries: read-as-zero bits, the lowest matching entry wins
    job_write(9, 8'h99, 4, 1);
    config_model(1, 1, 8, REF_REG_JOB_BASE + 8'd10, 32'h7FFF_FFFF);
    config_model(2, 0, 8, REF_REG_JOB_BASE + 8'd10, 0);
    key = fresh_key(8'h11, -1);
    for (int i = 0; i < 8; i++) begin
      waiting[i % PIPES].push_back(make_request(i % PIPES, REF_OP_UPDATE, key, 8'h11, random_lanes()));
    end
    wait_quiet();

    // SELECT_SEED written with every slice empty, then REJECTED with a record held
    config_model(3, 1, 8, REF_REG_SELECT_SEED, 32'h1357_9BDF);
    config_model(0, 0, 8, REF_REG_SELECT_SEED, 0);
    key = fresh_key(8'h44, -1);
    waiting[1].push_back(make_request(1, REF_OP_UPDATE, key, 8'h44, random_lanes()));
    wait_quiet();
    config_model(2, 1, 8, REF_REG_SELECT_SEED, 32'h2468_ACE0);
    config_model(0, 0, 8, REF_REG_SELECT_SEED, 0);
    waiting[2].push_back(make_request(2, REF_OP_UPDATE, key, 8'h44, random_lanes()));
    waiting[3].push_back(make_request(3, REF_OP_UPDATE, key, 8'h44, random_lanes()));
    wait_quiet();

    // slice seeds and kick limit: accepted empty, REJECTED with a record, read back
    s = select_slice(key, 8'h44, registers.select_seed);
    config_model(0, 1, s, REF_REG_SEED0, 32'hC001_D00D);
    config_model(1, 1, s, REF_REG_SEED1, 32'h0BAD_F00D);
    config_model(2, 0, s, REF_REG_SEED0, 0);
    config_model(3, 0, s, REF_REG_SEED1, 0);
    config_model(0, 1, s, REF_REG_KICK_LIMIT, 32'hFFFF_FFE3);
    config_model(1, 0, s, REF_REG_KICK_LIMIT, 0);
    fill_slice_keys(8'h11, s, 1);
    key = fresh_key(8'h11, s);
    waiting[1].push_back(make_request(1, REF_OP_UPDATE, key, 8'h11, random_lanes()));
    wait_quiet();
    config_model(2, 1, s, REF_REG_SEED0, 32'h1111_2222);
    config_model(3, 1, s, REF_REG_SEED1, 32'h3333_4444);
    config_model(0, 0, s, REF_REG_RECORDS, 0);
    for (int i = 0; i < 7; i++) begin
      waiting[i % PIPES].push_back(make_request(i % PIPES, REF_OP_UPDATE, key, 8'h11, random_lanes()));
    end
    wait_quiet();
    config_model(0, 0, s, REF_REG_RECORDS, 0);

    // seed writes with an update in flight: either order is allowed, and the key stays whole
    for (int round = 0; round < 6; round++) begin
      seed_write_in_flight(round, $urandom_range(SLICES - 1), $urandom_range(5));
    end

    // a new key accepted 1 to 6 cycles ahead of the write, in every slice: the write must wait for it
    for (int t = 0; t < SLICES; t++) begin
      for (int gap = 1; gap <= 6; gap++) begin
        seed_write_in_flight(2 * (gap % 2), t, gap);
      end
    end

    // a SELECT_SEED write 1 to 6 cycles behind an update to each slice: the update goes first
    if (!every_slice_empty()) begin
      finish_records();
    end
    for (int t = 0; t < SLICES; t++) begin
      for (int gap = 1; gap <= 6; gap++) begin
        select_seed_in_flight(t, gap, gap == 1 || gap == 4);
      end
    end

    // COMPLETES and UPDATES of every slice carry past bit 13
    counters_carry();

    // counters, delivered and read back
    setup_mix_jobs();
    start_mix(16);
    wait_cycles(2500);
    stop_traffic();
    check_counters();

    // SELECT_SEED writes with a new key's update just before or behind them (review case C1)
    finish_records();
    select_seed_rounds();

    // seed writes behind a stalled slice (review cases T2 and T3)
    finish_records();
    seed_write_stalled_rounds();
    finish_records();
    select_seed_stalled_rounds();

    // a SELECT_SEED write with a finished key's results held in the top
    finish_records();
    select_seed_held_results();

    // slice seed writes beside another pipe's configuration request (review case V2)
    finish_records();
    test_seed_gather();

    // kick limit 0, the stash and its drain
    finish_records();
    test_stash();
    check_counters();

    // the older of two stash records that fit one freed slot moves first
    stash_drain_order();
    check_counters();
  endtask

  // One update to an empty slice and a seed write of that slice, close together on two pipes
  task automatic seed_write_in_flight(int round, int s, int gap);
    bit [47:0] key;
    bit [7:0] job;
    request_c update;
    request_c write;
    bit [31:0] old_seed;
    bit [31:0] new_seed;
    bit [7:0] offset;
    bit [2:0] status;
    bit [31:0] value;
    job = (round % 2 == 0) ? 8'h22 : 8'h44;
    fill_slice_keys(job, s, 1);
    key = fresh_key(job, s);
    offset = (round % 3 == 2) ? REF_REG_SEED1 : REF_REG_SEED0;
    old_seed = offset == REF_REG_SEED0 ? registers.seed0[s] : registers.seed1[s];
    new_seed = $urandom();

    // with round 1 and 3 the update completes the slice's only record
    if (round % 2 == 1) begin
      waiting[0].push_back(make_request(0, REF_OP_UPDATE, key, job, random_lanes()));
      waiting[0].push_back(make_request(0, REF_OP_UPDATE, key, job, random_lanes()));
      wait_quiet();
    end
    update = make_request(0, REF_OP_UPDATE, key, job, random_lanes());
    write = make_config(1, 1, s, offset, new_seed);
    waiting[0].push_back(update);
    wait_cycles(gap);
    waiting[1].push_back(write);
    wait_done(write);
    wait_quiet();
    // an update accepted before the write is finished first, so the slice's state after it decides
    if (update.accept_cycle < write.accept_cycle
        && write.result_status != (board.records_of(s) == 0 ? REF_CONFIG_DONE : REF_REJECTED)) begin
      fail($sformatf("seed write answered %s after an update accepted %0d cycles before it, with %0d records left",
                     status_name(write.result_status), write.accept_cycle - update.accept_cycle,
                     board.records_of(s)));
    end
    if (write.result_status == REF_CONFIG_DONE) begin
      if (write.result_lanes[31:0] != new_seed) begin
        fail($sformatf("seed write answered %h, written %h", write.result_lanes[31:0], new_seed));
      end
      if (offset == REF_REG_SEED0) begin
        registers.seed0[s] = new_seed;
      end else begin
        registers.seed1[s] = new_seed;
      end
      board.set_seeds(s, registers.seed0[s], registers.seed1[s]);
    end else if (write.result_status != REF_REJECTED) begin
      fail($sformatf("seed write answered %s", status_name(write.result_status)));
    end
    config_model(2, 0, s, offset, 0);

    // the rest of the key's updates find it
    if (round % 2 == 0) begin
      for (int i = 1; i < registers.fanin_of(job); i++) begin
        waiting[i % PIPES].push_back(make_request(i % PIPES, REF_OP_UPDATE, key, job, random_lanes()));
      end
      wait_quiet();
    end
    config_model(3, 0, s, REF_REG_RECORDS, 0);
  endtask

  // One update on pipe 0 and a SELECT_SEED write on pipe 1 a gap later, with every slice empty
  // before. The update is accepted first, so it is finished before the write is decided: a new
  // key leaves a record and the write is REJECTED, the last update of a key empties the block and
  // the write is applied. Either way the key's updates must all meet in one slice.
  task automatic select_seed_in_flight(int s, int gap, bit completes);
    bit [47:0] key;
    request_c update;
    request_c write;
    bit [31:0] new_seed;
    bit [2:0] want;
    fill_slice_keys(8'h44, s, 1);
    key = fresh_key(8'h44, s);
    new_seed = $urandom();
    if (completes) begin
      waiting[0].push_back(make_request(0, REF_OP_UPDATE, key, 8'h44, random_lanes()));
      waiting[0].push_back(make_request(0, REF_OP_UPDATE, key, 8'h44, random_lanes()));
      wait_quiet();
    end
    update = make_request(0, REF_OP_UPDATE, key, 8'h44, random_lanes());
    write = make_config(1, 1, 8, REF_REG_SELECT_SEED, new_seed);
    waiting[0].push_back(update);
    wait_cycles(gap);
    waiting[1].push_back(write);
    wait_done(write);
    wait_quiet();
    want = every_slice_empty() ? REF_CONFIG_DONE : REF_REJECTED;
    if (update.accept_cycle >= write.accept_cycle) begin
      fail($sformatf("SELECT_SEED round: the update was accepted %0d cycles after the write",
                     update.accept_cycle - write.accept_cycle));
    end else if (write.result_status != want) begin
      fail($sformatf("SELECT_SEED write %0d cycles behind an update answered %s, expected %s with %0d records held",
                     write.accept_cycle - update.accept_cycle, status_name(write.result_status),
                     status_name(want), board.records_of(update.slice)));
    end
    if (write.result_status == REF_CONFIG_DONE) begin
      if (write.result_lanes[31:0] != new_seed) begin
        fail($sformatf("SELECT_SEED write answered %h, written %h", write.result_lanes[31:0], new_seed));
      end
      registers.select_seed = new_seed;
    end
    config_model(2, 0, 8, REF_REG_SELECT_SEED, 0);

    // the key's other updates, sent under the seed now held, find its record
    if (!completes) begin
      waiting[2].push_back(make_request(2, REF_OP_UPDATE, key, 8'h44, random_lanes()));
      waiting[3].push_back(make_request(3, REF_OP_UPDATE, key, 8'h44, random_lanes()));
      wait_quiet();
    end
    for (int t = 0; t < SLICES; t++) begin
      config_model(t % PIPES, 0, t, REF_REG_RECORDS, 0);
    end
  endtask

  // Fan-in 1 updates, each a COMPLETE that changes nothing, spread evenly over the slices until
  // every slice has counted more than 2^13 of them
  task automatic counters_carry();
    longint completes_before;
    completes_before = complete_results;
    for (int t = 0; t < SLICES; t++) begin
      fill_slice_keys(8'h33, t, 1);
      carry_keys[t] = fresh_key(8'h33, t);
    end
    for (int p = 0; p < PIPES; p++) begin
      carry_left[p] = CARRY_UPDATES * SLICES / PIPES;
    end
    generator = GEN_CARRY;
    wait (carry_left[0] == 0 && carry_left[1] == 0 && carry_left[2] == 0 && carry_left[3] == 0);
    stop_traffic();
    for (int t = 0; t < SLICES; t++) begin
      if (board.completes[t] < 64'd8192) begin
        fail($sformatf("slice %0d: only %0d COMPLETE results sent to it", t, int'(board.completes[t])));
      end
    end

    // these keys are no plans, so the plan generator must not count them as finished
    plans_started += complete_results - completes_before;
    check_counters();
  endtask

  // Every live record updated until COMPLETE, so that every slice is empty
  task automatic finish_records();
    kva_ref_chain list [$];
    kva_ref_chain chain;
    int n;
    int fanin;
    int more;
    generator = GEN_NONE;
    wait_quiet();
    plans.delete();
    plans_started = complete_results;
    n = 0;
    for (int t = 0; t < SLICES; t++) begin
      board.live_chains(t, list);
      for (int i = 0; i < list.size(); i++) begin
        chain = list[i];
        fanin = registers.fanin_of(chain.id[55:48]);

        // A count already at a lowered fan-in completes on the next update. A record whose job is
        // disabled gets nothing and is reported as left below.
        more = fanin - chain.count;
        if (more < 1) begin
          more = 1;
        end
        if (fanin == 0) begin
          more = 0;
        end
        for (int c = 0; c < more; c++) begin
          waiting[n % PIPES].push_back(make_request(n % PIPES, REF_OP_UPDATE, chain.id[47:0], chain.id[55:48],
                                                    random_lanes()));
          n++;
        end
      end
    end
    wait_quiet();
    for (int t = 0; t < SLICES; t++) begin
      if (board.records_of(t) != 0) begin
        fail($sformatf("slice %0d: %0d records left after finishing every record", t, board.records_of(t)));
      end
    end
  endtask

  // The batch sent together, each request answered with the given status and count. An OVERFLOW
  // answer is not sent again, so that it shows at once.
  task automatic send_expect(bit [2:0] status, int count, string what);
    request_c request;
    for (int i = 0; i < batch.size(); i++) begin
      batch[i].resend = 0;
      waiting[batch[i].pipe].push_back(batch[i]);
    end
    wait_quiet();
    for (int i = 0; i < batch.size(); i++) begin
      request = batch[i];
      if (request.done && (request.result_status != status || request.result_count != 7'(count))) begin
        fail($sformatf("%s: key %h slice %0d answered %s count %0d, expected %s count %0d", what, request.key,
                       request.slice, status_name(request.result_status), request.result_count,
                       status_name(status), count));
      end
    end
    batch.delete();
  endtask

  // Slot numbers of a key, as slice * 1024 + slot
  function automatic void slots_of(bit [47:0] key, bit [7:0] job, output int slice, output int slot0,
                                   output int slot1);
    slice = select_slice(key, job, registers.select_seed);
    slot0 = slice * 1024 + way0_slot(key, job, registers.seed0[slice]);
    slot1 = slice * 1024 + way1_slot(key, job, registers.seed1[slice]);
  endfunction

  task automatic expect_register(int target, bit [7:0] offset, bit [31:0] value, string what);
    config_expect(target % PIPES, 0, target, offset, 0, REF_CONFIG_DONE, value,
                  $sformatf("slice %0d %s", target, what));
  endtask

  // KICK LIMIT 0 AND THE STASH
  // Every slice gets 128 records in way-0 slots of their own, then 128 whose way-0 slot is one of
  // those and whose way-1 slots differ, so each record lands in a known slot in any order. New keys
  // whose two candidates are both held then go to the stash, since kick limit 0 evicts nothing.
  task automatic test_stash();
    bit [31:0] value;
    bit [2:0] status;
    bit [47:0] key;
    int s;
    int slot0;
    int slot1;
    int found;
    held.delete();
    batch.delete();
    for (int t = 0; t < SLICES; t++) begin
      stash_keys[t].delete();
      config_model(t % PIPES, 1, t, REF_REG_KICK_LIMIT, 32'd0);
      config_access(t % PIPES, 0, t, REF_REG_SPILLS, 0, status, spills_before[t]);
      config_access(t % PIPES, 0, t, REF_REG_KICKS, 0, status, kicks_before[t]);
      placed[t] = 0;
      freed_slot[t] = -1;
      has_overflow[t] = 0;
    end

    // way-0 slots of their own
    found = 0;
    while (found < SLICES * FILL) begin
      key = fresh_key(8'h11, -1);
      slots_of(key, 8'h11, s, slot0, slot1);
      if (placed[s] < FILL && !held.exists(slot0)) begin
        held[slot0] = key;
        batch.push_back(make_request(found % PIPES, REF_OP_UPDATE, key, 8'h11, random_lanes()));
        placed[s]++;
        found++;
      end
    end
    send_expect(REF_ACCUMULATED, 1, "record for a free way-0 slot");

    // way-1 slots behind held way-0 slots
        found = 0;
    for (int t = 0; t < SLICES; t++) begin
      placed[t] = 0;
    end
    while (found < SLICES * FILL) begin
      key = fresh_key(8'h11, -1);
      slots_of(key, 8'h11, s, slot0, slot1);
      if (placed[s] < FILL && held.exists(slot0) && !held.exists(slot1)) begin
        held[slot1] = key;
        batch.push_back(make_request(found % PIPES, REF_OP_UPDATE, key, 8'h11, random_lanes()));
        placed[s]++;
        found++;
      end
    end
    send_expect(REF_ACCUMULATED, 1, "record for a free way-1 slot behind a held way-0 slot");

    // Nine keys a slice with both candidates held. The eighth is the youngest stash record, and its
    // way-0 resident is the one that completes later; no other key has that slot.
    found = 0;
    while (found < SLICES * (STASH_ENTRIES + 1)) begin
      key = fresh_key(8'h11, -1);
      slots_of(key, 8'h11, s, slot0, slot1);
      if (!held.exists(slot0) || !held.exists(slot1)) begin
        continue;
      end
      if (freed_slot[s] < 0) begin
        freed_slot[s] = slot0;
        freed_key[s] = held[slot0];
        stash_keys[s].push_back(key);
        found++;
      end else if (slot0 != freed_slot[s] && stash_keys[s].size() < STASH_ENTRIES) begin
        stash_keys[s].push_front(key);
        found++;
      end else if (slot0 != freed_slot[s] && !has_overflow[s]) begin
        overflow_key[s] = key;
        has_overflow[s] = 1;
        found++;
      end
    end

    // eight spills in order from one pipe a slice fill every stash
        for (int t = 0; t < SLICES; t++) begin
      foreach (stash_keys[t][i]) begin
        batch.push_back(make_request(t % PIPES, REF_OP_UPDATE, stash_keys[t][i], 8'h11, random_lanes()));
      end
    end
    send_expect(REF_ACCUMULATED, 1, "kick limit 0, both candidates held: new record into the stash");
    for (int t = 0; t < SLICES; t++) begin
      expect_register(t, REF_REG_STASH_USED, STASH_ENTRIES, "STASH_USED after eight spills");
      expect_register(t, REF_REG_SPILLS, spills_before[t] + STASH_ENTRIES, "SPILLS after eight spills");
      expect_register(t, REF_REG_KICKS, kicks_before[t], "KICKS at kick limit 0");
    end

    // a ninth key finds the stash full
        for (int t = 0; t < SLICES; t++) begin
      overflows[t] = make_request((t + 1) % PIPES, REF_OP_UPDATE, overflow_key[t], 8'h11, random_lanes());
      batch.push_back(overflows[t]);
    end
    send_expect(REF_OVERFLOW, 0, "kick limit 0, stash full");

    // The way-0 resident completes. The drain tries the older stash records, which cannot move, and
    // then moves the youngest into the freed slot.
        for (int t = 0; t < SLICES; t++) begin
      for (int n = 2; n <= 8; n++) begin
        waiting[n % PIPES].push_back(make_request(n % PIPES, REF_OP_UPDATE, freed_key[t], 8'h11, random_lanes()));
      end
    end
    wait_quiet();
    wait_cycles(400);
    for (int t = 0; t < SLICES; t++) begin
      expect_register(t, REF_REG_STASH_USED, STASH_ENTRIES - 1, "STASH_USED once a stash record could move");
    end

    // the resend now has a stash entry, and every stash record is found
        for (int t = 0; t < SLICES; t++) begin
      batch.push_back(make_request((t + 2) % PIPES, REF_OP_UPDATE, overflow_key[t], 8'h11,
                                      overflows[t].lanes));
    end
    send_expect(REF_ACCUMULATED, 1, "resend after OVERFLOW, into the stash");
        for (int t = 0; t < SLICES; t++) begin
      expect_register(t, REF_REG_STASH_USED, STASH_ENTRIES, "STASH_USED after the resend");
      foreach (stash_keys[t][i]) begin
        batch.push_back(make_request(i % PIPES, REF_OP_UPDATE, stash_keys[t][i], 8'h11, random_lanes()));
      end
    end
    send_expect(REF_ACCUMULATED, 2, "second update of a stash record");

    // The records left in the stash cannot move, since both their candidates stay held. Updates up
    // to their fan-in complete them there, which frees every entry.
    for (int t = 0; t < SLICES; t++) begin
      for (int i = 0; i < STASH_ENTRIES - 1; i++) begin
        for (int n = 3; n <= 8; n++) begin
          waiting[n % PIPES].push_back(make_request(n % PIPES, REF_OP_UPDATE, stash_keys[t][i], 8'h11,
                                                    random_lanes()));
        end
      end
      for (int n = 2; n <= 8; n++) begin
        waiting[n % PIPES].push_back(make_request(n % PIPES, REF_OP_UPDATE, overflow_key[t], 8'h11,
                                                  random_lanes()));
      end
    end
    wait_quiet();
    for (int t = 0; t < SLICES; t++) begin
      expect_register(t, REF_REG_STASH_USED, 0, "STASH_USED once every stash record completed");
    end
  endtask

  // Neither candidate of a key is one of two given slots
  function automatic bit apart_from(int slot0, int slot1, int first, int second);
    return slot0 != first && slot0 != second && slot1 != first && slot1 != second;
  endfunction

  // STASH DRAIN ORDER
  // Two records spilled one after the other share a candidate slot that frees in the same burst of
  // requests, so neither has been tried before it is free, and the older one must move into it.
  // Which one moved shows once the younger one's other candidate frees: only the younger one can
  // use it, so the stash shrinks again only if the younger one is still there. The slice fills its
  // lowest free entry, so the older record goes to entry 7 and the younger to entry 1, freed by a
  // completion between the two spills.
  task automatic stash_drain_order();
    bit [47:0] pool [SLICES][$];
    bit [47:0] older_key [SLICES];
    bit [47:0] younger_key [SLICES];
    bit [47:0] shared_resident [SLICES];
    bit [47:0] second_resident [SLICES];
    int shared_slot [SLICES];
    int second_slot [SLICES];
    bit paired [SLICES];
    bit [47:0] stay_keys [SLICES][$];
    request_c spills [$];
    request_c request;
    bit [47:0] key;
    int pairs;
    int ready;
    int s;
    int slot0;
    int slot1;
    int other;
    int other0;
    int other1;
    int partner;

    // kick limit still 0
    for (int t = 0; t < SLICES; t++) begin
      paired[t] = 0;
      config_model(t % PIPES, 0, t, REF_REG_KICK_LIMIT, 0);
    end

    // Keys of job 0x44 whose candidates are both held by filling records. The slot that the stash
    // case freed holds a stash key now, not the filling record that held lists, so it is left out.
    pairs = 0;
    while (pairs < SLICES) begin
      key = fresh_key(8'h44, -1);
      slots_of(key, 8'h44, s, slot0, slot1);
      if (!held.exists(slot0) || !held.exists(slot1) || slot0 == freed_slot[s]
          || slot1 == freed_slot[s]) begin
        continue;
      end
      partner = -1;
      if (!paired[s]) begin
        foreach (pool[s][i]) begin
          slots_of(pool[s][i], 8'h44, other, other0, other1);
          if (partner < 0 && slot0 == other0 && slot1 != other1) begin
            partner = i;
            shared_slot[s] = slot0;
            second_slot[s] = slot1;
          end else if (partner < 0 && slot1 == other1 && slot0 != other0) begin
            partner = i;
            shared_slot[s] = slot1;
            second_slot[s] = slot0;
          end
        end
      end
      if (partner >= 0) begin
        older_key[s] = pool[s][partner];
        younger_key[s] = key;
        pool[s].delete(partner);
        paired[s] = 1;
        pairs++;
      end else begin
        pool[s].push_back(key);
      end
    end

    // Seven records that never move: entries 0 to 6, entry 1 completed later
    ready = 0;
    for (int t = 0; t < SLICES; t++) begin
      foreach (pool[t][i]) begin
        slots_of(pool[t][i], 8'h44, s, slot0, slot1);
        if (stay_keys[t].size() < STASH_ENTRIES - 1
            && apart_from(slot0, slot1, shared_slot[t], second_slot[t])) begin
          stay_keys[t].push_back(pool[t][i]);
        end
      end
      if (stay_keys[t].size() == STASH_ENTRIES - 1) begin
        ready++;
      end
    end
    while (ready < SLICES) begin
      key = fresh_key(8'h44, -1);
      slots_of(key, 8'h44, s, slot0, slot1);
      if (held.exists(slot0) && held.exists(slot1) && slot0 != freed_slot[s] && slot1 != freed_slot[s]
          && apart_from(slot0, slot1, shared_slot[s], second_slot[s])
          && stay_keys[s].size() < STASH_ENTRIES - 1) begin
        stay_keys[s].push_back(key);
        if (stay_keys[s].size() == STASH_ENTRIES - 1) begin
          ready++;
        end
      end
    end
    for (int t = 0; t < SLICES; t++) begin
      shared_resident[t] = held[shared_slot[t]];
      second_resident[t] = held[second_slot[t]];
      if (!board.is_live(shared_resident[t], 8'h11) || !board.is_live(second_resident[t], 8'h11)) begin
        fail($sformatf("slice %0d: the residents of slots %0d and %0d are not live", t, shared_slot[t] % 1024,
                       second_slot[t] % 1024));
      end
    end

    // seven spills in order from one pipe a slice
    for (int t = 0; t < SLICES; t++) begin
      foreach (stay_keys[t][i]) begin
        batch.push_back(make_request(t % PIPES, REF_OP_UPDATE, stay_keys[t][i], 8'h44, random_lanes()));
      end
    end
    send_expect(REF_ACCUMULATED, 1, "kick limit 0, both candidates held: new record into the stash");
    for (int t = 0; t < SLICES; t++) begin
      expect_register(t, REF_REG_STASH_USED, STASH_ENTRIES - 1, "STASH_USED after seven spills");
    end

    // the record of entry 1 and the shared slot's resident one update short of COMPLETE
    for (int t = 0; t < SLICES; t++) begin
      waiting[t % PIPES].push_back(make_request(t % PIPES, REF_OP_UPDATE, stay_keys[t][1], 8'h44,
                                                random_lanes()));
      for (int n = board.live_count(shared_resident[t], 8'h11) + 1; n < registers.fanin_of(8'h11);
           n++) begin
        waiting[n % PIPES].push_back(make_request(n % PIPES, REF_OP_UPDATE, shared_resident[t], 8'h11,
                                                  random_lanes()));
      end
    end
    wait_quiet();
    wait_cycles(100);

    // One burst a slice, in consecutive cycles from an idle pipe: the older spill into entry 7, the
    // completion that frees entry 1, the younger spill into entry 1 and the completion that frees
    // the shared slot. Slices 0 to 3 go first, then 4 to 7.
    for (int first = 0; first < SLICES; first += PIPES) begin
      for (int t = first; t < first + PIPES; t++) begin
        request = make_request(t % PIPES, REF_OP_UPDATE, older_key[t], 8'h44, random_lanes());
        request.resend = 0;
        spills.push_back(request);
        waiting[t % PIPES].push_back(request);
        waiting[t % PIPES].push_back(make_request(t % PIPES, REF_OP_UPDATE, stay_keys[t][1], 8'h44,
                                                  random_lanes()));
        request = make_request(t % PIPES, REF_OP_UPDATE, younger_key[t], 8'h44, random_lanes());
        request.resend = 0;
        spills.push_back(request);
        waiting[t % PIPES].push_back(request);
        waiting[t % PIPES].push_back(make_request(t % PIPES, REF_OP_UPDATE, shared_resident[t], 8'h11,
                                                  random_lanes()));
      end
      wait_quiet();
    end
    foreach (spills[i]) begin
      if (spills[i].result_status != REF_ACCUMULATED || spills[i].result_count != 7'd1) begin
        fail($sformatf("drain order: spill of key %h slice %0d answered %s count %0d, expected ACCUMULATED 1",
                       spills[i].key, spills[i].slice, status_name(spills[i].result_status),
                       spills[i].result_count));
      end
    end
    wait_cycles(400);
    for (int t = 0; t < SLICES; t++) begin
      expect_register(t, REF_REG_STASH_USED, STASH_ENTRIES - 1,
                      "STASH_USED once one of two records moved into the shared slot");
    end

    // The younger record's other candidate frees. It is still in the stash only if the older one
    // took the shared slot.
    for (int t = 0; t < SLICES; t++) begin
      for (int n = board.live_count(second_resident[t], 8'h11); n < registers.fanin_of(8'h11); n++) begin
        waiting[n % PIPES].push_back(make_request(n % PIPES, REF_OP_UPDATE, second_resident[t], 8'h11,
                                                  random_lanes()));
      end
    end
    wait_quiet();
    wait_cycles(400);
    for (int t = 0; t < SLICES; t++) begin
      expect_register(t, REF_REG_STASH_USED, STASH_ENTRIES - 2,
                      "STASH_USED once the younger record's other slot freed, so the older took the shared one");
    end

    // every record of the case completes where it stands
    for (int t = 0; t < SLICES; t++) begin
      for (int n = 2; n <= 3; n++) begin
        waiting[n % PIPES].push_back(make_request(n % PIPES, REF_OP_UPDATE, older_key[t], 8'h44,
                                                  random_lanes()));
        waiting[(n + 1) % PIPES].push_back(make_request((n + 1) % PIPES, REF_OP_UPDATE, younger_key[t],
                                                        8'h44, random_lanes()));
        foreach (stay_keys[t][i]) begin
          if (i != 1) begin
            waiting[i % PIPES].push_back(make_request(i % PIPES, REF_OP_UPDATE, stay_keys[t][i], 8'h44,
                                                      random_lanes()));
          end
        end
      end
    end
    wait_quiet();
    for (int t = 0; t < SLICES; t++) begin
      expect_register(t, REF_REG_STASH_USED, 0, "STASH_USED once every record of the case completed");
    end
  endtask

  // Random and long stalls on every result stream
  task automatic test_backpressure();
    setup_mix_jobs();
    ready_policy = 1;
    start_mix(20);
    wait_cycles(2500);
    ready_policy = 2;
    wait_cycles(3500);
    plan_jobs = '{8'h11, 8'h22};
    generator = GEN_PLAN;
    plan_target = 400;
    wait_cycles(2500);
    stop_traffic();
    ready_policy = 0;
    check_counters();

    // one result stream held for a long time while the others run
    long_stall_one_pipe();
  endtask

  // MBIST started in mid-traffic, a run behind a long result stall, an abort and a rerun after rst_n
  task automatic test_mbist();
    bit done;
    bit [63:0] fails;
    setup_mix_jobs();
    ready_policy = 1;
    start_mix(20);
    wait_cycles(300);
    mbist_run("in mid-traffic");
    wait_cycles(400);

    // a long stall on one result stream holds the entry
    ready_policy = 0;
    force_stall(2);
    mbist_run("behind a result stall");
    wait_cycles(400);

    // a new entry clears done and the fail flags ahead of its drain, and run = 0 in the drain
    // abandons it
    mbist_clear_at_entry();

    // trst_n while the engines run: an abort, done stays 0, traffic goes on
    set_mode(MODE_MBIST);
    set_run(1'b1);
    wait_mbist_entry();
    wait_cycles(800);
    mbist_hold = 1'b0;
    tap_reset();
    read_idcode("first access after trst_n");
    wait_pipes_ready(4000);
    read_status(done, fails);
    if (done) begin
      fail("MBIST_STATUS done after an aborted run");
    end
    wait_cycles(600);

    // rst_n during a run: the request is still loaded, so the test runs again without the pipes
    set_mode(MODE_MBIST);
    set_run(1'b1);
    wait_mbist_entry();
    wait_cycles(500);
    generator = GEN_NONE;
    core_reset();
    mbist_hold = 1'b1;
    wait_mbist_done(8, done, fails);
    if (!done || fails != expected_fails) begin
      fail($sformatf("MBIST after rst_n: done %0d fail flags %h, expected %h", done, fails, expected_fails));
    end
    mbist_hold = 1'b0;
    set_run(1'b0);
    wait_pipes_ready(4000);
    set_mode(MODE_FUNCTIONAL);

    // rst_n clears done
    core_reset();
    wait_pipes_ready(4000);
    read_status(done, fails);
    if (done || fails != 0) begin
      fail($sformatf("MBIST_STATUS done %0d fail flags %h after rst_n", done, fails));
    end
    setup_jobs();
    start_mix(20);
    wait_cycles(1500);
    stop_traffic();
    check_counters();

    // requests through an exit, and entries with an update in the hold's first cycle (review cases
    // C2 and C4)
    mbist_exit_with_requests();
    mbist_entry_under_load();
    mbist_entry_single_rounds();
    check_counters();

    // results held in the top's queues through a test
    mbist_results_held();

    // results held through a test and a SELECT_SEED write after it
    mbist_select_seed_held();

    // MBIST_STATUS captured while rst_n clears done (review case S4)
    stop_traffic();
    test_status_reset();
  endtask

  // Done and the fail flags of the last test are cleared as soon as the sequencer takes a new
  // request, ahead of the drain, so the first MBIST_STATUS capture after run = 1 reads done 0. Pipe
  // 2's results are held and its updates flood one slice, so at the capture more of its results are
  // owed than the result path beyond the slice's pipeline holds: the slice is not idle and the
  // drain cannot have ended. run = 0 then abandons the entry before bist_en rises, so the pipes
  // reopen without a clearing sweep, the records are kept and done stays 0.
  task automatic mbist_clear_at_entry();
    request_c updates [$];
    bit done;
    bit [63:0] fails;
    longint owed_at_capture;
    longint owed_at_update;
    stop_traffic();
    ready_policy = 0;
    read_status(done, fails);
    if (!done || fails != expected_fails) begin
      fail($sformatf("before a new entry: MBIST done %0d fail flags %h, expected the last test's %h", done, fails,
                     expected_fails));
    end

    // pipe 2 floods slice 5 with its results held
    ready_hold[2] = 1'b1;
    for (int i = 0; i < 2 * RESULT_PATH; i++) begin
      updates.push_back(make_request(2, REF_OP_UPDATE, key_in_slice(8'h44, 5, registers.select_seed), 8'h44,
                                     random_lanes()));
      waiting[2].push_back(updates[i]);
    end
    wait_cycles(200);

    // entry and the first capture after it
    set_mode(MODE_MBIST);
    set_run(1'b1);
    owed_at_capture = 0;
    fork
      read_status(done, fails);
      begin
        @(tap.data_captured);
        owed_at_capture = pipe_accepts[2] - pipe_results[2];
      end
    join
    if (owed_at_capture <= RESULT_PATH) begin
      fail($sformatf("entry: only %0d results of pipe 2 owed at the capture, so the drain may have ended",
                     owed_at_capture));
    end
    if (done || fails != 0) begin
      fail($sformatf("entry: MBIST_STATUS done %0d fail flags %h in the drain, %0d results owed; the entry clears both",
                     done, fails, owed_at_capture));
    end

    // run = 0 in the drain
    owed_at_update = 0;
    fork
      set_run(1'b0);
      begin
        @(tap.updated);
        owed_at_update = pipe_accepts[2] - pipe_results[2];
      end
    join
    if (owed_at_update <= RESULT_PATH) begin
      fail($sformatf("entry: only %0d results of pipe 2 owed when run = 0 was updated, so the drain may have ended",
                     owed_at_update));
    end
    $display("entry abandoned in its drain: %0d and %0d results of pipe 2 owed at the capture and at run = 0",
             owed_at_capture, owed_at_update);
    wait_cycles(100);
    ready_hold[2] = 1'b0;
    wait_quiet();
    wait_pipes_ready(4000);
    read_status(done, fails);
    if (done || fails != 0) begin
      fail($sformatf("after an entry abandoned in its drain: MBIST_STATUS done %0d fail flags %h", done, fails));
    end

    // the flood's records and those before it are still held
    check_counters();
    set_mode(MODE_FUNCTIONAL);
  endtask

  // Updates of one new key of job 0x11 on one pipe, checked by mbist_results_held itself
  task automatic send_held(int pipe, int slice, int count, ref request_c updates [$]);
    bit [47:0] key;
    request_c update;
    key = key_in_slice(8'h11, slice, registers.select_seed);
    for (int i = 0; i < count; i++) begin
      update = make_request(pipe, REF_OP_UPDATE, key, 8'h11, random_lanes());
      update.apart = 1;
      update.resend = 0;
      updates.push_back(update);
      waiting[pipe].push_back(update);
    end
    board.updates[slice] += count;
  endtask

  // Results of one new record from one pipe: ACCUMULATED with counts 1, 2, ... and the running sums
  function automatic void check_held(request_c updates [$], string what);
    lanes_t sums;
    sums = '0;
    foreach (updates[i]) begin
      sums = (i == 0) ? updates[i].lanes : add_lanes(sums, updates[i].lanes);
      if (!updates[i].done) begin
        fail($sformatf("%s: update %0d of key %h has no result", what, i, updates[i].key));
      end else if (updates[i].result_status != REF_ACCUMULATED || updates[i].result_count != 7'(i + 1)
                   || updates[i].result_lanes !== sums) begin
        fail($sformatf("%s: update %0d of key %h answered %s count %0d lanes %h, expected ACCUMULATED count %0d lanes %h",
                       what, i, updates[i].key, status_name(updates[i].result_status), updates[i].result_count,
                       updates[i].result_lanes, i + 1, sums));
      end
    end
  endfunction

  // Results held in the top's queues through a memory test. Pipe 2 owes 7 results from slices 5
  // and 2, and pipe 1 owes 5 from slice 6, all with res_ready low. The top's output queues (4 a
  // pipe) and capture queues (3 a slice) take them all, so every slice goes idle and the drain
  // ends with them still owed. done then reads 1 less than a whole run after pipe 2's release,
  // so the test had started before it. Pipe 2 is released during the test and pipe 1 after the
  // exit, when a new update of its key is queued behind the held results. Every held result comes
  // out unchanged and in request order, and the new update starts a new record.
  task automatic mbist_results_held();
    request_c early [$];
    request_c late [$];
    request_c after;
    bit [127:0] out;
    bit done;
    longint update_cycle;
    longint hold_cycle;
    longint release_cycle;
    longint out_cycle;
    longint done_cycle;
    longint exit_cycle;
    int waited;
    stop_traffic();
    ready_policy = 0;
    if (registers.fanin_of(8'h11) <= 5) begin
      fail("results held through MBIST: job 0x11 needs a fan-in above 5");
    end

    // results owed on pipes 2 and 1
    ready_hold[1] = 1'b1;
    ready_hold[2] = 1'b1;
    send_held(2, 5, 4, early);
    send_held(2, 2, 3, early);
    send_held(1, 6, 5, late);
    wait_cycles(150);
    if (sending() || outstanding != 12 || res_valid[2:1] !== 2'b11) begin
      fail($sformatf("results held through MBIST: %0d results owed and res_valid %b before the entry, expected 12 and 2 pipes offering",
                     outstanding, res_valid));
    end

    // entry with the results owed
    set_mode(MODE_MBIST);
    tap_ir(IR_MBIST_CTRL);
    update_cycle = -1;
    fork
      write_run(1'b1);
      begin
        @(tap.updated);
        @(negedge tck);
        update_cycle = cycle;
      end
    join
    while (pipe_ready !== 4'h0 && cycle < update_cycle + 200) begin
      @(posedge clk);
    end
    hold_cycle = cycle;
    mbist_hold = 1'b1;

    // pipe 2 released during the test
    while (cycle < update_cycle + 1000) begin
      @(posedge clk);
    end
    if (outstanding != 12) begin
      fail($sformatf("results held through MBIST: %0d results owed before the release, expected 12", outstanding));
    end
    ready_hold[2] = 1'b0;
    release_cycle = cycle;
    waited = 0;
    while (early[early.size() - 1].done == 0 && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    out_cycle = cycle;
    check_held(early[0:3], "pipe 2 released during the test");
    check_held(early[4:6], "pipe 2 released during the test");

    // done captured less than a whole run after the release
    tap_ir(IR_MBIST_STATUS);
    done = 1'b0;
    done_cycle = -1;
    while (!done && cycle < update_cycle + 6000) begin
      fork
        tap_dr(1, 0, out);
        begin
          @(tap.data_captured);
          done_cycle = cycle;
        end
      join
      done = out[0];
    end
    if (!done) begin
      fail("results held through MBIST: done not read 1");
    end else if (done_cycle - RUN_LEAST >= release_cycle) begin
      fail($sformatf("results held through MBIST: done captured %0d cycles after pipe 2's release, so bist_en may have waited for its results",
                     done_cycle - release_cycle));
    end
    if (res_valid[1] !== 1'b1) begin
      fail("results held through MBIST: pipe 1 offers no result with 5 owed");
    end
    $display("results held through MBIST: counted from the update of run = 1, the pipes were held after %0d cycles, pipe 2 was released after %0d with 12 results owed and its 7 were out %0d cycles later, done was captured after %0d, so bist_en rose within %0d",
             hold_cycle - update_cycle, release_cycle - update_cycle, out_cycle - release_cycle,
             done_cycle - update_cycle, done_cycle - RUN_LEAST - update_cycle);

    // exit with pipe 1 still held, then a new update of its key behind the held results
    lose_records();
    mbist_exit_held(exit_cycle);
    wait_pipes_ready(4000);
    after = make_request(1, REF_OP_UPDATE, late[0].key, 8'h11, random_lanes());
    after.resend = 0;
    waiting[1].push_back(after);
    wait_cycles(60);
    if (!after.accepted || after.done || late[0].done) begin
      fail($sformatf("results held through MBIST: after the exit the new update is accepted %0d and answered %0d, the first held result out %0d",
                     after.accepted, after.done, late[0].done));
    end
    ready_hold[1] = 1'b0;
    wait_quiet(200);
    check_held(late, "pipe 1 released after the exit");
    if (after.result_status != REF_ACCUMULATED || after.result_count != 1 || after.result_lanes !== after.lanes) begin
      fail($sformatf("results held through MBIST: the update after the exit answered %s count %0d, expected a new record",
                     status_name(after.result_status), after.result_count));
    end
    set_mode(MODE_FUNCTIONAL);
    check_counters();
  endtask

  // A stall of one result stream long enough to hold an MBIST entry
  task automatic force_stall(int pipe);
    ready_policy = 2;
    stall_left[pipe] = 3000;
    for (int p = 0; p < PIPES; p++) begin
      if (p != pipe) begin
        stall_left[p] = 0;
      end
    end
  endtask

  // TAP instructions and the scan mode
  task automatic test_tap();
    bit [127:0] out;
    bit [127:0] pattern;
    bit [2:0] status;
    bit [31:0] value;

    // IDCODE after trst_n, BYPASS and unused codes
    read_idcode("after power-up");
    tap_ir(IR_BYPASS);
    pattern = {$urandom(), $urandom(), $urandom(), $urandom()};
    tap_dr(40, pattern, out);
    if (out[0] != 1'b0 || out[39:1] != pattern[38:0]) begin
      fail($sformatf("BYPASS shifted %h for %h", out[39:0], pattern[39:0]));
    end
    for (int code = 5; code < 15; code++) begin
      tap_ir(4'(code));
      tap_dr(8, 8'hA5, out);
      if (out[7:0] != 8'h4A) begin
        fail($sformatf("instruction %h does not act as BYPASS: %h", code, out[7:0]));
      end
    end
    tap_ir(IR_IDCODE);
    read_idcode("IDCODE selected again");
    tap.reset_by_tms();
    read_idcode("after Test-Logic-Reset by TMS");

    // Pause-IR and Pause-DR in mid-shift and after the last bit, and updates without a shift
    test_tap_pauses();

    // MODE 3 is functional and MBIST_CTRL alone requests nothing
    set_mode(2'd3);
    set_run(1'b1);
    setup_mix_jobs();
    start_mix(16);
    wait_cycles(800);
    set_run(1'b0);
    set_mode(MODE_FUNCTIONAL);
    stop_traffic();

    // scan mode: the core runs on scan_clk and rst_n is held inactive
    test_scan_mode();

    // trst_n in scan mode returns the core to clk; rst_n comes before functional use
    set_mode(MODE_SCAN);
    scan_mode = 1'b1;
    manual_ports = 1'b1;
    wait_cycles(50);
    tap_reset();
    scan_mode = 1'b0;
    manual_ports = 1'b0;
    core_reset();
    wait_pipes_ready(4000);
    setup_jobs();
    setup_mix_jobs();
    start_mix(16);
    wait_cycles(1500);
    stop_traffic();
    check_counters();

    // Test-Logic-Reset through tms in a memory test and in scan mode
    tms_reset_in_modes();
  endtask

  // Test-Logic-Reset reached through tms selects IDCODE and returns MODE and run to 0, as trst_n
  // does. A running memory test is cut short and takes its exit, with done left 0. Scan mode ends,
  // so rst_n acts again and the core runs on clk.
  task automatic tms_reset_in_modes();
    bit done;
    bit [63:0] fails;

    // memory test running, BYPASS selected
    setup_mix_jobs();
    start_mix(16);
    wait_cycles(300);
    set_mode(MODE_MBIST);
    set_run(1'b1);
    wait_mbist_entry();
    tap_ir(IR_BYPASS);
    mbist_hold = 1'b0;
    tap.reset_by_tms();
    tap_mode_loaded = MODE_FUNCTIONAL;
    tap_run_loaded = 1'b0;
    read_idcode("after Test-Logic-Reset by tms in a memory test");
    wait_pipes_ready(4000);
    read_status(done, fails);
    if (done || fails != 0) begin
      fail($sformatf("MBIST_STATUS done %0d fail flags %h after a test cut short by Test-Logic-Reset", done, fails));
    end
    set_mode(MODE_FUNCTIONAL);
    set_run(1'b0);
    stop_traffic();
    check_counters();

    // scan mode in shift, left through tms with scan_clk stopped low and scan_en low
    set_mode(MODE_SCAN);
    scan_mode = 1'b1;
    manual_ports = 1'b1;
    scan_en = 1'b1;
    scan_clk_run = 1'b1;
    wait_cycles(100);
    stop_scan();
    tap.reset_by_tms();
    tap_mode_loaded = MODE_FUNCTIONAL;
    tap_run_loaded = 1'b0;
    scan_mode = 1'b0;

    // rst_n acts again, on pipe_ready and res_valid at once; the ports hold chain data until then
    fork
      core_reset();
      begin
        wait (rst_n === 1'b0);
        @(posedge clk);
        if (pipe_ready !== 4'h0 || res_valid !== 4'h0) begin
          fail($sformatf("rst_n after Test-Logic-Reset by tms in scan mode: pipe_ready %b res_valid %b", pipe_ready,
                         res_valid));
        end
      end
    join
    for (int p = 0; p < PIPES; p++) begin
      current[p] = null;
    end
    manual_ports = 1'b0;
    wait_pipes_ready(4000);
    set_mode(MODE_FUNCTIONAL);
    setup_jobs();
    start_mix(16);
    wait_cycles(500);
    stop_traffic();
    check_counters();
  endtask

  // A shift that stops in Pause and goes on through Exit2 must give the same bits as one without a
  // stop, and tdo stays low outside Shift-IR and Shift-DR.
  task automatic test_tap_pauses();
    bit [127:0] out;
    bit [127:0] pattern;

    // instruction split 2 + 2 around a pause, then BYPASS split 17 + 23
    tap.scan_paused(1'b1, 4, 2, 3, {124'd0, IR_BYPASS}, out);
    if (out[3:0] != IR_CAPTURE) begin
      fail($sformatf("instruction register captured %b across Pause-IR, expected 0001", out[3:0]));
    end
    pattern = {$urandom(), $urandom(), $urandom(), $urandom()};
    tap.scan_paused(1'b0, 40, 17, 5, pattern, out);
    if (out[0] != 1'b0 || out[39:1] != pattern[38:0]) begin
      fail($sformatf("BYPASS across Pause-DR shifted %h for %h", out[39:0], pattern[39:0]));
    end

    // IDCODE read in two parts, the instruction entered with a pause after its first bit
    tap.scan_paused(1'b1, 4, 1, 0, {124'd0, IR_IDCODE}, out);
    tap.scan_paused(1'b0, 32, 13, 4, '0, out);
    if (out[31:0] != IDCODE_VALUE) begin
      fail($sformatf("IDCODE read across Pause-DR: %h", out[31:0]));
    end

    // MODE written through a pause after its last bit, so Exit2-DR leads to Update-DR
    tap.scan_paused(1'b1, 4, 4, 2, {124'd0, IR_MODE}, out);
    tap.scan_paused(1'b0, 2, 2, 3, {126'd0, 2'd3}, out);
    if (out[1:0] != tap_mode_loaded) begin
      fail($sformatf("MODE captured %0d across Pause-DR, expected %0d", out[1:0], tap_mode_loaded));
    end
    tap_mode_loaded = 2'd3;

    // Capture-DR straight to Exit1-DR: MODE is updated with the value it captured
    tap.scan_paused(1'b0, 0, 0, 0, '0, out);
    set_mode(MODE_FUNCTIONAL);

    // Capture-IR straight to Exit1-IR: the captured 0001 becomes the instruction, IDCODE
    tap_ir(IR_BYPASS);
    tap.scan_paused(1'b1, 0, 0, 0, '0, out);
    read_idcode("after an instruction update without a shift");
  endtask

  // The ports as seen in scan mode, driven by hand
  task automatic test_scan_mode();
    bit [3:0] ready_before;
    int cycles;
    bit seen;
    wait_quiet();
    res_ready <= 4'h0;
    manual_ports = 1'b1;
    @(posedge clk);
    pipe_valid <= 4'h0;
    wait_cycles(4);
    set_mode(MODE_SCAN);
    scan_mode = 1'b1;
    ready_before = pipe_ready;
    if (ready_before != 4'hF) begin
      fail($sformatf("scan mode: pipe_ready %b before the test", ready_before));
    end

    // clk alone moves nothing, and rst_n does not reset the core
    @(posedge clk);
    pipe_valid <= 4'h1;
    pipe_op[1:0] <= REF_OP_CONFIG_READ;
    pipe_key[47:0] <= {36'd0, 4'd8, REF_REG_BLOCK_ID};
    pipe_job[7:0] <= 8'h00;
    pipe_lanes[127:0] <= '0;
    res_ready <= 4'hF;
    #(period_ns * 0.3);
    rst_n = 1'b0;
    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      if (pipe_ready !== ready_before || res_valid !== 4'h0 || tdo !== 1'b0) begin
        fail($sformatf("scan mode without scan_clk: pipe_ready %b res_valid %b tdo %b", pipe_ready,
                       res_valid, tdo));
        break;
      end
    end
    #(period_ns * 0.3);
    rst_n = 1'b1;

    // scan_clk in capture runs the request through the core
    scan_en = 1'b0;
    scan_clk_run = 1'b1;
    @(posedge scan_clk);
    @(negedge scan_clk);
    pipe_valid <= 4'h0;
    seen = 0;
    cycles = 0;
    while (!seen && cycles < 40) begin
      @(posedge scan_clk);
      cycles++;
      if (res_valid[0] === 1'b1) begin
        seen = 1;
        if (res_status[2:0] != REF_CONFIG_DONE || res_lanes[31:0] != REF_BLOCK_ID
            || res_key[47:0] != {36'd0, 4'd8, REF_REG_BLOCK_ID}) begin
          fail($sformatf("scan mode capture: answer %s %h key %h", status_name(res_status[2:0]),
                         res_lanes[31:0], res_key[47:0]));
        end
      end
    end
    if (!seen) begin
      fail("scan mode: no answer after 40 scan_clk cycles");
    end
    $display("scan mode: answer after %0d scan_clk cycles", cycles);
    @(negedge scan_clk);
    scan_clk_run = 1'b0;
    res_ready <= 4'h0;

    // back to functional, then rst_n before use
    set_mode(MODE_FUNCTIONAL);
    scan_mode = 1'b0;
    core_reset();
    manual_ports = 1'b0;
    for (int p = 0; p < PIPES; p++) begin
      current[p] = null;
    end
    wait_pipes_ready(4000);
    setup_jobs();
  endtask

  // rst_n alone in mid-traffic, from random states, with the TAP left as it was
  task automatic test_reset_core();
    bit [1:0] mode;
    config_model(0, 1, 8, REF_REG_SELECT_SEED, 32'h0F1E_2D3C);
    config_model(1, 1, 1, REF_REG_SEED0, 32'h4B5A_6978);
    config_model(2, 1, 2, REF_REG_KICK_LIMIT, 32'd5);
    for (int round = 0; round < 5; round++) begin
      setup_mix_jobs();
      ready_policy = round % 3;
      mode = (round % 2 == 0) ? 2'd3 : MODE_FUNCTIONAL;
      set_mode(mode);
      tap_ir(IR_BYPASS);
      start_mix(20);
      wait_cycles(200 + $urandom_range(600));

      // the pipes stay valid through the reset, so the first cycle after it offers a request
      core_reset();
      wait_pipes_ready(4000);
      if (round == 0) begin
        $display("reset: pipes ready %0d cycles after rst_n ends", cycle - core_release_cycle);
      end
      stop_traffic();
      check_tap_kept(mode);
      check_counters();
      if (round == 0) begin
        check_configuration();
      end
      setup_jobs();
      start_mix(20);
      wait_cycles(300);
      stop_traffic();
      check_counters();
    end

    // rst_n with MBIST loaded, and in each cycle of its entry and exit (review cases C3 and C8)
    reset_with_mbist_loaded(0);
    reset_with_mbist_loaded(1);
    check_counters();
    mbist_reset_phases();

    // rst_n in each cycle of the crossings, at the minimum length and longer
    reset_crossings();
  endtask

  // BYPASS still selected and MODE as loaded
  task automatic check_tap_kept(bit [1:0] mode);
    bit [127:0] out;
    tap_dr(8, 8'h3C, out);
    if (out[7:0] != 8'h78) begin
      fail($sformatf("rst_n changed the instruction: BYPASS shifted %h", out[7:0]));
    end
    set_mode(mode);
  endtask

  // trst_n alone in mid-traffic and in mid-scan; then trst_n over the MBIST request crossing
  task automatic test_reset_tap();
    bit [127:0] out;
    bit done;
    bit [63:0] fails;
    realtime crossing_ns;
    setup_mix_jobs();
    ready_policy = 1;
    start_mix(20);
    for (int round = 0; round < 4; round++) begin
      fork
        begin
          tap_ir(IR_MBIST_STATUS);
          tap_dr(65, 0, out);
        end
        begin
          wait_cycles(100 + $urandom_range(1500));
          tap_reset(1, 0);
        end
      join
      tap_reset_done();
      read_idcode("first access after trst_n in mid-traffic");
      set_mode(MODE_FUNCTIONAL);
    end
    stop_traffic();
    ready_policy = 0;
    check_counters();

    // time from the Update-DR edge of run = 1 to the edge at which pipe_ready is seen low
    set_mode(MODE_MBIST);
    crossing_ns = 0;
    fork
      set_run(1'b1);
      begin
        realtime start_ns;
        @(tap.updated);
        start_ns = $realtime;
        while (pipe_ready === 4'hF && $realtime - start_ns < 4000.0) begin
          @(posedge clk);
        end
        crossing_ns = $realtime - start_ns;
      end
    join
    $display("reset_tap: pipe_ready seen low %0d ps after the Update-DR edge", $rtoi(crossing_ns * 1000.0));
    wait_mbist_entry();
    mbist_hold = 1'b0;
    set_run(1'b0);
    wait_pipes_ready(4000);

    // trst_n asserted in each clk cycle of the crossing and of the entry after it, from before the
    // request reaches the core clock until the engines have started
    for (int offset = -9; offset <= 16; offset++) begin
      set_mode(MODE_MBIST);
      fork
        set_run(1'b1);
        begin
          realtime delay_ns;
          @(tap.updated);
          delay_ns = crossing_ns + (real'(offset) - 0.5) * period_ns;
          if (delay_ns > 0) begin
            #(delay_ns);
          end
          tap_reset(0, 0);
        end
      join
      tap_reset_done();
      wait_pipes_ready(4000);
      one_update_round();
    end
    read_status(done, fails);
    if (done) begin
      fail("MBIST_STATUS done after runs aborted by trst_n");
    end
    mbist_run("after the trst_n sweep");
    one_update_round();
    check_counters();

    // trst_n with tck stopped
    trst_with_tck_stopped();
    one_update_round();
  endtask

  // trst_n reaches every TAP register through its asynchronous clear, so no tck edge is needed while
  // it is low. tck stops low in Shift-DR of IDCODE with a memory test running, and trst_n is held
  // for its minimum length. tdo must fall at once, and the request's fall must end the test so that
  // the pipes reopen before tck runs again. The TAP then reads IDCODE, MODE 0, run 0 and done 0.
  task automatic trst_with_tck_stopped();
    bit [127:0] out;
    bit done;
    bit [63:0] fails;
    int edges;
    longint release_cycle;
    set_mode(MODE_MBIST);
    set_run(1'b1);
    wait_mbist_entry();
    tap_ir(IR_IDCODE);
    fork
      tap_dr(32, 0, out);
      begin
        @(tap.data_captured);
        @(negedge tck);
        #(TCK_NS / 4.0);
        if (tdo !== 1'b1) begin
          fail($sformatf("tdo %b in Shift-DR of IDCODE, expected its bit 0", tdo));
        end
        tap.tck_stopped = 1'b1;
        #(TCK_NS);
        edges = tap.rising_edges;
        tap.abort_scan = 1'b1;
        trst_n = 1'b0;
        tap.tms = 1'b0;
        tap.tdi = 1'b0;
        tap_mode_loaded = MODE_FUNCTIONAL;
        tap_run_loaded = 1'b0;
        mbist_hold = 1'b0;
        #(TCK_NS / 8.0);
        if (tdo !== 1'b0) begin
          fail($sformatf("tdo %b with trst_n low and tck stopped", tdo));
        end
        #(2.0 * TCK_NS - TCK_NS / 8.0);
        trst_n = 1'b1;
        release_cycle = cycle;
        wait_pipes_ready(4000);
        if (tap.rising_edges != edges) begin
          fail($sformatf("tck rose %0d times while stopped", tap.rising_edges - edges));
        end
        $display("trst_n with tck stopped: pipes open %0d cycles after the release, no tck edge",
                 cycle - release_cycle);
        tap.tck_stopped = 1'b0;
      end
    join
    tap_reset_done();
    read_idcode("after trst_n with tck stopped");
    read_status(done, fails);
    if (done || fails != 0) begin
      fail($sformatf("MBIST_STATUS done %0d fail flags %h after a test cut short by trst_n with tck stopped", done,
                     fails));
    end
    set_mode(MODE_FUNCTIONAL);
    set_run(1'b0);
  endtask

  // A key of fan-in 3 sent whole, and a configuration read
  task automatic one_update_round();
    bit [47:0] key;
    key = fresh_key(8'h44, -1);
    for (int p = 0; p < 3; p++) begin
      waiting[p].push_back(make_request(p, REF_OP_UPDATE, key, 8'h44, random_lanes()));
    end
    config_model(3, 0, 8, REF_REG_BLOCK_ID, 0);
    wait_quiet();
  endtask

  // Both resets together at their minimum lengths, from random states of traffic, TAP, MBIST and scan
  task automatic test_reset_both();
    bit [127:0] out;
    for (int round = 0; round < 4; round++) begin
      setup_mix_jobs();
      ready_policy = round % 3;
      start_mix(20);
      if (round == 1) begin
        set_mode(MODE_MBIST);
        set_run(1'b1);
        wait_mbist_entry();
        wait_cycles($urandom_range(2000));
        mbist_hold = 1'b0;
      end else if (round == 2) begin
        generator = GEN_NONE;
        wait_quiet();
        manual_ports = 1'b1;
        pipe_valid <= 4'h0;
        set_mode(MODE_SCAN);
        scan_mode = 1'b1;
        scan_clk_run = 1'b1;
        scan_en = $urandom_range(1);
        wait_cycles($urandom_range(400));
      end else begin
        wait_cycles(200 + $urandom_range(800));
      end
      fork
        begin
          if (round != 2) begin
            tap_ir(IR_MBIST_STATUS);
            tap_dr(65, 0, out);
          end
        end
        begin
          wait_cycles($urandom_range(400));
          if (scan_mode) begin
            stop_scan();
          end
          both_resets();
        end
      join
      tap_reset_done();
      scan_mode = 1'b0;
      if (manual_ports) begin
        for (int p = 0; p < PIPES; p++) begin
          current[p] = null;
        end
        manual_ports = 1'b0;
      end
      read_idcode("first access after both resets");
      wait_pipes_ready(4000);
      stop_traffic();
      check_counters();
      setup_jobs();
    end
    start_mix(20);
    wait_cycles(500);
    stop_traffic();
    check_counters();
  endtask

  // rst_n for 16 clk cycles and trst_n for 2 tck cycles, asserted at the same instant
  task automatic both_resets();
    #(period_ns * real'($urandom_range(999)) / 1000.0);
    fork
      core_reset_now();
      tap_reset(0, 0);
    join
  endtask


  // REVIEW CASES OF THE CHANGES

  // A SELECT_SEED write and an update of a new key that the write's seed moves to another slice
  // (review case C1), on two pipes at a gap (the update first for a negative gap) or on one pipe
  // with the update right behind. Whichever is taken first, the key must stay in one slice: its
  // next updates count on from the first and complete it, and neither slice holds a record after.
  task automatic select_seed_with_update(int gap, bit same_pipe);
    bit [31:0] new_seed;
    bit [47:0] key;
    bit [127:0] sums;
    int fanin;
    int old_slice;
    int new_slice;
    int used_slice;
    int write_pipe;
    int update_pipe;
    request_c write;
    request_c update;
    string round;

    // a key that the new seed moves
    do begin
      new_seed = $urandom();
      key = fresh_key(8'h44, -1);
      old_slice = select_slice(key, 8'h44, registers.select_seed);
      new_slice = select_slice(key, 8'h44, new_seed);
    end while (old_slice == new_slice);
    fanin = registers.fanin_of(8'h44);

    write_pipe = $urandom_range(PIPES - 1);
    update_pipe = same_pipe ? write_pipe : (write_pipe + 1 + $urandom_range(PIPES - 2)) % PIPES;
    write = make_config(write_pipe, 1, 8, REF_REG_SELECT_SEED, new_seed);
    update = make_request(update_pipe, REF_OP_UPDATE, key, 8'h44, random_lanes());
    update.apart = 1;
    update.resend = 0;
    if (gap < 0) begin
      waiting[update_pipe].push_back(update);
      wait_cycles(-gap);
      waiting[write_pipe].push_back(write);
    end else begin
      waiting[write_pipe].push_back(write);
      wait_cycles(gap);
      waiting[update_pipe].push_back(update);
    end
    wait_done(write);
    wait_done(update);
    round = $sformatf("SELECT_SEED write, update of key %h on the %s pipe accepted %0d cycles after it", key,
                      same_pipe ? "same" : "other", update.accept_cycle - write.accept_cycle);

    // The answer decides the seed. An update accepted before the write is finished first, so the
    // write must find its record, and one accepted after the answer cannot be the reason for a
    // rejection.
    used_slice = old_slice;
    if (write.result_status == REF_CONFIG_DONE) begin
      used_slice = new_slice;
      registers.select_seed = new_seed;
      if (write.result_lanes[31:0] != new_seed) begin
        fail($sformatf("%s: answered %h, written %h", round, write.result_lanes[31:0], new_seed));
      end
      if (update.accept_cycle < write.accept_cycle) begin
        fail($sformatf("%s: applied although the update came first", round));
      end
    end else if (write.result_status == REF_REJECTED) begin
      if (update.accept_cycle > write.result_cycle) begin
        fail($sformatf("%s: REJECTED before the update was accepted", round));
      end
    end else begin
      fail($sformatf("%s: answered %s", round, status_name(write.result_status)));
    end

    // the key's other updates, one at a time
    sums = update.lanes;
    if (update.result_status != REF_ACCUMULATED || update.result_count != 7'd1
        || update.result_lanes != sums) begin
      fail($sformatf("%s: the update got %s count %0d, expected ACCUMULATED count 1", round,
                     status_name(update.result_status), update.result_count));
    end
    for (int n = 2; n <= fanin; n++) begin
      request_c next;
      bit [2:0] want;
      next = make_request((update_pipe + n) % PIPES, REF_OP_UPDATE, key, 8'h44, random_lanes());
      next.apart = 1;
      next.resend = 0;
      waiting[next.pipe].push_back(next);
      wait_done(next);
      sums = add_lanes(sums, next.lanes);
      want = n == fanin ? REF_COMPLETE : REF_ACCUMULATED;
      if (next.result_status != want || next.result_count != 7'(n) || next.result_lanes != sums) begin
        fail($sformatf("%s, write answered %s: update %0d of the key got %s count %0d, expected %s count %0d",
                       round, status_name(write.result_status), n, status_name(next.result_status),
                       next.result_count, status_name(want), n));
      end
    end
    $display("%s: write %s, key in slice %0d", round, status_name(write.result_status), used_slice);
    board.updates[used_slice] += fanin;
    board.completes[used_slice] += 1;
    config_model(0, 0, old_slice, REF_REG_RECORDS, 0);
    config_model(1, 0, new_slice, REF_REG_RECORDS, 0);
  endtask

  task automatic select_seed_rounds();
    longint completes_before;
    completes_before = complete_results;
    for (int gap = -2; gap <= 6; gap++) begin
      select_seed_with_update(gap, 0);
    end
    select_seed_with_update(0, 1);
    select_seed_with_update(0, 1);

    // these keys are no plans
    plans_started += complete_results - completes_before;
  endtask

  // MBIST_STATUS captured in the 55 clk cycles before a chosen one. A data register scan from
  // Run-Test/Idle captures at its third rising tck edge, 117 to 165 clk cycles after it starts, so
  // it starts 170 cycles ahead. The instruction must already be MBIST_STATUS.
  task automatic status_before(longint limit, output bit done, output bit [63:0] fails,
                               output longint captured_cycle);
    bit [127:0] out;
    captured_cycle = -1;
    while (cycle < limit - 170) begin
      @(posedge clk);
    end
    fork
      tap_dr(65, 0, out);
      begin
        @(tap.data_captured);
        captured_cycle = cycle;
      end
    join
    done = out[0];
    fails = out[64:1];
  endtask

  // MBIST_STATUS read until done: a scan of its first bit alone reads done, and since the register
  // is read only, leaving Shift-DR early changes nothing. The whole register follows once done is
  // seen.
  task automatic status_when_done(int limit, output bit done, output bit [63:0] fails);
    bit [127:0] out;
    longint start;
    start = cycle;
    tap_ir(IR_MBIST_STATUS);
    done = 1'b0;
    while (!done && cycle - start < limit) begin
      tap_dr(1, 0, out);
      done = out[0];
    end
    tap_dr(65, 0, out);
    done = out[0];
    fails = out[64:1];
  endtask

  // MBIST_CTRL written with MBIST_CTRL already the instruction, which saves the instruction scan
  task automatic write_run(bit run);
    bit [127:0] out;
    tap_dr(1, {127'd0, run}, out);
    if (out[0] != tap_run_loaded) begin
      fail($sformatf("MBIST_CTRL captured %0d, expected %0d", out[0], tap_run_loaded));
    end
    tap_run_loaded = run;
  endtask

  // run = 0, with the pipes held until the exit can be complete. The TAP updates run at the falling
  // tck edge in Update-DR, and from there the exit takes at least 8 + 8 cycles of waits and the
  // 256-cycle sweep. The instruction scan is left out when MBIST_CTRL is loaded.
  task automatic mbist_exit_held(output longint exit_cycle, input bit ctrl_loaded = 0);
    exit_cycle = -1;
    fork
      if (ctrl_loaded) begin
        write_run(1'b0);
      end else begin
        set_run(1'b0);
      end
      begin
        @(tap.updated);
        @(negedge tck);
        exit_cycle = cycle;
      end
    join
    while (cycle < exit_cycle + EXIT_CYCLES) begin
      @(posedge clk);
    end
    mbist_hold = 1'b0;
  endtask

  // Requests at every pipe through an MBIST exit (review case C2). New keys on three pipes and a
  // read of one of their slices' registers on the fourth are valid from before the request falls,
  // so they are offered in the first cycle after the sweep pulse and in every cycle after it. None
  // may be taken before the exit is complete, and each is answered as after a clearing sweep.
  task automatic mbist_exit_with_requests();
    request_c held [PIPES];
    bit done;
    bit [63:0] fails;
    longint exit_cycle;
    int s;
    stop_traffic();
    set_mode(MODE_MBIST);
    set_run(1'b1);
    wait_mbist_entry();
    status_when_done(6000, done, fails);
    if (!done || fails != expected_fails) begin
      fail($sformatf("exit with requests waiting: MBIST done %0d fail flags %h, expected %h", done, fails,
                     expected_fails));
    end
    for (int p = 0; p < PIPES - 1; p++) begin
      held[p] = make_request(p, REF_OP_UPDATE, fresh_key(8'h44, -1), 8'h44, random_lanes());
    end
    s = select_slice(held[0].key, 8'h44, registers.select_seed);
    held[PIPES - 1] = make_config(PIPES - 1, 0, s, REF_REG_KICK_LIMIT, 0);
    held[PIPES - 1].config_check = 1;
    held[PIPES - 1].config_status = REF_CONFIG_DONE;
    held[PIPES - 1].config_data = {27'd0, registers.kick_limit[s]};
    for (int p = 0; p < PIPES; p++) begin
      waiting[p].push_back(held[p]);
    end
    mbist_exit_held(exit_cycle);
    wait_pipes_ready(4000);
    $display("exit with requests waiting: pipes open %0d cycles after the request fell", cycle - exit_cycle);
    wait_quiet();
    for (int p = 0; p < PIPES; p++) begin
      if (!held[p].done) begin
        fail($sformatf("exit with requests waiting: pipe %0d has no answer", p));
      end
    end
    set_mode(MODE_FUNCTIONAL);
  endtask

  // MBIST entry while every pipe offers an update in every cycle (review case C4). Whichever cycle
  // the hold begins in, updates are taken in it and in the cycles before, and each must be answered
  // before the memories are handed to the test.
  task automatic mbist_entry_under_load();
    request_c last [$];
    longint hold_cycle;
    longint exit_cycle;
    plan_jobs = '{8'h11, 8'h22};
    ready_policy = 0;
    start_plan(400, -1, 4'hF);
    wait_cycles(200 + $urandom_range(300));
    set_mode(MODE_MBIST);
    set_run(1'b1);
    while (pipe_ready !== 4'h0) begin
      @(posedge clk);
    end
    hold_cycle = open_cycle + 1;
    last = open_accepts;
    if (last.size() == 0) begin
      fail("MBIST entry under load: no update was taken in the last cycle with pipe_ready high");
    end
    $display("MBIST entry under load: %0d updates taken in the last cycle with pipe_ready high", last.size());
    wait_mbist_entry(2000);
    foreach (last[i]) begin
      if (!last[i].done) begin
        fail($sformatf("MBIST entry under load: pipe %0d, key %h, taken in the last cycle with pipe_ready high, has no result %0d cycles later",
                       last[i].pipe, last[i].key, cycle - hold_cycle));
      end
    end
    wait_cycles(300);
    mbist_exit_held(exit_cycle);
    wait_pipes_ready(4000);
    stop_traffic();
    set_mode(MODE_FUNCTIONAL);
  endtask

  // MBIST entry of an idle block with one update sent a number of cycles after the TAP updates run
  // (review case C4). At the right offset the update is taken in the hold's first cycle, when only
  // the south and arrival registers hold it, and it must be answered before the test. lead gives
  // how many cycles the hold followed the update's acceptance, and -1 if it was not taken.
  task automatic mbist_entry_single(int offset, output int lead);
    request_c update;
    longint exit_cycle;
    update = make_request(offset % PIPES, REF_OP_UPDATE, fresh_key(8'h44, -1), 8'h44, random_lanes());
    fork
      write_run(1'b1);
      begin
        @(tap.updated);
        @(negedge tck);
        wait_cycles(offset);
        waiting[update.pipe].push_back(update);
      end
    join
    while (pipe_ready !== 4'h0) begin
      @(posedge clk);
    end
    lead = update.accepted ? int'(open_cycle - update.accept_cycle) : -1;
    wait_mbist_entry(2000);
    if (update.accepted && !update.done) begin
      fail($sformatf("MBIST entry: the update taken %0d cycles before the hold has no result %0d cycles into it",
                     open_cycle + 1 - update.accept_cycle, cycle - open_cycle - 1));
    end
    wait_cycles(100);
    mbist_exit_held(exit_cycle, 1);
    wait_pipes_ready(4000);
    wait_quiet();
  endtask

  // Rounds of mbist_entry_single until two updates are taken in the hold's first cycle. Each moves
  // the offset by as many cycles as its update came too early, or back by one if it was not taken,
  // since the phase of tck against clk moves the hold by a cycle from round to round.
  task automatic mbist_entry_single_rounds();
    int offset;
    int lead;
    int hits;
    int rounds;
    offset = 0;
    hits = 0;
    rounds = 0;
    set_mode(MODE_MBIST);
    tap_ir(IR_MBIST_CTRL);
    while (hits < 2 && rounds < 10) begin
      mbist_entry_single(offset, lead);
      rounds++;
      if (lead == 0) begin
        hits++;
      end else if (lead > 0) begin
        offset += lead;
      end else begin
        offset--;
      end
    end
    set_mode(MODE_FUNCTIONAL);
    $display("MBIST entry of an idle block: %0d of %0d rounds had the update taken in the hold's first cycle",
             hits, rounds);
    if (hits == 0) begin
      fail("MBIST entry of an idle block: no round had its update taken in the hold's first cycle");
    end
  endtask

  // rst_n with MODE = MBIST and run = 1 loaded (review case C3), in the entry's drain or once the
  // test is done. The sequencer sees the request again a few cycles after the release, but every
  // slice sweeps first and the test needs its 8-cycle wait and 2,560 operations, so done must
  // still be 0 in a capture before that. The whole test then runs again with the pipes held.
  task automatic reset_with_mbist_loaded(bit after_done);
    bit done;
    bit [63:0] fails;
    longint captured_cycle;
    longint exit_cycle;
    string when;
    when = after_done ? "after done" : "in the entry's drain";
    setup_mix_jobs();
    ready_policy = after_done ? 0 : 1;
    start_mix(20);
    wait_cycles(200);
    set_mode(MODE_MBIST);
    set_run(1'b1);
    if (after_done) begin
      wait_mbist_entry();
      status_when_done(6000, done, fails);
      if (!done) begin
        fail("rst_n with MBIST loaded: the first test did not end");
      end
    end
    generator = GEN_NONE;
    ready_policy = 0;
    core_reset();
    mbist_hold = 1'b1;
    tap_ir(IR_MBIST_STATUS);
    status_before(core_release_cycle + MBIST_EARLIEST, done, fails, captured_cycle);
    if (captured_cycle < 0 || captured_cycle >= core_release_cycle + MBIST_EARLIEST) begin
      fail($sformatf("rst_n with MBIST loaded %s: status captured %0d cycles after the release, not before %0d",
                     when, captured_cycle - core_release_cycle, MBIST_EARLIEST));
    end else if (done) begin
      fail($sformatf("rst_n with MBIST loaded %s: done captured %0d cycles after the release, before a sweep and a whole test (%0d)",
                     when, captured_cycle - core_release_cycle, MBIST_EARLIEST));
    end
    $display("rst_n with MBIST loaded %s: done %0d captured %0d cycles after the release", when, done,
             captured_cycle - core_release_cycle);
    status_when_done(6000, done, fails);
    if (!done || fails != expected_fails) begin
      fail($sformatf("rst_n with MBIST loaded %s: the test after it gave done %0d fail flags %h, expected %h", when,
                     done, fails, expected_fails));
    end
    mbist_exit_held(exit_cycle);
    wait_pipes_ready(4000);
    set_mode(MODE_FUNCTIONAL);
    stop_traffic();
    setup_jobs();
    start_mix(20);
    wait_cycles(300);
    stop_traffic();
  endtask

  // rst_n in the MBIST entry and exit (review case C8): every third cycle from the fall of
  // pipe_ready to past the start of the engines, and from the fall of the request through both
  // waits, the sweep pulse and into the sweep. The sequencer's rules on bist_en and bist_start must
  // hold through every reset. In the entry run = 1 stays loaded, so the pipes stay held after the
  // release until an exit. In the exit the request is gone and the pipes open once the sweep ends.
  task automatic mbist_reset_phases();
    int exit_offsets [$];
    longint exit_cycle;
    bit done;
    bit [63:0] fails;
    for (int offset = 0; offset <= 30; offset += 3) begin
      exit_offsets.push_back(offset);
    end
    exit_offsets.push_back(150);
    stop_traffic();
    set_mode(MODE_MBIST);
    tap_ir(IR_MBIST_CTRL);

    // entry
    for (int offset = 0; offset <= 18; offset += 3) begin
      fork
        write_run(1'b1);
        begin
          @(tap.updated);
          while (pipe_ready !== 4'h0) begin
            @(posedge clk);
          end
          wait_cycles(offset);
          core_reset();
        end
      join
      mbist_hold = 1'b1;
      wait_cycles(300);
      mbist_exit_held(exit_cycle, 1);
      wait_pipes_ready(4000);
      one_update_round();
    end

    // exit
    foreach (exit_offsets[i]) begin
      write_run(1'b1);
      wait_mbist_entry();
      wait_cycles(100);
      fork
        write_run(1'b0);
        begin
          @(tap.updated);
          @(negedge tck);
          wait_cycles(exit_offsets[i]);
          mbist_hold = 1'b0;
          core_reset();
        end
      join
      wait_pipes_ready(4000);
      one_update_round();
    end
    read_status(done, fails);
    if (done || fails != 0) begin
      fail($sformatf("MBIST_STATUS done %0d fail flags %h after runs cut by rst_n", done, fails));
    end
    set_mode(MODE_FUNCTIONAL);
    setup_jobs();
    one_update_round();
    check_counters();
  endtask

  // REVIEW CASES OF THE RE-PIPELINED TOP

  // Fan-in 1 updates of one key of a slice on one pipe, all accepted
  task automatic flood(int pipe, int slice, int count);
    bit [47:0] key;
    request_c last;
    key = key_in_slice(8'h33, slice, registers.select_seed);
    for (int i = 0; i < count; i++) begin
      last = make_request(pipe, REF_OP_UPDATE, key, 8'h33, random_lanes());
      waiting[pipe].push_back(last);
    end
    while (!last.accepted) begin
      @(posedge clk);
    end
  endtask

  // A slice seed write behind updates in the slice's strip queue and on their way (review case T2).
  // Pipe 0's results are held, and fan-in 1 updates of slice s fill what lies behind the slice's
  // result port (output queue, capture queue and result FIFO) and the slice's input queue, so the
  // slice takes nothing more. Pipes 0, 2 and 3 then send one update of s each in one cycle, which the
  // arbiter grants in turn into the strip queue, and pipe 1 sends a SEED0 or SEED1 write of s a lead
  // of cycles later. The write masks the slice with two grants on their way for lead 1, one for lead
  // 2, and with all three landed for lead 3. With full_strip the flood fills the strip queue too, so
  // the three updates wait in their pipes' ingress. The write waits in its drain until pipe 0's
  // results are released 60 cycles later. The three updates were accepted before the write, so they
  // are finished first: when each completes one of the slice's records the write finds the slice
  // empty and is applied, when each starts a record the write is REJECTED. The keys' other updates
  // then find their records, and RECORDS ends at 0.
  task automatic seed_write_stalled(int s, int lead, bit starts, bit full_strip);
    bit [47:0] keys [3];
    int pipes [3];
    request_c burst [3];
    request_c write;
    request_c next;
    bit [7:0] offset;
    bit [31:0] new_seed;
    bit [2:0] want;
    string round;
    string what;
    pipes = '{0, 2, 3};
    what = starts ? "start" : "complete";
    offset = (lead % 2 == 0) ? REF_REG_SEED1 : REF_REG_SEED0;
    new_seed = $urandom();
    for (int i = 0; i < 3; i++) begin
      keys[i] = key_in_slice(8'h44, s, registers.select_seed);
    end

    // records that the three updates complete
    if (!starts) begin
      for (int i = 0; i < 3; i++) begin
        waiting[i].push_back(make_request(i, REF_OP_UPDATE, keys[i], 8'h44, random_lanes()));
        waiting[i + 1].push_back(make_request(i + 1, REF_OP_UPDATE, keys[i], 8'h44, random_lanes()));
      end
      wait_quiet();
    end

    // the stalled slice
    ready_hold[0] = 1'b1;
    flood(0, s, RESULT_PATH + SLICE_INPUT + (full_strip ? STRIP_ENTRIES + 1 : 0));
    wait_cycles(40);

    // three updates in one cycle, then the write
    for (int i = 0; i < 3; i++) begin
      burst[i] = make_request(pipes[i], REF_OP_UPDATE, keys[i], 8'h44, random_lanes());
      waiting[pipes[i]].push_back(burst[i]);
    end
    wait_cycles(lead);
    write = make_config(1, 1, s, offset, new_seed);
    waiting[1].push_back(write);
    wait_cycles(60);
    ready_hold[0] = 1'b0;
    wait_done(write);
    wait_quiet();
    round = $sformatf("seed write of slice %0d %0d cycles behind three updates that %s records", s,
                      write.accept_cycle - burst[0].accept_cycle, what);
    if (full_strip) begin
      round = {round, ", behind a full strip queue"};
    end
    for (int i = 1; i < 3; i++) begin
      if (burst[i].accept_cycle != burst[0].accept_cycle) begin
        fail($sformatf("%s: the updates were not taken in one cycle", round));
      end
    end

    // the updates' results are checked by the scoreboard; the slice's state after them decides
    want = board.records_of(s) == 0 ? REF_CONFIG_DONE : REF_REJECTED;
    if (write.accept_cycle <= burst[0].accept_cycle) begin
      fail($sformatf("%s: the write was taken first", round));
    end else if (write.result_status != want) begin
      fail($sformatf("%s: answered %s, expected %s with %0d records left by them", round,
                     status_name(write.result_status), status_name(want), board.records_of(s)));
    end
    if (write.result_status == REF_CONFIG_DONE) begin
      if (write.result_lanes[31:0] != new_seed) begin
        fail($sformatf("%s: answered %h, written %h", round, write.result_lanes[31:0], new_seed));
      end
      if (offset == REF_REG_SEED0) begin
        registers.seed0[s] = new_seed;
      end else begin
        registers.seed1[s] = new_seed;
      end
      board.set_seeds(s, registers.seed0[s], registers.seed1[s]);
    end
    $display("%s: write %s", round, status_name(write.result_status));
    config_model(2, 0, s, offset, 0);
    config_model(3, 0, s, REF_REG_RECORDS, 0);

    // the records left are found and completed; after an applied write a new key uses the new seed
    if (starts) begin
      for (int i = 0; i < 3; i++) begin
        for (int n = 1; n < 3; n++) begin
          waiting[(i + n) % PIPES].push_back(make_request((i + n) % PIPES, REF_OP_UPDATE, keys[i], 8'h44,
                                                           random_lanes()));
        end
      end
    end else begin
      next = make_request(0, REF_OP_UPDATE, key_in_slice(8'h44, s, registers.select_seed), 8'h44, random_lanes());
      for (int p = 0; p < 3; p++) begin
        waiting[p].push_back(make_request(p, REF_OP_UPDATE, next.key, 8'h44, random_lanes()));
      end
    end
    wait_quiet();
    config_model(1, 0, s, REF_REG_RECORDS, 0);
  endtask

  task automatic seed_write_stalled_rounds();
    longint completes_before;
    completes_before = complete_results;
    for (int lead = 1; lead <= 3; lead++) begin
      seed_write_stalled($urandom_range(SLICES - 1), lead, 0, 0);
      seed_write_stalled($urandom_range(SLICES - 1), lead, 1, 0);
    end
    seed_write_stalled($urandom_range(SLICES - 1), 1, 0, 1);
    seed_write_stalled($urandom_range(SLICES - 1), 1, 1, 1);

    // these keys are no plans
    plans_started += complete_results - completes_before;
    check_counters();
  endtask

  // A SELECT_SEED write while another pipe's ingress holds updates of one key, hashed with the old
  // seed, behind a stalled slice (review case T3). Pipe 0's results are held and fan-in 1 updates of
  // the key's slice fill its result path, input queue and strip queue. Pipe 2 then sends the key's
  // updates: two wait decoded in its ingress and the rest in its arrival register, and pipe 1 sends
  // the write. Decoding stops on every pipe until the write is decided, and the write waits for the
  // slice. With fan-in 2 the two decoded updates complete the key, every slice is empty and the write
  // is applied, so the next two updates start a new record under the new seed. With fan-in 3 the
  // record stands, the write is REJECTED and the third update completes it. The key's results come
  // back in order on pipe 2, the slices' UPDATES count each update once in the slice that took it, and
  // RECORDS is 0 everywhere at the end.
  task automatic select_seed_stalled(int fanin);
    bit [7:0] job;
    bit [47:0] key;
    bit [31:0] new_seed;
    int old_slice;
    int new_slice;
    int used_slice;
    int count;
    bit live;
    bit [127:0] sums;
    bit [2:0] want;
    request_c updates [$];
    request_c write;
    string round;
    job = fanin == 2 ? 8'h88 : 8'h44;
    do begin
      new_seed = $urandom();
      key = fresh_key(job, -1);
      old_slice = select_slice(key, job, registers.select_seed);
      new_slice = select_slice(key, job, new_seed);
    end while (old_slice == new_slice);

    // the stalled slice
    ready_hold[0] = 1'b1;
    flood(0, old_slice, RESULT_PATH + SLICE_INPUT + STRIP_ENTRIES);
    wait_cycles(40);

    // the key's updates, then the write
    for (int i = 0; i < 4; i++) begin
      updates.push_back(make_request(2, REF_OP_UPDATE, key, job, random_lanes()));
      updates[i].apart = 1;
      updates[i].resend = 0;
      waiting[2].push_back(updates[i]);
    end
    while (!updates[3].accepted) begin
      @(posedge clk);
    end
    wait_cycles(4);
    write = make_config(1, 1, 8, REF_REG_SELECT_SEED, new_seed);
    waiting[1].push_back(write);
    wait_cycles(60);
    ready_hold[0] = 1'b0;
    wait_done(write);
    foreach (updates[i]) begin
      wait_done(updates[i]);
    end
    wait_quiet();
    round = $sformatf("SELECT_SEED write behind four updates of fan-in %0d key %h in pipe 2, slice %0d stalled",
                      fanin, key, old_slice);

    // two updates were decoded with the old seed before the write, and the slice's state after them
    // decides the answer
    want = fanin == 2 ? REF_CONFIG_DONE : REF_REJECTED;
    if (write.result_status != want) begin
      fail($sformatf("%s: answered %s, expected %s", round, status_name(write.result_status), status_name(want)));
    end
    if (write.result_status == REF_CONFIG_DONE) begin
      if (write.result_lanes[31:0] != new_seed) begin
        fail($sformatf("%s: answered %h, written %h", round, write.result_lanes[31:0], new_seed));
      end
      registers.select_seed = new_seed;
    end

    // results in request order on pipe 2, as if the key lived in one slice
    live = 0;
    count = 0;
    sums = '0;
    foreach (updates[i]) begin
      bit [2:0] status;
      sums = live ? add_lanes(sums, updates[i].lanes) : updates[i].lanes;
      count = live ? count + 1 : 1;
      status = count >= fanin ? REF_COMPLETE : REF_ACCUMULATED;
      live = status == REF_ACCUMULATED;
      if (updates[i].result_status != status || updates[i].result_count != 7'(count)
          || updates[i].result_lanes != sums) begin
        fail($sformatf("%s: update %0d got %s count %0d lanes %h, expected %s count %0d lanes %h", round, i + 1,
                       status_name(updates[i].result_status), updates[i].result_count, updates[i].result_lanes,
                       status_name(status), count, sums));
      end

      // the two decoded updates went to the old slice, the others to the slice of the seed held
      used_slice = (i < 2 || write.result_status != REF_CONFIG_DONE) ? old_slice : new_slice;
      board.updates[used_slice]++;
      if (status == REF_COMPLETE) begin
        board.completes[used_slice]++;
      end
    end

    // a fan-in 3 key still holds its record: the fourth update started it
    if (live) begin
      request_c last;
      int sent_before;
      sent_before = 4 - count;
      for (int n = count + 1; n <= fanin; n++) begin
        last = make_request(3, REF_OP_UPDATE, key, job, random_lanes());
        last.apart = 1;
        last.resend = 0;
        waiting[3].push_back(last);
        wait_done(last);
        sums = add_lanes(sums, last.lanes);
        want = n == fanin ? REF_COMPLETE : REF_ACCUMULATED;
        if (last.result_status != want || last.result_count != 7'(n) || last.result_lanes != sums) begin
          fail($sformatf("%s: update %0d got %s count %0d lanes %h, expected %s count %0d lanes %h", round,
                         sent_before + n, status_name(last.result_status), last.result_count, last.result_lanes,
                         status_name(want), n, sums));
        end
        board.updates[old_slice]++;
        if (want == REF_COMPLETE) begin
          board.completes[old_slice]++;
        end
      end
    end
    $display("%s: write %s", round, status_name(write.result_status));
    for (int t = 0; t < SLICES; t++) begin
      config_model(t % PIPES, 0, t, REF_REG_RECORDS, 0);
    end
    config_model(0, 0, old_slice, REF_REG_UPDATES, 0);
    config_model(1, 0, new_slice, REF_REG_UPDATES, 0);
  endtask

  // A SELECT_SEED write on pipe w behind an update that waits at that pipe's ingress head for a slice
  // stalled by pipe f's held results, with a new key's update right behind the write. The writing
  // pipe's next request waits until the answer has been sent, so it is hashed with the seed that
  // the write leaves. Every slice is empty once the stall clears, so the write is applied and the
  // key's record is made in the slice of the new seed, where its two further updates find it.
  task automatic select_seed_writer_next(int w);
    int f;
    int stalled;
    int old_slice;
    int new_slice;
    bit [47:0] key;
    bit [31:0] new_seed;
    bit [127:0] sums;
    request_c write;
    request_c next;
    string round;
    f = (w + 1) % PIPES;
    stalled = $urandom_range(SLICES - 1);
    do begin
      new_seed = $urandom();
      key = fresh_key(8'h44, -1);
      old_slice = select_slice(key, 8'h44, registers.select_seed);
      new_slice = select_slice(key, 8'h44, new_seed);
    end while (old_slice == new_slice);
    round = $sformatf("SELECT_SEED write on pipe %0d behind an update of stalled slice %0d, new key %h behind it",
                      w, stalled, key);

    // the stalled slice, then the head update, the write and the key's first update
    ready_hold[f] = 1'b1;
    flood(f, stalled, RESULT_PATH + SLICE_INPUT + STRIP_ENTRIES);
    wait_cycles(40);
    waiting[w].push_back(make_request(w, REF_OP_UPDATE, key_in_slice(8'h33, stalled, registers.select_seed), 8'h33,
                                      random_lanes()));
    write = make_config(w, 1, 8, REF_REG_SELECT_SEED, new_seed);
    waiting[w].push_back(write);
    next = make_request(w, REF_OP_UPDATE, key, 8'h44, random_lanes());
    next.apart = 1;
    next.resend = 0;
    waiting[w].push_back(next);
    wait_cycles(40);
    ready_hold[f] = 1'b0;
    wait_done(write);
    wait_done(next);
    wait_quiet();
    if (write.result_status != REF_CONFIG_DONE) begin
      fail($sformatf("%s: answered %s, expected CONFIG_DONE with every slice empty", round,
                     status_name(write.result_status)));
    end else begin
      registers.select_seed = new_seed;
    end

    // the key's updates all meet in the slice of the seed held
    sums = next.lanes;
    if (next.result_status != REF_ACCUMULATED || next.result_count != 7'd1 || next.result_lanes != sums) begin
      fail($sformatf("%s: its update got %s count %0d, expected ACCUMULATED count 1", round,
                     status_name(next.result_status), next.result_count));
    end
    for (int n = 2; n <= 3; n++) begin
      request_c more;
      bit [2:0] want;
      more = make_request((w + n) % PIPES, REF_OP_UPDATE, key, 8'h44, random_lanes());
      more.apart = 1;
      more.resend = 0;
      waiting[more.pipe].push_back(more);
      wait_done(more);
      sums = add_lanes(sums, more.lanes);
      want = n == 3 ? REF_COMPLETE : REF_ACCUMULATED;
      if (more.result_status != want || more.result_count != 7'(n) || more.result_lanes != sums) begin
        fail($sformatf("%s: update %0d of the key got %s count %0d, expected %s count %0d", round, n,
                       status_name(more.result_status), more.result_count, status_name(want), n));
      end
    end
    $display("%s: write %s", round, status_name(write.result_status));
    used_slice_count(write.result_status == REF_CONFIG_DONE ? new_slice : old_slice, 3);
    config_model(0, 0, old_slice, REF_REG_UPDATES, 0);
    config_model(1, 0, new_slice, REF_REG_UPDATES, 0);
    config_model(2, 0, old_slice, REF_REG_RECORDS, 0);
    config_model(3, 0, new_slice, REF_REG_RECORDS, 0);
  endtask

  // A key's three updates counted in the slice that took them, for the model's counters
  function automatic void used_slice_count(int slice, int count);
    board.updates[slice] += count;
    board.completes[slice] += 1;
  endfunction

  // A SELECT_SEED write while an update of slice s waits decoded in pipe 2's ingress behind a
  // REJECTED answer of the top, which waits for room in pipe 2's output queue, filled by four
  // results with pipe 2's res_ready held. Once the stream is released the rejection leaves, and
  // the update is granted in the next cycle, when every slice is already settled and idle and no
  // other ingress entry remains. It was decoded before the write, so it is finished first and its
  // new record makes the write REJECTED.
  task automatic select_seed_behind_reject(int s);
    bit [47:0] key;
    request_c update;
    request_c write;
    string round;
    key = key_in_slice(8'h44, s, registers.select_seed);
    round = $sformatf("SELECT_SEED write behind an update of slice %0d held behind a rejection", s);
    ready_hold[2] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      waiting[2].push_back(make_request(2, REF_OP_UPDATE, key_in_slice(8'h33, (s + 1) % SLICES,
                                                                       registers.select_seed), 8'h33, random_lanes()));
    end
    wait_cycles(40);
    waiting[2].push_back(make_request(2, REF_OP_UPDATE, fresh_key(8'h00, -1), unknown_tag(), random_lanes()));
    update = make_request(2, REF_OP_UPDATE, key, 8'h44, random_lanes());
    waiting[2].push_back(update);
    while (!update.accepted) begin
      @(posedge clk);
    end
    wait_cycles(5);
    write = make_config(1, 1, 8, REF_REG_SELECT_SEED, $urandom());
    waiting[1].push_back(write);
    wait_cycles(40);
    ready_hold[2] = 1'b0;
    wait_done(write);
    wait_quiet();
    if (write.result_status != REF_REJECTED) begin
      fail($sformatf("%s: answered %s, expected REJECTED with the update's record held", round,
                     status_name(write.result_status)));
      if (write.result_status == REF_CONFIG_DONE) begin
        registers.select_seed = write.lanes[31:0];
      end
    end
    $display("%s: write %s", round, status_name(write.result_status));
    config_model(3, 0, 8, REF_REG_SELECT_SEED, 0);
    for (int n = 2; n <= 3; n++) begin
      waiting[n].push_back(make_request(n, REF_OP_UPDATE, key, 8'h44, random_lanes()));
    end
    wait_quiet();
    config_model(0, 0, s, REF_REG_RECORDS, 0);
  endtask

  task automatic select_seed_stalled_rounds();
    longint completes_before;
    completes_before = complete_results;
    job_write(11, 8'h88, 2, 1);
    for (int round = 0; round < 4; round++) begin
      select_seed_stalled(2 + round % 2);
    end
    job_write(11, 8'h88, 2, 0);
    for (int w = 0; w < PIPES; w++) begin
      select_seed_writer_next(w);
    end
    for (int t = 0; t < SLICES; t++) begin
      select_seed_behind_reject(t);
    end
    plans_started += complete_results - completes_before;
    check_counters();
  endtask

  // rst_n in each cycle of a transfer across the top's crossings. An update of a new key on pipe 0 and
  // a read of a slice register on pipe 3 are taken in one cycle, and rst_n is asserted at a random
  // point of the cycle that follows the edge offset cycles after it. Offsets 0 to 21 cover the update
  // from the south input register through the send register into the strip and the slice, its
  // result from the slice into the capture queue, through the send register into the output queue
  // and out of the port, and the pops and credits that return behind it. From the same cycle pipes 1
  // and 2 send 3 and 6 updates of another slice with pipe 2's res_ready held low, so that its strip
  // queue, its capture queue and pipe 2's output queue hold entries when the reset comes. A result
  // delivered before the reset is checked as usual, and none may follow it. After the reset the
  // first key starts again at count 1 and the read is answered once.
  task automatic reset_crossing_round(int offset, int length);
    request_c timed;
    request_c read;
    longint taken;
    int backed;
    backed = (offset + 4) % SLICES;
    timed = make_request(0, REF_OP_UPDATE, key_in_slice(8'h22, (offset + 1) % SLICES, registers.select_seed), 8'h22,
                         random_lanes());
    read = make_config(3, 0, offset % SLICES, REF_REG_KICK_LIMIT, 0);
    read.config_check = 1;
    read.config_status = REF_CONFIG_DONE;
    read.config_data = {27'd0, registers.kick_limit[offset % SLICES]};
    ready_hold[2] = 1'b1;
    waiting[0].push_back(timed);
    waiting[3].push_back(read);
    for (int i = 0; i < 6; i++) begin
      if (i < 3) begin
        waiting[1].push_back(make_request(1, REF_OP_UPDATE, key_in_slice(8'h22, backed, registers.select_seed),
                                          8'h22, random_lanes()));
      end
      waiting[2].push_back(make_request(2, REF_OP_UPDATE, key_in_slice(8'h22, backed, registers.select_seed),
                                        8'h22, random_lanes()));
    end
    while (!timed.accepted) begin
      @(posedge clk);
    end
    taken = timed.accept_cycle;
    if (!read.accepted || read.accept_cycle != taken) begin
      fail("reset in the crossings: the read was not taken with the update");
    end
    while (cycle < taken + offset) begin
      @(posedge clk);
    end
    #(period_ns * (real'($urandom_range(900)) + 50.0) / 1000.0);
    core_reset_now(length);
    ready_hold[2] = 1'b0;
    for (int p = 1; p < 3; p++) begin
      waiting[p].delete();
    end
    wait_pipes_ready(4000);

    // An update still offered through the reset is taken with the job table empty, and answered
    // before the table is written again. Then the first key and the read again.
    wait_quiet();
    job_write(1, 8'h22, 8, 1);
    waiting[0].push_back(make_request(0, REF_OP_UPDATE, timed.key, 8'h22, random_lanes()));
    config_model(3, 0, offset % SLICES, REF_REG_KICK_LIMIT, 0);
    wait_quiet();
  endtask

  task automatic reset_crossings();
    int lengths [3];
    stop_traffic();
    ready_policy = 0;
    lengths = '{CORE_RESET_CYCLES, CORE_RESET_CYCLES + 7, 4 * CORE_RESET_CYCLES};
    foreach (lengths[i]) begin
      for (int offset = 0; offset <= 21; offset++) begin
        reset_crossing_round(offset, lengths[i]);
      end
      check_counters();
    end
    setup_jobs();
  endtask

  // One pipe alone offers a fan-in 1 update of one slice in every cycle with its results taken. With
  // the crossings' depths every request is accepted in the cycle it is offered.
  task automatic single_pipe_rate();
    longint start;
    longint taken;
    longint least;
    longint completes_before;
    completes_before = complete_results;
    stop_traffic();
    least = 1000;
    for (int p = 0; p < PIPES; p++) begin
      stream_key[p] = key_in_slice(8'h33, (2 * p + 1) % SLICES, registers.select_seed);
      stream_left[p] = 800;
      generator = GEN_STREAM;
      wait_cycles(100);
      start = pipe_accepts[p];
      wait_cycles(500);
      taken = pipe_accepts[p] - start;
      $display("pipe %0d alone: %0d of 500 cycles took a request", p, taken);
      if (taken * 2 < least) begin
        least = taken * 2;
      end
      if (taken != 500) begin
        fail($sformatf("pipe %0d alone into slice %0d took %0d requests in 500 cycles, not one a cycle", p,
                       (2 * p + 1) % SLICES, taken));
      end
      wait (stream_left[p] == 0);
      generator = GEN_NONE;
      wait_quiet();
    end
    $display("FIGURE single_pipe_requests_per_kcycle %0d", least);
    plans_started += complete_results - completes_before;
    check_counters();
  endtask

  // res_ready of pipe 0 held low for 3,000 cycles while the other pipes send fan-in 8 updates, with
  // pipe 0 idle and then with pipe 0 sending too. Results delivered on pipes 1 to 3 are counted with
  // every stream ready, and in each stall. Nothing may be lost or reordered, and everything drains
  // once pipe 0 is ready again.
  task automatic long_stall_one_pipe();
    longint start;
    longint free_rate;
    longint idle_rate;
    longint sending_rate;
    plan_jobs = '{8'h11, 8'h22};
    ready_policy = 0;
    start_plan(400, -1, 4'hF);
    wait_cycles(800);
    start = pipe_results[1] + pipe_results[2] + pipe_results[3];
    wait_cycles(1000);
    free_rate = pipe_results[1] + pipe_results[2] + pipe_results[3] - start;
    ready_hold[0] = 1'b1;
    generator_pipes = 4'hE;
    start = pipe_results[1] + pipe_results[2] + pipe_results[3];
    wait_cycles(3000);
    idle_rate = (pipe_results[1] + pipe_results[2] + pipe_results[3] - start) / 3;
    ready_hold[0] = 1'b0;
    generator_pipes = 4'hF;
    wait_cycles(800);
    ready_hold[0] = 1'b1;
    start = pipe_results[1] + pipe_results[2] + pipe_results[3];
    wait_cycles(3000);
    sending_rate = (pipe_results[1] + pipe_results[2] + pipe_results[3] - start) / 3;
    ready_hold[0] = 1'b0;
    stop_traffic();
    $display("FIGURE stall_others_ready_results_per_kcycle %0d", free_rate);
    $display("FIGURE stall_others_idle_results_per_kcycle %0d", idle_rate);
    $display("FIGURE stall_others_sending_results_per_kcycle %0d", sending_rate);
    check_counters();
  endtask

  // HELD RESULTS AND SELECT_SEED

  // Updates of one key on one pipe, checked by their test itself
  task automatic send_updates(int pipe, bit [47:0] key, bit [7:0] job, int count, ref request_c updates [$]);
    request_c update;
    for (int i = 0; i < count; i++) begin
      update = make_request(pipe, REF_OP_UPDATE, key, job, random_lanes());
      update.apart = 1;
      update.resend = 0;
      updates.push_back(update);
      waiting[pipe].push_back(update);
    end
  endtask

  // Results of one key from one pipe in request order. Each record completes at the fan-in, and the
  // record is lost ahead of update lost_at (-1 for none). A result out of place is named by the
  // update whose result it is.
  function automatic void check_key_order(request_c updates [$], int fanin, int lost_at, string what);
    bit [2:0] want_status [$];
    int want_count [$];
    lanes_t want_lanes [$];
    bit live;
    int count;
    lanes_t sums;
    bit wrong;
    string expected_order;
    string seen_order;
    live = 0;
    count = 0;
    sums = '0;
    foreach (updates[i]) begin
      if (i == lost_at) begin
        live = 0;
      end
      sums = live ? add_lanes(sums, updates[i].lanes) : updates[i].lanes;
      count = live ? count + 1 : 1;
      live = count < fanin;
      want_status.push_back(live ? REF_ACCUMULATED : REF_COMPLETE);
      want_count.push_back(count);
      want_lanes.push_back(sums);
    end

    wrong = 0;
    expected_order = "";
    seen_order = "";
    foreach (updates[i]) begin
      int owner;
      owner = -1;
      for (int j = 0; j < updates.size() && owner < 0 && updates[i].done; j++) begin
        int k;
        k = (i + j) % updates.size();
        if (updates[i].result_status == want_status[k] && updates[i].result_count == 7'(want_count[k])
            && updates[i].result_lanes == want_lanes[k]) begin
          owner = k;
        end
      end
      expected_order = {expected_order, $sformatf(" %0d", i + 1)};
      seen_order = {seen_order, owner < 0 ? " ?" : $sformatf(" %0d", owner + 1)};
      if (!updates[i].done) begin
        wrong = 1;
        fail($sformatf("%s: update %0d of key %h on pipe %0d has no result", what, i + 1, updates[i].key,
                       updates[i].pipe));
      end else if (owner != i) begin
        wrong = 1;
        fail($sformatf("%s: result %0d of key %h on pipe %0d, at cycle %0d, is %s count %0d lanes %h, expected %s count %0d lanes %h",
                       what, i + 1, updates[i].key, updates[i].pipe, updates[i].result_cycle,
                       status_name(updates[i].result_status), updates[i].result_count, updates[i].result_lanes,
                       status_name(want_status[i]), want_count[i], want_lanes[i]));
      end
    end
    if (wrong) begin
      fail($sformatf("%s: results came as those of updates%s, expected%s", what, seen_order, expected_order));
    end
  endfunction

  function automatic string result_cycles(request_c updates [$]);
    string text;
    text = "";
    foreach (updates[i]) begin
      text = {text, $sformatf(" %0d", updates[i].result_cycle)};
    end
    return text;
  endfunction

  function automatic string before_or_after(bit early);
    if (early) begin
      return "before";
    end
    return "after";
  endfunction

  // A SELECT_SEED write while results of a finished key still wait in the top. Pipe 2's results are
  // held and it sends two whole records of a fan-in 3 key. Four results fill its output queue and two
  // wait in the capture queue of the key's slice, so every slice is empty and idle. Pipe 1 then writes
  // a seed that moves the key to another slice, and pipe 2 sends a seventh update, which starts a new
  // record there. Once pipe 2 is released the key's results must come out in request order, and two
  // more updates complete the new record.
  task automatic select_seed_held_results();
    bit [47:0] key;
    bit [31:0] new_seed;
    int old_slice;
    int new_slice;
    int used_slice;
    int waited;
    bit answered_held;
    bit accepted_held;
    longint release_cycle;
    longint completes_before;
    request_c updates [$];
    request_c write;
    string round;
    stop_traffic();
    ready_policy = 0;
    completes_before = complete_results;
    if (registers.fanin_of(8'h44) != 3) begin
      fail("SELECT_SEED with results held: job 0x44 needs fan-in 3");
    end
    do begin
      new_seed = $urandom();
      key = fresh_key(8'h44, -1);
      old_slice = select_slice(key, 8'h44, registers.select_seed);
      new_slice = select_slice(key, 8'h44, new_seed);
    end while (old_slice == new_slice);
    round = $sformatf("SELECT_SEED write moving key %h from slice %0d to %0d with pipe 2 held", key, old_slice,
                      new_slice);

    // two records of the key, their results held
    ready_hold[2] = 1'b1;
    send_updates(2, key, 8'h44, 6, updates);
    wait_cycles(100);
    if (sending() || outstanding != 6 || res_valid[2] !== 1'b1) begin
      fail($sformatf("%s: %0d results owed and res_valid %b before the write, expected 6 and pipe 2 offering",
                     round, outstanding, res_valid));
    end

    // the write, then a new update of the key on the held pipe
    write = make_config(1, 1, 8, REF_REG_SELECT_SEED, new_seed);
    waiting[1].push_back(write);
    waited = 0;
    while (!write.done && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    send_updates(2, key, 8'h44, 1, updates);
    wait_cycles(60);
    answered_held = write.done;
    accepted_held = updates[6].accepted;
    ready_hold[2] = 1'b0;
    release_cycle = cycle;
    wait_done(write);
    wait_quiet();

    // every slice was empty, so the write is applied
    if (write.result_status != REF_CONFIG_DONE || write.result_lanes[31:0] != new_seed) begin
      fail($sformatf("%s: answered %s %h, expected CONFIG_DONE %h with every slice empty", round,
                     status_name(write.result_status), write.result_lanes[31:0], new_seed));
    end else begin
      registers.select_seed = new_seed;
    end
    used_slice = write.result_status == REF_CONFIG_DONE ? new_slice : old_slice;

    // the new record completed with pipe 2 ready
    send_updates(2, key, 8'h44, 2, updates);
    wait_quiet();
    check_key_order(updates, 3, -1, round);
    $display("%s: write %s %s the release, seventh update accepted %s it, released at cycle %0d, results at cycles%s",
             round, status_name(write.result_status), before_or_after(answered_held), before_or_after(accepted_held),
             release_cycle, result_cycles(updates));

    board.updates[old_slice] += 6;
    board.completes[old_slice] += 2;
    board.updates[used_slice] += 3;
    board.completes[used_slice] += 1;
    plans_started += complete_results - completes_before;
    for (int t = 0; t < SLICES; t++) begin
      config_model(t % PIPES, 0, t, REF_REG_RECORDS, 0);
    end
    config_model(0, 0, old_slice, REF_REG_UPDATES, 0);
    config_model(1, 0, new_slice, REF_REG_UPDATES, 0);
    config_model(3, 0, 8, REF_REG_SELECT_SEED, 0);
  endtask

  // The same across a memory test. Pipe 2's results are held while it sends five updates of a fan-in
  // 8 key, four of them into its output queue and one into the capture queue of the key's slice. A
  // test is started and cut short, and its exit sweeps the record away. Pipe 1 then writes a seed
  // that moves the key, and pipe 2 sends a new update of the key, which starts a new record in the
  // other slice. Once released, pipe 2 must return the five held results first, then the new
  // record's as it completes.
  task automatic mbist_select_seed_held();
    bit [47:0] key;
    bit [31:0] new_seed;
    int old_slice;
    int new_slice;
    int used_slice;
    int waited;
    bit answered_held;
    bit accepted_held;
    longint exit_cycle;
    longint release_cycle;
    longint completes_before;
    request_c updates [$];
    request_c write;
    string round;
    stop_traffic();
    ready_policy = 0;
    completes_before = complete_results;
    if (registers.fanin_of(8'h11) != 8) begin
      fail("SELECT_SEED after a memory test with results held: job 0x11 needs fan-in 8");
    end

    // a key that the new seed moves, clear of the faulty word in both slices
    do begin
      new_seed = $urandom();
      key = fresh_key(8'h11, -1);
      old_slice = select_slice(key, 8'h11, registers.select_seed);
      new_slice = select_slice(key, 8'h11, new_seed);
    end while (old_slice == new_slice
               || (fault.slot >= 0 && (way0_slot(key, 8'h11, registers.seed0[new_slice]) == fault.slot
                                       || way1_slot(key, 8'h11, registers.seed1[new_slice]) == fault.slot)));
    round = $sformatf("memory test, then a SELECT_SEED write moving key %h from slice %0d to %0d with pipe 2 held",
                      key, old_slice, new_slice);

    // five results held
    ready_hold[2] = 1'b1;
    send_updates(2, key, 8'h11, 5, updates);
    wait_cycles(100);
    if (sending() || outstanding != 5 || res_valid[2] !== 1'b1) begin
      fail($sformatf("%s: %0d results owed and res_valid %b before the entry, expected 5 and pipe 2 offering",
                     round, outstanding, res_valid));
    end

    // A test cut short with the results owed. The drain waits for no result stream, so the exit
    // 1,000 cycles after the hold finds bist_en high and takes the clearing sweep.
    set_mode(MODE_MBIST);
    set_run(1'b1);
    waited = 0;
    while (pipe_ready !== 4'h0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    mbist_hold = 1'b1;
    wait_cycles(1000);
    lose_records();
    mbist_exit_held(exit_cycle, 1);
    wait_pipes_ready(4000);
    set_mode(MODE_FUNCTIONAL);
    if (outstanding != 5) begin
      fail($sformatf("%s: %0d results owed after the exit, expected 5", round, outstanding));
    end

    // the write, then a new update of the key on the held pipe
    write = make_config(1, 1, 8, REF_REG_SELECT_SEED, new_seed);
    waiting[1].push_back(write);
    waited = 0;
    while (!write.done && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    send_updates(2, key, 8'h11, 1, updates);
    wait_cycles(60);
    answered_held = write.done;
    accepted_held = updates[5].accepted;
    ready_hold[2] = 1'b0;
    release_cycle = cycle;
    wait_done(write);
    wait_quiet();
    if (write.result_status != REF_CONFIG_DONE || write.result_lanes[31:0] != new_seed) begin
      fail($sformatf("%s: answered %s %h, expected CONFIG_DONE %h with every slice swept", round,
                     status_name(write.result_status), write.result_lanes[31:0], new_seed));
    end else begin
      registers.select_seed = new_seed;
    end
    used_slice = write.result_status == REF_CONFIG_DONE ? new_slice : old_slice;

    // the new record completed with pipe 2 ready
    send_updates(2, key, 8'h11, 7, updates);
    wait_quiet();
    check_key_order(updates, 8, 5, round);
    $display("%s: write %s %s the release, sixth update accepted %s it, released at cycle %0d, results at cycles%s",
             round, status_name(write.result_status), before_or_after(answered_held), before_or_after(accepted_held),
             release_cycle, result_cycles(updates));

    board.updates[old_slice] += 5;
    board.updates[used_slice] += 8;
    board.completes[used_slice] += 1;
    plans_started += complete_results - completes_before;
    config_model(0, 0, old_slice, REF_REG_RECORDS, 0);
    config_model(1, 0, new_slice, REF_REG_RECORDS, 0);
    config_model(0, 0, old_slice, REF_REG_UPDATES, 0);
    config_model(1, 0, new_slice, REF_REG_UPDATES, 0);
  endtask

  // SEED WRITE GATHER
  // A slice seed write on one pipe, a configuration request on another pipe offset cycles later and
  // a further request gap cycles behind it. The further request waits behind the configuration
  // request, which waits for the write in the configuration unit, so the write must not wait for
  // it. Each of the three is answered exactly once. An update waiting there follows the write, so it
  // is not required to precede it.
  task automatic test_seed_gather();
    int offsets [$];
    int writers [8];
    int others [8];
    int reached [4];
    int rounds;
    int hangs;
    bit hung;
    bit hit;
    int pair;
    int follow_kind;
    bit held;
    offsets = '{0, 1, 2, 3, 4, 5, 7};
    writers = '{0, 1, 2, 3, 0, 2, 1, 3};
    others = '{2, 3, 0, 1, 1, 3, 0, 2};
    reached = '{0, 0, 0, 0};
    rounds = 0;
    hangs = 0;

    // the further request two cycles behind
    foreach (offsets[i]) begin
      for (int v = 0; v < 8; v++) begin
        held = v % 2;
        pair = (v + offsets[i]) % 8;
        follow_kind = (v / 2 + offsets[i]) % 4;
        if (follow_kind == 1 && !held) begin
          follow_kind = 0;
        end
        seed_gather_round(writers[pair], others[pair], (3 + 3 * rounds) % SLICES,
                          (v / 2) % 2 ? REF_REG_SEED1 : REF_REG_SEED0, held, offsets[i], 2, (v + offsets[i]) % 5,
                          follow_kind, hung, hit);
        rounds++;
        hangs += hung;
        if (hit && offsets[i] < 4) begin
          reached[offsets[i]]++;
        end
      end
    end

    // one and three cycles behind
    for (int offset = 0; offset < 4; offset++) begin
      for (int gap = 1; gap <= 3; gap += 2) begin
        held = gap == 3;
        pair = (offset + gap) % 8;
        seed_gather_round(writers[pair], others[pair], (3 + 3 * rounds) % SLICES,
                          offset % 2 ? REF_REG_SEED1 : REF_REG_SEED0, held, offset, gap, (offset + gap) % 5,
                          held ? 1 : 2, hung, hit);
        rounds++;
        hangs += hung;
      end
    end

    $display("seed gather: %0d rounds, %0d hung until rst_n", rounds, hangs);
    for (int offset = 0; offset < 4; offset++) begin
      if (reached[offset] == 0) begin
        fail($sformatf("seed gather: no round had its configuration request taken %0d cycles after the write and the next request two cycles behind it",
                       offset));
      end
    end
    check_counters();
  endtask

  task automatic seed_gather_round(int writer, int other, int s, bit [7:0] seed_register, bit held, int offset,
                                   int gap, int access_kind, int follow_kind, output bit hung, output bit reached);
    int u;
    int t;
    int entry;
    int waited;
    bit [47:0] key;
    bit [31:0] old_seed;
    bit [2:0] write_status;
    bit [31:0] write_data;
    bit [2:0] access_status;
    bit [31:0] access_data;
    bit [2:0] follow_status;
    bit [31:0] follow_data;
    bit answered;
    string seed_name;
    string state;
    string access_name;
    string follow_name;
    string missing;
    string round;
    request_c write;
    request_c access;
    request_c follow;
    u = (s + 2) % SLICES;
    t = (s + 4) % SLICES;
    entry = (s + offset) % JOBS;
    seed_name = "SEED0";
    if (seed_register == REF_REG_SEED1) begin
      seed_name = "SEED1";
    end
    state = "";
    if (held) begin
      state = " with a record held";
    end
    hung = 0;
    wait_quiet();

    // a record in the slice
    if (held) begin
      key = key_in_slice(8'h44, s, registers.select_seed);
      waiting[writer].push_back(make_request(writer, REF_OP_UPDATE, key, 8'h44, random_lanes()));
      wait_quiet();
    end

    // the three requests, with their answers in the order that the configuration unit takes them
    old_seed = seed_register == REF_REG_SEED0 ? registers.seed0[s] : registers.seed1[s];
    write = make_config(writer, 1, s, seed_register, $urandom());
    expect_answer(write, write_status, write_data);
    case (access_kind)
      0: begin
        access = make_config(other, 0, u, REF_REG_UPDATES, 0);
        access_name = $sformatf("UPDATES read of slice %0d", u);
      end
      1: begin
        access = make_config(other, 0, 8, REF_REG_BLOCK_ID, 0);
        access_name = "BLOCK_ID read";
      end
      2: begin
        access = make_config(other, 1, u, REF_REG_KICK_LIMIT, 32'($urandom_range(31, 1)));
        access_name = $sformatf("KICK_LIMIT write of slice %0d", u);
      end
      3: begin
        access = make_config(other, 0, 8, REF_REG_JOB_BASE + 8'(entry), 0);
        access_name = $sformatf("JOB[%0d] read", entry);
      end
      default: begin
        access = make_config(other, 0, s, seed_register, 0);
        access_name = $sformatf("%s read of slice %0d", seed_name, s);
      end
    endcase
    expect_answer(access, access_status, access_data);
    case (follow_kind)
      0: begin
        follow = make_request(other, REF_OP_UPDATE, key_in_slice(8'h44, t, registers.select_seed), 8'h44,
                              random_lanes());
        follow_name = $sformatf("update of a new key of slice %0d", t);
      end
      1: begin
        follow = make_request(other, REF_OP_UPDATE, key, 8'h44, random_lanes());
        follow_name = "update of that record";
      end
      2: begin
        follow = make_config(other, 0, s, seed_register, 0);
        follow_name = $sformatf("%s read of slice %0d", seed_name, s);
      end
      default: begin
        follow = make_config(other, 0, s, REF_REG_RECORDS, 0);
        follow_name = $sformatf("RECORDS read of slice %0d", s);
      end
    endcase
    if (follow.op != REF_OP_UPDATE) begin
      expect_answer(follow, follow_status, follow_data);
    end
    round = $sformatf("%s write of slice %0d on pipe %0d%s, %s on pipe %0d %0d cycles later, %s %0d cycles behind it",
                      seed_name, s, writer, state, access_name, other, offset, follow_name, gap);

    // transfers offset and gap cycles apart, each driven from the falling edge before
    for (int step = 0; step <= offset + gap; step++) begin
      @(negedge clk);
      if (step == 0) begin
        waiting[writer].push_back(write);
      end
      if (step == offset) begin
        waiting[other].push_back(access);
      end
      if (step == offset + gap) begin
        waiting[other].push_back(follow);
      end
    end

    // the three answers, or rst_n after a time-out
    waited = 0;
    while (!(write.done && access.done && follow.done) && waited < GATHER_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    reached = access.accepted && follow.accepted && access.accept_cycle - write.accept_cycle == offset
              && follow.accept_cycle - access.accept_cycle == gap;
    if (!(write.done && access.done && follow.done)) begin
      missing = "";
      if (!write.done) begin
        missing = ", the write";
      end
      if (!access.done) begin
        missing = {missing, ", the ", access_name};
      end
      if (!follow.done) begin
        missing = {missing, ", the ", follow_name};
      end
      missing = missing.substr(2, missing.len() - 1);
      fail($sformatf("seed gather, %s: after %0d cycles no answer to %s, pipe_ready %b", round, GATHER_LIMIT, missing,
                     pipe_ready));
      hung = 1;
      gather_reset();
      return;
    end
    wait_quiet();

    // the write answers as the slice stood, and the reads as the unit took them
    if (write.result_status != write_status
        || (write_status == REF_CONFIG_DONE && write.result_lanes[31:0] != write_data)) begin
      fail($sformatf("seed gather, %s: write answered %s %h, expected %s %h", round, status_name(write.result_status),
                     write.result_lanes[31:0], status_name(write_status), write_data));
    end
    answered = access.result_status == access_status
               && (access_status != REF_CONFIG_DONE || access.result_lanes[31:0] == access_data);

    // taken in one cycle, the write and a read of its register may go in either order
    if (access_kind == 4 && access.accept_cycle == write.accept_cycle && access.result_status == REF_CONFIG_DONE
        && access.result_lanes[31:0] == old_seed) begin
      answered = 1;
    end
    if (!answered) begin
      fail($sformatf("seed gather, %s: the %s answered %s %h, expected %s %h", round, access_name,
                     status_name(access.result_status), access.result_lanes[31:0], status_name(access_status),
                     access_data));
    end
    if (follow.op != REF_OP_UPDATE && (follow.result_status != follow_status
        || (follow_status == REF_CONFIG_DONE && follow.result_lanes[31:0] != follow_data))) begin
      fail($sformatf("seed gather, %s: the %s behind it answered %s %h, expected %s %h", round, follow_name,
                     status_name(follow.result_status), follow.result_lanes[31:0], status_name(follow_status),
                     follow_data));
    end
    $display("seed gather, %s: write %s, taken %0d and %0d cycles apart, answered after %0d, %0d and %0d cycles",
             round, status_name(write.result_status), access.accept_cycle - write.accept_cycle,
             follow.accept_cycle - access.accept_cycle, write.result_cycle - write.accept_cycle,
             access.result_cycle - access.accept_cycle, follow.result_cycle - follow.accept_cycle);
    finish_records();
  endtask

  // Expected answer of a configuration request, applied to the model
  function automatic void expect_answer(request_c request, output bit [2:0] status, output bit [31:0] data);
    bit known;
    if (request.key[11:8] < 4'(SLICES)) begin
      registers.slice_answer(int'(request.key[10:8]), request.op == REF_OP_CONFIG_WRITE, request.key[7:0],
                             request.lanes[31:0], board, status, data, known);
    end else begin
      registers.top_answer(request.op == REF_OP_CONFIG_WRITE, request.key[7:0], request.lanes[31:0],
                           every_slice_empty(), status, data, known);
    end
  endfunction

  // Only rst_n ends a hang. The requests still offered are withdrawn once it has cleared pipe_ready.
  task automatic gather_reset();
    fork
      core_reset();
      begin
        wait (rst_n === 1'b0);
        for (int p = 0; p < PIPES; p++) begin
          current[p] = null;
          waiting[p].delete();
        end
      end
    join
    wait_pipes_ready(4000);
    setup_jobs();
  endtask

  // MBIST_STATUS AND RST_N
  // A memory test ends with the memory of +ram_fault failing in every slice, and MODE = 1 and run = 1
  // stay loaded, so the test runs again after every rst_n. With MBIST_STATUS selected, rst_n falls
  // alone just after the tck edge at which the status is captured, at it, and on both sides of each
  // of the two edges before it, where the cleared done passes the synchronizer. A capture may show
  // done 0, but one that shows done 1 must hold exactly the flags of the failing memory.
  task automatic test_status_reset();
    bit done;
    bit [63:0] fails;
    bit [127:0] out;
    longint start;
    longint exit_cycle;
    int shown;
    int shown_before;
    realtime leads [$];
    realtime cleared_ns;
    if (fault_memory < 0) begin
      fail("status after rst_n: no memory fails without +ram_fault");
      return;
    end

    // a whole test, with the request left loaded
    set_mode(MODE_MBIST);
    set_run(1'b1);
    wait_mbist_entry();
    status_when_done(6000, done, fails);
    if (!done || fails != expected_fails) begin
      fail($sformatf("status after rst_n: the first test gave done %0d fail flags %h, expected %h", done, fails,
                     expected_fails));
    end

    // rst_n before the capture
    // rst_n clears done within three clk cycles, and the cleared done reaches a capture two tck edges
    // later, so a capture that follows the fall by more than both must show done 0.
    cleared_ns = 2.0 * TCK_NS + 3.0 * period_ns;
    leads = '{-3.0, 0.0, 2.0, 20.0, 40.0, 42.0, 60.0, 80.0, 82.0, 84.0, 100.0, 124.0};
    shown = 0;
    shown_before = 0;
    foreach (leads[i]) begin
      realtime lead_ns;
      lead_ns = leads[i];
      status_capture_reset(lead_ns, done, fails);
      if (done && fails != expected_fails) begin
        fail($sformatf("status after rst_n: rst_n fell %s Capture-DR and the capture shows done 1 with fail flags %h, expected %h",
                       reset_time(lead_ns), fails, expected_fails));
      end
      if (!done && fails != 0) begin
        fail($sformatf("status after rst_n: rst_n fell %s Capture-DR and the capture shows done 0 with fail flags %h",
                       reset_time(lead_ns), fails));
      end
      if (lead_ns < 0 && !done) begin
        fail($sformatf("status after rst_n: rst_n fell %s Capture-DR and the capture shows done 0",
                       reset_time(lead_ns)));
      end
      if (lead_ns > cleared_ns && done) begin
        fail($sformatf("status after rst_n: rst_n fell %s Capture-DR and the capture still shows done 1",
                       reset_time(lead_ns)));
      end
      if (done) begin
        shown++;
        if (lead_ns > 0) begin
          shown_before++;
        end
      end

      // the test runs again
      start = cycle;
      done = 1'b0;
      while (!done && cycle - start < 6000) begin
        tap_dr(1, 0, out);
        done = out[0];
      end
      if (!done) begin
        fail($sformatf("status after rst_n: done not read 1 within 6000 cycles of rst_n falling %s Capture-DR",
                       reset_time(lead_ns)));
      end
    end
    $display("status after rst_n: %0d captures, done 1 in %0d of them, %0d with rst_n before Capture-DR",
             leads.size(), shown, shown_before);
    if (shown_before == 0) begin
      fail("status after rst_n: no capture showed done 1 with rst_n falling before it");
    end

    // the last test's status, then the exit
    tap_dr(65, 0, out);
    if (out[0] != 1'b1 || out[64:1] != expected_fails) begin
      fail($sformatf("status after rst_n: the last test gave done %0d fail flags %h, expected %h", out[0], out[64:1],
                     expected_fails));
    end
    mbist_exit_held(exit_cycle);
    wait_pipes_ready(4000);
    set_mode(MODE_FUNCTIONAL);

    // rst_n emptied the job table
    setup_jobs();
    one_update_round();
    check_counters();
  endtask

  // One MBIST_STATUS scan with rst_n falling lead_ns before its Capture-DR edge. The scan starts at
  // a rising edge of tck and captures at its third, so the edge is known ahead.
  task automatic status_capture_reset(realtime lead_ns, output bit done, output bit [63:0] fails);
    bit [127:0] out;
    realtime capture_ns;
    @(posedge tck);
    capture_ns = $realtime + 4.0 * TCK_NS;
    fork
      begin
        @(posedge tck);
        tap_dr(65, 0, out);
      end
      begin
        #(capture_ns - lead_ns - $realtime);
        core_reset_now();
      end
    join
    if (tap.capture_time < capture_ns - 0.001 || tap.capture_time > capture_ns + 0.001) begin
      fail($sformatf("status after rst_n: captured at %0t, expected %0t", tap.capture_time, capture_ns));
    end
    done = out[0];
    fails = out[64:1];
  endtask

  function automatic string reset_time(realtime lead_ns);
    if (lead_ns < 0) begin
      return $sformatf("%0.1f ns after", -lead_ns);
    end
    return $sformatf("%0.1f ns before", lead_ns);
  endfunction

  // END OF RUN
  task automatic finish_run();
    generator = GEN_NONE;
    wait_quiet();
    void'(board.loose_ends(1));
    if (tap.tdo_faults != 0) begin
      fail($sformatf("tdo high outside a shift state %0d times", tap.tdo_faults));
    end
    errors += board.errors;
    $display("FIGURE cycles %0d", cycle);
    $display("test %s: %0d requests, %0d results applied, %0d errors", test_name, next_id, applied_results,
             errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // MAIN
  initial begin
    errors = 0;
    cycle = 0;
    next_id = 0;
    outstanding = 0;
    generator = GEN_NONE;
    generator_pipes = 4'h0;
    manual_ports = 1'b0;
    ready_policy = 0;
    mbist_hold = 1'b0;
    scan_mode = 1'b0;
    plans_started = 0;
    applied_results = 0;
    complete_results = 0;
    core_release_cycle = 0;
    plan_slice = -1;
    for (int p = 0; p < PIPES; p++) begin
      current[p] = null;
      stall_left[p] = 0;
      offered[p] = 0;
      pipe_accepts[p] = 0;
      pipe_results[p] = 0;
      carry_left[p] = 0;
      stream_left[p] = 0;
    end
    ready_hold = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $timeformat(-9, 3, " ns", 0);
    progress = $test$plusargs("progress");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cycle_limit = 400000;
    board = new(0);
    registers = new();

    // memory fault: bit 0 of one word of memory m in every slice, which March C- must flag
    fault_memory = -1;
    fault = new();
    expected_fails = '0;
    if ($value$plusargs("ram_fault=%d", fault_memory)) begin
      int index;
      index = 0;
      void'($value$plusargs("ram_fault_index=%d", index));
      fault.slot = (fault_memory / 2) * 256 + index;
      for (int s = 0; s < SLICES; s++) begin
        expected_fails[8 * s + fault_memory] = 1'b1;
      end
    end

    // both resets from power-up, for their minimum lengths
    // Both resets fall just after time 0, so the simulator sees an edge on the asynchronous
    // clears whatever value a random start gave the pins.
    rst_n = 1'b1;
    trst_n = 1'b1;
    #0.001;
    rst_n = 1'b0;
    trst_n = 1'b0;
    core_in_reset = 1'b1;
    tap_mode_loaded = MODE_FUNCTIONAL;
    tap_run_loaded = 1'b0;
    pipe_valid = 4'h0;
    pipe_op = '0;
    pipe_key = '0;
    pipe_job = '0;
    pipe_lanes = '0;
    res_ready = 4'h0;
    scan_en = 1'b0;
    scan_in = '0;
    fork
      core_reset_now();
      tap_reset(0);
    join
    wait_pipes_ready(4000);
    setup_jobs();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "hot_slice": test_hot_slice();
      "reject": test_reject();
      "config": test_config();
      "backpressure": test_backpressure();
      "mbist": test_mbist();
      "tap": test_tap();
      "reset_core": test_reset_core();
      "reset_tap": test_reset_tap();
      "reset_both": test_reset_both();
      "seed_gather": test_seed_gather();
      "status_reset": test_status_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
