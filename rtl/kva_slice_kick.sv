// Four-entry kick queue, one homeless record for each running chain.
module kva_slice_kick
  import kva_pkg::*;
  import kva_slice_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       clear,
  input  logic                                       scan_en,

  // COMMIT
  input  logic                                       commit_valid,
  input  kick_action_t                               action,
  input  logic [KICK_BITS-1:0]                       entry,
  input  key_word_t                                  word,         // valid is the live flag
  input  logic                                       way_in,
  input  logic [LIMIT_BITS-1:0]                      remaining_in,
  input  logic [ENTRY_BITS-1:0]                      stash_in,
  input  logic [VALUE_BITS-1:0]                      lanes_in,

  // REINSERT ISSUE AT SEL
  input  logic [KICK_ENTRIES-1:0]                    issue,
  output logic [KICK_ENTRIES-1:0]                    pending,
  output key_word_t [KICK_ENTRIES-1:0]               stored_word,

  // STATE AFTER THE COMMIT IN ACC, FOR CMP
  output logic [KICK_ENTRIES-1:0]                    view_busy,
  output key_word_t [KICK_ENTRIES-1:0]               view_word,    // valid is the live flag
  output logic [KICK_ENTRIES-1:0]                    view_way,
  output logic [KICK_ENTRIES-1:0][LIMIT_BITS-1:0]    view_remaining,
  output logic [KICK_ENTRIES-1:0][ENTRY_BITS-1:0]    view_stash,

  // LANES FOR ACC
  output logic [KICK_ENTRIES-1:0][VALUE_BITS-1:0]    lanes,

  output logic                                       any_busy
);

  logic [KICK_ENTRIES-1:0]                    busy;
  logic [KICK_ENTRIES-1:0]                    live;
  logic [KICK_ENTRIES-1:0]                    way;
  logic [KICK_ENTRIES-1:0][LIMIT_BITS-1:0]    remaining;
  logic [KICK_ENTRIES-1:0][ENTRY_BITS-1:0]    stash;
  logic [KICK_ENTRIES-1:0]                    selected;
  logic [KICK_ENTRIES-1:0]                    record_write;
  logic [KICK_ENTRIES-1:0]                    chain_write;
  logic [KICK_ENTRIES-1:0]                    entry_clk;

  // DECODE
  always_comb begin
    selected = '0;
    selected[entry] = commit_valid;
  end

  assign record_write = selected & {KICK_ENTRIES{(action == KICK_ALLOCATE) || (action == KICK_EVICT)
                                                 || (action == KICK_UPDATE)}};
  assign chain_write = selected & {KICK_ENTRIES{(action == KICK_ALLOCATE) || (action == KICK_EVICT)}};

  // NEXT STATE
  always_comb begin
    view_busy = busy;
    view_way = way;
    view_remaining = remaining;
    view_stash = stash;
    for (int k = 0; k < KICK_ENTRIES; k++) begin
      view_word[k] = stored_word[k];
      view_word[k].valid = live[k];
      if (record_write[k]) begin
        view_word[k] = word;
      end
      if (chain_write[k]) begin
        view_way[k] = way_in;
        view_remaining[k] = remaining_in;
      end
      if (selected[k] && (action == KICK_ALLOCATE)) begin
        view_busy[k] = 1'b1;
        view_stash[k] = stash_in;
      end
      if (selected[k] && (action == KICK_FREE)) begin
        view_busy[k] = 1'b0;
        view_word[k].valid = 1'b0;
      end
    end
  end

  // CHAIN STATE
  // A reinsert is issued once for each write of an entry. An update of the homeless record
  // leaves pending alone.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      busy <= '0;
      live <= '0;
      pending <= '0;
    end else begin
      busy <= view_busy;
      for (int k = 0; k < KICK_ENTRIES; k++) begin
        live[k] <= view_word[k].valid;
        if (chain_write[k]) begin
          pending[k] <= 1'b1;
        end else if (issue[k] || (selected[k] && (action == KICK_FREE))) begin
          pending[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    way <= view_way;
    remaining <= view_remaining;
    stash <= view_stash;
  end

  // RECORDS
  for (genvar k = 0; k < KICK_ENTRIES; k++) begin : g_entry
    kva_clock_gate u_gate (
      .clk       (clk),
      .enable    (record_write[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    key_word_t             record_word;
    logic [VALUE_BITS-1:0] record_lanes;

    always_ff @(posedge entry_clk[k]) begin
      record_word <= word;
      record_lanes <= lanes_in;
    end

    assign stored_word[k] = record_word;
    assign lanes[k] = record_lanes;
  end

  assign any_busy = (busy != '0);

endmodule
