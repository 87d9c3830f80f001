// Shared sizes, codes and the table hash of the aggregation engine.
package kva_pkg;

  // SIZES
  localparam int LANES = 4;
  localparam int LANE_BITS = 32;
  localparam int VALUE_BITS = LANES * LANE_BITS;
  localparam int KEY_BITS = 48;
  localparam int JOB_BITS = 8;
  localparam int COUNT_BITS = 7;
  localparam int STATUS_BITS = 3;
  localparam int PIPES = 4;
  localparam int SLICES = 8;
  localparam int BANKS = 4;
  localparam int INDEX_BITS = 8;
  localparam int KEY_WORD_BITS = 64;
  localparam int SCAN_CHAINS_SLICE = 16;
  localparam int SCAN_CHAINS_TOP = 8;

  // OPCODES
  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_CONFIG_WRITE = 2'd1;
  localparam logic [1:0] OP_CONFIG_READ = 2'd2;

  // RESULT STATUS
  localparam logic [2:0] STATUS_ACCUMULATED = 3'd0;
  localparam logic [2:0] STATUS_COMPLETE = 3'd1;
  localparam logic [2:0] STATUS_OVERFLOW = 3'd2;
  localparam logic [2:0] STATUS_REJECTED = 3'd3;
  localparam logic [2:0] STATUS_CONFIG_DONE = 3'd4;

  // CONFIGURATION TARGETS AND OFFSETS
  localparam logic [3:0] TARGET_TOP = 4'd8;
  localparam logic [7:0] REG_SEED0 = 8'h00;
  localparam logic [7:0] REG_SEED1 = 8'h01;
  localparam logic [7:0] REG_KICK_LIMIT = 8'h02;
  localparam logic [7:0] REG_RECORDS = 8'h10;
  localparam logic [7:0] REG_UPDATES = 8'h11;
  localparam logic [7:0] REG_COMPLETES = 8'h12;
  localparam logic [7:0] REG_OVERFLOWS = 8'h13;
  localparam logic [7:0] REG_KICKS = 8'h14;
  localparam logic [7:0] REG_SPILLS = 8'h15;
  localparam logic [7:0] REG_STASH_USED = 8'h16;
  localparam logic [7:0] REG_SELECT_SEED = 8'h00;
  localparam logic [7:0] REG_JOB_BASE = 8'h10;
  localparam logic [7:0] REG_REQUESTS = 8'h20;
  localparam logic [7:0] REG_REJECTS = 8'h21;
  localparam logic [7:0] REG_BLOCK_ID = 8'h30;
  localparam logic [31:0] BLOCK_ID = 32'h4B56_4101;

  // RESET VALUES
  localparam logic [31:0] SEED0_RESET = 32'h9E37_79B9;
  localparam logic [31:0] SEED1_RESET = 32'h7F4A_7C15;
  localparam logic [31:0] SELECT_SEED_RESET = 32'h85EB_CA6B;
  localparam logic [4:0] KICK_LIMIT_RESET = 5'd16;

  // HASH ROTATIONS
  localparam int ROTATE_WAY0 = 3;
  localparam int ROTATE_WAY1 = 5;
  localparam int ROTATE_SELECT = 1;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MODE = 4'h2;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h3;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h4;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE = 32'h1F05_A001;
  localparam logic [1:0] MODE_FUNCTIONAL = 2'd0;
  localparam logic [1:0] MODE_MBIST = 2'd1;
  localparam logic [1:0] MODE_SCAN = 2'd2;

  // HASH, FIRST HALF
  // Byte-wise seeded add, then each byte mixed with its rotated neighbour.
  function automatic logic [55:0] hash_first(input logic [KEY_BITS-1:0] key,
                                             input logic [JOB_BITS-1:0] job,
                                             input logic [31:0] seed,
                                             input int rotation);
    logic [55:0] word;
    logic [7:0] added [7];
    logic [7:0] neighbour;
    logic [55:0] mixed;
    word = {job, key};
    for (int i = 0; i < 7; i++) begin
      added[i] = word[8*i +: 8] + seed[8*(i%4) +: 8];
    end
    for (int i = 0; i < 7; i++) begin
      neighbour = added[(i+1)%7];
      mixed[8*i +: 8] = added[i] ^ ((neighbour << rotation) | (neighbour >> (8 - rotation)));
    end
    return mixed;
  endfunction

  // HASH, SECOND HALF
  function automatic logic [8:0] hash_second(input logic [55:0] mixed);
    logic [62:0] folded;
    logic [8:0] result;
    for (int i = 0; i < 7; i++) begin
      folded[8*i +: 8] = mixed[8*i +: 8] + mixed[8*((i+3)%7) +: 8];
    end
    folded[62:56] = '0;
    result = '0;
    for (int i = 0; i < 7; i++) begin
      result = result ^ folded[9*i +: 9];
    end
    return result;
  endfunction

  // SLICE SELECT FOLD
  function automatic logic [2:0] select_fold(input logic [8:0] hash);
    return hash[2:0] ^ hash[5:3] ^ hash[8:6];
  endfunction

endpackage
