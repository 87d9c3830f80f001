// Configuration unit: job table, top registers and the slice configuration bus.
module kva_top_config
  import kva_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,          // from the reset synchronizer

  // configuration packets at the ingress heads
  input  logic [PIPES-1:0]              request,
  input  logic [PIPES-1:0]              pipe_write,
  input  logic [PIPES*12-1:0]           pipe_address,   // target and offset
  input  logic [PIPES*32-1:0]           pipe_data,
  output logic [PIPES-1:0]              take,

  // answers made by the top
  output logic [PIPES-1:0]              answer_valid,
  input  logic [PIPES-1:0]              answer_ready,
  output logic [STATUS_BITS-1:0]        answer_status,
  output logic [KEY_BITS-1:0]           answer_key,
  output logic [31:0]                   answer_data,
  input  logic                          slice_answer_passed,

  // slice configuration bus
  output logic [SLICES-1:0]             cfg_valid,
  output logic                          cfg_write,
  output logic [7:0]                    cfg_addr,
  output logic [31:0]                   cfg_wdata,
  output logic [1:0]                    cfg_pipe,

  // seed write sequencing
  output logic [SLICES-1:0]             quiesce,
  output logic [SLICES-1:0]             slice_hold,     // grant nothing to these slices
  output logic                          ingress_hold,   // decode no new request
  output logic [PIPES-1:0]              pipe_busy,      // this pipe's packet is in progress
  input  logic [SLICES-1:0]             slice_settled,
  input  logic [SLICES-1:0]             slice_idle,
  input  logic [SLICES-1:0]             slice_empty,
  input  logic [PIPES-1:0]              ingress_settled,
  input  logic                          results_empty,  // no result held in the top, one cycle late
  input  logic [PIPES-1:0]              front_busy,     // a pipe's input or arrival stage may hold a request
  input  logic [SLICES-1:0]             update_pending, // an ingress entry holds an update for the slice
  output logic                          pipe_hold,      // accept no request on any pipe
  output logic                          idle,

  // counted events
  input  logic [PIPES-1:0]              accepted,
  input  logic [PIPES-1:0]              rejected,

  // tables for the ingress
  output logic [31:0]                   select_seed,
  output logic [15:0]                   job_enable,
  output logic [16*JOB_BITS-1:0]        job_tag,
  output logic [16*COUNT_BITS-1:0]      job_fanin
);

  localparam int JOBS = 16;
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;  // the slices' idle is valid at the centre this long after quiesce

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_GATHER,
    STATE_DRAIN,
    STATE_WAIT,
    STATE_ANSWER
  } state_t;

  state_t                state_q;
  state_t                state_next;
  logic [1:0]            pipe_q;
  logic                  write_q;
  logic [3:0]            target_q;
  logic [7:0]            offset_q;
  logic [31:0]           data_q;
  logic [2:0]            drain_timer_q;
  logic [STATUS_BITS-1:0] status_q;
  logic [31:0]           answer_data_q;
  logic [SLICES-1:0]     cfg_valid_q;
  logic [PIPES-1:0]      answer_valid_q;
  logic [31:0]           select_seed_q;
  logic [JOBS-1:0]       job_enable_q;
  logic [JOB_BITS-1:0]   job_tag_q [JOBS];
  logic [COUNT_BITS-1:0] job_fanin_q [JOBS];
  logic [31:0]           requests_q;
  logic [31:0]           rejects_q;
  logic [PIPES-1:0]      accepted_q;
  logic [PIPES-1:0]      rejected_q;
  logic                  reset_q;

  logic [PIPES-1:0]      grant;
  logic [1:0]            grant_pipe;
  logic                  to_top;
  logic                  seed_top;
  logic                  seed_slice;
  logic [2:0]            slice;
  logic                  drain_done;
  logic                  gathered;
  logic                  send;
  logic                  job_register;
  logic [3:0]            job_index;
  logic [31:0]           job_value;
  logic                  job_write_allowed;
  logic                  job_write;
  logic                  seed_write;
  logic                  top_known;
  logic [31:0]           top_data;
  logic [2:0]            accepted_count;
  logic [2:0]            rejected_count;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // PACKET CHOICE
  kva_top_arbiter #(
    .WIDTH(PIPES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(reset_q),
    .request(request),
    .enable(state_q == STATE_IDLE),
    .winner(),
    .grant(grant)
  );

  assign take = grant;

  always_comb begin
    grant_pipe = '0;
    for (int p = 0; p < PIPES; p++) begin
      if (grant[p]) begin
        grant_pipe = 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      pipe_q <= grant_pipe;
      write_q <= pipe_write[grant_pipe];
      target_q <= pipe_address[12*grant_pipe + 8 +: 4];
      offset_q <= pipe_address[12*grant_pipe +: 8];
      data_q <= pipe_data[32*grant_pipe +: 32];
    end
  end

  // PACKET DECODE
  assign to_top = target_q == TARGET_TOP;
  assign slice = target_q[2:0];
  assign seed_top = to_top && write_q && (offset_q == REG_SELECT_SEED);
  assign seed_slice = !to_top && write_q && ((offset_q == REG_SEED0) || (offset_q == REG_SEED1));

  // GATHER BEFORE A SLICE SEED WRITE
  // Updates accepted on any pipe before the write must reach the slice first, and one that is
  // still in another pipe's input or arrival stage has no slice yet. So the pipes stop accepting
  // until every other pipe's input and arrival stages are empty and no ingress entry holds an
  // update for the slice, which then leaves no earlier update short of the slice's queue. The
  // writing pipe's own stages hold only later requests. The stage flags are registered copies one
  // cycle late, and each stage's flag overlaps the next one's.
  // A pipe whose ingress head is a configuration packet is left out. Its later requests wait
  // behind that packet, which this unit takes only after the write, so they follow the write
  // and waiting for them would hang every pipe.
  always_comb begin
    gathered = !update_pending[slice];
    for (int p = 0; p < PIPES; p++) begin
      if (pipe_q != 2'(p) && !request[p] && front_busy[p]) begin
        gathered = 1'b0;
      end
    end
  end

  assign pipe_hold = state_q == STATE_GATHER;

  // DRAIN BEFORE A SEED WRITE
  // A SELECT_SEED write also waits until the top holds no result. Otherwise a result that
  // res_ready holds back could be overtaken by the first result of a later update of its key,
  // which the new seed sends to another slice.
  always_comb begin
    if (drain_timer_q != DRAIN_CYCLES) begin
      drain_done = 1'b0;
    end else if (seed_top) begin
      drain_done = (&slice_settled) && (&slice_idle) && (&ingress_settled) && results_empty;
    end else begin
      drain_done = slice_settled[slice] && slice_idle[slice];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      drain_timer_q <= '0;
    end else if (state_q != STATE_DRAIN) begin
      drain_timer_q <= '0;
    end else if (drain_timer_q != DRAIN_CYCLES) begin
      drain_timer_q <= drain_timer_q + 3'd1;
    end
  end

  // TOP REGISTERS
  assign job_register = offset_q[7:4] == REG_JOB_BASE[7:4];
  assign job_index = offset_q[3:0];
  assign job_value = {job_enable_q[job_index], 16'b0, job_fanin_q[job_index], job_tag_q[job_index]};
  assign job_write_allowed = !(data_q[31] && (data_q[14:8] == '0));

  always_comb begin
    top_known = 1'b1;
    top_data = '0;
    if (job_register) begin
      top_data = job_value;
    end else begin
      case (offset_q)
        REG_SELECT_SEED: top_data = select_seed_q;
        REG_REQUESTS: top_data = requests_q;
        REG_REJECTS: top_data = rejects_q;
        REG_BLOCK_ID: top_data = BLOCK_ID;
        default: top_known = 1'b0;
      endcase
    end
  end

  assign job_write = (state_q == STATE_EXECUTE) && to_top && write_q && job_register && job_write_allowed;
  assign seed_write = (state_q == STATE_DRAIN) && seed_top && drain_done && (&slice_empty);

  // STATE
  assign send = ((state_q == STATE_EXECUTE) && !to_top && !seed_slice)
             || ((state_q == STATE_DRAIN) && seed_slice && drain_done);

  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_IDLE: begin
        if (|grant) begin
          state_next = STATE_EXECUTE;
        end
      end
      STATE_EXECUTE: begin
        if (seed_slice) begin
          state_next = STATE_GATHER;
        end else if (seed_top) begin
          state_next = STATE_DRAIN;
        end else if (to_top) begin
          state_next = STATE_ANSWER;
        end else begin
          state_next = STATE_WAIT;
        end
      end
      STATE_GATHER: begin
        if (gathered) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (drain_done) begin
          state_next = seed_top ? STATE_ANSWER : STATE_WAIT;
        end
      end
      STATE_WAIT: begin
        if (slice_answer_passed) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_ANSWER: begin
        if (answer_ready[pipe_q]) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      state_q <= STATE_IDLE;
      cfg_valid_q <= '0;
      answer_valid_q <= '0;
    end else begin
      state_q <= state_next;
      cfg_valid_q <= send ? SLICES'(1) << slice : '0;
      answer_valid_q <= (state_next == STATE_ANSWER) ? PIPES'(1) << pipe_q : '0;
    end
  end

  // ANSWER OF THE TOP
  // A write answers with the value now held, a rejected packet with zero.
  always_ff @(posedge clk) begin
    if ((state_q == STATE_EXECUTE) && to_top && !seed_top) begin
      if (!write_q && top_known) begin
        status_q <= STATUS_CONFIG_DONE;
        answer_data_q <= top_data;
      end else if (write_q && job_register && job_write_allowed) begin
        status_q <= STATUS_CONFIG_DONE;
        answer_data_q <= {data_q[31], 16'b0, data_q[14:0]};
      end else begin
        status_q <= STATUS_REJECTED;
        answer_data_q <= '0;
      end
    end else if ((state_q == STATE_DRAIN) && drain_done && seed_top) begin
      status_q <= (&slice_empty) ? STATUS_CONFIG_DONE : STATUS_REJECTED;
      answer_data_q <= (&slice_empty) ? data_q : '0;
    end
  end

  // The answer's valid is decoded into its own register, since it starts the result arbitration
  // whose choice crosses to the south output registers.
  assign answer_valid = answer_valid_q;
  assign answer_status = status_q;
  assign answer_key = {{(KEY_BITS-12){1'b0}}, target_q, offset_q};
  assign answer_data = answer_data_q;

  // JOB TABLE AND SEED
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      select_seed_q <= SELECT_SEED_RESET;
      job_enable_q <= '0;
      for (int j = 0; j < JOBS; j++) begin
        job_tag_q[j] <= '0;
        job_fanin_q[j] <= '0;
      end
    end else begin
      if (seed_write) begin
        select_seed_q <= data_q;
      end
      if (job_write) begin
        job_enable_q[job_index] <= data_q[31];
        job_tag_q[job_index] <= data_q[7:0];
        job_fanin_q[job_index] <= data_q[14:8];
      end
    end
  end

  // COUNTERS
  // The events are registered first to keep the adders off the arbitration paths. A configuration
  // packet takes longer than that to reach EXECUTE, so a read of REQUESTS still counts itself.
  always_comb begin
    accepted_count = '0;
    rejected_count = '0;
    for (int p = 0; p < PIPES; p++) begin
      accepted_count = accepted_count + 3'(accepted_q[p]);
      rejected_count = rejected_count + 3'(rejected_q[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      accepted_q <= '0;
      rejected_q <= '0;
      requests_q <= '0;
      rejects_q <= '0;
    end else begin
      accepted_q <= accepted;
      rejected_q <= rejected;
      requests_q <= requests_q + 32'(accepted_count);
      rejects_q <= rejects_q + 32'(rejected_count);
    end
  end

  // SLICE CONFIGURATION BUS
  assign cfg_valid = cfg_valid_q;
  assign cfg_write = write_q;
  assign cfg_addr = offset_q;
  assign cfg_wdata = data_q;
  assign cfg_pipe = pipe_q;

  // SEQUENCING OUTPUTS
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_hold[s] = seed_slice && (slice == 3'(s)) && ((state_q == STATE_DRAIN) || (state_q == STATE_WAIT));
      quiesce[s] = slice_hold[s] || (seed_top && (state_q == STATE_DRAIN));
    end
    for (int p = 0; p < PIPES; p++) begin
      pipe_busy[p] = (state_q != STATE_IDLE) && (pipe_q == 2'(p));
    end
  end

  assign ingress_hold = seed_top && (state_q == STATE_DRAIN);
  assign idle = state_q == STATE_IDLE;

  // TABLE OUTPUTS
  assign select_seed = select_seed_q;
  assign job_enable = job_enable_q;

  always_comb begin
    for (int j = 0; j < JOBS; j++) begin
      job_tag[JOB_BITS*j +: JOB_BITS] = job_tag_q[j];
      job_fanin[COUNT_BITS*j +: COUNT_BITS] = job_fanin_q[j];
    end
  end

endmodule
