// Candidate data, forwarding and the table decision, from READ to the ACC register.
module kva_slice_lookup
  import kva_pkg::*;
  import kva_slice_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       clear,

  // READ STAGE
  input  logic                                       reading,
  input  operation_t                                 read_op,
  input  place_t [1:0]                               read_place,

  // SRAM DATA AND WRITE QUEUE SNAPSHOT, IN DATA
  input  logic [BANKS-1:0][KEY_WORD_BITS-1:0]        key_rdata,
  input  logic [BANKS-1:0][VALUE_BITS-1:0]           value_rdata,
  input  logic [1:0]                                 snapshot_hit,
  input  key_word_t [1:0]                            snapshot_word,
  input  logic [1:0][VALUE_BITS-1:0]                 snapshot_lanes,

  // SLOT WRITE COMMITTED IN THE LAST CYCLE
  input  slot_write_t                                history,

  // STASH AND KICK QUEUE AFTER THE COMMIT IN ACC
  input  logic [STASH_ENTRIES-1:0]                   stash_valid,
  input  logic [STASH_ENTRIES-1:0]                   stash_reserved,
  input  key_word_t [STASH_ENTRIES-1:0]              stash_word,
  input  logic [KICK_ENTRIES-1:0]                    kick_busy,
  input  key_word_t [KICK_ENTRIES-1:0]               kick_word,
  input  logic [KICK_ENTRIES-1:0]                    kick_way,
  input  logic [KICK_ENTRIES-1:0][LIMIT_BITS-1:0]    kick_remaining,
  input  logic [KICK_ENTRIES-1:0][ENTRY_BITS-1:0]    kick_stash,
  input  logic [LIMIT_BITS-1:0]                      kick_limit,

  // ACC REGISTER
  output commit_t                                    commit,
  output logic [1:0]                                 in_flight,
  output logic                                       busy
);

  operation_t                      data_op;
  place_t [1:0]                    data_place;
  logic [1:0]                      data_forward;

  operation_t                      cmp_op;
  place_t [1:0]                    cmp_place;
  logic [1:0]                      cmp_forward;
  logic [1:0]                      cmp_same;
  key_word_t [1:0]                 cmp_word;
  logic [1:0][VALUE_BITS-1:0]      cmp_lanes;

  key_word_t [1:0]                 merged_word;
  logic [1:0][VALUE_BITS-1:0]      merged_lanes;
  logic [1:0]                      ahead_at_read;
  logic [1:0]                      ahead_at_data;

  logic                            toggle;
  logic                            toggle_view;
  logic [LIMIT_BITS-1:0]           limit_view;
  logic                            limit_zero;
  logic [1:0]                      from_ahead;
  key_word_t [1:0]                 view_word;
  logic [1:0][VALUE_BITS-1:0]      view_lanes;

  logic [1:0]                      slot_match;
  logic [STASH_ENTRIES-1:0]        stash_match;
  logic [KICK_ENTRIES-1:0]         kick_match;
  logic                            hit;
  logic [COUNT_BITS-1:0]           hit_count;
  logic [COUNT_BITS-1:0]           next_count;
  logic                            complete;
  logic [ENTRY_BITS-1:0]           stash_hit_entry;
  logic [KICK_BITS-1:0]            kick_hit_entry;
  logic                            stash_free;
  logic [ENTRY_BITS-1:0]           stash_free_entry;
  logic                            kick_free;
  logic [KICK_BITS-1:0]            kick_free_entry;
  key_word_t                       new_word;
  key_word_t                       resident;

  logic [KICK_BITS-1:0]            chain;
  key_word_t                       homeless;
  logic                            alternate;
  key_word_t                       target;
  logic                            drain_still;
  key_word_t                       drained;
  commit_t                         decided;
  base_t                           base;
  logic [ENTRY_BITS-1:0]           base_entry;

  // FORWARD FROM THE COMMIT IN ACC
  // The slot write of the operation in ACC reaches the history register one cycle later.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      ahead_at_read[w] = commit.op.valid && commit.slot_write && (commit.slot_way == w[0])
                         && (commit.place[w] == read_place[w]);
      ahead_at_data[w] = commit.op.valid && commit.slot_write && (commit.slot_way == w[0])
                         && (commit.place[w] == data_place[w]);
    end
  end

  // READ TO DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_op.valid <= 1'b0;
    end else begin
      data_op.valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    data_op.kind <= read_op.kind;
    data_op.key <= read_op.key;
    data_op.job <= read_op.job;
    data_op.lanes <= read_op.lanes;
    data_op.fanin <= read_op.fanin;
    data_op.pipe <= read_op.pipe;
    data_op.entry <= read_op.entry;
    data_place <= read_place;
    data_forward <= ahead_at_read;
  end

  // DATA
  // Youngest first: the write committed last cycle, then the write queue, then the SRAM.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      if (data_forward[w]) begin
        merged_word[w] = history.word;
        merged_lanes[w] = history.lanes;
      end else if (snapshot_hit[w]) begin
        merged_word[w] = snapshot_word[w];
        merged_lanes[w] = snapshot_lanes[w];
      end else begin
        merged_word[w] = key_rdata[2*w + int'(data_place[w].bank)];
        merged_lanes[w] = value_rdata[2*w + int'(data_place[w].bank)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_op.valid <= 1'b0;
    end else begin
      cmp_op.valid <= data_op.valid;
    end
  end

  always_ff @(posedge clk) begin
    cmp_op.kind <= data_op.kind;
    cmp_op.key <= data_op.key;
    cmp_op.job <= data_op.job;
    cmp_op.lanes <= data_op.lanes;
    cmp_op.fanin <= data_op.fanin;
    cmp_op.pipe <= data_op.pipe;
    cmp_op.entry <= data_op.entry;
    cmp_place <= data_place;
    cmp_word <= merged_word;
    cmp_lanes <= merged_lanes;
    cmp_forward <= ahead_at_data;
    for (int w = 0; w < 2; w++) begin
      cmp_same[w] <= cmp_op.valid && (cmp_place[w] == data_place[w]);
    end
  end

  // CMP VIEWS
  // The operation one ahead is still in ACC: its key word is taken here and its lanes at ACC.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      from_ahead[w] = cmp_same[w] && commit.op.valid && commit.slot_write && (commit.slot_way == w[0]);
      if (from_ahead[w]) begin
        view_word[w] = commit.slot_word;
      end else if (cmp_forward[w]) begin
        view_word[w] = history.word;
      end else begin
        view_word[w] = cmp_word[w];
      end
      view_lanes[w] = cmp_forward[w] ? history.lanes : cmp_lanes[w];
    end
  end

  assign toggle_view = toggle ^ (commit.op.valid && commit.toggle_flip);
  assign limit_view = (commit.op.valid && (commit.op.kind == KIND_CONFIG_WRITE)
                       && (commit.op.key[7:0] == REG_KICK_LIMIT)) ? commit.op.lanes[LIMIT_BITS-1:0]
                                                                  : kick_limit;
  assign limit_zero = (limit_view == '0);

  // COMPARE
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      slot_match[w] = view_word[w].valid && (view_word[w].key == cmp_op.key)
                      && (view_word[w].job == cmp_op.job);
    end
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      stash_match[e] = stash_valid[e] && (stash_word[e].key == cmp_op.key)
                       && (stash_word[e].job == cmp_op.job);
    end
    for (int k = 0; k < KICK_ENTRIES; k++) begin
      kick_match[k] = kick_busy[k] && kick_word[k].valid && (kick_word[k].key == cmp_op.key)
                      && (kick_word[k].job == cmp_op.job);
    end
  end

  always_comb begin
    hit_count = '0;
    stash_hit_entry = '0;
    kick_hit_entry = '0;
    for (int w = 0; w < 2; w++) begin
      hit_count = hit_count | ({COUNT_BITS{slot_match[w]}} & view_word[w].count);
    end
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      hit_count = hit_count | ({COUNT_BITS{stash_match[e]}} & stash_word[e].count);
      stash_hit_entry = stash_hit_entry | ({ENTRY_BITS{stash_match[e]}} & ENTRY_BITS'(e));
    end
    for (int k = 0; k < KICK_ENTRIES; k++) begin
      hit_count = hit_count | ({COUNT_BITS{kick_match[k]}} & kick_word[k].count);
      kick_hit_entry = kick_hit_entry | ({KICK_BITS{kick_match[k]}} & KICK_BITS'(k));
    end
  end

  assign hit = (slot_match != '0) || (stash_match != '0) || (kick_match != '0);
  assign next_count = hit_count + 1'b1;
  assign complete = ({1'b0, hit_count} + 1'b1) >= {1'b0, cmp_op.fanin};

  // FREE ENTRIES FOR A NEW CHAIN
  always_comb begin
    stash_free = 1'b0;
    stash_free_entry = '0;
    for (int e = STASH_ENTRIES - 1; e >= 0; e--) begin
      if (!stash_valid[e] && !stash_reserved[e]) begin
        stash_free = 1'b1;
        stash_free_entry = ENTRY_BITS'(e);
      end
    end
    kick_free = 1'b0;
    kick_free_entry = '0;
    for (int k = KICK_ENTRIES - 1; k >= 0; k--) begin
      if (!kick_busy[k]) begin
        kick_free = 1'b1;
        kick_free_entry = KICK_BITS'(k);
      end
    end
  end

  // RECORDS MOVED
  assign new_word = '{valid: 1'b1, count: COUNT_BITS'(1), job: cmp_op.job, key: cmp_op.key};
  assign resident = view_word[toggle_view];

  assign chain = cmp_op.entry[KICK_BITS-1:0];
  assign homeless = kick_word[chain];
  assign alternate = !kick_way[chain];
  assign target = view_word[alternate];

  assign drained = stash_word[cmp_op.entry];
  assign drain_still = stash_valid[cmp_op.entry] && (drained.key == cmp_op.key) && (drained.job == cmp_op.job);

  // DECISION
  always_comb begin
    decided = '0;
    decided.op = cmp_op;
    decided.place = cmp_place;
    base = BASE_ZERO;
    base_entry = '0;
    decided.stash_action = STASH_NONE;
    decided.kick_action = KICK_NONE;

    case (cmp_op.kind)
      KIND_UPDATE: begin
        decided.respond = 1'b1;
        decided.add_request = 1'b1;
        if (hit) begin
          decided.count = next_count;
          decided.status = complete ? STATUS_COMPLETE : STATUS_ACCUMULATED;
          decided.count_update = 1'b1;
          decided.count_complete = complete;
          decided.record_remove = complete;
          if (slot_match != '0) begin
            base = BASE_SLOT;
            decided.slot_write = 1'b1;
            decided.slot_way = slot_match[1];
            decided.slot_word = '{valid: !complete, count: next_count, job: cmp_op.job, key: cmp_op.key};
          end else if (stash_match != '0) begin
            base = BASE_STASH;
            base_entry = stash_hit_entry;
            decided.stash_action = complete ? STASH_FREE : STASH_UPDATE;
            decided.stash_entry = stash_hit_entry;
            decided.stash_word = '{valid: 1'b1, count: next_count, job: cmp_op.job, key: cmp_op.key};
          end else begin
            base = BASE_KICK;
            base_entry = ENTRY_BITS'(kick_hit_entry);
            decided.kick_action = KICK_UPDATE;
            decided.kick_entry = kick_hit_entry;
            decided.kick_word = '{valid: !complete, count: next_count, job: cmp_op.job, key: cmp_op.key};
          end
        end else if (cmp_op.fanin <= COUNT_BITS'(1)) begin
          decided.count = COUNT_BITS'(1);
          decided.status = STATUS_COMPLETE;
          decided.count_update = 1'b1;
          decided.count_complete = 1'b1;
        end else if (!view_word[0].valid || !view_word[1].valid) begin
          decided.count = COUNT_BITS'(1);
          decided.status = STATUS_ACCUMULATED;
          decided.count_update = 1'b1;
          decided.record_add = 1'b1;
          decided.slot_write = 1'b1;
          decided.slot_way = view_word[0].valid;
          decided.slot_word = new_word;
        end else if (limit_zero && stash_free) begin
          decided.count = COUNT_BITS'(1);
          decided.status = STATUS_ACCUMULATED;
          decided.count_update = 1'b1;
          decided.record_add = 1'b1;
          decided.count_spill = 1'b1;
          decided.stash_action = STASH_FILL;
          decided.stash_entry = stash_free_entry;
          decided.stash_word = new_word;
        end else if (!limit_zero && kick_free && stash_free) begin
          decided.count = COUNT_BITS'(1);
          decided.status = STATUS_ACCUMULATED;
          decided.count_update = 1'b1;
          decided.record_add = 1'b1;
          decided.count_kick = 1'b1;
          decided.toggle_flip = 1'b1;
          decided.slot_write = 1'b1;
          decided.slot_way = toggle_view;
          decided.slot_word = new_word;
          decided.stash_action = STASH_RESERVE;
          decided.stash_entry = stash_free_entry;
          decided.kick_action = KICK_ALLOCATE;
          decided.kick_entry = kick_free_entry;
          decided.kick_word = resident;
          decided.kick_way = toggle_view;
          decided.kick_remaining = limit_view - 1'b1;
          decided.kick_stash = stash_free_entry;
        end else begin
          decided.status = STATUS_OVERFLOW;
          decided.count_overflow = 1'b1;
        end
      end

      KIND_REINSERT: begin
        decided.kick_entry = chain;
        decided.stash_entry = kick_stash[chain];
        if (!homeless.valid) begin
          decided.kick_action = KICK_FREE;
          decided.stash_action = STASH_RELEASE;
        end else begin
          base = BASE_KICK;
          base_entry = ENTRY_BITS'(chain);
          decided.slot_way = alternate;
          decided.slot_word = homeless;
          if (!target.valid) begin
            decided.slot_write = 1'b1;
            decided.kick_action = KICK_FREE;
            decided.stash_action = STASH_RELEASE;
          end else if (kick_remaining[chain] == '0) begin
            decided.kick_action = KICK_FREE;
            decided.stash_action = STASH_FILL;
            decided.stash_word = homeless;
            decided.count_spill = 1'b1;
          end else begin
            decided.slot_write = 1'b1;
            decided.kick_action = KICK_EVICT;
            decided.kick_word = target;
            decided.kick_way = alternate;
            decided.kick_remaining = kick_remaining[chain] - 1'b1;
            decided.count_kick = 1'b1;
          end
        end
      end

      KIND_DRAIN: begin
        decided.stash_entry = cmp_op.entry;
        base = BASE_STASH;
        base_entry = cmp_op.entry;
        if (drain_still) begin
          if (!view_word[0].valid || !view_word[1].valid) begin
            decided.slot_write = 1'b1;
            decided.slot_way = view_word[0].valid;
            decided.slot_word = drained;
            decided.stash_action = STASH_FREE;
          end else begin
            decided.stash_action = STASH_TOUCH;
          end
        end
      end

      default: begin
        decided.respond = 1'b1;
      end
    endcase

    decided.slot_lanes = view_lanes[decided.slot_way];
    decided.slot_from_ahead = from_ahead[decided.slot_way];

    decided.base.captured = (base == BASE_SLOT) && !decided.slot_from_ahead;
    decided.base.history = (base == BASE_SLOT) && decided.slot_from_ahead;
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      decided.base.stash[e] = (base == BASE_STASH) && (base_entry == ENTRY_BITS'(e));
    end
    for (int k = 0; k < KICK_ENTRIES; k++) begin
      decided.base.kick[k] = (base == BASE_KICK) && (base_entry[KICK_BITS-1:0] == KICK_BITS'(k));
    end
  end

  // ACC REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit.op.valid <= 1'b0;
    end else begin
      commit.op.valid <= cmp_op.valid;
    end
  end

  always_ff @(posedge clk) begin
    commit.op.kind <= decided.op.kind;
    commit.op.key <= decided.op.key;
    commit.op.job <= decided.op.job;
    commit.op.lanes <= decided.op.lanes;
    commit.op.fanin <= decided.op.fanin;
    commit.op.pipe <= decided.op.pipe;
    commit.op.entry <= decided.op.entry;
    commit.place <= decided.place;
    commit.respond <= decided.respond;
    commit.status <= decided.status;
    commit.count <= decided.count;
    commit.base <= decided.base;
    commit.add_request <= decided.add_request;
    commit.slot_lanes <= decided.slot_lanes;
    commit.slot_from_ahead <= decided.slot_from_ahead;
    commit.slot_write <= decided.slot_write;
    commit.slot_way <= decided.slot_way;
    commit.slot_word <= decided.slot_word;
    commit.stash_action <= decided.stash_action;
    commit.stash_entry <= decided.stash_entry;
    commit.stash_word <= decided.stash_word;
    commit.kick_action <= decided.kick_action;
    commit.kick_entry <= decided.kick_entry;
    commit.kick_word <= decided.kick_word;
    commit.kick_way <= decided.kick_way;
    commit.kick_remaining <= decided.kick_remaining;
    commit.kick_stash <= decided.kick_stash;
    commit.toggle_flip <= decided.toggle_flip;
    commit.record_add <= decided.record_add;
    commit.record_remove <= decided.record_remove;
    commit.count_update <= decided.count_update;
    commit.count_complete <= decided.count_complete;
    commit.count_overflow <= decided.count_overflow;
    commit.count_kick <= decided.count_kick;
    commit.count_spill <= decided.count_spill;
  end

  // TOGGLE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      toggle <= 1'b0;
    end else if (commit.op.valid && commit.toggle_flip) begin
      toggle <= !toggle;
    end
  end

  assign in_flight = {1'b0, data_op.valid} + {1'b0, cmp_op.valid} + {1'b0, commit.op.valid};
  assign busy = data_op.valid || cmp_op.valid || commit.op.valid;

endmodule
