// Reference model of the aggregation engine for the testbenches.
package kva_ref_pkg;

  // SIZES
  localparam int REF_LANES = 4;
  localparam int REF_VALUE_BITS = 32 * REF_LANES;
  localparam int REF_PIPES = 4;
  localparam int REF_SLICES = 8;
  localparam int REF_SLOTS = 1024;

  typedef logic [REF_VALUE_BITS-1:0] lanes_t;
  typedef logic [55:0] record_id_t;

  // OPCODES
  localparam logic [1:0] REF_OP_UPDATE = 2'd0;
  localparam logic [1:0] REF_OP_CONFIG_WRITE = 2'd1;
  localparam logic [1:0] REF_OP_CONFIG_READ = 2'd2;

  // RESULT STATUS
  localparam logic [2:0] REF_ACCUMULATED = 3'd0;
  localparam logic [2:0] REF_COMPLETE = 3'd1;
  localparam logic [2:0] REF_OVERFLOW = 3'd2;
  localparam logic [2:0] REF_REJECTED = 3'd3;
  localparam logic [2:0] REF_CONFIG_DONE = 3'd4;

  // SLICE REGISTERS
  localparam logic [7:0] REF_REG_SEED0 = 8'h00;
  localparam logic [7:0] REF_REG_SEED1 = 8'h01;
  localparam logic [7:0] REF_REG_KICK_LIMIT = 8'h02;
  localparam logic [7:0] REF_REG_RECORDS = 8'h10;
  localparam logic [7:0] REF_REG_UPDATES = 8'h11;
  localparam logic [7:0] REF_REG_COMPLETES = 8'h12;
  localparam logic [7:0] REF_REG_OVERFLOWS = 8'h13;
  localparam logic [7:0] REF_REG_KICKS = 8'h14;
  localparam logic [7:0] REF_REG_SPILLS = 8'h15;
  localparam logic [7:0] REF_REG_STASH_USED = 8'h16;

  // TOP REGISTERS
  localparam logic [3:0] REF_TARGET_TOP = 4'd8;
  localparam logic [7:0] REF_REG_SELECT_SEED = 8'h00;
  localparam logic [7:0] REF_REG_JOB_BASE = 8'h10;
  localparam logic [7:0] REF_REG_REQUESTS = 8'h20;
  localparam logic [7:0] REF_REG_REJECTS = 8'h21;
  localparam logic [7:0] REF_REG_BLOCK_ID = 8'h30;
  localparam logic [31:0] REF_BLOCK_ID = 32'h4B56_4101;

  // RESET VALUES
  localparam logic [31:0] REF_SEED0_RESET = 32'h9E37_79B9;
  localparam logic [31:0] REF_SEED1_RESET = 32'h7F4A_7C15;
  localparam logic [31:0] REF_SELECT_SEED_RESET = 32'h85EB_CA6B;
  localparam logic [4:0] REF_KICK_LIMIT_RESET = 5'd16;

  // HASH
  function automatic logic [7:0] rotate_left8(input logic [7:0] value, input int rotation);
    return (value << rotation) | (value >> (8 - rotation));
  endfunction

  function automatic logic [8:0] ref_hash(input logic [47:0] key,
                                          input logic [7:0] job,
                                          input logic [31:0] seed,
                                          input int rotation);
    logic [55:0] word;
    logic [7:0] added [7];
    logic [7:0] mixed [7];
    logic [62:0] folded;
    logic [8:0] result;
    word = {job, key};
    for (int i = 0; i < 7; i++) begin
      added[i] = word[8*i +: 8] + seed[8*(i%4) +: 8];
    end
    for (int i = 0; i < 7; i++) begin
      mixed[i] = added[i] ^ rotate_left8(added[(i+1)%7], rotation);
    end
    folded = '0;
    for (int i = 0; i < 7; i++) begin
      folded[8*i +: 8] = mixed[i] + mixed[(i+3)%7];
    end
    result = '0;
    for (int i = 0; i < 7; i++) begin
      result = result ^ folded[9*i +: 9];
    end
    return result;
  endfunction

  // Slot numbers run 0 to 1023 as {bank, index}.
  function automatic int way0_slot(input logic [47:0] key, input logic [7:0] job, input logic [31:0] seed0);
    logic [8:0] hash;
    hash = ref_hash(key, job, seed0, 3);
    return int'(hash[8]) * 256 + int'(hash[7:0]);
  endfunction

  function automatic int way1_slot(input logic [47:0] key, input logic [7:0] job, input logic [31:0] seed1);
    logic [8:0] hash;
    hash = ref_hash(key, job, seed1, 5);
    return (2 + int'(hash[8])) * 256 + int'(hash[7:0]);
  endfunction

  function automatic int select_slice(input logic [47:0] key, input logic [7:0] job, input logic [31:0] select_seed);
    logic [8:0] hash;
    hash = ref_hash(key, job, select_seed, 1);
    return int'(hash[2:0] ^ hash[5:3] ^ hash[8:6]);
  endfunction

  // LANE ARITHMETIC
  function automatic logic [31:0] saturating_add(input logic [31:0] left, input logic [31:0] right);
    logic signed [32:0] wide;
    wide = 33'(signed'(left)) + 33'(signed'(right));
    if (wide > 33'sh0_7FFF_FFFF) begin
      return 32'h7FFF_FFFF;
    end
    if (wide < -33'sh0_8000_0000) begin
      return 32'h8000_0000;
    end
    return wide[31:0];
  endfunction

  function automatic lanes_t add_lanes(input lanes_t sums, input lanes_t lanes);
    lanes_t total;
    for (int l = 0; l < REF_LANES; l++) begin
      total[32*l +: 32] = saturating_add(sums[32*l +: 32], lanes[32*l +: 32]);
    end
    return total;
  endfunction

  function automatic string status_name(input logic [2:0] status);
    case (status)
      REF_ACCUMULATED: return "ACCUMULATED";
      REF_COMPLETE: return "COMPLETE";
      REF_OVERFLOW: return "OVERFLOW";
      REF_REJECTED: return "REJECTED";
      REF_CONFIG_DONE: return "CONFIG_DONE";
      default: return $sformatf("STATUS%0d", status);
    endcase
  endfunction

  // ONE UPDATE AND ITS RESULT
  class kva_ref_update;
    logic [47:0] key;
    logic [7:0] job;
    lanes_t lanes;
    int fanin;
    int pipe;
    int slice;
    bit expect_rejected;     // the top answers it (unknown or disabled tag)
    longint serial;
    bit answered;
    logic [2:0] status;
    int count;
    lanes_t result_lanes;
  endclass

  // ONE KEY
  // Results of one pipe queue in request order. An ACCUMULATED or COMPLETE result names its
  // place in the record's life by its count, so the pipes' queues are merged into one order
  // in which every count, sum and OVERFLOW follows from the updates before it.
  class kva_ref_chain;
    record_id_t id;
    int slice;
    bit live;
    int count;
    lanes_t sums;
    int outstanding;
    int fanin;                               // of the last update sent
    kva_ref_update sent [REF_PIPES][$];      // accepted, no result yet
    kva_ref_update waiting [REF_PIPES][$];   // answered, not yet placed in the order
    kva_ref_update history [REF_PIPES][$];   // placed since the last settled point
    bit settled_live;
    int settled_count;
    lanes_t settled_sums;

    function new();
      live = 0;
      count = 0;
      sums = '0;
      outstanding = 0;
      fanin = 0;
      settle();
    endfunction

    // Nothing of the key is in flight or unplaced: the state is certain
    function void settle();
      settled_live = live;
      settled_count = count;
      settled_sums = sums;
      for (int p = 0; p < REF_PIPES; p++) begin
        history[p].delete();
      end
    endfunction

    function int waiting_total();
      int total;
      total = 0;
      for (int p = 0; p < REF_PIPES; p++) begin
        total += waiting[p].size();
      end
      return total;
    endfunction

    // Whether an answered update can stand next, given the record state
    static function bit fits(kva_ref_update update, bit live, int count, lanes_t sums);
      int next_count;
      lanes_t next_sums;
      if (update.status == REF_OVERFLOW) begin
        return !live;
      end
      next_count = live ? count + 1 : 1;
      next_sums = live ? add_lanes(sums, update.lanes) : update.lanes;
      if (update.count != next_count) begin
        return 0;
      end
      if (update.result_lanes !== next_sums) begin
        return 0;
      end
      if (update.status == REF_COMPLETE) begin
        return next_count >= update.fanin;
      end
      return next_count < update.fanin;
    endfunction

    static function void step(kva_ref_update update, ref bit live, ref int count, ref lanes_t sums);
      if (update.status == REF_OVERFLOW) begin
        return;
      end
      sums = live ? add_lanes(sums, update.lanes) : update.lanes;
      count = live ? count + 1 : 1;
      live = update.status == REF_ACCUMULATED;
    endfunction

    // Exhaustive search for one order of the given queues from a given state. States already
    // seen to fail are remembered, so a wrong answer among many saturated sums ends quickly.
    static bit failed [string];

    static function bit search(ref kva_ref_update queues [REF_PIPES][$], input int position [REF_PIPES],
                               input bit live, input int count, input lanes_t sums, input int depth_left,
                               ref bit final_live, ref int final_count, ref lanes_t final_sums);
      bit any_left;
      string state;
      state = $sformatf("%0d %0d %0d %0d %0d %0d %h", position[0], position[1], position[2], position[3], live, count, sums);
      if (failed.exists(state)) begin
        return 0;
      end
      any_left = 0;
      for (int p = 0; p < REF_PIPES; p++) begin
        if (position[p] < queues[p].size()) begin
          any_left = 1;
        end
      end
      if (!any_left) begin
        final_live = live;
        final_count = count;
        final_sums = sums;
        return 1;
      end
      if (depth_left == 0) begin
        return 0;
      end
      for (int p = 0; p < REF_PIPES; p++) begin
        if (position[p] < queues[p].size()) begin
          kva_ref_update head;
          head = queues[p][position[p]];
          if (fits(head, live, count, sums)) begin
            bit next_live;
            int next_count;
            lanes_t next_sums;
            int next_position [REF_PIPES];
            next_live = live;
            next_count = count;
            next_sums = sums;
            step(head, next_live, next_count, next_sums);
            next_position = position;
            next_position[p]++;
            if (search(queues, next_position, next_live, next_count, next_sums, depth_left - 1,
                       final_live, final_count, final_sums)) begin
              return 1;
            end
          end
        end
      end
      failed[state] = 1;
      return 0;
    endfunction
  endclass

  // SCOREBOARD
  class kva_ref_scoreboard;
    bit in_order;            // results of a key arrive in the order the table applied them
    bit check_candidates;    // an OVERFLOW needs both candidate slots held by live records
    int errors;
    int error_limit;
    longint serial;
    kva_ref_chain chains [record_id_t];
    logic [31:0] seed0 [REF_SLICES];
    logic [31:0] seed1 [REF_SLICES];
    int candidate_use [REF_SLICES][REF_SLOTS];
    int live_records [REF_SLICES];
    longint updates [REF_SLICES];
    longint completes [REF_SLICES];
    longint overflows [REF_SLICES];
    longint results_total;

    function new(bit in_order);
      this.in_order = in_order;
      check_candidates = in_order;
      errors = 0;
      error_limit = 40;
      serial = 0;
      results_total = 0;
      for (int s = 0; s < REF_SLICES; s++) begin
        seed0[s] = REF_SEED0_RESET;
        seed1[s] = REF_SEED1_RESET;
        clear_slice(s);
        updates[s] = 0;
        completes[s] = 0;
        overflows[s] = 0;
      end
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit) begin
        $display("ERROR scoreboard: %s", text);
      end
    endfunction

    function string describe(kva_ref_update update);
      return $sformatf("key %h job %h pipe %0d fanin %0d lanes %h", update.key, update.job,
                       update.pipe, update.fanin, update.lanes);
    endfunction

    function void set_seeds(int slice, logic [31:0] seed0, logic [31:0] seed1);
      this.seed0[slice] = seed0;
      this.seed1[slice] = seed1;
    endfunction

    // The table of a slice is cleared (reset or clearing sweep) with nothing in flight
    function void clear_slice(int slice);
      record_id_t id;
      record_id_t gone [$];
      for (int i = 0; i < REF_SLOTS; i++) begin
        candidate_use[slice][i] = 0;
      end
      live_records[slice] = 0;
      if (chains.first(id)) begin
        do begin
          if (chains[id].slice == slice) begin
            gone.push_back(id);
          end
        end while (chains.next(id));
      end
      foreach (gone[i]) begin
        chains.delete(gone[i]);
      end
    endfunction

    // A reset of the slice: table, updates in flight and counters are lost
    function void reset_slice(int slice);
      clear_slice(slice);
      seed0[slice] = REF_SEED0_RESET;
      seed1[slice] = REF_SEED1_RESET;
      updates[slice] = 0;
      completes[slice] = 0;
      overflows[slice] = 0;
    endfunction

    function kva_ref_chain chain_of(logic [47:0] key, logic [7:0] job, int slice);
      record_id_t id;
      id = {job, key};
      if (!chains.exists(id)) begin
        kva_ref_chain chain;
        chain = new();
        chain.id = id;
        chain.slice = slice;
        chains[id] = chain;
      end
      return chains[id];
    endfunction

    function bit is_live(logic [47:0] key, logic [7:0] job);
      record_id_t id;
      id = {job, key};
      return chains.exists(id) && chains[id].live;
    endfunction

    function int live_count(logic [47:0] key, logic [7:0] job);
      record_id_t id;
      id = {job, key};
      if (!chains.exists(id) || !chains[id].live) begin
        return 0;
      end
      return chains[id].count;
    endfunction

    function lanes_t live_sums(logic [47:0] key, logic [7:0] job);
      record_id_t id;
      id = {job, key};
      if (!chains.exists(id) || !chains[id].live) begin
        return '0;
      end
      return chains[id].sums;
    endfunction

    function int outstanding_of(logic [47:0] key, logic [7:0] job);
      record_id_t id;
      id = {job, key};
      if (!chains.exists(id)) begin
        return 0;
      end
      return chains[id].outstanding;
    endfunction

    function void mark_candidates(kva_ref_chain chain, int delta);
      logic [47:0] key;
      logic [7:0] job;
      int slot0;
      int slot1;
      key = chain.id[47:0];
      job = chain.id[55:48];
      slot0 = way0_slot(key, job, seed0[chain.slice]);
      slot1 = way1_slot(key, job, seed1[chain.slice]);
      candidate_use[chain.slice][slot0] += delta;
      candidate_use[chain.slice][slot1] += delta;
      live_records[chain.slice] += delta;
    endfunction

    // An update accepted by the design
    function kva_ref_update sent(int slice, int pipe, logic [47:0] key, logic [7:0] job, lanes_t lanes,
                                 int fanin, bit expect_rejected = 0);
      kva_ref_update update;
      kva_ref_chain chain;
      update = new();
      update.key = key;
      update.job = job;
      update.lanes = lanes;
      update.fanin = fanin;
      update.pipe = pipe;
      update.slice = slice;
      update.expect_rejected = expect_rejected;
      update.serial = serial;
      update.answered = 0;
      serial++;
      chain = chain_of(key, job, slice);
      chain.sent[pipe].push_back(update);
      chain.outstanding++;
      chain.fanin = fanin;
      return update;
    endfunction

    // Place answered updates of a chain while the next one is certain. A result that continues
    // the open record (count 2 or more), an OVERFLOW and a fan-in 1 miss are placed as soon as
    // they fit, since any choice among them leaves the same state. A result that starts a record
    // waits while another pipe still has an update of the key without a result, because that
    // update may have started the record first.
    function void place(kva_ref_chain chain);
      bit progress;
      progress = 1;
      while (progress) begin
        int starting;
        int chosen;
        int safe;
        starting = 0;
        chosen = -1;
        safe = -1;
        progress = 0;
        for (int p = 0; p < REF_PIPES; p++) begin
          if (chain.waiting[p].size() > 0 && kva_ref_chain::fits(chain.waiting[p][0], chain.live, chain.count, chain.sums)) begin
            kva_ref_update head;
            head = chain.waiting[p][0];
            if (chain.live || head.status == REF_OVERFLOW || head.status == REF_COMPLETE) begin
              if (safe < 0) begin
                safe = p;
              end
            end else begin
              starting++;
              if (chosen < 0) begin
                chosen = p;
              end
            end
          end
        end
        if (safe >= 0) begin
          apply(chain, chain.waiting[safe].pop_front());
          progress = 1;
        end else if (starting == 1 && !others_open(chain, chosen)) begin
          apply(chain, chain.waiting[chosen].pop_front());
          progress = 1;
        end
      end
      if (chain.outstanding == 0 && chain.waiting_total() == 0) begin
        chain.settle();
      end
    endfunction

    function bit others_open(kva_ref_chain chain, int pipe);
      for (int p = 0; p < REF_PIPES; p++) begin
        if (p != pipe && chain.sent[p].size() > 0) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void apply(kva_ref_chain chain, kva_ref_update update);
      bit was_live;
      was_live = chain.live;
      kva_ref_chain::step(update, chain.live, chain.count, chain.sums);
      if (!was_live && chain.live) begin
        mark_candidates(chain, 1);
      end
      if (was_live && !chain.live) begin
        mark_candidates(chain, -1);
      end
      chain.history[update.pipe].push_back(update);
    endfunction

    // Every answer of a chain is in and some are left unplaced: search all orders of the
    // answers since the last settled point, since an early placement can have been wrong
    // where saturated sums let two answers fit.
    function void resolve(kva_ref_chain chain);
      kva_ref_update queues [REF_PIPES][$];
      int position [REF_PIPES];
      int total;
      bit final_live;
      int final_count;
      lanes_t final_sums;
      total = 0;
      for (int p = 0; p < REF_PIPES; p++) begin
        position[p] = 0;
        queues[p] = chain.history[p];
        foreach (chain.waiting[p][i]) begin
          queues[p].push_back(chain.waiting[p][i]);
        end
        total += queues[p].size();
      end
      kva_ref_chain::failed.delete();
      if (kva_ref_chain::search(queues, position, chain.settled_live, chain.settled_count, chain.settled_sums, total,
                                final_live, final_count, final_sums)) begin
        if (chain.live != final_live) begin
          mark_candidates(chain, final_live ? 1 : -1);
        end
        chain.live = final_live;
        chain.count = final_count;
        chain.sums = final_sums;
      end else begin
        error($sformatf("key %h job %h: %0d results fit no single order of its updates after count %0d (live %0d)",
                        chain.id[47:0], chain.id[55:48], total, chain.settled_count, chain.settled_live));
        for (int p = 0; p < REF_PIPES; p++) begin
          foreach (queues[p][i]) begin
            $display("  pipe %0d: %s count %0d lanes %h for request lanes %h fanin %0d", p,
                     status_name(queues[p][i].status), queues[p][i].count, queues[p][i].result_lanes,
                     queues[p][i].lanes, queues[p][i].fanin);
          end
        end
      end
      for (int p = 0; p < REF_PIPES; p++) begin
        chain.waiting[p].delete();
      end
      chain.settle();
    endfunction

    // A strict check for results that come in the order the table applied them
    function void check_in_order(kva_ref_chain chain, kva_ref_update update);
      int next_count;
      lanes_t next_sums;
      logic [2:0] want_status;
      if (update.status == REF_OVERFLOW) begin
        if (chain.live) begin
          error($sformatf("OVERFLOW for a live record (count %0d): %s", chain.count, describe(update)));
        end
        return;
      end
      next_count = chain.live ? chain.count + 1 : 1;
      next_sums = chain.live ? add_lanes(chain.sums, update.lanes) : update.lanes;
      want_status = next_count >= update.fanin ? REF_COMPLETE : REF_ACCUMULATED;
      if (update.status != want_status || update.count != next_count || update.result_lanes !== next_sums) begin
        error($sformatf("%s: got %s count %0d lanes %h, expected %s count %0d lanes %h", describe(update),
                        status_name(update.status), update.count, update.result_lanes,
                        status_name(want_status), next_count, next_sums));
      end
      apply(chain, update);
      chain.settle();
    endfunction

    // A result of an update, from the design; gives the update it answers
    function kva_ref_update result(int pipe, logic [2:0] status, int count, logic [47:0] key, logic [7:0] job, lanes_t lanes);
      record_id_t id;
      kva_ref_chain chain;
      kva_ref_update update;
      id = {job, key};
      results_total++;
      if (!chains.exists(id) || pipe < 0 || pipe >= REF_PIPES || chains[id].sent[pipe].size() == 0) begin
        error($sformatf("result %s count %0d for key %h job %h on pipe %0d matches no update in flight",
                        status_name(status), count, key, job, pipe));
        return null;
      end
      chain = chains[id];
      update = chain.sent[pipe].pop_front();
      chain.outstanding--;
      update.answered = 1;
      update.status = status;
      update.count = count;
      update.result_lanes = lanes;

      // The top answers unknown tags itself
      if (update.expect_rejected || status == REF_REJECTED) begin
        if (!update.expect_rejected || status != REF_REJECTED || count != 0 || lanes !== update.lanes) begin
          error($sformatf("%s: got %s count %0d lanes %h, rejection expected %0d", describe(update),
                          status_name(status), count, lanes, update.expect_rejected));
        end
        place(chain);
        return update;
      end

      if (status != REF_ACCUMULATED && status != REF_COMPLETE && status != REF_OVERFLOW) begin
        error($sformatf("%s: status %s is not an update result", describe(update), status_name(status)));
        return update;
      end

      // Counters of the slice
      if (status == REF_OVERFLOW) begin
        overflows[update.slice]++;
      end else begin
        updates[update.slice]++;
      end
      if (status == REF_COMPLETE) begin
        completes[update.slice]++;
      end

      // OVERFLOW changes nothing and is a miss with both candidates held
      if (status == REF_OVERFLOW) begin
        int slot0;
        int slot1;
        if (count != 0 || lanes !== update.lanes) begin
          error($sformatf("%s: OVERFLOW must echo the lanes with count 0, got count %0d lanes %h",
                          describe(update), count, lanes));
        end
        if (update.fanin == 1) begin
          error($sformatf("%s: OVERFLOW for fan-in 1, which completes on a miss", describe(update)));
        end
        slot0 = way0_slot(key, job, seed0[update.slice]);
        slot1 = way1_slot(key, job, seed1[update.slice]);
        if (check_candidates && (candidate_use[update.slice][slot0] == 0 || candidate_use[update.slice][slot1] == 0)) begin
          error($sformatf("%s: OVERFLOW while candidate slot %0d or %0d holds no live record (%0d, %0d)",
                          describe(update), slot0, slot1, candidate_use[update.slice][slot0],
                          candidate_use[update.slice][slot1]));
        end
      end

      if (in_order) begin
        check_in_order(chain, update);
        return update;
      end
      chain.waiting[pipe].push_back(update);
      place(chain);
      if (chain.outstanding == 0 && chain.waiting_total() > 0) begin
        resolve(chain);
      end
      return update;
    endfunction

    // Updates still without a result, or results that never found their place
    function int loose_ends(bit report);
      record_id_t id;
      int total;
      total = 0;
      if (chains.first(id)) begin
        do begin
          if (chains[id].outstanding > 0 || chains[id].waiting_total() > 0) begin
            total++;
            if (report) begin
              error($sformatf("key %h job %h: %0d updates without a result, %0d results unplaced",
                              id[47:0], id[55:48], chains[id].outstanding, chains[id].waiting_total()));
            end
          end
        end while (chains.next(id));
      end
      return total;
    endfunction

    function int records_of(int slice);
      return live_records[slice];
    endfunction

    // Live records of a slice, to finish them
    function void live_chains(int slice, ref kva_ref_chain list [$]);
      record_id_t id;
      list.delete();
      if (chains.first(id)) begin
        do begin
          if (chains[id].slice == slice && chains[id].live) begin
            list.push_back(chains[id]);
          end
        end while (chains.next(id));
      end
    endfunction
  endclass

  // CONFIGURATION
  // Expected answers of the configuration registers. Counters that the model can't
  // predict (kicks, spills, stash use) come back as known = 0.
  class kva_ref_config;
    logic [31:0] seed0 [REF_SLICES];
    logic [31:0] seed1 [REF_SLICES];
    logic [4:0] kick_limit [REF_SLICES];
    logic [31:0] select_seed;
    logic [31:0] job_entry [16];
    longint requests;
    longint rejects;

    function new();
      for (int s = 0; s < REF_SLICES; s++) begin
        reset_slice(s);
      end
      reset_top();
    endfunction

    function void reset_slice(int slice);
      seed0[slice] = REF_SEED0_RESET;
      seed1[slice] = REF_SEED1_RESET;
      kick_limit[slice] = REF_KICK_LIMIT_RESET;
    endfunction

    function void reset_top();
      select_seed = REF_SELECT_SEED_RESET;
      for (int j = 0; j < 16; j++) begin
        job_entry[j] = '0;
      end
      requests = 0;
      rejects = 0;
    endfunction

    // Expected answer of a slice register; scoreboard gives records and counters
    function void slice_answer(int slice, bit write, logic [7:0] offset, logic [31:0] wdata,
                               kva_ref_scoreboard board,
                               output logic [2:0] status, output logic [31:0] data, output bit known);
      known = 1;
      status = REF_CONFIG_DONE;
      data = '0;
      if (write) begin
        case (offset)
          REF_REG_SEED0, REF_REG_SEED1: begin
            if (board.records_of(slice) != 0) begin
              status = REF_REJECTED;
            end else begin
              if (offset == REF_REG_SEED0) begin
                seed0[slice] = wdata;
              end else begin
                seed1[slice] = wdata;
              end
              board.set_seeds(slice, seed0[slice], seed1[slice]);
              data = wdata;
            end
          end
          REF_REG_KICK_LIMIT: begin
            kick_limit[slice] = wdata[4:0];
            data = {27'd0, wdata[4:0]};
          end
          default: status = REF_REJECTED;
        endcase
        return;
      end
      case (offset)
        REF_REG_SEED0: data = seed0[slice];
        REF_REG_SEED1: data = seed1[slice];
        REF_REG_KICK_LIMIT: data = {27'd0, kick_limit[slice]};
        REF_REG_RECORDS: data = 32'(board.records_of(slice));
        REF_REG_UPDATES: data = 32'(board.updates[slice]);
        REF_REG_COMPLETES: data = 32'(board.completes[slice]);
        REF_REG_OVERFLOWS: data = 32'(board.overflows[slice]);
        REF_REG_KICKS, REF_REG_SPILLS, REF_REG_STASH_USED: known = 0;
        default: status = REF_REJECTED;
      endcase
    endfunction

    // Expected answer of a top register
    function void top_answer(bit write, logic [7:0] offset, logic [31:0] wdata, bit every_slice_empty,
                             output logic [2:0] status, output logic [31:0] data, output bit known);
      known = 1;
      status = REF_CONFIG_DONE;
      data = '0;
      if (write) begin
        if (offset == REF_REG_SELECT_SEED) begin
          if (!every_slice_empty) begin
            status = REF_REJECTED;
          end else begin
            select_seed = wdata;
            data = wdata;
          end
        end else if (offset >= REF_REG_JOB_BASE && offset < REF_REG_JOB_BASE + 16) begin
          if (wdata[31] && wdata[14:8] == 0) begin
            status = REF_REJECTED;
          end else begin
            job_entry[offset - REF_REG_JOB_BASE] = wdata;
            data = wdata;
          end
        end else begin
          status = REF_REJECTED;
        end
        return;
      end
      if (offset == REF_REG_SELECT_SEED) begin
        data = select_seed;
      end else if (offset >= REF_REG_JOB_BASE && offset < REF_REG_JOB_BASE + 16) begin
        data = job_entry[offset - REF_REG_JOB_BASE];
      end else if (offset == REF_REG_REQUESTS) begin
        data = 32'(requests);
      end else if (offset == REF_REG_REJECTS) begin
        data = 32'(rejects);
      end else if (offset == REF_REG_BLOCK_ID) begin
        data = REF_BLOCK_ID;
      end else begin
        status = REF_REJECTED;
      end
    endfunction

    // Job look-up of the top: lowest enabled entry with the tag; fan-in 0 means none
    function int fanin_of(logic [7:0] tag);
      for (int j = 0; j < 16; j++) begin
        if (job_entry[j][31] && job_entry[j][7:0] == tag) begin
          return int'(job_entry[j][14:8]);
        end
      end
      return 0;
    endfunction

    // Key of a configuration answer
    static function logic [47:0] answer_key(logic [3:0] target, logic [7:0] offset);
      return {36'd0, target, offset};
    endfunction
  endclass

endpackage
