// Centre ingress of one pipe: opcode decode, job look-up, slice select and two decoded entries.
module kva_top_ingress
  import kva_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,         // synchronous

  // from the centre arrival register
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [1:0]            in_op,
  input  logic [KEY_BITS-1:0]   in_key,
  input  logic [JOB_BITS-1:0]   in_job,
  input  logic [VALUE_BITS-1:0] in_lanes,
  input  logic                  hold,          // take no request

  // configuration state
  input  logic [31:0]           select_seed,
  input  logic [15:0]           job_enable,
  input  logic [16*JOB_BITS-1:0] job_tag,
  input  logic [16*COUNT_BITS-1:0] job_fanin,

  // head entry
  output logic                  head_update,
  output logic                  head_config,
  output logic                  head_reject,
  input  logic                  head_ready,
  output logic                  head_write,
  output logic [2:0]            head_slice,
  output logic [COUNT_BITS-1:0] head_fanin,
  output logic [KEY_BITS-1:0]   head_key,
  output logic [JOB_BITS-1:0]   head_job,
  output logic [VALUE_BITS-1:0] head_lanes,

  // status
  output logic                  accepted,      // a request entered this cycle
  output logic                  settled,       // nothing here will reach a slice
  output logic [SLICES-1:0]     pending,       // an entry holds an update for the slice
  output logic                  empty
);

  localparam int JOBS = 16;
  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_REJECT = 2'd2;
  localparam int ENTRY_BITS = 2 + 1 + 3 + COUNT_BITS + KEY_BITS + JOB_BITS + VALUE_BITS;

  logic                  is_update;
  logic                  is_config;
  logic                  target_known;
  logic [JOBS-1:0]       job_match;
  logic [JOBS-1:0]       job_first;
  logic [COUNT_BITS-1:0] fanin;
  logic [31:0]           seed_q;
  logic [8:0]            select_hash;
  logic [2:0]            slice;
  logic [1:0]            kind;
  logic [KEY_BITS-1:0]   key;
  logic [JOB_BITS-1:0]   job;
  logic [VALUE_BITS-1:0] lanes;
  logic [ENTRY_BITS-1:0] entry;
  logic [ENTRY_BITS-1:0] entry_q [2];
  logic [1:0]            count_q;
  logic [1:0]            count_next;
  logic                  write_q;
  logic                  read_q;
  logic                  config_q;        // a configuration packet is held
  logic                  config_next;
  logic                  config_taken;
  logic                  ready_q;
  logic                  push;
  logic                  pop;
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head_q;
  logic [1:0]            head_kind;
  logic [1:0]            entry_valid;

  // OPCODE AND TARGET
  assign is_update = in_op == OP_UPDATE;
  assign is_config = (in_op == OP_CONFIG_WRITE) || (in_op == OP_CONFIG_READ);
  assign target_known = in_key[11:8] <= TARGET_TOP;

  // JOB LOOK-UP
  always_comb begin
    for (int j = 0; j < JOBS; j++) begin
      job_match[j] = job_enable[j] && (job_tag[JOB_BITS*j +: JOB_BITS] == in_job);
    end
  end

  assign job_first = job_match & (~job_match + JOBS'(1));

  always_comb begin
    fanin = '0;
    for (int j = 0; j < JOBS; j++) begin
      fanin = fanin | (job_first[j] ? job_fanin[COUNT_BITS*j +: COUNT_BITS] : '0);
    end
  end

  // SEED COPY
  // Each pipe hashes with a copy of the select seed of its own, beside its decode, since one
  // register read by the adders of four pipes lost about 100 ps to its fan-out. The copy
  // follows one cycle behind. A SELECT_SEED write holds every pipe's decoding, which resumes two
  // cycles after the write at the earliest, so every decode reads the written seed (rule below).
  always_ff @(posedge clk) begin
    seed_q <= select_seed;
  end

  // SLICE SELECT
  assign select_hash = hash_second(hash_first(in_key, in_job, seed_q, ROTATE_SELECT));
  assign slice = select_fold(select_hash);

  // ENTRY
  // Configuration packets keep only target and offset of the key, which is also their answer's key.
  always_comb begin
    if (is_update && (|job_match)) begin
      kind = KIND_UPDATE;
    end else if (is_config && target_known) begin
      kind = KIND_CONFIG;
    end else begin
      kind = KIND_REJECT;
    end
  end

  assign key = is_config ? {{(KEY_BITS-12){1'b0}}, in_key[11:0]} : in_key;
  assign job = is_config ? '0 : in_job;
  assign lanes = (is_update || (is_config && target_known)) ? in_lanes : '0;
  assign entry = {kind, in_op == OP_CONFIG_WRITE, slice, fanin, key, job, lanes};

  // INGRESS ENTRIES
  // Two decoded requests a pipe, written through enable multiplexers since the push comes from
  // the arrival register in its own strip, and read by pointer, so that a grant moves only the
  // pointer. Ready is a register, low whenever the entries may be full after this cycle.
  // A request behind a configuration packet is not decoded until that packet is done, so that
  // it sees the job table and seed that the packet leaves. The packet is always the youngest
  // entry, and ready stays low from its push until the configuration unit reports the pipe
  // free again.
  assign push = in_valid && ready_q;
  assign pop = head_valid && head_ready;
  assign count_next = count_q + 2'(push) - 2'(pop);
  assign config_next = (config_q && !(pop && (count_q == 2'd1))) || (push && (kind == KIND_CONFIG));
  assign config_taken = pop && (head_kind == KIND_CONFIG);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      config_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      count_q <= count_next;
      if (push) begin
        write_q <= !write_q;
      end
      if (pop) begin
        read_q <= !read_q;
      end
      config_q <= config_next;
      ready_q <= (count_next != 2'd2) && !config_next && !config_taken && !hold;
    end
  end

  always_ff @(posedge clk) begin
    if (push && !write_q) begin
      entry_q[0] <= entry;
    end
    if (push && write_q) begin
      entry_q[1] <= entry;
    end
  end

  assign in_ready = ready_q;
  assign head_valid = count_q != '0;
  assign head_q = read_q ? entry_q[1] : entry_q[0];

  // HEAD
  assign {head_kind, head_write, head_slice, head_fanin, head_key, head_job, head_lanes} = head_q;
  assign head_update = head_valid && head_kind == KIND_UPDATE;
  assign head_config = head_valid && head_kind == KIND_CONFIG;
  assign head_reject = head_valid && head_kind == KIND_REJECT;

  // STATUS
  assign entry_valid[0] = (count_q == 2'd2) || ((count_q == 2'd1) && !read_q);
  assign entry_valid[1] = (count_q == 2'd2) || ((count_q == 2'd1) && read_q);

  always_comb begin
    pending = '0;
    for (int i = 0; i < 2; i++) begin
      if (entry_valid[i] && (entry_q[i][ENTRY_BITS-1 -: 2] == KIND_UPDATE)) begin
        pending[entry_q[i][ENTRY_BITS-4 -: 3]] = 1'b1;
      end
    end
  end

  assign accepted = push;
  assign settled = (count_q == '0) || ((count_q == 2'd1) && config_q);
  assign empty = count_q == '0;

  // RULES
  assert property (@(posedge clk) disable iff (!rst_n) push |-> seed_q == select_seed);

endmodule
