// Slot write queue shared by the four banks, coalescing by bank and index.
module kva_slice_write_queue
  import kva_pkg::*;
  import kva_slice_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  clear,
  input  logic                                  scan_en,

  // READ STAGE
  input  logic                                  read_waiting,
  input  place_t [1:0]                          read_place,
  input  logic [1:0]                            in_flight,     // operations in DATA, CMP and ACC
  output logic                                  hold,
  output logic                                  reading,

  // COMMIT
  input  logic                                  commit_valid,
  input  slot_write_t                           commit,

  // SNAPSHOT FOR THE OPERATION IN DATA
  output logic [1:0]                            snapshot_hit,
  output key_word_t [1:0]                       snapshot_word,
  output logic [1:0][VALUE_BITS-1:0]            snapshot_lanes,

  // DRAIN, ONE PORT A WAY
  output logic [1:0]                            drain_valid,
  output slot_write_t [1:0]                     drain,
  output logic                                  empty
);

  slot_write_t [QUEUE_ENTRIES-1:0]  entry;
  logic [QUEUE_ENTRIES-1:0]         valid;
  logic [QUEUE_ENTRIES-1:0]         entry_clk;
  logic [QUEUE_ENTRIES-1:0]         coalesce;
  logic [QUEUE_ENTRIES-1:0]         allocate;
  logic [QUEUE_ENTRIES-1:0]         write;
  logic [QUEUE_ENTRIES-1:0]         drained;
  logic [1:0][QUEUE_ENTRIES-1:0]    drain_candidate;
  logic [1:0][QUEUE_ENTRIES-1:0]    drain_select;
  logic [1:0][QUEUE_ENTRIES-1:0]    match;
  logic [1:0][QUEUE_ENTRIES-1:0]    match_held;
  logic [3:0]                       used;

  // RESERVATION
  // An operation passes READ only with an entry left for it and for every operation after READ.
  always_comb begin
    used = '0;
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      used = used + {3'd0, valid[i]};
    end
  end

  assign hold = read_waiting && ({1'b0, used} + {3'd0, in_flight} >= 5'(QUEUE_ENTRIES));
  assign reading = read_waiting && !hold;
  assign empty = (valid == '0);

  // COMMIT
  always_comb begin
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      coalesce[i] = valid[i] && (entry[i].way == commit.way) && (entry[i].place == commit.place);
    end
  end

  // A new entry never takes one that drains in the same cycle, so a snapshot read in DATA still finds its data.
  always_comb begin
    allocate = '0;
    for (int i = QUEUE_ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        allocate = '0;
        allocate[i] = 1'b1;
      end
    end
  end

  assign write = commit_valid ? ((coalesce != '0) ? coalesce : allocate) : '0;

  // DRAIN
  // A way's port writes its lowest entry whose bank is not read in this cycle.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        drain_candidate[w][i] = valid[i] && (entry[i].way == w[0])
                                && !(reading && (entry[i].place.bank == read_place[w].bank));
      end
      drain_select[w] = drain_candidate[w] & (~drain_candidate[w] + 1'b1);
      drain_valid[w] = (drain_candidate[w] != '0);
      drain[w] = '0;
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        drain[w] = drain[w] | ({$bits(slot_write_t){drain_select[w][i]}} & entry[i]);
      end
    end
  end

  assign drained = drain_select[0] | drain_select[1];

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
    end else begin
      valid <= write | (valid & ~drained);
    end
  end

  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_entry
    kva_clock_gate u_gate (
      .clk       (clk),
      .enable    (write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    slot_write_t stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= commit;
    end

    assign entry[i] = stored;
  end

  // SNAPSHOT
  // Matches are taken in the read cycle and the data is picked in DATA.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        match[w][i] = valid[i] && (entry[i].way == w[0]) && (entry[i].place == read_place[w]);
      end
    end
  end

  always_ff @(posedge clk) begin
    match_held <= match;
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      snapshot_hit[w] = (match_held[w] != '0);
      snapshot_word[w] = '0;
      snapshot_lanes[w] = '0;
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        snapshot_word[w] = snapshot_word[w] | ({$bits(key_word_t){match_held[w][i]}} & entry[i].word);
        snapshot_lanes[w] = snapshot_lanes[w] | ({VALUE_BITS{match_held[w][i]}} & entry[i].lanes);
      end
    end
  end

endmodule
