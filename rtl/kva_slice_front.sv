// Operation select and both way hashes, the stages that hold while READ waits.
module kva_slice_front
  import kva_pkg::*;
  import kva_slice_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  clear,
  input  logic                                  blocked,       // sweep or MBIST
  input  logic                                  scan_en,
  input  logic                                  hold,
  input  logic                                  quiesce,
  input  logic [31:0]                           seed0,
  input  logic [31:0]                           seed1,

  // SOURCES
  input  logic                                  request_valid,
  input  operation_t                            request,
  output logic                                  request_take,
  input  logic                                  config_valid,
  input  operation_t                            config_op,
  output logic                                  config_take,
  input  logic [KICK_ENTRIES-1:0]               kick_pending,
  input  key_word_t [KICK_ENTRIES-1:0]          kick_word,
  output logic [KICK_ENTRIES-1:0]               kick_issue,
  input  logic                                  drain_valid,
  input  logic [ENTRY_BITS-1:0]                 drain_entry,
  input  key_word_t                             drain_word,
  output logic                                  drain_issue,

  // RESULT SLOTS
  input  logic                                  result_pop,

  // READ STAGE
  output operation_t                            read_op,
  output place_t [1:0]                          read_place,
  output logic                                  busy
);

  // One result slot stays free for a configuration answer.
  localparam logic [4:0] REQUEST_SLOTS = 5'(RESULT_ENTRIES - 1);
  localparam logic [4:0] CONFIG_SLOTS = 5'(RESULT_ENTRIES);

  logic [4:0]                reserved;
  logic                      advance;
  logic                      any_kick;
  logic [KICK_BITS-1:0]      kick_entry;
  operation_t                chosen;
  logic                      issue_kick;
  logic                      respond_issue;

  logic                      sel_valid;
  logic                      hash1_valid;
  logic                      read_valid;
  operation_t                sel_op;         // valid bits of the stage data are unused
  operation_t                hash1_op;
  operation_t                read_data;
  logic [1:0][55:0]          hash1_mixed;
  logic [1:0][8:0]           hash2_value;
  logic                      stage_clk;

  // SELECT
  // A configuration command goes first, then a pending reinsert, then a request, then a
  // stash drain in a cycle with no request waiting.
  assign advance = !hold;
  assign any_kick = |kick_pending;

  always_comb begin
    kick_entry = '0;
    for (int k = KICK_ENTRIES - 1; k >= 0; k--) begin
      if (kick_pending[k]) begin
        kick_entry = KICK_BITS'(k);
      end
    end
  end

  assign config_take = advance && !blocked && config_valid && (reserved < CONFIG_SLOTS);
  assign issue_kick = advance && !blocked && !config_valid && any_kick;
  assign request_take = advance && !blocked && !config_valid && !any_kick && request_valid
                        && (reserved < REQUEST_SLOTS);
  assign drain_issue = advance && !blocked && !config_valid && !any_kick && !request_valid
                       && drain_valid && !quiesce;
  assign respond_issue = config_take || request_take;

  always_comb begin
    kick_issue = '0;
    kick_issue[kick_entry] = issue_kick;
  end

  always_comb begin
    chosen = request;
    chosen.valid = config_take || issue_kick || request_take || drain_issue;
    if (config_valid) begin
      chosen = config_op;
      chosen.valid = config_take;
    end else if (any_kick) begin
      chosen.kind = KIND_REINSERT;
      chosen.key = kick_word[kick_entry].key;
      chosen.job = kick_word[kick_entry].job;
      chosen.entry = ENTRY_BITS'(kick_entry);
    end else if (!request_valid) begin
      chosen.kind = KIND_DRAIN;
      chosen.key = drain_word.key;
      chosen.job = drain_word.job;
      chosen.entry = drain_entry;
    end
  end

  // RESULT SLOT RESERVATION
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {4'd0, respond_issue} - {4'd0, result_pop};
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
      hash1_valid <= 1'b0;
      read_valid <= 1'b0;
    end else if (advance) begin
      sel_valid <= chosen.valid;
      hash1_valid <= sel_valid;
      read_valid <= hash1_valid;
    end
  end

  // STAGE DATA
  kva_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    sel_op <= chosen;
    hash1_op <= sel_op;
    hash1_mixed[0] <= hash_first(sel_op.key, sel_op.job, seed0, ROTATE_WAY0);
    hash1_mixed[1] <= hash_first(sel_op.key, sel_op.job, seed1, ROTATE_WAY1);
    read_data <= hash1_op;
    read_place[0] <= hash2_value[0];
    read_place[1] <= hash2_value[1];
  end

  always_comb begin
    read_op = read_data;
    read_op.valid = read_valid;
  end

  // HASH2
  assign hash2_value[0] = hash_second(hash1_mixed[0]);
  assign hash2_value[1] = hash_second(hash1_mixed[1]);

  assign busy = sel_valid || hash1_valid || read_valid;

endmodule
