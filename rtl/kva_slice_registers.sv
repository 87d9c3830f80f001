// Configuration registers and counters of the slice, read and written at ACC.
module kva_slice_registers
  import kva_pkg::*;
  import kva_slice_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  commit_t                commit,
  input  logic [3:0]             stash_used,
  output logic [31:0]            seed0,
  output logic [31:0]            seed1,
  output logic [LIMIT_BITS-1:0]  kick_limit,
  output logic                   config_accept,
  output logic [31:0]            config_data,
  output logic                   no_records
);

  // The table holds at most 1,036 records, which eleven bits count exactly.
  localparam int RECORD_BITS = 11;

  logic [RECORD_BITS-1:0] records;
  logic [31:0]            updates;
  logic [31:0]            completes;
  logic [31:0]            overflows;
  logic [31:0]            kicks;
  logic [31:0]            spills;
  logic                   active;
  logic                   is_read;
  logic                   is_write;
  logic [7:0]             offset;
  logic [31:0]            wdata;
  logic [31:0]            read_data;
  logic                   read_known;
  logic                   write_accept;

  // DECODE
  assign active = commit.op.valid;
  assign is_read = active && (commit.op.kind == KIND_CONFIG_READ);
  assign is_write = active && (commit.op.kind == KIND_CONFIG_WRITE);
  assign offset = commit.op.key[7:0];
  assign wdata = commit.op.lanes[31:0];
  assign no_records = (records == '0);

  always_comb begin
    read_known = 1'b1;
    case (offset)
      REG_SEED0:      read_data = seed0;
      REG_SEED1:      read_data = seed1;
      REG_KICK_LIMIT: read_data = {27'd0, kick_limit};
      REG_RECORDS:    read_data = {21'd0, records};
      REG_UPDATES:    read_data = updates;
      REG_COMPLETES:  read_data = completes;
      REG_OVERFLOWS:  read_data = overflows;
      REG_KICKS:      read_data = kicks;
      REG_SPILLS:     read_data = spills;
      REG_STASH_USED: read_data = {28'd0, stash_used};
      default: begin
        read_data = '0;
        read_known = 1'b0;
      end
    endcase
  end

  // A seed is written only in an empty slice, because a record stored under the old hash
  // could no longer be found.
  always_comb begin
    case (offset)
      REG_SEED0,
      REG_SEED1:      write_accept = no_records;
      REG_KICK_LIMIT: write_accept = 1'b1;
      default:        write_accept = 1'b0;
    endcase
  end

  assign config_accept = is_read ? read_known : write_accept;
  assign config_data = is_read ? read_data
                               : ((offset == REG_KICK_LIMIT) ? {27'd0, wdata[LIMIT_BITS-1:0]} : wdata);

  // WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed0 <= SEED0_RESET;
      seed1 <= SEED1_RESET;
      kick_limit <= KICK_LIMIT_RESET;
    end else if (is_write && write_accept) begin
      case (offset)
        REG_SEED0:      seed0 <= wdata;
        REG_SEED1:      seed1 <= wdata;
        default:        kick_limit <= wdata[LIMIT_BITS-1:0];
      endcase
    end
  end

  // COUNTERS
  // The sweep empties the table and clears the record count. The event counters keep their values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records <= '0;
      updates <= '0;
      completes <= '0;
      overflows <= '0;
      kicks <= '0;
      spills <= '0;
    end else begin
      if (clear) begin
        records <= '0;
      end else if (active) begin
        records <= records + RECORD_BITS'(commit.record_add) - RECORD_BITS'(commit.record_remove);
      end
      if (active) begin
        updates <= updates + {31'd0, commit.count_update};
        completes <= completes + {31'd0, commit.count_complete};
        overflows <= overflows + {31'd0, commit.count_overflow};
        kicks <= kicks + {31'd0, commit.count_kick};
        spills <= spills + {31'd0, commit.count_spill};
      end
    end
  end

endmodule
