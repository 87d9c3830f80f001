// ACC stage: lane sums with saturation, the commit of a slot write and the result.
module kva_slice_accumulate
  import kva_pkg::*;
  import kva_slice_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       scan_en,
  input  commit_t                                    commit,
  input  logic [STASH_ENTRIES-1:0][VALUE_BITS-1:0]   stash_lanes,
  input  logic [KICK_ENTRIES-1:0][VALUE_BITS-1:0]    kick_lanes,
  input  logic                                       config_accept,
  input  logic [31:0]                                config_data,

  // COMMIT
  output logic                                       slot_commit,
  output slot_write_t                                slot_write,
  output slot_write_t                                history,
  output logic [VALUE_BITS-1:0]                      stash_lanes_in,
  output logic [VALUE_BITS-1:0]                      kick_lanes_in,

  // RESULT
  output logic                                       result_valid,
  output result_t                                    result
);

  logic [VALUE_BITS-1:0] slot_lanes;
  logic [VALUE_BITS-1:0] base;
  logic [VALUE_BITS-1:0] summed;
  logic                  history_clk;
  logic                  is_config;

  // ACCUMULATE LOOP
  // A repeat update of the record written last cycle takes its sums from the history register.
  assign slot_lanes = commit.slot_from_ahead ? history.lanes : commit.slot_lanes;

  always_comb begin
    base = ({VALUE_BITS{commit.base.captured}} & commit.slot_lanes)
         | ({VALUE_BITS{commit.base.history}} & history.lanes);
    for (int e = 0; e < STASH_ENTRIES; e++) begin
      base = base | ({VALUE_BITS{commit.base.stash[e]}} & stash_lanes[e]);
    end
    for (int k = 0; k < KICK_ENTRIES; k++) begin
      base = base | ({VALUE_BITS{commit.base.kick[k]}} & kick_lanes[k]);
    end
  end

  assign summed = commit.add_request ? add_lanes(base, commit.op.lanes) : base;

  // SLOT WRITE
  assign slot_commit = commit.op.valid && commit.slot_write;
  assign slot_write = '{way: commit.slot_way, place: commit.place[commit.slot_way],
                        word: commit.slot_word, lanes: summed};

  kva_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (slot_commit),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= slot_write;
  end

  // STASH AND KICK QUEUE LANES
  // A record evicted from its slot carries the slot's lanes. Every stash write carries the sums,
  // since a spilled record comes from the request or the kick queue, never from a slot.
  assign stash_lanes_in = summed;
  assign kick_lanes_in = (commit.kick_action == KICK_UPDATE) ? summed : slot_lanes;

  // RESULT
  assign is_config = (commit.op.kind == KIND_CONFIG_READ) || (commit.op.kind == KIND_CONFIG_WRITE);
  assign result_valid = commit.op.valid && commit.respond;

  always_comb begin
    result.key = commit.op.key;
    result.job = commit.op.job;
    result.pipe = commit.op.pipe;
    if (is_config) begin
      result.status = config_accept ? STATUS_CONFIG_DONE : STATUS_REJECTED;
      result.count = '0;
      result.lanes = '0;
      result.lanes[31:0] = config_accept ? config_data : 32'd0;
    end else begin
      result.status = commit.status;
      result.count = commit.count;
      result.lanes = summed;
    end
  end

endmodule
