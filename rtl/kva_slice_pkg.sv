// Operation, record and commit types of the slice pipeline.
package kva_slice_pkg;

  import kva_pkg::*;

  // SIZES
  localparam int STASH_ENTRIES = 8;
  localparam int KICK_ENTRIES = 4;
  localparam int QUEUE_ENTRIES = 8;
  localparam int RESULT_ENTRIES = 16;
  localparam int ENTRY_BITS = 3;
  localparam int KICK_BITS = 2;
  localparam int LIMIT_BITS = 5;

  // OPERATION KINDS
  typedef enum logic [2:0] {
    KIND_UPDATE       = 3'd0,
    KIND_REINSERT     = 3'd1,
    KIND_DRAIN        = 3'd2,
    KIND_CONFIG_READ  = 3'd3,
    KIND_CONFIG_WRITE = 3'd4
  } kind_t;

  // KEY SRAM WORD
  typedef struct packed {
    logic                  valid;
    logic [COUNT_BITS-1:0] count;
    logic [JOB_BITS-1:0]   job;
    logic [KEY_BITS-1:0]   key;
  } key_word_t;

  // OPERATION
  // A configuration command carries its answer key in key and its write data in lanes[31:0].
  typedef struct packed {
    logic                  valid;
    kind_t                 kind;
    logic [KEY_BITS-1:0]   key;
    logic [JOB_BITS-1:0]   job;
    logic [VALUE_BITS-1:0] lanes;
    logic [COUNT_BITS-1:0] fanin;
    logic [1:0]            pipe;
    logic [ENTRY_BITS-1:0] entry;    // kick entry of a reinsert, stash entry of a drain
  } operation_t;

  // CANDIDATE OF ONE WAY
  typedef struct packed {
    logic                  bank;     // bank within the way
    logic [INDEX_BITS-1:0] index;
  } place_t;

  // RESULT
  typedef struct packed {
    logic [STATUS_BITS-1:0] status;
    logic [COUNT_BITS-1:0]  count;
    logic [KEY_BITS-1:0]    key;
    logic [JOB_BITS-1:0]    job;
    logic [VALUE_BITS-1:0]  lanes;
    logic [1:0]             pipe;
  } result_t;

  // SLOT WRITE
  typedef struct packed {
    logic                  way;
    place_t                place;
    key_word_t             word;
    logic [VALUE_BITS-1:0] lanes;
  } slot_write_t;

  // STASH AND KICK QUEUE ACTIONS
  typedef enum logic [2:0] {
    STASH_NONE    = 3'd0,
    STASH_RESERVE = 3'd1,
    STASH_RELEASE = 3'd2,
    STASH_FILL    = 3'd3,
    STASH_UPDATE  = 3'd4,
    STASH_FREE    = 3'd5,
    STASH_TOUCH   = 3'd6
  } stash_action_t;

  typedef enum logic [2:0] {
    KICK_NONE     = 3'd0,
    KICK_ALLOCATE = 3'd1,
    KICK_EVICT    = 3'd2,
    KICK_UPDATE   = 3'd3,
    KICK_FREE     = 3'd4
  } kick_action_t;

  // LANE SOURCE AT ACC
  typedef enum logic [1:0] {
    BASE_ZERO  = 2'd0,
    BASE_SLOT  = 2'd1,
    BASE_STASH = 2'd2,
    BASE_KICK  = 2'd3
  } base_t;

  // One-hot lane source, decoded at CMP so that ACC starts its sum at once.
  typedef struct packed {
    logic [KICK_ENTRIES-1:0]  kick;
    logic [STASH_ENTRIES-1:0] stash;
    logic                     history;
    logic                     captured;
  } base_select_t;

  // COMMIT
  // Decided at CMP. The lanes are summed at ACC, and every change lands at the end of ACC.
  typedef struct packed {
    operation_t             op;
    place_t [1:0]           place;
    logic                   respond;
    logic [STATUS_BITS-1:0] status;
    logic [COUNT_BITS-1:0]  count;
    base_select_t           base;
    logic                   add_request;
    logic [VALUE_BITS-1:0]  slot_lanes;        // lanes of the candidate in slot_way
    logic                   slot_from_ahead;   // the operation ahead wrote that candidate
    logic                   slot_write;
    logic                   slot_way;
    key_word_t              slot_word;
    stash_action_t          stash_action;
    logic [ENTRY_BITS-1:0]  stash_entry;
    key_word_t              stash_word;
    kick_action_t           kick_action;
    logic [KICK_BITS-1:0]   kick_entry;
    key_word_t              kick_word;         // valid is the live flag
    logic                   kick_way;          // way the homeless record left
    logic [LIMIT_BITS-1:0]  kick_remaining;    // evictions the chain may still make
    logic [ENTRY_BITS-1:0]  kick_stash;
    logic                   toggle_flip;
    logic                   record_add;
    logic                   record_remove;
    logic                   count_update;
    logic                   count_complete;
    logic                   count_overflow;
    logic                   count_kick;
    logic                   count_spill;
  } commit_t;

  // SATURATING LANE ADD
  function automatic logic [VALUE_BITS-1:0] add_lanes(input logic [VALUE_BITS-1:0] base,
                                                      input logic [VALUE_BITS-1:0] addend);
    logic [LANE_BITS:0]    sum;
    logic [VALUE_BITS-1:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      sum = {base[LANE_BITS*lane+LANE_BITS-1], base[LANE_BITS*lane +: LANE_BITS]}
          + {addend[LANE_BITS*lane+LANE_BITS-1], addend[LANE_BITS*lane +: LANE_BITS]};
      if (sum[LANE_BITS] != sum[LANE_BITS-1]) begin
        result[LANE_BITS*lane +: LANE_BITS] = sum[LANE_BITS] ? {1'b1, {(LANE_BITS-1){1'b0}}}
                                                             : {1'b0, {(LANE_BITS-1){1'b1}}};
      end else begin
        result[LANE_BITS*lane +: LANE_BITS] = sum[LANE_BITS-1:0];
      end
    end
    return result;
  endfunction

endpackage
