// Request and command records of the slice testbench.
package kva_slice_bench_pkg;
  import kva_ref_pkg::*;

  // LIMITS
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int SWEEP_CYCLES = 256;
  localparam int RESET_CYCLES = 4;

  // ONE UPDATE TO SEND
  class slice_item;
    logic [47:0] key;
    logic [7:0] job;
    lanes_t lanes;
    int fanin;
    int pipe;
    bit resend;              // sent again after OVERFLOW
    bit accepted;            // the slice took it
    kva_ref_update update;   // set when the slice accepts it

    function new();
      resend = 0;
      accepted = 0;
      update = null;
    endfunction

    function void set(logic [47:0] key, logic [7:0] job, lanes_t lanes, int fanin, int pipe);
      this.key = key;
      this.job = job;
      this.lanes = lanes;
      this.fanin = fanin;
      this.pipe = pipe;
    endfunction

    function bit answered();
      return accepted && update.answered;
    endfunction
  endclass

  // ONE CONFIGURATION COMMAND
  class slice_command;
    bit write;
    logic [7:0] offset;
    logic [31:0] wdata;
    int pipe;
    bit quiet;               // sent with the slice idle, so every modelled register is exact
    bit in_reset;            // sent while rst_n is low, so no answer may come
    bit sent;
    longint delivered_at_send [3];
    bit answered;
    logic [2:0] status;
    logic [31:0] data;

    function new();
      quiet = 0;
      in_reset = 0;
      sent = 0;
      answered = 0;
    endfunction

    function void set(bit write, logic [7:0] offset, logic [31:0] wdata, int pipe);
      this.write = write;
      this.offset = offset;
      this.wdata = wdata;
      this.pipe = pipe;
    endfunction
  endclass

  // LANES
  function automatic lanes_t random_lanes(int style);
    lanes_t lanes;
    for (int l = 0; l < REF_LANES; l++) begin
      case (style)
        0: lanes[32*l +: 32] = 32'($signed($urandom_range(2000)) - 1000);
        1: lanes[32*l +: 32] = $urandom;
        default: begin
          case ($urandom_range(3))
            0: lanes[32*l +: 32] = 32'h7FFF_FF00 + 32'($urandom_range(255));
            1: lanes[32*l +: 32] = 32'h8000_0000 + 32'($urandom_range(255));
            2: lanes[32*l +: 32] = $urandom;
            default: lanes[32*l +: 32] = 32'($signed($urandom_range(2000)) - 1000);
          endcase
        end
      endcase
    end
    return lanes;
  endfunction

  function automatic lanes_t same_lanes(logic [31:0] value);
    lanes_t lanes;
    for (int l = 0; l < REF_LANES; l++) begin
      lanes[32*l +: 32] = value;
    end
    return lanes;
  endfunction

  // THE BENCH
  // Every input of the slice changes at the falling edge, where each transfer is decided from
  // values that hold until the next rising edge. Tests step on rising edges and only set wishes.
  class slice_bench;
    virtual kva_slice_if vif;

    // BENCH STATE
    kva_ref_scoreboard board;
    kva_ref_config registers;
    string test_name;
    int slice;                       // scoreboard index, equal to slice_id
    int bench_errors;
    longint cycle;

    // Wishes of the test, applied by the driver at the next falling edge
    bit want_reset;
    bit want_quiesce;
    bit want_bist_en;
    bit want_bist_start;
    bit want_test_mode;
    bit want_scan_en;
    bit hold_requests;
    bit generator_on;
    int ready_percent;               // result ready probability
    int stall_left;                  // forced result stall cycles

    slice_item request_queue [$];
    slice_item resend_queue [$];
    slice_item presented;
    bit presenting;                  // presented holds a request not yet taken
    slice_command command_queue [$];
    slice_command command_open;
    bit command_waiting;             // command_open holds a command not yet answered
    bit resend_map [longint];        // serials of workload updates that are sent again on OVERFLOW

    bit verbose;                     // print every transfer

    // Samples of the outputs, taken at each falling edge
    bit seen_req_ready;
    bit seen_idle;
    bit seen_empty;
    bit seen_bist_done;
    logic [7:0] seen_bist_fail;

    // Reset and sweep tracking
    int reset_edges;                 // edges with rst_n low, since the last release
    bit sweep_expected;
    longint sweep_start_cycle;
    bit scan_entered;                // from test mode up to the next reset edge

    // Counts
    longint accepted_updates;
    longint updates_in_flight;       // accepted since the last reset, result not yet taken
    longint applied_total;
    longint overflow_total;
    longint last_request_cycle;

    // Result stability
    bit offered_last;
    logic [2:0] last_status;
    logic [6:0] last_count;
    logic [47:0] last_key;
    logic [7:0] last_job;
    logic [127:0] last_lanes;
    logic [1:0] last_pipe;

    // Workload pool
    int pool_size;
    logic [47:0] pool_key [$];
    int pool_left [$];
    logic [7:0] pool_job;
    int pool_fanin;
    int pool_lane_style;
    int pool_bank_filter;            // 1: keys whose candidates are in banks 0 and 2 only

    // Memory fault of the SRAM models (+ram_fault=M +ram_fault_index=A): bit 0 of word A of memory M
    // held at 1. Keys avoid that slot, and memory test must flag exactly memory M.
    int fault_memory;
    int fault_slot;

    function void fail(string text);
      bench_errors++;
      if (bench_errors <= 40) begin
        $display("ERROR [%0d] %s: %s", cycle, test_name, text);
      end
    endfunction

    // KEYS
    function logic [47:0] random_key();
      return {16'($urandom), $urandom};
    endfunction

    // A key of the given job whose candidates are the given slots (-1 for any)
    function logic [47:0] find_key(logic [7:0] job, int slot0, int slot1);
      logic [47:0] key;
      for (int tries = 0; tries < 4000000; tries++) begin
        key = random_key();
        if (slot0 >= 0 && way0_slot(key, job, board.seed0[slice]) != slot0) begin
          continue;
        end
        if (slot1 >= 0 && way1_slot(key, job, board.seed1[slice]) != slot1) begin
          continue;
        end
        return key;
      end
      fail($sformatf("no key found for slots %0d and %0d", slot0, slot1));
      return key;
    endfunction

    function int slot0_of(logic [47:0] key, logic [7:0] job);
      return way0_slot(key, job, board.seed0[slice]);
    endfunction

    function int slot1_of(logic [47:0] key, logic [7:0] job);
      return way1_slot(key, job, board.seed1[slice]);
    endfunction

    function bit avoids_fault(logic [47:0] key, logic [7:0] job);
      return fault_slot < 0 || (slot0_of(key, job) != fault_slot && slot1_of(key, job) != fault_slot);
    endfunction

    function logic [47:0] usable_key(logic [7:0] job);
      logic [47:0] key;
      key = random_key();
      while (!avoids_fault(key, job)) begin
        key = random_key();
      end
      return key;
    endfunction

    // WORKLOAD GENERATOR
    function logic [47:0] pool_new_key();
      logic [47:0] key;
      key = usable_key(pool_job);
      if (pool_bank_filter) begin
        while (slot0_of(key, pool_job) / 256 != 0 || slot1_of(key, pool_job) / 256 != 2) begin
          key = usable_key(pool_job);
        end
      end
      return key;
    endfunction

    function void pool_fill(int size, logic [7:0] job, int fanin, int lane_style, int bank_filter);
      pool_size = size;
      pool_job = job;
      pool_fanin = fanin;
      pool_lane_style = lane_style;
      pool_bank_filter = bank_filter;
      pool_key.delete();
      pool_left.delete();
      for (int i = 0; i < size; i++) begin
        pool_key.push_back(pool_new_key());
        pool_left.push_back(fanin);
      end
    endfunction

    function slice_item pool_next();
      slice_item item;
      int index;
      lanes_t lanes;
      int pipe;
      if (resend_queue.size() > 0) begin
        return resend_queue.pop_front();
      end
      index = $urandom_range(pool_size - 1);
      lanes = random_lanes(pool_lane_style);
      pipe = $urandom_range(3);
      item = new();
      item.set(pool_key[index], pool_job, lanes, pool_fanin, pipe);
      item.resend = 1;
      pool_left[index]--;
      if (pool_left[index] == 0) begin
        pool_key[index] = pool_new_key();
        pool_left[index] = pool_fanin;
      end
      return item;
    endfunction

    // RESULTS
    function void take_result();
      if (verbose) begin
        $display("[%0d] result %s count %0d key %h job %h pipe %0d lanes %h", cycle, status_name(vif.res_status),
                 vif.res_count, vif.res_key, vif.res_job, vif.res_pipe, vif.res_lanes);
      end
      if (vif.res_status == REF_CONFIG_DONE || vif.res_status == REF_REJECTED) begin
        take_answer();
        return;
      end
      begin
        kva_ref_update update;
        update = board.result(int'(vif.res_pipe), vif.res_status, int'(vif.res_count), vif.res_key, vif.res_job, vif.res_lanes);
        updates_in_flight--;
        if (vif.res_status == REF_OVERFLOW) begin
          overflow_total++;
        end else begin
          applied_total++;
        end
        if (update != null && vif.res_status == REF_OVERFLOW && update.serial >= 0) begin
          if (resend_map.exists(update.serial)) begin
            slice_item again;
            again = new();
            again.set(update.key, update.job, update.lanes, update.fanin, update.pipe);
            again.resend = 1;
            resend_queue.push_back(again);
          end
        end
        if (update != null && resend_map.exists(update.serial)) begin
          resend_map.delete(update.serial);
        end
      end
    endfunction

    function void take_answer();
      logic [2:0] want_status;
      logic [31:0] want_data;
      bit known;
      if (!command_waiting) begin
        fail($sformatf("configuration answer %s key %h with no command open", status_name(vif.res_status), vif.res_key));
        return;
      end
      if (command_open.in_reset) begin
        fail("a command sent in reset was answered");
      end
      command_open.answered = 1;
      command_open.status = vif.res_status;
      command_open.data = vif.res_lanes[31:0];
      if (vif.res_key !== kva_ref_config::answer_key({1'b0, vif.slice_id}, command_open.offset) || vif.res_job !== 8'd0 ||
          vif.res_count !== 7'd0 || vif.res_pipe !== 2'(command_open.pipe) || vif.res_lanes[127:32] !== '0) begin
        fail($sformatf("answer fields: key %h job %h count %0d pipe %0d lanes %h for offset %h pipe %0d",
                       vif.res_key, vif.res_job, vif.res_count, vif.res_pipe, vif.res_lanes, command_open.offset, command_open.pipe));
      end
      registers.slice_answer(slice, command_open.write, command_open.offset, command_open.wdata, board,
                             want_status, want_data, known);
      if (!command_open.write && command_open.offset == REF_REG_STASH_USED && vif.res_lanes[31:0] > 32'd8) begin
        fail($sformatf("STASH_USED reads %0d, more than the 8 entries", vif.res_lanes[31:0]));
      end
      if (vif.res_status != want_status) begin
        fail($sformatf("%s offset %h data %h: status %s, expected %s", command_open.write ? "write" : "read",
                       command_open.offset, command_open.wdata, status_name(vif.res_status), status_name(want_status)));
      end else if (vif.res_status == REF_REJECTED && vif.res_lanes !== '0) begin
        fail("REJECTED answer with lanes not 0");
      end else if (known) begin
        bit counter;
        counter = !command_open.write && (command_open.offset == REF_REG_UPDATES ||
                                          command_open.offset == REF_REG_COMPLETES ||
                                          command_open.offset == REF_REG_OVERFLOWS);
        if (counter && !command_open.quiet) begin
          // The value lies between the results delivered before the read and the updates accepted before its answer
          longint lower;
          int which;
          which = command_open.offset == REF_REG_UPDATES ? 0 : command_open.offset == REF_REG_COMPLETES ? 1 : 2;
          lower = command_open.delivered_at_send[which];
          if (vif.res_lanes[31:0] < 32'(lower) || vif.res_lanes[31:0] > 32'(accepted_updates)) begin
            fail($sformatf("counter %h reads %0d, outside %0d to %0d", command_open.offset, vif.res_lanes[31:0],
                           lower, accepted_updates));
          end
        end else if (command_open.offset == REF_REG_RECORDS && !command_open.write && !command_open.quiet) begin
          if (vif.res_lanes[31:0] > 32'd1036) begin
            fail($sformatf("RECORDS reads %0d", vif.res_lanes[31:0]));
          end
        end else if (vif.res_lanes[31:0] !== want_data) begin
          fail($sformatf("%s offset %h: data %h, expected %h", command_open.write ? "write" : "read",
                         command_open.offset, vif.res_lanes[31:0], want_data));
        end
      end
      command_waiting = 0;
    endfunction

    // DRIVER
    // Everything the design sees changes at the falling edge, and every transfer is decided there
    // from values that hold until the next rising edge.
    task drive_cycle();
      bit reset_now;
      cycle++;
      if (cycle > WATCHDOG_CYCLES) begin
        $display("ERROR watchdog: %s still running after %0d cycles", test_name, cycle);
        $display("BENCH FAIL");
        $finish;
      end

      // Samples
      seen_req_ready = vif.req_ready;
      seen_idle = vif.idle;
      seen_empty = vif.empty;
      seen_bist_done = vif.bist_done;
      seen_bist_fail = vif.bist_fail;

      // Reset: ready and valid stay low from the first reset edge until the sweep ends
      if (vif.rst_n == 1'b0) begin
        reset_edges++;
      end

      // Scan shift and capture leave every register undefined until a reset edge in functional
      // mode, so from the first edge in test mode up to then no output is judged or taken.
      if (vif.test_mode == 1'b1) begin
        scan_entered = 1;
      end else if (vif.rst_n == 1'b0) begin
        scan_entered = 0;
      end

      if (reset_edges > 0 && !scan_entered && (vif.req_ready !== 1'b0 || vif.res_valid !== 1'b0)) begin
        fail($sformatf("req_ready %b res_valid %b after a reset edge", vif.req_ready, vif.res_valid));
      end
      if (vif.rst_n == 1'b1 && reset_edges > 0) begin
        sweep_expected = 1;
        sweep_start_cycle = cycle;
        reset_edges = 0;
      end
      if (sweep_expected) begin
        if (vif.req_ready === 1'b1 || vif.idle === 1'b1) begin
          if (cycle - sweep_start_cycle < SWEEP_CYCLES - 2) begin
            fail($sformatf("req_ready or idle high %0d cycles into a clearing sweep", cycle - sweep_start_cycle));
          end
          sweep_expected = 0;
        end else if (cycle - sweep_start_cycle > SWEEP_CYCLES + 200) begin
          fail("the clearing sweep did not end");
          sweep_expected = 0;
        end
      end
      if (vif.bist_en && vif.req_ready === 1'b1) begin
        fail("req_ready high with bist_en high");
      end

      // Idle read as the top reads it, from the third cycle after the last request, means every result is out
      if (vif.idle === 1'b1 && reset_edges == 0 && !sweep_expected && !scan_entered &&
          cycle >= last_request_cycle + 3 && updates_in_flight > 0) begin
        fail($sformatf("idle high with %0d updates still without a result", updates_in_flight));
      end

      reset_now = want_reset;
      vif.rst_n = !reset_now;

      // Result port: an offered result holds until taken
      if (scan_entered) begin
        offered_last = 0;
      end
      if (offered_last && !reset_now && vif.res_valid !== 1'b1 && reset_edges == 0) begin
        fail("a result was withdrawn before it was taken");
      end else if (offered_last && vif.res_valid === 1'b1 && {vif.res_status, vif.res_count, vif.res_key, vif.res_job, vif.res_lanes, vif.res_pipe} !==
                   {last_status, last_count, last_key, last_job, last_lanes, last_pipe}) begin
        fail("a result changed while it waited for res_ready");
      end
      if (stall_left > 0) begin
        stall_left--;
        vif.res_ready = 1'b0;
      end else begin
        vif.res_ready = $urandom_range(99) < ready_percent;
      end
      offered_last = 0;
      if (vif.res_valid === 1'b1 && !reset_now && !scan_entered) begin
        if (vif.res_ready) begin
          take_result();
        end else begin
          offered_last = 1;
          last_status = vif.res_status;
          last_count = vif.res_count;
          last_key = vif.res_key;
          last_job = vif.res_job;
          last_lanes = vif.res_lanes;
          last_pipe = vif.res_pipe;
        end
      end

      // Request port: a presented request holds until it transfers
      // A flag, not a null handle, says whether one is presented: the simulator dropped a null
      // test on a handle copied in the same step.
      if (!presenting && !hold_requests) begin
        if (request_queue.size() > 0) begin
          presented = request_queue.pop_front();
          presenting = 1;
        end else if (generator_on) begin
          presented = pool_next();
          presenting = 1;
        end
      end
      if (presenting) begin
        vif.req_valid = 1'b1;
        vif.req_key = presented.key;
        vif.req_job = presented.job;
        vif.req_lanes = presented.lanes;
        vif.req_fanin = 7'(presented.fanin);
        vif.req_pipe = 2'(presented.pipe);
        if (vif.req_ready === 1'b1 && !reset_now && !scan_entered) begin
          kva_ref_update update;
          update = board.sent(slice, presented.pipe, presented.key, presented.job, presented.lanes, presented.fanin);
          presented.update = update;
          presented.accepted = 1;
          if (presented.resend) begin
            resend_map[update.serial] = 1;
          end
          accepted_updates++;
          updates_in_flight++;
          last_request_cycle = cycle;
          if (verbose) begin
            $display("[%0d] request key %h job %h fanin %0d pipe %0d lanes %h", cycle, presented.key, presented.job,
                     presented.fanin, presented.pipe, presented.lanes);
          end
          presenting = 0;
        end
      end else begin
        vif.req_valid = 1'b0;
        vif.req_key = random_key();
        vif.req_job = 8'($urandom);
        vif.req_lanes = random_lanes(1);
        vif.req_fanin = 7'($urandom);
        vif.req_pipe = 2'($urandom);
      end

      // Configuration: one command at a time
      vif.cfg_valid = 1'b0;
      if (!command_waiting && command_queue.size() > 0 && (!reset_now || command_queue[0].in_reset)) begin
        command_open = command_queue.pop_front();
        command_waiting = 1;
        vif.cfg_valid = 1'b1;
        vif.cfg_write = command_open.write;
        vif.cfg_addr = command_open.offset;
        vif.cfg_wdata = command_open.wdata;
        vif.cfg_pipe = 2'(command_open.pipe);
        command_open.sent = 1;
        command_open.delivered_at_send[0] = board.updates[slice];
        command_open.delivered_at_send[1] = board.completes[slice];
        command_open.delivered_at_send[2] = board.overflows[slice];
        if (command_open.in_reset) begin
          command_waiting = 0;
        end
      end else begin
        vif.cfg_write = 1'($urandom);
        vif.cfg_addr = 8'($urandom);
        vif.cfg_wdata = $urandom;
        vif.cfg_pipe = 2'($urandom);
      end

      vif.quiesce = want_quiesce;
      vif.bist_en = want_bist_en;
      vif.bist_start = want_bist_start;
      vif.test_mode = want_test_mode;
      vif.scan_en = want_scan_en;
    endtask

    task drive();
      forever begin
        @(negedge vif.clk);
        drive_cycle();
      end
    endtask

    // STEPS
    task step(int cycles = 1);
        repeat (cycles) begin
        @(posedge vif.clk);
      end
    endtask

    task wait_answered(slice_item item, int limit = 3000);
        int waited;
      waited = 0;
      while (!item.answered()) begin
        step();
        waited++;
        if (waited > limit) begin
          fail($sformatf("no result for key %h after %0d cycles", item.key, limit));
          return;
        end
      end
    endtask

    // With resends 0, OVERFLOW results still owed a resend may stay in the resend queue
    task wait_all_answered(int limit = 20000, bit resends = 1);
        int waited;
      waited = 0;
      while (request_queue.size() > 0 || (resends && resend_queue.size() > 0) || presenting ||
             board.loose_ends(0) > 0 || command_waiting || command_queue.size() > 0) begin
        step();
        waited++;
        if (waited > limit) begin
          fail($sformatf("results still missing after %0d cycles", limit));
          void'(board.loose_ends(1));
          return;
        end
      end
    endtask

    // Idle settles in the third cycle after the last request
    task wait_idle(int limit = 2000);
        int waited;
      waited = 0;
      while (!(seen_idle && cycle >= last_request_cycle + 3)) begin
        step();
        waited++;
        if (waited > limit) begin
          fail($sformatf("idle did not rise within %0d cycles", limit));
          return;
        end
      end
    endtask

    task wait_ready(int limit = 2000);
        int waited;
      waited = 0;
      while (!seen_req_ready) begin
        step();
        waited++;
        if (waited > limit) begin
          fail($sformatf("req_ready did not rise within %0d cycles", limit));
          return;
        end
      end
    endtask

    function slice_item send(logic [47:0] key, logic [7:0] job, lanes_t lanes, int fanin, int pipe = 0);
      slice_item item;
      item = new();
      item.set(key, job, lanes, fanin, pipe);
      request_queue.push_back(item);
      return item;
    endfunction

    // Send one update, wait for its result and check the status and count
    task update_expect(logic [47:0] key, logic [7:0] job, lanes_t lanes, int fanin,
                                 logic [2:0] status, int count, string what);
        slice_item item;
      item = send(key, job, lanes, fanin, $urandom_range(3));
      wait_answered(item);
      if (item.answered() && (item.update.status != status || item.update.count != count)) begin
        fail($sformatf("%s: key %h got %s count %0d, expected %s count %0d", what, key,
                       status_name(item.update.status), item.update.count, status_name(status), count));
      end
    endtask

    function slice_command command(bit write, logic [7:0] offset, logic [31:0] wdata, bit quiet = 0);
      slice_command entry;
      entry = new();
      entry.set(write, offset, wdata, $urandom_range(3));
      entry.quiet = quiet;
      command_queue.push_back(entry);
      return entry;
    endfunction

    task wait_command(slice_command entry, int limit = 2000);
        int waited;
      waited = 0;
      while (!entry.answered) begin
        step();
        waited++;
        if (waited > limit) begin
          fail($sformatf("no answer for offset %h after %0d cycles", entry.offset, limit));
          return;
        end
      end
    endtask

    // A register read with the slice idle; the model checks what it can predict
    task read_register(logic [7:0] offset, output logic [31:0] data);
        slice_command entry;
      entry = command(0, offset, 32'($urandom), 1);
      wait_command(entry);
      data = entry.data;
    endtask

    task write_register(logic [7:0] offset, logic [31:0] wdata, output logic [2:0] status);
        slice_command entry;
      entry = command(1, offset, wdata, 1);
      wait_command(entry);
      status = entry.status;
    endtask

    // Quiet the slice the way the top does before a seed write or MBIST
    task quiet_slice();
        hold_requests = 1;
      want_quiesce = 1;
      while (presenting) begin
        step();
      end
      wait_idle();
    endtask

    task release_slice();
        want_quiesce = 0;
      hold_requests = 0;
    endtask

    // Read back the registers that the bench can't predict
    task read_statistics(output logic [31:0] kicks, output logic [31:0] spills, output logic [31:0] stash);
        read_register(REF_REG_KICKS, kicks);
      read_register(REF_REG_SPILLS, spills);
      read_register(REF_REG_STASH_USED, stash);
    endtask

    task check_statistics(int kicks, int spills, int stash, string what);
        logic [31:0] kicks_now;
      logic [31:0] spills_now;
      logic [31:0] stash_now;
      read_statistics(kicks_now, spills_now, stash_now);
      if ((kicks >= 0 && kicks_now != 32'(kicks)) || (spills >= 0 && spills_now != 32'(spills)) ||
          (stash >= 0 && stash_now != 32'(stash))) begin
        fail($sformatf("%s: KICKS %0d SPILLS %0d STASH_USED %0d, expected %0d %0d %0d", what, kicks_now,
                       spills_now, stash_now, kicks, spills, stash));
      end
    endtask

    // Complete every live record and send every OVERFLOW again, until the table is empty
    // An OVERFLOW can arrive after the generator stops, and its resend can overflow again while the
    // table is still full, so each round first completes the live records and then resends.
    task finish_records();
        kva_ref_chain live [$];
      logic [31:0] value;
      int round;
      generator_on = 0;
      round = 0;
      wait_all_answered(20000, 0);
      while ((board.records_of(slice) != 0 || resend_queue.size() > 0) && round < 4) begin
        board.live_chains(slice, live);
        foreach (live[i]) begin
          for (int n = live[i].count; n < live[i].fanin; n++) begin
            void'(send(live[i].id[47:0], live[i].id[55:48], random_lanes(0), live[i].fanin, $urandom_range(3)));
          end
        end
        while (resend_queue.size() > 0) begin
          request_queue.push_back(resend_queue.pop_front());
        end
        wait_all_answered(20000, 0);
        round++;
      end
      if (resend_queue.size() > 0) begin
        fail($sformatf("%0d updates still overflow after %0d rounds of finishing", resend_queue.size(), round));
      end
      if (board.records_of(slice) != 0) begin
        fail($sformatf("%0d records still live after finishing", board.records_of(slice)));
        board.live_chains(slice, live);
        foreach (live[i]) begin
          $display("  live key %h job %h count %0d fan-in %0d", live[i].id[47:0], live[i].id[55:48], live[i].count,
                   live[i].fanin);
        end
      end
      wait_idle();
      read_register(REF_REG_RECORDS, value);
      read_register(REF_REG_UPDATES, value);
      read_register(REF_REG_COMPLETES, value);
      read_register(REF_REG_OVERFLOWS, value);
      read_register(REF_REG_STASH_USED, value);
      if (value != 0) begin
        fail($sformatf("STASH_USED %0d with no record", value));
      end
      step(2);
      if (!seen_empty) begin
        fail("empty low with no record");
      end
    endtask

    // Reset of the slice for the given number of cycles; the model forgets everything
    task reset_slice(int cycles);
        want_reset = 1;
      request_queue.delete();
      resend_queue.delete();
      presenting = 0;
      step(1);
      board.reset_slice(slice);
      registers.reset_slice(slice);
      resend_map.delete();
      updates_in_flight = 0;
      command_waiting = 0;
      step(cycles);
      want_reset = 0;
      step(1);
    endtask

    // The first reset, from whatever state the design starts in
    task power_on();
        want_reset = 1;
      step(RESET_CYCLES);
      want_reset = 0;
      step(1);
      wait_ready(SWEEP_CYCLES + 200);
      step(1);
    endtask

    task set_kick_limit(int limit);
        logic [2:0] status;
      write_register(REF_REG_KICK_LIMIT, 32'(limit), status);
    endtask

    // RUNS
    // Sustained workload: one update offered a cycle, fan-in 8, about 460 live records (case slice_workload)
    task run_workload();
        longint window_start;
      longint window_cycles;
      longint applied_start;
      longint overflow_start;
      longint record_samples;
      longint record_sum;
      longint stash_sum;
      int stash_samples;
      logic [31:0] kicks_start;
      logic [31:0] spills_start;
      logic [31:0] stash_value;
      logic [31:0] kicks_end;
      logic [31:0] spills_end;
      int warmup;
      warmup = 9000;
      window_cycles = 20000;
      pool_fill(526, 8'h21, 8, 0, 0);
      generator_on = 1;
      step(warmup);

      // Window
      begin
        slice_command entry;
        entry = command(0, REF_REG_KICKS, 0);
        wait_command(entry);
        kicks_start = entry.data;
        entry = command(0, REF_REG_SPILLS, 0);
        wait_command(entry);
        spills_start = entry.data;
      end
      window_start = cycle;
      applied_start = applied_total;
      overflow_start = overflow_total;
      record_samples = 0;
      record_sum = 0;
      stash_sum = 0;
      stash_samples = 0;
      while (cycle < window_start + window_cycles) begin
        slice_command entry;
        entry = command(0, REF_REG_STASH_USED, 0);
        for (int i = 0; i < 500; i++) begin
          step();
          record_sum += board.records_of(slice);
          record_samples++;
        end
        if (entry.answered) begin
          stash_sum += entry.data;
          stash_samples++;
        end
      end
      begin
        longint applied;
        longint window;
        slice_command entry;
        applied = applied_total - applied_start;
        window = cycle - window_start;
        entry = command(0, REF_REG_KICKS, 0);
        wait_command(entry);
        kicks_end = entry.data;
        entry = command(0, REF_REG_SPILLS, 0);
        wait_command(entry);
        spills_end = entry.data;
        $display("FIGURE updates_per_kcycle %0d", applied * 1000 / window);
        $display("FIGURE workload_records_average %0d", record_sum / record_samples);
        $display("FIGURE workload_overflows_per_kcycle %0d", (overflow_total - overflow_start) * 1000 / window);
        $display("FIGURE workload_stash_used_average_x10 %0d", stash_samples > 0 ? stash_sum * 10 / stash_samples : -1);
        $display("FIGURE workload_kicks_per_kcycle %0d", longint'(kicks_end - kicks_start) * 1000 / window);
        $display("FIGURE workload_spills %0d", spills_end - spills_start);
        if (applied * 1000 / window < 850) begin
          fail($sformatf("sustained rate %0d applied updates a kcycle, below 850", applied * 1000 / window));
        end
        if (record_sum / record_samples < 420 || record_sum / record_samples > 500) begin
          fail($sformatf("occupancy %0d records, not about 460", record_sum / record_samples));
        end
      end
      finish_records();
    endtask

    // Repeats of one key in consecutive cycles, saturation, completion in the pipeline, fan-in 1 (case slice_repeat)
    task run_repeat();
        logic [47:0] key;
      logic [47:0] other;
      slice_item item;
      logic [31:0] value;

      // One key every cycle, up and down through the limits
      key = random_key();
      for (int i = 0; i < 40; i++) begin
        void'(send(key, 8'h11, random_lanes(2), 127, i % 4));
      end
      wait_all_answered();
      if (board.live_count(key, 8'h11) != 40) begin
        fail($sformatf("40 back-to-back updates gave count %0d", board.live_count(key, 8'h11)));
      end

      // Saturation in both directions, then back inside the range
      other = random_key();
      for (int i = 0; i < 6; i++) begin
        void'(send(other, 8'h12, same_lanes(32'h7000_0000), 127, 1));
      end
      for (int i = 0; i < 3; i++) begin
        void'(send(other, 8'h12, same_lanes(32'h9000_0000), 127, 2));
      end
      for (int i = 0; i < 12; i++) begin
        void'(send(other, 8'h12, same_lanes(32'h8000_0000), 127, 3));
      end
      item = send(other, 8'h12, same_lanes(32'h0000_0005), 127, 0);
      wait_answered(item);
      if (item.answered() && item.update.result_lanes !== same_lanes(32'h8000_0005)) begin
        fail($sformatf("saturated sums %h, expected every lane 80000005", item.update.result_lanes));
      end

      // Completion inside the pipeline: fan-in 3, seven updates back to back
      key = random_key();
      for (int i = 0; i < 7; i++) begin
        item = send(key, 8'h13, random_lanes(0), 3, 0);
      end
      wait_all_answered();
      if (board.live_count(key, 8'h13) != 1) begin
        fail($sformatf("seven updates with fan-in 3 left count %0d, expected 1", board.live_count(key, 8'h13)));
      end

      // Two keys interleaved, and one key alternating with a fan-in 2 key
      key = random_key();
      other = random_key();
      for (int i = 0; i < 24; i++) begin
        void'(send((i % 3 == 1) ? other : key, 8'h14, random_lanes(2), (i % 3 == 1) ? 2 : 9, i % 4));
      end
      wait_all_answered();

      // Fan-in 1: a miss completes with its own lanes and changes nothing
      key = random_key();
      for (int i = 0; i < 5; i++) begin
        update_expect(key, 8'h15, random_lanes(1), 1, REF_COMPLETE, 1, "fan-in 1 miss");
      end
      for (int i = 0; i < 6; i++) begin
        void'(send(key, 8'h15, random_lanes(1), 1, i % 4));
      end
      wait_all_answered();
      if (board.is_live(key, 8'h15)) begin
        fail("a fan-in 1 miss left a record");
      end

      // A live record whose fan-in is lowered to 1 completes on its next update
      key = random_key();
      update_expect(key, 8'h16, random_lanes(0), 8, REF_ACCUMULATED, 1, "fan-in 8 insert");
      update_expect(key, 8'h16, random_lanes(0), 8, REF_ACCUMULATED, 2, "fan-in 8 hit");
      update_expect(key, 8'h16, random_lanes(0), 1, REF_COMPLETE, 3, "lowered fan-in hit");
      update_expect(key, 8'h16, random_lanes(0), 8, REF_ACCUMULATED, 1, "new record after COMPLETE");

      // Same key, different jobs are different records
      update_expect(key, 8'h17, random_lanes(0), 8, REF_ACCUMULATED, 1, "other job");
      update_expect(key, 8'h16, random_lanes(0), 8, REF_ACCUMULATED, 2, "first job again");

      // Fan-in 127 reaches its count
      key = random_key();
      for (int i = 0; i < 127; i++) begin
        item = send(key, 8'h18, random_lanes(0), 127, i % 4);
      end
      wait_answered(item);
      if (item.answered() && (item.update.status != REF_COMPLETE || item.update.count != 127)) begin
        fail("fan-in 127 did not complete at count 127");
      end
      finish_records();
    endtask

    // A key whose candidates can hold no live record of the model
    function logic [47:0] unused_key(logic [7:0] job);
      logic [47:0] key;
      for (int tries = 0; tries < 100000; tries++) begin
        key = random_key();
        if (board.candidate_use[slice][slot0_of(key, job)] == 0 && board.candidate_use[slice][slot1_of(key, job)] == 0) begin
          return key;
        end
      end
      fail("no key with both candidates free");
      return key;
    endfunction

    // Fill both candidates of a pair of slots with two records whose other candidates are free,
    // so that a chain started on the pair ends after its first eviction; returns them. A filler
    // in the second record's way-0 slot sends it to way 1 and is then completed.
    task occupy_pair(logic [7:0] job, int slot0, int slot1, int fanin,
                               output logic [47:0] first, output logic [47:0] second);
        logic [47:0] filler;
      do begin
        first = find_key(job, slot0, -1);
      end while (slot1_of(first, job) == slot1 || board.candidate_use[slice][slot1_of(first, job)] != 0);
      update_expect(first, job, random_lanes(0), fanin, REF_ACCUMULATED, 1, "occupy way 0");
      do begin
        second = find_key(job, -1, slot1);
      end while (slot0_of(second, job) == slot0 || board.candidate_use[slice][slot0_of(second, job)] != 0);
      filler = find_key(job, slot0_of(second, job), -1);
      update_expect(filler, job, random_lanes(0), 2, REF_ACCUMULATED, 1, "filler");
      update_expect(second, job, random_lanes(0), fanin, REF_ACCUMULATED, 1, "occupy way 1");
      update_expect(filler, job, random_lanes(0), 2, REF_COMPLETE, 2, "filler completed");
    endtask

    // Kick limits 0 and 31, stash full, OVERFLOW and resend (cases slice_kick_limit_0 and slice_kick_limit_31)
    task run_kicks();
        logic [47:0] keys [12];
      logic [47:0] spare;
      logic [47:0] cycle_keys [3];
      int slot0;
      int slot1;
      slice_item item;
      slice_item spilled [10];
      logic [31:0] value;

      // The way a chain takes follows a toggle that is 0 after reset and flips at every chain start.
      // At limit 0 nothing is evicted and the toggle stays. With the drain stopped, a record that
      // completes in the stash frees its entry, and one that completes in a slot does not.
      set_kick_limit(0);
      begin
        logic [47:0] pair [5];
        pair[0] = random_key();
        for (int i = 1; i < 5; i++) begin
          pair[i] = find_key(8'h30, slot0_of(pair[0], 8'h30), slot1_of(pair[0], 8'h30));
        end
        want_quiesce = 1;
        update_expect(pair[0], 8'h30, random_lanes(0), 2, REF_ACCUMULATED, 1, "toggle pair way 0");
        update_expect(pair[1], 8'h30, random_lanes(0), 2, REF_ACCUMULATED, 1, "toggle pair way 1");
        update_expect(pair[2], 8'h30, random_lanes(0), 4, REF_ACCUMULATED, 1, "new key at limit 0");
        step(10);
        check_statistics(0, 1, 1, "at limit 0 the new key goes to the stash and nothing is evicted");
        update_expect(pair[0], 8'h30, random_lanes(0), 2, REF_COMPLETE, 2, "way-0 resident kept in its slot at limit 0");
        check_statistics(0, 1, 1, "the new key stays in the stash");
        update_expect(pair[0], 8'h30, random_lanes(0), 2, REF_ACCUMULATED, 1, "way-0 slot filled again");
        set_kick_limit(1);
        update_expect(pair[3], 8'h30, random_lanes(0), 4, REF_ACCUMULATED, 1, "first chain");
        step(10);
        update_expect(pair[0], 8'h30, random_lanes(0), 2, REF_COMPLETE, 2, "way-0 resident evicted by the first chain");
        check_statistics(1, 2, 1, "the first chain after reset takes way 0 and spills the evicted record at limit 1");
        update_expect(pair[4], 8'h30, random_lanes(0), 4, REF_ACCUMULATED, 1, "second chain");
        step(10);
        update_expect(pair[1], 8'h30, random_lanes(0), 2, REF_COMPLETE, 2, "way-1 resident evicted by the second chain");
        check_statistics(2, 3, 1, "the second chain takes way 1");
        for (int i = 2; i < 5; i++) begin
          update_expect(pair[i], 8'h30, random_lanes(0), 4, REF_ACCUMULATED, 2, "toggle key found");
        end
        want_quiesce = 0;
        finish_records();
      end

      // Kick limit 0: eight new keys back to back fill the stash without kick queue entries, the next
      // overflows. The drain stays stopped until a slot is freed, so the stash records keep the age
      // order in which they were placed.
      set_kick_limit(0);
      want_quiesce = 1;
      keys[0] = random_key();
      slot0 = slot0_of(keys[0], 8'h31);
      slot1 = slot1_of(keys[0], 8'h31);
      for (int i = 1; i < 12; i++) begin
        keys[i] = find_key(8'h31, slot0, slot1);
      end
      update_expect(keys[0], 8'h31, random_lanes(0), 8, REF_ACCUMULATED, 1, "first of the pair");
      update_expect(keys[1], 8'h31, random_lanes(0), 8, REF_ACCUMULATED, 1, "second of the pair");
      check_statistics(2, 3, 0, "pair held");
      for (int i = 2; i < 10; i++) begin
        spilled[i] = send(keys[i], 8'h31, random_lanes(0), 8, i % 4);
      end
      wait_all_answered();
      for (int i = 2; i < 10; i++) begin
        if (spilled[i].answered() && (spilled[i].update.status != REF_ACCUMULATED || spilled[i].update.count != 1)) begin
          fail($sformatf("limit 0 key %0d of eight back to back got %s count %0d, expected ACCUMULATED 1", i,
                         status_name(spilled[i].update.status), spilled[i].update.count));
        end
      end
      check_statistics(2, 11, 8, "stash filled by limit 0 spills");
      item = send(keys[10], 8'h31, random_lanes(0), 8, 2);
      wait_answered(item);
      if (item.answered() && item.update.status != REF_OVERFLOW) begin
        fail($sformatf("eleventh key of one pair got %s, expected OVERFLOW", status_name(item.update.status)));
      end

      // Fan-in 1 with both candidates full and the stash full completes and changes nothing
      update_expect(find_key(8'h31, slot0, slot1), 8'h31, random_lanes(1), 1, REF_COMPLETE, 1, "fan-in 1, both full");
      check_statistics(2, 11, 8, "after fan-in 1 miss");

      // Every record is found where it is: slots and stash
      for (int i = 0; i < 10; i++) begin
        update_expect(keys[i], 8'h31, random_lanes(2), 8, REF_ACCUMULATED, 2, "hit in slot or stash");
      end

      // Free one stash record, then the resend goes to the stash
      for (int n = 3; n <= 8; n++) begin
        update_expect(keys[2], 8'h31, random_lanes(0), 8, n == 8 ? REF_COMPLETE : REF_ACCUMULATED, n, "complete one");
      end
      step(20);
      check_statistics(2, 11, 7, "one stash record completed");
      update_expect(keys[10], 8'h31, item.lanes, 8, REF_ACCUMULATED, 1, "resend after OVERFLOW");
      step(10);
      check_statistics(2, 12, 8, "resend spilled");

      // Every stash record but keys 5 and 10 completes, so key 5 is the oldest, and key 11 is placed last
      for (int i = 3; i < 10; i++) begin
        if (i == 5) begin
          continue;
        end
        for (int n = 3; n <= 8; n++) begin
          update_expect(keys[i], 8'h31, random_lanes(0), 8, n == 8 ? REF_COMPLETE : REF_ACCUMULATED, n, "complete a stash record");
        end
      end
      update_expect(keys[11], 8'h31, random_lanes(0), 8, REF_ACCUMULATED, 1, "new key into a freed stash entry");
      step(10);
      check_statistics(2, 13, 3, "six stash records completed and one new key spilled");

      // A slot frees, and once the drain runs it moves the oldest stash record, key 5, into it
      for (int n = 3; n <= 8; n++) begin
        update_expect(keys[0], 8'h31, random_lanes(0), 8, n == 8 ? REF_COMPLETE : REF_ACCUMULATED, n, "complete a slot record");
      end
      step(10);
      check_statistics(2, 13, 3, "no drain while quiesce is high");
      want_quiesce = 0;
      step(40);
      read_register(REF_REG_RECORDS, value);
      check_statistics(2, 13, 2, "a slot freed and the stash drain moved one record into it");
      want_quiesce = 1;
      for (int n = 3; n <= 8; n++) begin
        update_expect(keys[5], 8'h31, random_lanes(0), 8, n == 8 ? REF_COMPLETE : REF_ACCUMULATED, n, "complete the oldest stash record");
      end
      step(10);
      check_statistics(2, 13, 2, "the oldest stash record was the one moved to the slot");
      want_quiesce = 0;

      // Updates to a key that is being spilled, and to the other records, right behind it
      spare = find_key(8'h31, slot0, slot1);
      void'(send(spare, 8'h31, random_lanes(0), 8, 0));
      void'(send(spare, 8'h31, random_lanes(0), 8, 1));
      for (int i = 1; i < 12; i++) begin
        if (board.is_live(keys[i], 8'h31)) begin
          void'(send(keys[i], 8'h31, random_lanes(0), 8, 2));
        end
      end
      void'(send(spare, 8'h31, random_lanes(0), 8, 3));
      wait_all_answered();
      finish_records();

      // Three keys on one pair bounce until the limit, then the homeless one spills. The limit is the
      // one that held when the chain started, so a write during the chain does not change it.
      for (int trial = 0; trial < 3; trial++) begin
        int limit;
        logic [7:0] job;
        logic [31:0] kicks_before;
        logic [31:0] spills_before;
        logic [31:0] stash_before;
        limit = trial == 0 ? 2 : trial == 1 ? 31 : 5;
        job = 8'h32 + 8'(trial);
        set_kick_limit(limit);
        read_statistics(kicks_before, spills_before, stash_before);
        cycle_keys[0] = random_key();
        slot0 = slot0_of(cycle_keys[0], job);
        slot1 = slot1_of(cycle_keys[0], job);
        cycle_keys[1] = find_key(job, slot0, slot1);
        cycle_keys[2] = find_key(job, slot0, slot1);
        update_expect(cycle_keys[0], job, random_lanes(0), 4, REF_ACCUMULATED, 1, "cycle first");
        update_expect(cycle_keys[1], job, random_lanes(0), 4, REF_ACCUMULATED, 1, "cycle second");
        update_expect(cycle_keys[2], job, random_lanes(0), 4, REF_ACCUMULATED, 1, "cycle third");
        if (limit == 31) begin
          set_kick_limit(1);
        end
        step(limit * 10 + 100);
        check_statistics(int'(kicks_before) + limit, int'(spills_before) + 1, int'(stash_before) + 1,
                         $sformatf("limit %0d chain on a full pair: %0d evictions, the starting one included, then one spill",
                                   limit, limit));
        for (int i = 0; i < 3; i++) begin
          update_expect(cycle_keys[i], job, random_lanes(0), 4, REF_ACCUMULATED, 2, "cycle member found");
        end
      end

      // A chain that finds a free slot ends there
      set_kick_limit(31);
      begin
        logic [47:0] first;
        logic [47:0] second;
        logic [47:0] newcomer;
        logic [31:0] kicks_before;
        logic [31:0] spills_before;
        logic [31:0] stash_before;
        newcomer = unused_key(8'h36);
        occupy_pair(8'h36, slot0_of(newcomer, 8'h36), slot1_of(newcomer, 8'h36), 4, first, second);
        read_statistics(kicks_before, spills_before, stash_before);
        update_expect(newcomer, 8'h36, random_lanes(0), 4, REF_ACCUMULATED, 1, "chain start");
        step(100);
        check_statistics(int'(kicks_before) + 1, int'(spills_before), int'(stash_before),
                         "a chain whose evicted record finds its other slot free ends after one eviction");
        update_expect(first, 8'h36, random_lanes(0), 4, REF_ACCUMULATED, 2, "moved resident found");
        update_expect(second, 8'h36, random_lanes(0), 4, REF_ACCUMULATED, 2, "moved resident found");
      end
      finish_records();
      run_drain_order();
      set_kick_limit(16);
    endtask

    // A full stash of records that all wait for one way-0 slot. Once the slot frees, the drain must
    // move the oldest record, which then completes in the slot and leaves the stash as it was. The
    // rounds place the oldest record in entry `oldest` and the next in entry `second`, for every pair
    // with second below oldest, if stash entries are taken lowest first; the checks hold for any
    // placement.
    task run_drain_order();
      localparam logic [7:0] JOB = 8'h37;
      logic [47:0] resident0;
      logic [47:0] resident1;
      logic [47:0] keys [9];
      int slot0;
      int slot1;
      set_kick_limit(0);
      want_quiesce = 1;
      resident0 = random_key();
      slot0 = slot0_of(resident0, JOB);
      slot1 = slot1_of(resident0, JOB);
      resident1 = find_key(JOB, slot0, slot1);
      foreach (keys[i]) begin
        keys[i] = find_key(JOB, slot0, slot1);
      end
      update_expect(resident0, JOB, random_lanes(0), 2, REF_ACCUMULATED, 1, "way-0 resident");
      update_expect(resident1, JOB, random_lanes(0), 2, REF_ACCUMULATED, 1, "way-1 resident");
      for (int oldest = 1; oldest < 8; oldest++) begin
        for (int second = 0; second < oldest; second++) begin

          // Entry i takes key i, then every record but the oldest leaves
          for (int i = 0; i < 8; i++) begin
            update_expect(keys[i], JOB, random_lanes(0), 2, REF_ACCUMULATED, 1, "stash record");
          end
          for (int i = 0; i < 8; i++) begin
            if (i != oldest) begin
              update_expect(keys[i], JOB, random_lanes(0), 2, REF_COMPLETE, 2, "stash record leaves");
            end
          end

          // Keys below the second one hold its lower entries while key 8 takes it, then come back younger
          for (int i = 0; i < second; i++) begin
            update_expect(keys[i], JOB, random_lanes(0), 2, REF_ACCUMULATED, 1, "entry held below the second oldest");
          end
          update_expect(keys[8], JOB, random_lanes(0), 2, REF_ACCUMULATED, 1, "second oldest record");
          for (int i = 0; i < second; i++) begin
            update_expect(keys[i], JOB, random_lanes(0), 2, REF_COMPLETE, 2, "lower entry freed");
          end
          for (int i = 0; i < second; i++) begin
            update_expect(keys[i], JOB, random_lanes(0), 2, REF_ACCUMULATED, 1, "lower entry taken by a younger record");
          end

          // The other entries take younger records too
          for (int i = second + 1; i < 8; i++) begin
            if (i != oldest) begin
              update_expect(keys[i], JOB, random_lanes(0), 2, REF_ACCUMULATED, 1, "younger record");
            end
          end
          check_statistics(-1, -1, 8, "stash full before the drain");

          // The slot frees and the drain runs until one record has moved
          update_expect(resident0, JOB, random_lanes(0), 2, REF_COMPLETE, 2, "way-0 resident leaves");
          want_quiesce = 0;
          step(40);
          want_quiesce = 1;
          step(10);
          check_statistics(-1, -1, 7, "one stash record moved to the freed slot");
          update_expect(keys[oldest], JOB, random_lanes(0), 2, REF_COMPLETE, 2, "oldest record completes");
          check_statistics(-1, -1, 7, $sformatf("oldest record (entry %0d, next oldest in entry %0d) was the one moved",
                                                oldest, second));

          // The rest leave and the way-0 resident returns. Key `second` has held no record since it
          // left, because key 8 took its entry.
          for (int i = 0; i < 9; i++) begin
            if (i != oldest && i != second) begin
              update_expect(keys[i], JOB, random_lanes(0), 2, REF_COMPLETE, 2, "stash record leaves");
            end
          end
          check_statistics(-1, -1, 0, "stash empty after the round");
          update_expect(resident0, JOB, random_lanes(0), 2, REF_ACCUMULATED, 1, "way-0 resident returns");
        end
      end
      update_expect(resident0, JOB, random_lanes(0), 2, REF_COMPLETE, 2, "way-0 resident leaves");
      update_expect(resident1, JOB, random_lanes(0), 2, REF_COMPLETE, 2, "way-1 resident leaves");
      want_quiesce = 0;
    endtask

    // A new key whose way-0 candidate can hold no live record of the model and no key of the given
    // list, so that it is inserted there without a chain
    function logic [47:0] free_key(logic [7:0] job, ref logic [47:0] taken [$]);
      logic [47:0] key;
      bit clash;
      for (int tries = 0; tries < 100000; tries++) begin
        key = random_key();
        clash = board.candidate_use[slice][slot0_of(key, job)] != 0;
        foreach (taken[i]) begin
          if (slot0_of(taken[i], job) == slot0_of(key, job)) begin
            clash = 1;
          end
        end
        if (!clash) begin
          taken.push_back(key);
          return key;
        end
      end
      fail("no key with a free way-0 candidate");
      return key;
    endfunction

    // Homeless records that complete before their reinsert, and chains side by side
    // (cases slice_homeless_complete and slice_two_chains)
    task run_chains();
        logic [47:0] newcomer;
      logic [47:0] first;
      logic [47:0] second;
      logic [47:0] other_new;
      logic [47:0] other_first;
      logic [47:0] other_second;
      logic [31:0] value;
      int limits [3];

      limits = '{0, 1, 5};
      foreach (limits[l]) begin
        set_kick_limit(limits[l]);
        for (int gap = 0; gap < 10; gap++) begin
          logic [47:0] gap_keys [$];
          logic [31:0] kicks_before;
          logic [31:0] spills_before;
          logic [31:0] kicks_after;
          logic [31:0] spills_after;

          // Two residents one update from completion, then a key that evicts one of them
          newcomer = unused_key(8'h41);
          occupy_pair(8'h41, slot0_of(newcomer, 8'h41), slot1_of(newcomer, 8'h41), 2, first, second);
          other_new = unused_key(8'h42);
          occupy_pair(8'h42, slot0_of(other_new, 8'h42), slot1_of(other_new, 8'h42), 6, other_first, other_second);
          step(4);
          read_statistics(kicks_before, spills_before, value);
          void'(send(newcomer, 8'h41, random_lanes(0), 6, 0));
          for (int i = 0; i < gap; i++) begin
            void'(send(free_key(8'h43, gap_keys), 8'h43, random_lanes(0), 2, 1));
          end
          void'(send(first, 8'h41, random_lanes(0), 2, 2));
          void'(send(second, 8'h41, random_lanes(0), 2, 3));

          // A second chain right behind, which may take the entry the first one frees
          void'(send(other_new, 8'h42, random_lanes(0), 6, 0));
          void'(send(newcomer, 8'h41, random_lanes(0), 6, 1));
          void'(send(other_first, 8'h42, random_lanes(0), 6, 2));
          void'(send(other_second, 8'h42, random_lanes(0), 6, 3));
          wait_all_answered();
          step(60);

          // Two misses on full pairs: at limit 0 both spill at once. Otherwise each starts a chain
          // whose evicted record finds its other slot free, or completes while homeless.
          read_statistics(kicks_after, spills_after, value);
          if (limits[l] == 0 && (kicks_after != kicks_before || spills_after != spills_before + 2)) begin
            fail($sformatf("limit 0, gap %0d: KICKS rose by %0d and SPILLS by %0d, expected 0 and 2", gap,
                           kicks_after - kicks_before, spills_after - spills_before));
          end
          if (limits[l] > 0 && (kicks_after != kicks_before + 2 || spills_after != spills_before)) begin
            fail($sformatf("limit %0d, gap %0d: KICKS rose by %0d and SPILLS by %0d for two chains, expected 2 and 0",
                           limits[l], gap, kicks_after - kicks_before, spills_after - spills_before));
          end

          // The completed pair is gone, the rest is found once
          if (board.is_live(first, 8'h41) || board.is_live(second, 8'h41)) begin
            fail("a fan-in 2 resident did not complete");
          end
          update_expect(first, 8'h41, random_lanes(0), 2, REF_ACCUMULATED, 1, "completed resident starts again");
          update_expect(newcomer, 8'h41, random_lanes(0), 6, REF_ACCUMULATED, 3, "newcomer found");
          update_expect(other_first, 8'h42, random_lanes(0), 6, REF_ACCUMULATED, 3, "second chain resident found");
          read_register(REF_REG_RECORDS, value);
          finish_records();
        end
      end

      // Chains started back to back on many pairs. Every newcomer has both candidates full, so each
      // of its results with count 1 started a chain, which ends after one eviction.
      set_kick_limit(3);
      for (int round = 0; round < 4; round++) begin
        logic [47:0] newcomers [6];
        slice_item tries [12];
        logic [31:0] kicks_before;
        logic [31:0] spills_before;
        logic [31:0] kicks_after;
        logic [31:0] spills_after;
        int chains;
        for (int i = 0; i < 6; i++) begin
          newcomers[i] = unused_key(8'h44);
          occupy_pair(8'h44, slot0_of(newcomers[i], 8'h44), slot1_of(newcomers[i], 8'h44), 5, first, second);
        end
        read_statistics(kicks_before, spills_before, value);
        // In the second and fourth rounds two groups of three, so that the third chain of a group
        // starts once with each toggle value
        for (int i = 0; i < 6; i++) begin
          tries[i] = send(newcomers[i], 8'h44, random_lanes(2), 5, i % 4);
          if (round % 2 == 1 && i == 2) begin
            wait_all_answered();
            step(20);
          end
        end
        for (int i = 0; i < 6; i++) begin
          tries[6 + i] = send(newcomers[i], 8'h44, random_lanes(2), 5, (i + 1) % 4);
        end
        wait_all_answered();
        step(60);
        read_statistics(kicks_after, spills_after, value);
        chains = 0;
        foreach (tries[i]) begin
          if (tries[i].answered() && tries[i].update.status == REF_ACCUMULATED && tries[i].update.count == 1) begin
            chains++;
          end
        end
        if (chains == 0 || kicks_after != kicks_before + chains || spills_after != spills_before) begin
          fail($sformatf("%0d chains at limit 3 made %0d evictions and %0d spills", chains, kicks_after - kicks_before,
                         spills_after - spills_before));
        end
        read_register(REF_REG_RECORDS, value);
      end
      finish_records();
      set_kick_limit(16);
    endtask

    // Registers, seed writes and quiesce (cases slice_config, slice_seed_write and slice_quiesce_stash)
    task run_config();
        logic [31:0] value;
      logic [2:0] status;
      logic [47:0] key;
      logic [47:0] keys [12];
      slice_item item;
      int slot0;
      int slot1;

      // Reset values and unknown offsets
      read_register(REF_REG_SEED0, value);
      read_register(REF_REG_SEED1, value);
      read_register(REF_REG_KICK_LIMIT, value);
      for (int offset = 8'h10; offset <= 8'h16; offset++) begin
        read_register(8'(offset), value);
      end
      for (int i = 0; i < 6; i++) begin
        logic [7:0] offsets [6];
        offsets = '{8'h03, 8'h0F, 8'h17, 8'h20, 8'h80, 8'hFF};
        read_register(offsets[i], value);
        write_register(offsets[i], $urandom, status);
      end
      for (int offset = 8'h10; offset <= 8'h16; offset++) begin
        write_register(8'(offset), $urandom, status);
      end

      // Kick limit keeps bits 4:0
      write_register(REF_REG_KICK_LIMIT, 32'hFFFF_FFE5, status);
      read_register(REF_REG_KICK_LIMIT, value);
      write_register(REF_REG_KICK_LIMIT, 32'd31, status);
      read_register(REF_REG_KICK_LIMIT, value);

      // Seed writes while empty are applied
      write_register(REF_REG_SEED0, 32'h1234_5678, status);
      write_register(REF_REG_SEED1, 32'hCAFE_F00D, status);
      read_register(REF_REG_SEED0, value);
      read_register(REF_REG_SEED1, value);

      // With a record held a seed write is REJECTED and the record stays
      key = random_key();
      update_expect(key, 8'h51, random_lanes(0), 4, REF_ACCUMULATED, 1, "record before seed write");
      quiet_slice();
      write_register(REF_REG_SEED0, 32'h0BAD_5EED, status);
      write_register(REF_REG_SEED1, 32'h0BAD_5EED, status);
      read_register(REF_REG_SEED0, value);
      release_slice();
      update_expect(key, 8'h51, random_lanes(0), 4, REF_ACCUMULATED, 2, "record kept after rejected seed write");
      finish_records();

      // Seed write with an update in flight: quiesce, wait for idle, then write
      for (int trial = 0; trial < 4; trial++) begin
        key = random_key();
        item = send(key, 8'h52, random_lanes(0), trial < 2 ? 1 : 3, trial);
        for (int i = 0; i < trial; i++) begin
          void'(send(random_key(), 8'h52, random_lanes(0), 1, i));
        end
        step(trial);
        quiet_slice();
        write_register(REF_REG_SEED0, $urandom, status);
        write_register(REF_REG_SEED1, $urandom, status);
        release_slice();
        if (trial >= 2) begin
          update_expect(key, 8'h52, random_lanes(0), 3, REF_ACCUMULATED, 2, "record kept over a rejected seed write");
          update_expect(key, 8'h52, random_lanes(0), 3, REF_COMPLETE, 3, "record completed");
        end
        wait_all_answered();
      end

      // The new seeds are used: of three keys on one pair under them the third goes to the stash
      set_kick_limit(0);
      keys[0] = random_key();
      slot0 = slot0_of(keys[0], 8'h53);
      slot1 = slot1_of(keys[0], 8'h53);
      for (int i = 1; i < 3; i++) begin
        keys[i] = find_key(8'h53, slot0, slot1);
      end
      begin
        logic [31:0] kicks_before;
        logic [31:0] spills_before;
        logic [31:0] stash_before;
        read_statistics(kicks_before, spills_before, stash_before);
        for (int i = 0; i < 3; i++) begin
          update_expect(keys[i], 8'h53, random_lanes(0), 4, REF_ACCUMULATED, 1, "key under the new seeds");
        end
        step(20);
        check_statistics(int'(kicks_before), int'(spills_before) + 1, 1, "the third key under the new seeds spills at limit 0");
      end

      // Quiesce with a stash record that cannot move: idle must rise, and a seed write is REJECTED
      for (int i = 3; i < 6; i++) begin
        keys[i] = find_key(8'h53, slot0, slot1);
        update_expect(keys[i], 8'h53, random_lanes(0), 4, REF_ACCUMULATED, 1, "more stash records");
      end
      step(5);
      quiet_slice();
      write_register(REF_REG_SEED0, 32'h5555_AAAA, status);
      read_register(REF_REG_STASH_USED, value);
      if (value != 4) begin
        fail($sformatf("STASH_USED %0d, expected 4", value));
      end
      read_register(REF_REG_RECORDS, value);
      if (seen_empty) begin
        fail("empty high with records in the stash");
      end
      release_slice();
      step(50);
      for (int i = 0; i < 6; i++) begin
        update_expect(keys[i], 8'h53, random_lanes(0), 4, REF_ACCUMULATED, 2, "stash and slot records after quiesce");
      end

      // Counter reads under traffic lie between the delivered and the accepted counts
      pool_fill(60, 8'h54, 3, 0, 0);
      generator_on = 1;
      for (int i = 0; i < 40; i++) begin
        slice_command entry;
        entry = command(0, 8'h11 + 8'($urandom_range(2)), 0);
        wait_command(entry);
        step($urandom_range(5));
      end
      generator_on = 0;
      finish_records();
      kick_limit_above_31();
      set_kick_limit(16);
    endtask

    // KICK_LIMIT writes above 31 keep bits 4:0 and answer with the value held (review case C9). 32
    // is held as 0, so a third key on one candidate pair then goes straight to the stash.
    task kick_limit_above_31();
      logic [31:0] written [4];
      logic [31:0] held [4];
      logic [31:0] value;
      logic [31:0] kicks_before;
      logic [31:0] spills_before;
      logic [31:0] stash_before;
      logic [47:0] keys [3];
      slice_command entry;
      written = '{32'h0000_003F, 32'hFFFF_FFE1, 32'h8000_0010, 32'h0000_0020};
      held = '{32'd31, 32'd1, 32'd16, 32'd0};
      for (int i = 0; i < 4; i++) begin
        entry = command(1, REF_REG_KICK_LIMIT, written[i], 1);
        wait_command(entry);
        read_register(REF_REG_KICK_LIMIT, value);
        if (entry.status != REF_CONFIG_DONE || entry.data != held[i] || value != held[i]) begin
          fail($sformatf("KICK_LIMIT written %h: answered %s %h, read %h, expected %h", written[i],
                         status_name(entry.status), entry.data, value, held[i]));
        end
      end

      // the limit now held is 0
      keys[0] = random_key();
      for (int i = 1; i < 3; i++) begin
        keys[i] = find_key(8'h56, slot0_of(keys[0], 8'h56), slot1_of(keys[0], 8'h56));
      end
      read_statistics(kicks_before, spills_before, stash_before);
      for (int i = 0; i < 3; i++) begin
        update_expect(keys[i], 8'h56, random_lanes(0), 4, REF_ACCUMULATED, 1, "key on one pair after KICK_LIMIT 32");
      end
      step(20);
      check_statistics(int'(kicks_before), int'(spills_before) + 1, int'(stash_before) + 1,
                       "third key on one pair after KICK_LIMIT 32, held as 0");
      finish_records();
    endtask

    // Every key in banks 0 and 2 at full rate, so the write queue drains only in held cycles (case slice_one_bank)
    task run_one_bank();
        longint start_cycle;
      longint start_applied;
      logic [31:0] value;
      pool_fill(48, 8'h61, 2, 1, 1);
      generator_on = 1;
      step(200);
      start_cycle = cycle;
      start_applied = applied_total;
      step(4000);
      $display("FIGURE one_bank_updates_per_kcycle %0d", (applied_total - start_applied) * 1000 / (cycle - start_cycle));
      finish_records();

      // A pool large enough to make chains, all in the same two banks
      set_kick_limit(4);
      pool_fill(300, 8'h62, 4, 2, 1);
      generator_on = 1;
      step(4000);
      finish_records();
      read_register(REF_REG_KICKS, value);
      if (value == 0) begin
        fail("no chain started in one bank at 44% occupancy");
      end
      set_kick_limit(16);
    endtask

    // Result backpressure: random ready, long stalls with requests offered (case slice_backpressure)
    task run_backpressure();
        logic [31:0] value;
      pool_fill(80, 8'h71, 4, 2, 0);
      generator_on = 1;
      ready_percent = 50;
      step(3000);
      ready_percent = 10;
      step(2000);
      ready_percent = 100;
      for (int stall = 0; stall < 6; stall++) begin
        longint held_since;
        stall_left = 300 + stall * 50;
        step(60);
        // With results held the FIFO fills and requests are held back
        held_since = accepted_updates;
        step(200);
        if (accepted_updates != held_since) begin
          fail($sformatf("%0d requests accepted while results were stalled with the FIFO full",
                         accepted_updates - held_since));
        end
        step(stall_left + 100);
      end
      ready_percent = 70;
      pool_fill(30, 8'h72, 6, 2, 0);
      step(3000);
      ready_percent = 100;
      finish_records();
    endtask

    // MBIST at the slice ports, the clearing sweep, and traffic in the first cycle after it (case slice_mbist)
    task run_mbist(bit aborted);
        logic [31:0] value;
      longint updates_before;
      int waited;
      int limit;
      int flagged_at;
      bit cleared;
      int first_read;
      logic [7:0] expected_fails;
      limit = aborted ? 700 : 6000;
      expected_fails = fault_memory >= 0 ? 8'(1 << fault_memory) : 8'd0;
      first_read = 256 + 2 * (fault_slot % 256);

      // Traffic, then quiet
      pool_fill(120, 8'h81, 6, 0, 0);
      generator_on = 1;
      step(1500);
      generator_on = 0;
      hold_requests = 1;
      wait_all_answered();
      quiet_slice();
      updates_before = board.updates[slice];

      // Entry
      step(2);
      want_bist_en = 1;
      step(8);
      want_bist_start = 1;
      waited = 0;
      flagged_at = -1;
      cleared = 0;
      while (!seen_bist_done && waited < limit) begin
        step();
        waited++;
        if (seen_idle && (waited == 10 || waited == 600 || waited == 2000)) begin
          fail($sformatf("idle high %0d cycles into the memory test", waited));
        end
        if ((seen_bist_fail & ~expected_fails) != 8'd0) begin
          fail($sformatf("bist_fail %b %0d cycles into the memory test, expected only %b", seen_bist_fail, waited,
                         expected_fails));
        end
        if (!cleared && seen_bist_fail == 8'd0) begin
          cleared = 1;
        end else if (!cleared && waited > 4) begin
          fail($sformatf("bist_fail %b from the last run not cleared at the start", seen_bist_fail));
          cleared = 1;
        end
        if (cleared && flagged_at < 0 && seen_bist_fail != 8'd0) begin
          flagged_at = waited;
        end
      end

      // With one operation a cycle, the stuck bit is first read in element 2 (up, read 0), which is
      // operation 256 + 2A at address A
      if (fault_memory >= 0 && first_read + 16 < limit
          && (flagged_at < first_read || flagged_at > first_read + 16)) begin
        fail($sformatf("fail flag of memory %0d seen %0d cycles after the start, expected %0d to %0d", fault_memory,
                       flagged_at, first_read, first_read + 16));
      end
      if (!aborted) begin
        if (!seen_bist_done) begin
          fail("bist_done did not rise");
        end else if (waited < 2560) begin
          fail($sformatf("bist_done after %0d cycles, fewer than the 2,560 operations", waited));
        end
        if (seen_bist_fail !== expected_fails) begin
          fail($sformatf("bist_fail %b at the end of the test, expected %b", seen_bist_fail, expected_fails));
        end
        step(20);
        if (!seen_bist_done) begin
          fail("bist_done fell while bist_start was high");
        end
      end else if (seen_bist_done) begin
        fail("bist_done high after a partial run");
      end

      // Exit
      want_bist_start = 0;
      step(3);
      if (seen_bist_done) begin
        fail("bist_done held after bist_start fell");
      end
      step(5);
      want_bist_en = 0;
      step(8);
      want_bist_start = 1;
      step(1);
      if (!aborted) begin
        want_bist_start = 0;
      end
      step(2);
      board.clear_slice(slice);
      sweep_expected = 1;
      sweep_start_cycle = cycle;

      // A request waits from the first cycle of the sweep and goes in the first cycle it can
      want_quiesce = 0;
      hold_requests = 0;
      begin
        slice_item first;
        first = send(usable_key(8'h82), 8'h82, random_lanes(0), 3, 1);
        waited = 0;
        while (!seen_req_ready && waited < SWEEP_CYCLES + 100) begin
          step();
          waited++;
        end

        // In the aborted run bist_start stays high through the sweep, which only its rise starts
        want_bist_start = 0;
        if (!first.accepted) begin
          fail("the request waiting at the end of the sweep was not taken in the first ready cycle");
        end
        wait_answered(first);
      end
      read_register(REF_REG_RECORDS, value);
      read_register(REF_REG_UPDATES, value);
      read_register(REF_REG_STASH_USED, value);
      if (value != 0) begin
        fail("STASH_USED not 0 after the sweep");
      end

      // Traffic after
      pool_fill(200, 8'h83, 8, 2, 0);
      generator_on = 1;
      step(2000);
      finish_records();
    endtask

    // rst_n alone in mid-traffic at its minimum length, with accesses at the first possible cycle (case slice_reset)
    task run_reset();
        logic [31:0] value;
      slice_item waiting;
      for (int round = 0; round < 4; round++) begin
        pool_fill(150, 8'h91, 5, 2, 0);
        set_kick_limit(round * 7);
        generator_on = 1;
        ready_percent = round == 2 ? 60 : 100;
        step(800 + $urandom_range(400));

        // A command sent in reset is ignored
        begin
          slice_command ignored;
          want_reset = 1;
          generator_on = 0;
          request_queue.delete();
          resend_queue.delete();
          presenting = 0;
          step(1);
          board.reset_slice(slice);
          registers.reset_slice(slice);
          resend_map.delete();
          updates_in_flight = 0;
          command_waiting = 0;
          ignored = new();
          ignored.set(1, REF_REG_KICK_LIMIT, 32'd3, 0);
          ignored.in_reset = 1;
          command_queue.push_back(ignored);
          waiting = send(random_key(), 8'h92, random_lanes(0), 4, 2);
          step(RESET_CYCLES - 1);
          want_reset = 0;
        end
        ready_percent = 100;

        // The request waits through the sweep and goes in its first ready cycle
        wait_ready(SWEEP_CYCLES + 200);
        if (!waiting.accepted) begin
          fail("the request waiting through the sweep was not taken in the first ready cycle");
        end
        wait_answered(waiting);
        read_register(REF_REG_KICK_LIMIT, value);
        read_register(REF_REG_SEED0, value);
        read_register(REF_REG_UPDATES, value);
        read_register(REF_REG_RECORDS, value);
      end

      // Reset in the middle of a sweep
      reset_slice(RESET_CYCLES);
      step(100);
      reset_slice(RESET_CYCLES);
      wait_ready(SWEEP_CYCLES + 200);

      // Reset while the MBIST engine runs
      want_quiesce = 1;
      hold_requests = 1;
      wait_idle();
      want_bist_en = 1;
      step(8);
      want_bist_start = 1;
      step(700);
      want_reset = 1;
      step(2);
      want_bist_start = 0;
      want_bist_en = 0;
      want_quiesce = 0;
      hold_requests = 0;
      reset_slice(RESET_CYCLES);
      waiting = send(random_key(), 8'h93, random_lanes(0), 4, 3);
      wait_ready(SWEEP_CYCLES + 200);
      if (!waiting.accepted) begin
        fail("the request waiting through the sweep after MBIST was not taken in the first ready cycle");
      end
      wait_answered(waiting);
      read_register(REF_REG_RECORDS, value);
      read_register(REF_REG_SEED1, value);
      reset_edge_ports();

      // Scan shift and capture leave the slice undefined, so rst_n at its minimum length comes before use
      set_kick_limit(9);
      want_quiesce = 1;
      hold_requests = 1;
      wait_idle();
      want_test_mode = 1;
      want_scan_en = 1;
      step(40);
      want_scan_en = 0;
      step(8);
      want_test_mode = 0;
      want_quiesce = 0;
      hold_requests = 0;
      reset_slice(RESET_CYCLES);
      waiting = send(random_key(), 8'h95, random_lanes(0), 4, 1);
      wait_ready(SWEEP_CYCLES + 200);
      wait_answered(waiting);
      read_register(REF_REG_KICK_LIMIT, value);
      read_register(REF_REG_SEED0, value);
      read_register(REF_REG_RECORDS, value);
      read_register(REF_REG_UPDATES, value);
      read_register(REF_REG_STASH_USED, value);

      // Traffic after
      pool_fill(100, 8'h94, 4, 2, 0);
      generator_on = 1;
      step(1500);
      finish_records();
    endtask

    // The ports at the first and last edges of a reset (review case C5). req_ready is high and a
    // result waits for res_ready before the reset, so the driver's check that both are low after
    // the first reset edge has something to see. Commands meet the first and the last reset edge,
    // and neither is answered or applied.
    task reset_edge_ports();
      slice_item held;
      slice_command first;
      slice_command last;
      logic [31:0] value;
      int waited;
      wait_idle();
      stall_left = 1000;
      held = send(random_key(), 8'h95, random_lanes(0), 3, 1);
      waited = 0;
      while (!(held.accepted && vif.res_valid === 1'b1 && vif.req_ready === 1'b1) && waited < 100) begin
        step();
        waited++;
      end
      if (waited >= 100) begin
        fail($sformatf("reset edges: no result waiting with req_ready high (res_valid %b req_ready %b)", vif.res_valid,
                       vif.req_ready));
      end

      // rst_n and the first command leave at the same falling edge
      want_reset = 1;
      first = new();
      first.set(1, REF_REG_KICK_LIMIT, 32'd3, 0);
      first.in_reset = 1;
      command_queue.push_back(first);
      step(1);
      board.reset_slice(slice);
      registers.reset_slice(slice);
      resend_map.delete();
      updates_in_flight = 0;
      command_waiting = 0;
      stall_left = 0;

      // the second command meets the last of the RESET_CYCLES edges
      step(RESET_CYCLES - 2);
      last = new();
      last.set(1, REF_REG_KICK_LIMIT, 32'd5, 2);
      last.in_reset = 1;
      command_queue.push_back(last);
      step(1);
      want_reset = 0;

      // res_valid stays low with req_ready until the sweep ends
      waited = 0;
      while (!seen_req_ready && waited < SWEEP_CYCLES + 200) begin
        step();
        waited++;
        if (vif.res_valid === 1'b1) begin
          fail($sformatf("res_valid high %0d cycles after the reset, before the sweep ended", waited));
          break;
        end
      end
      read_register(REF_REG_KICK_LIMIT, value);
      update_expect(held.key, 8'h95, random_lanes(0), 3, REF_ACCUMULATED, 1, "key whose result the reset withdrew");
      finish_records();
    endtask

    // Random mix: small key set with crafted collisions, every fan-in kind, backpressure, commands (case slice_random)
    task run_random();
        logic [47:0] keys [$];
      logic [7:0] jobs [4];
      int fanins [4];
      logic [31:0] value;
      int slot0;
      int slot1;
      jobs = '{8'hA1, 8'hA2, 8'hA3, 8'hA4};
      fanins = '{1, 2, 3, 8};
      for (int group = 0; group < 6; group++) begin
        logic [47:0] seed_key;
        seed_key = random_key();
        slot0 = slot0_of(seed_key, jobs[group % 4]);
        slot1 = slot1_of(seed_key, jobs[group % 4]);
        keys.push_back(seed_key);
        for (int i = 0; i < 3; i++) begin
          keys.push_back(find_key(jobs[group % 4], slot0, slot1));
        end
      end
      for (int i = 0; i < 16; i++) begin
        keys.push_back(random_key());
      end
      for (int phase = 0; phase < 8; phase++) begin
        set_kick_limit($urandom_range(31) % ($urandom_range(1) ? 32 : 3));
        ready_percent = $urandom_range(1) ? 100 : 40 + $urandom_range(60);
        for (int i = 0; i < 600; i++) begin
          int pick;
          int job;
          pick = $urandom_range(keys.size() - 1);
          job = pick < 24 ? (pick / 4) % 4 : $urandom_range(3);
          void'(send(keys[pick], jobs[job], random_lanes(2), fanins[job], $urandom_range(3)));
          if ($urandom_range(9) == 0) begin
            step($urandom_range(6));
          end
          if ($urandom_range(99) == 0) begin
            void'(command(0, 8'h10 + 8'($urandom_range(6)), 0));
          end
          if ($urandom_range(199) == 0) begin
            stall_left = $urandom_range(80);
          end
          if (request_queue.size() > 8) begin
            step(request_queue.size() - 4);
          end
        end
        if (phase == 4) begin
          want_quiesce = 1;
          step(100);
          want_quiesce = 0;
        end
        wait_all_answered();
      end
      ready_percent = 100;
      finish_records();
    endtask

    function new(virtual kva_slice_if vif);
      this.vif = vif;
      bench_errors = 0;
      cycle = 0;
      want_reset = 1;
      want_quiesce = 0;
      want_bist_en = 0;
      want_bist_start = 0;
      want_test_mode = 0;
      want_scan_en = 0;
      hold_requests = 0;
      generator_on = 0;
      ready_percent = 100;
      stall_left = 0;
      presenting = 0;
      command_waiting = 0;
      reset_edges = 0;
      sweep_expected = 0;
      scan_entered = 0;
      accepted_updates = 0;
      updates_in_flight = 0;
      applied_total = 0;
      overflow_total = 0;
      last_request_cycle = 0;
      offered_last = 0;
      pool_size = 0;
      board = new(1);
      registers = new();
      verbose = $test$plusargs("verbose");
      fault_memory = -1;
      fault_slot = -1;
      if ($value$plusargs("ram_fault=%d", fault_memory)) begin
        int index;
        index = 0;
        void'($value$plusargs("ram_fault_index=%d", index));
        fault_slot = (fault_memory / 2) * 256 + index;
      end

      // The order-free checking of the top, with the slice's own candidate check kept
      if ($test$plusargs("any_order")) begin
        board.in_order = 0;
      end
    endfunction

    // MAIN
    task run(string test_name);
      this.test_name = test_name;

      // Ties and the quiet state of every input before the first edge
      vif.rst_n = 1'b0;
      vif.req_valid = 1'b0;
      vif.res_ready = 1'b0;
      vif.cfg_valid = 1'b0;
      vif.quiesce = 1'b0;
      vif.bist_en = 1'b0;
      vif.bist_start = 1'b0;
      vif.scan_in = '0;
      vif.scan_en = 1'b0;
      vif.test_mode = 1'b0;
      vif.slice_id = 3'($urandom_range(7));
      slice = int'(vif.slice_id);
      fork
        drive();
      join_none

      power_on();
      case (test_name)
        "workload": run_workload();
        "repeat": run_repeat();
        "kicks": run_kicks();
        "chains": run_chains();
        "config": run_config();
        "onebank": run_one_bank();
        "backpressure": run_backpressure();
        "mbist": begin
          run_mbist(0);
          run_mbist(1);
        end
        "reset": run_reset();
        "random": run_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      void'(board.loose_ends(1));
      $display("checked %0d results, %0d updates accepted, %0d cycles", board.results_total, accepted_updates, cycle);
      if (bench_errors == 0 && board.errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("bench errors %0d, scoreboard errors %0d", bench_errors, board.errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask
  endclass

endpackage
