// One slice of the aggregation engine: a two-way cuckoo table in four SRAM banks.
module kva_slice
  import kva_pkg::*;
  import kva_slice_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // REQUESTS
  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic [KEY_BITS-1:0]           req_key,
  input  logic [JOB_BITS-1:0]           req_job,
  input  logic [VALUE_BITS-1:0]         req_lanes,
  input  logic [COUNT_BITS-1:0]         req_fanin,
  input  logic [1:0]                    req_pipe,

  // RESULTS
  output logic                          res_valid,
  input  logic                          res_ready,
  output logic [STATUS_BITS-1:0]        res_status,
  output logic [COUNT_BITS-1:0]         res_count,
  output logic [KEY_BITS-1:0]           res_key,
  output logic [JOB_BITS-1:0]           res_job,
  output logic [VALUE_BITS-1:0]         res_lanes,
  output logic [1:0]                    res_pipe,

  // CONFIGURATION
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [7:0]                    cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  input  logic [1:0]                    cfg_pipe,
  input  logic [2:0]                    slice_id,
  input  logic                          quiesce,
  output logic                          idle,
  output logic                          empty,

  // MEMORY TEST
  input  logic                          bist_en,
  input  logic                          bist_start,
  output logic                          bist_done,
  output logic [2*BANKS-1:0]            bist_fail,

  // SCAN
  input  logic [SCAN_CHAINS_SLICE-1:0]  scan_in,
  output logic [SCAN_CHAINS_SLICE-1:0]  scan_out,
  input  logic                          scan_en,
  input  logic                          test_mode
);

  logic                                       reset_n;
  logic                                       quiesce_held;
  logic                                       sweeping;
  logic [INDEX_BITS-1:0]                      sweep_index;
  logic                                       blocked;

  logic                                       config_valid;
  operation_t                                 config_op;
  logic                                       config_take;

  logic                                       head_valid;
  operation_t                                 head;
  logic                                       request_take;

  logic                                       hold;
  logic                                       reading;
  operation_t                                 read_op;
  place_t [1:0]                               read_place;
  logic                                       front_busy;

  logic [1:0]                                 in_flight;
  logic                                       lookup_busy;
  commit_t                                    commit;

  logic [1:0]                                 snapshot_hit;
  key_word_t [1:0]                            snapshot_word;
  logic [1:0][VALUE_BITS-1:0]                 snapshot_lanes;
  logic [1:0]                                 drain_valid;
  slot_write_t [1:0]                          drain;
  logic                                       queue_empty;

  logic [BANKS-1:0][KEY_WORD_BITS-1:0]        key_rdata;
  logic [BANKS-1:0][VALUE_BITS-1:0]           value_rdata;
  logic                                       engine_done;
  logic [2*BANKS-1:0]                         engine_fail;
  logic                                       engine_running;

  logic [STASH_ENTRIES-1:0]                   stash_valid;
  logic [STASH_ENTRIES-1:0]                   stash_reserved;
  key_word_t [STASH_ENTRIES-1:0]              stash_word;
  logic [STASH_ENTRIES-1:0][VALUE_BITS-1:0]   stash_lanes;
  logic                                       stash_drain_valid;
  logic [ENTRY_BITS-1:0]                      stash_drain_entry;
  key_word_t                                  stash_drain_word;
  logic                                       drain_issue;
  logic [3:0]                                 stash_used;

  logic [KICK_ENTRIES-1:0]                    kick_issue;
  logic [KICK_ENTRIES-1:0]                    kick_pending;
  key_word_t [KICK_ENTRIES-1:0]               kick_stored_word;
  logic [KICK_ENTRIES-1:0]                    kick_busy;
  key_word_t [KICK_ENTRIES-1:0]               kick_word;
  logic [KICK_ENTRIES-1:0]                    kick_way;
  logic [KICK_ENTRIES-1:0][LIMIT_BITS-1:0]    kick_remaining;
  logic [KICK_ENTRIES-1:0][ENTRY_BITS-1:0]    kick_stash;
  logic [KICK_ENTRIES-1:0][VALUE_BITS-1:0]    kick_lanes;
  logic                                       chains_busy;

  logic                                       slot_commit;
  slot_write_t                                slot_write;
  slot_write_t                                history;
  logic [VALUE_BITS-1:0]                      stash_lanes_in;
  logic [VALUE_BITS-1:0]                      kick_lanes_in;
  logic                                       result_valid;
  result_t                                    result;

  logic [31:0]                                seed0;
  logic [31:0]                                seed1;
  logic [LIMIT_BITS-1:0]                      kick_limit;
  logic                                       config_accept;
  logic [31:0]                                config_data;
  logic                                       no_records;

  result_t                                    res;
  logic                                       result_pop;
  logic                                       results_empty;

  // SCAN
  // Chains are stitched after placement. Until then the chain outputs are tied low.
  assign scan_out = '0;

  // RESET
  // One register spreads the reset inside the slice. Only req_ready and res_valid take the
  // port directly, so that no handshake is accepted from the first reset edge on.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // QUIESCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiesce_held <= 1'b0;
    end else begin
      quiesce_held <= quiesce;
    end
  end

  // CONTROL
  kva_slice_control u_control (
    .clk             (clk),
    .rst_n           (reset_n),
    .bist_en         (bist_en),
    .bist_start      (bist_start),
    .sweeping        (sweeping),
    .sweep_index     (sweep_index),
    .blocked         (blocked),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_pipe        (cfg_pipe),
    .slice_id        (slice_id),
    .config_valid    (config_valid),
    .config_op       (config_op),
    .config_take     (config_take),
    .engine_done     (engine_done),
    .engine_fail     (engine_fail),
    .engine_running  (engine_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .operations_busy (head_valid || front_busy || lookup_busy),
    .chains_busy     (chains_busy),
    .queue_empty     (queue_empty),
    .results_empty   (results_empty),
    .no_records      (no_records),
    .idle            (idle),
    .empty           (empty)
  );

  // S0 IN
  kva_slice_input_queue u_input (
    .clk        (clk),
    .rst_n      (reset_n),
    .port_rst_n (rst_n),
    .blocked    (blocked),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_key    (req_key),
    .req_job    (req_job),
    .req_lanes  (req_lanes),
    .req_fanin  (req_fanin),
    .req_pipe   (req_pipe),
    .head_valid (head_valid),
    .head       (head),
    .pop        (request_take)
  );

  // S1 SEL, S2 HASH1, S3 HASH2
  kva_slice_front u_front (
    .clk           (clk),
    .rst_n         (reset_n),
    .clear         (sweeping),
    .blocked       (blocked),
    .scan_en       (scan_en),
    .hold          (hold),
    .quiesce       (quiesce_held),
    .seed0         (seed0),
    .seed1         (seed1),
    .request_valid (head_valid),
    .request       (head),
    .request_take  (request_take),
    .config_valid  (config_valid),
    .config_op     (config_op),
    .config_take   (config_take),
    .kick_pending  (kick_pending),
    .kick_word     (kick_stored_word),
    .kick_issue    (kick_issue),
    .drain_valid   (stash_drain_valid),
    .drain_entry   (stash_drain_entry),
    .drain_word    (stash_drain_word),
    .drain_issue   (drain_issue),
    .result_pop    (result_pop),
    .read_op       (read_op),
    .read_place    (read_place),
    .busy          (front_busy)
  );

  // WRITE QUEUE
  kva_slice_write_queue u_queue (
    .clk            (clk),
    .rst_n          (reset_n),
    .clear          (sweeping),
    .scan_en        (scan_en),
    .read_waiting   (read_op.valid),
    .read_place     (read_place),
    .in_flight      (in_flight),
    .hold           (hold),
    .reading        (reading),
    .commit_valid   (slot_commit),
    .commit         (slot_write),
    .snapshot_hit   (snapshot_hit),
    .snapshot_word  (snapshot_word),
    .snapshot_lanes (snapshot_lanes),
    .drain_valid    (drain_valid),
    .drain          (drain),
    .empty          (queue_empty)
  );

  // S4 READ: BANKS
  kva_slice_banks u_banks (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .read         (reading && (read_op.kind != KIND_CONFIG_READ) && (read_op.kind != KIND_CONFIG_WRITE)),
    .read_place   (read_place),
    .drain_valid  (drain_valid),
    .drain        (drain),
    .sweep        (sweeping),
    .sweep_index  (sweep_index),
    .bist_en      (bist_en),
    .bist_start   (bist_start),
    .bist_done    (engine_done),
    .bist_fail    (engine_fail),
    .bist_running (engine_running),
    .key_rdata    (key_rdata),
    .value_rdata  (value_rdata)
  );

  // S5 DATA, S6 CMP
  kva_slice_lookup u_lookup (
    .clk            (clk),
    .rst_n          (reset_n),
    .clear          (sweeping),
    .reading        (reading),
    .read_op        (read_op),
    .read_place     (read_place),
    .key_rdata      (key_rdata),
    .value_rdata    (value_rdata),
    .snapshot_hit   (snapshot_hit),
    .snapshot_word  (snapshot_word),
    .snapshot_lanes (snapshot_lanes),
    .history        (history),
    .stash_valid    (stash_valid),
    .stash_reserved (stash_reserved),
    .stash_word     (stash_word),
    .kick_busy      (kick_busy),
    .kick_word      (kick_word),
    .kick_way       (kick_way),
    .kick_remaining (kick_remaining),
    .kick_stash     (kick_stash),
    .kick_limit     (kick_limit),
    .commit         (commit),
    .in_flight      (in_flight),
    .busy           (lookup_busy)
  );

  // STASH
  kva_slice_stash u_stash (
    .clk              (clk),
    .rst_n            (reset_n),
    .clear            (sweeping),
    .scan_en          (scan_en),
    .commit_valid     (commit.op.valid),
    .action           (commit.stash_action),
    .entry            (commit.stash_entry),
    .word             (commit.stash_word),
    .lanes_in         (stash_lanes_in),
    .drain_done       (commit.op.valid && (commit.op.kind == KIND_DRAIN)),
    .drain_done_entry (commit.op.entry),
    .view_valid       (stash_valid),
    .view_reserved    (stash_reserved),
    .view_word        (stash_word),
    .lanes            (stash_lanes),
    .drain_valid      (stash_drain_valid),
    .drain_entry      (stash_drain_entry),
    .drain_word       (stash_drain_word),
    .drain_issue      (drain_issue),
    .used             (stash_used)
  );

  // KICK QUEUE
  kva_slice_kick u_kick (
    .clk            (clk),
    .rst_n          (reset_n),
    .clear          (sweeping),
    .scan_en        (scan_en),
    .commit_valid   (commit.op.valid),
    .action         (commit.kick_action),
    .entry          (commit.kick_entry),
    .word           (commit.kick_word),
    .way_in         (commit.kick_way),
    .remaining_in   (commit.kick_remaining),
    .stash_in       (commit.kick_stash),
    .lanes_in       (kick_lanes_in),
    .issue          (kick_issue),
    .pending        (kick_pending),
    .stored_word    (kick_stored_word),
    .view_busy      (kick_busy),
    .view_word      (kick_word),
    .view_way       (kick_way),
    .view_remaining (kick_remaining),
    .view_stash     (kick_stash),
    .lanes          (kick_lanes),
    .any_busy       (chains_busy)
  );

  // S7 ACC
  kva_slice_accumulate u_accumulate (
    .clk            (clk),
    .scan_en        (scan_en),
    .commit         (commit),
    .stash_lanes    (stash_lanes),
    .kick_lanes     (kick_lanes),
    .config_accept  (config_accept),
    .config_data    (config_data),
    .slot_commit    (slot_commit),
    .slot_write     (slot_write),
    .history        (history),
    .stash_lanes_in (stash_lanes_in),
    .kick_lanes_in  (kick_lanes_in),
    .result_valid   (result_valid),
    .result         (result)
  );

  kva_slice_registers u_registers (
    .clk           (clk),
    .rst_n         (reset_n),
    .clear         (sweeping),
    .commit        (commit),
    .stash_used    (stash_used),
    .seed0         (seed0),
    .seed1         (seed1),
    .kick_limit    (kick_limit),
    .config_accept (config_accept),
    .config_data   (config_data),
    .no_records    (no_records)
  );

  // S8 OUT
  kva_slice_result_fifo u_results (
    .clk        (clk),
    .rst_n      (reset_n),
    .port_rst_n (rst_n),
    .clear      (sweeping),
    .scan_en    (scan_en),
    .push       (result_valid),
    .data       (result),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res        (res),
    .pop        (result_pop),
    .empty      (results_empty)
  );

  assign res_status = res.status;
  assign res_count = res.count;
  assign res_key = res.key;
  assign res_job = res.job;
  assign res_lanes = res.lanes;
  assign res_pipe = res.pipe;

endmodule
