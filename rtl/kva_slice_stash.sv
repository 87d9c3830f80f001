// Eight-entry stash in flip-flops, with reservations for kick chains and drain order.
module kva_slice_stash
  import kva_pkg::*;
  import kva_slice_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       clear,
  input  logic                                       scan_en,

  // COMMIT
  input  logic                                       commit_valid,
  input  stash_action_t                              action,
  input  logic [ENTRY_BITS-1:0]                      entry,
  input  key_word_t                                  word,
  input  logic [VALUE_BITS-1:0]                      lanes_in,
  input  logic                                       drain_done,
  input  logic [ENTRY_BITS-1:0]                      drain_done_entry,

  // STATE AFTER THE COMMIT IN ACC, FOR CMP
  output logic [STASH_ENTRIES-1:0]                   view_valid,
  output logic [STASH_ENTRIES-1:0]                   view_reserved,
  output key_word_t [STASH_ENTRIES-1:0]              view_word,

  // LANES FOR ACC
  output logic [STASH_ENTRIES-1:0][VALUE_BITS-1:0]   lanes,

  // DRAIN AT SEL
  output logic                                       drain_valid,
  output logic [ENTRY_BITS-1:0]                      drain_entry,
  output key_word_t                                  drain_word,
  input  logic                                       drain_issue,

  output logic [3:0]                                 used
);

  logic [STASH_ENTRIES-1:0]                     valid;
  logic [STASH_ENTRIES-1:0]                     reserved;
  logic [STASH_ENTRIES-1:0]                     in_flight;
  key_word_t [STASH_ENTRIES-1:0]                stored_word;
  logic [STASH_ENTRIES-1:0][STASH_ENTRIES-1:0]  younger;      // younger[e][j]: e was placed after j
  logic [STASH_ENTRIES-1:0]                     selected;
  logic [STASH_ENTRIES-1:0]                     record_write;
  logic [STASH_ENTRIES-1:0]                     renew;
  logic [STASH_ENTRIES-1:0]                     eligible;
  logic [STASH_ENTRIES-1:0]                     oldest;
  logic [STASH_ENTRIES-1:0]                     entry_clk;

  // DECODE
  always_comb begin
    selected = '0;
    selected[entry] = commit_valid;
  end

  assign record_write = selected & {STASH_ENTRIES{(action == STASH_FILL) || (action == STASH_UPDATE)}};
  assign renew = selected & {STASH_ENTRIES{(action == STASH_FILL) || (action == STASH_TOUCH)}};

  // NEXT STATE
  always_comb begin
    view_valid = valid;
    view_reserved = reserved;
    view_word = stored_word;
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      if (selected[e]) begin
        case (action)
          STASH_RESERVE: view_reserved[e] = 1'b1;
          STASH_RELEASE: view_reserved[e] = 1'b0;
          STASH_FILL: begin
            view_valid[e] = 1'b1;
            view_reserved[e] = 1'b0;
          end
          STASH_FREE:    view_valid[e] = 1'b0;
          default: ;
        endcase
      end
      if (record_write[e]) begin
        view_word[e] = word;
      end
      view_word[e].valid = view_valid[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
      reserved <= '0;
    end else begin
      valid <= view_valid;
      reserved <= view_reserved;
    end
  end

  // RECORDS
  for (genvar e = 0; e < STASH_ENTRIES; e++) begin : g_entry
    kva_clock_gate u_gate (
      .clk       (clk),
      .enable    (record_write[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    key_word_t             record_word;
    logic [VALUE_BITS-1:0] record_lanes;

    always_ff @(posedge entry_clk[e]) begin
      record_word <= word;
      record_lanes <= lanes_in;
    end

    assign stored_word[e] = record_word;
    assign lanes[e] = record_lanes;
  end

  // AGE
  // An entry that is filled, or that a drain could not move, becomes the youngest.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      younger <= '0;
    end else begin
      for (int e = 0; e < STASH_ENTRIES; e++) begin
        for (int j = 0; j < STASH_ENTRIES; j++) begin
          if (renew[e] && (e != j)) begin
            younger[e][j] <= 1'b1;
          end else if (renew[j]) begin
            younger[e][j] <= 1'b0;
          end
        end
      end
    end
  end

  // DRAIN SELECT
  // Each entry has at most one drain in flight.
  assign eligible = valid & ~in_flight;

  always_comb begin
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      oldest[e] = eligible[e] && ((eligible & younger[e]) == '0);
    end
    drain_entry = '0;
    for (int e = STASH_ENTRIES - 1; e >= 0; e--) begin
      if (oldest[e]) begin
        drain_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign drain_valid = (eligible != '0);
  assign drain_word = stored_word[drain_entry];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      in_flight <= '0;
    end else begin
      for (int e = 0; e < STASH_ENTRIES; e++) begin
        if (drain_issue && (drain_entry == ENTRY_BITS'(e))) begin
          in_flight[e] <= 1'b1;
        end else if (drain_done && (drain_done_entry == ENTRY_BITS'(e))) begin
          in_flight[e] <= 1'b0;
        end
      end
    end
  end

  // OCCUPANCY
  always_comb begin
    used = '0;
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      used = used + {3'd0, valid[e] || reserved[e]};
    end
  end

endmodule
