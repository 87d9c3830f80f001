// Requests, key plans and TAP codes of the top-level testbench.
package kva_top_bench_pkg;

  // TAP CODES
  localparam bit [3:0] IR_CAPTURE = 4'b0001;
  localparam bit [3:0] IR_IDCODE = 4'h1;
  localparam bit [3:0] IR_MODE = 4'h2;
  localparam bit [3:0] IR_MBIST_CTRL = 4'h3;
  localparam bit [3:0] IR_MBIST_STATUS = 4'h4;
  localparam bit [3:0] IR_BYPASS = 4'hF;
  localparam bit [31:0] IDCODE_VALUE = 32'h1F05_A001;
  localparam bit [1:0] MODE_FUNCTIONAL = 2'd0;
  localparam bit [1:0] MODE_MBIST = 2'd1;
  localparam bit [1:0] MODE_SCAN = 2'd2;

  // RESERVED OPCODE
  localparam bit [1:0] OP_RESERVED = 2'd3;

  // WHAT A REQUEST EXPECTS
  typedef enum int {
    EXPECT_UPDATE,
    EXPECT_RESERVED,
    EXPECT_CONFIG
  } expect_t;

  // PLAN OF ONE KEY
  // The bench sends exactly fanin updates of a key (OVERFLOW answers are resent), so the key
  // completes once and is then retired.
  class plan_c;
    bit [47:0] key;
    bit [7:0] job;
    int fanin;
    int issued;

    function new(bit [47:0] key_in, bit [7:0] job_in, int fanin_in);
      key = key_in;
      job = job_in;
      fanin = fanin_in;
      issued = 0;
    endfunction
  endclass

  // ONE REQUEST FROM SEND TO RESULT
  class request_c;
    int id;
    int pipe;
    bit [1:0] op;
    bit [47:0] key;
    bit [7:0] job;
    bit [127:0] lanes;
    expect_t expect_kind;
    bit [47:0] echo_key;
    bit [7:0] echo_job;
    bit config_check;
    bit [2:0] config_status;
    bit [31:0] config_data;
    int job_entry_check;
    int slice;
    bit resend;              // an OVERFLOW answer is sent again
    bit apart;               // an update that its test checks itself, outside the scoreboard
    bit accepted;
    longint accept_cycle;
    longint result_cycle;
    bit done;
    bit [2:0] result_status;
    bit [6:0] result_count;
    bit [127:0] result_lanes;

    function new();
      done = 0;
      accepted = 0;
      resend = 1;
      apart = 0;
      config_check = 0;
      job_entry_check = -1;
      slice = -1;
    endfunction
  endclass

  // MEMORY FAULT OF THE SRAM MODELS
  // A key is used only if neither of its candidate slots holds the faulty word.
  class memory_fault_c;
    int slot;      // bank * 256 + index, -1 without a fault

    function new();
      slot = -1;
    endfunction

    function bit avoids(bit [47:0] key, bit [7:0] job, kva_ref_pkg::kva_ref_config registers);
      int s;
      if (slot < 0) begin
        return 1;
      end
      s = kva_ref_pkg::select_slice(key, job, registers.select_seed);
      return kva_ref_pkg::way0_slot(key, job, registers.seed0[s]) != slot
             && kva_ref_pkg::way1_slot(key, job, registers.seed1[s]) != slot;
    endfunction
  endclass

  // MATCHING KEY OF A RESULT
  function automatic bit [63:0] match_key(int pipe, bit [7:0] job, bit [47:0] key);
    return {pipe[7:0], job, key};
  endfunction

endpackage
