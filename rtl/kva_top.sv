// Aggregation engine top: pipe ingress, crossbars, configuration, test control and eight slices.
module kva_top
  import kva_pkg::*;
(
  // clock and reset
  input  logic                          clk,
  input  logic                          rst_n,

  // request streams
  input  logic [PIPES-1:0]              pipe_valid,
  output logic [PIPES-1:0]              pipe_ready,
  input  logic [PIPES*2-1:0]            pipe_op,
  input  logic [PIPES*KEY_BITS-1:0]     pipe_key,
  input  logic [PIPES*JOB_BITS-1:0]     pipe_job,
  input  logic [PIPES*VALUE_BITS-1:0]   pipe_lanes,

  // result streams
  output logic [PIPES-1:0]              res_valid,
  input  logic [PIPES-1:0]              res_ready,
  output logic [PIPES*STATUS_BITS-1:0]  res_status,
  output logic [PIPES*COUNT_BITS-1:0]   res_count,
  output logic [PIPES*KEY_BITS-1:0]     res_key,
  output logic [PIPES*JOB_BITS-1:0]     res_job,
  output logic [PIPES*VALUE_BITS-1:0]   res_lanes,

  // test access port
  input  logic                          tck,
  input  logic                          tms,
  input  logic                          tdi,
  output logic                          tdo,
  input  logic                          trst_n,

  // scan
  input  logic                          scan_clk,
  input  logic                          scan_en,
  input  logic [SLICES*SCAN_CHAINS_SLICE+SCAN_CHAINS_TOP-1:0] scan_in,
  output logic [SLICES*SCAN_CHAINS_SLICE+SCAN_CHAINS_TOP-1:0] scan_out
);

  localparam int REQUEST_BITS = 2 + KEY_BITS + JOB_BITS + VALUE_BITS;
  localparam int CAPTURE_BITS = STATUS_BITS + COUNT_BITS + KEY_BITS + JOB_BITS + VALUE_BITS + 2;

  // clock, reset and test control
  logic                          core_clk;
  logic                          reset_n;
  logic                          port_clear_n;
  logic                          slice_reset_stage_q;
  logic [SLICES-1:0]             slice_reset_n_q;
  logic                          startup_reset_q;
  logic [3:0]                    startup_q;
  logic                          open_q;
  logic                          tap_scan_mode;
  logic                          test_mode;
  logic                          mbist_request;
  logic                          mbist_done;
  logic [SLICES*8-1:0]           mbist_fail;
  logic                          sequencer_hold;
  logic                          sequencer_quiesce;
  logic                          sequencer_bist_en;
  logic                          bist_en;
  logic                          bist_start;
  logic                          drained;

  // south input registers
  logic [PIPES-1:0]              pipe_reset_q;
  logic [PIPES-1:0]              south_valid;
  logic [PIPES-1:0]              south_ready;
  logic [REQUEST_BITS-1:0]       south_request [PIPES];

  // arrival registers
  logic [PIPES-1:0]              arrival_valid;
  logic [PIPES-1:0]              arrival_ready;
  logic [REQUEST_BITS-1:0]       arrival_request [PIPES];

  // ingress
  logic [PIPES-1:0]              ingress_hold;
  logic [PIPES-1:0]              head_update;
  logic [PIPES-1:0]              head_config;
  logic [PIPES-1:0]              head_reject;
  logic [PIPES-1:0]              head_ready;
  logic [PIPES-1:0]              head_write;
  logic [2:0]                    head_slice [PIPES];
  logic [PIPES*COUNT_BITS-1:0]   head_fanin;
  logic [PIPES*KEY_BITS-1:0]     head_key;
  logic [PIPES*JOB_BITS-1:0]     head_job;
  logic [PIPES*VALUE_BITS-1:0]   head_lanes;
  logic [PIPES*12-1:0]           head_address;
  logic [PIPES*32-1:0]           head_data;
  logic [PIPES-1:0]              accepted;
  logic [PIPES-1:0]              ingress_settled;
  logic [PIPES-1:0]              ingress_empty;
  logic [SLICES-1:0]             ingress_pending [PIPES];
  logic [SLICES-1:0]             update_pending;

  // pipe send registers
  logic [PIPES*KEY_BITS-1:0]     send_key;
  logic [PIPES*JOB_BITS-1:0]     send_job;
  logic [PIPES*VALUE_BITS-1:0]   send_lanes;
  logic [PIPES*COUNT_BITS-1:0]   send_fanin;

  // request crossbar
  logic [PIPES-1:0]              slice_request [SLICES];
  logic [PIPES-1:0]              slice_grant [SLICES];
  logic [PIPES-1:0]              slice_grant_q [SLICES];
  logic [SLICES-1:0]             port_empty;
  logic [SLICES-1:0]             port_settled;
  logic [SLICES-1:0]             req_valid;
  logic [SLICES-1:0]             req_ready;
  logic [KEY_BITS-1:0]           req_key [SLICES];
  logic [JOB_BITS-1:0]           req_job [SLICES];
  logic [VALUE_BITS-1:0]         req_lanes [SLICES];
  logic [COUNT_BITS-1:0]         req_fanin [SLICES];
  logic [1:0]                    req_pipe [SLICES];

  // slice results and their capture queues
  logic [SLICES-1:0]             capture_reset_q;
  logic [SLICES-1:0]             credit_reset_q;
  logic [SLICES-1:0]             capture_pop;
  logic [SLICES-1:0]             slice_res_valid;
  logic [SLICES-1:0]             slice_res_ready;
  logic [STATUS_BITS-1:0]        slice_res_status [SLICES];
  logic [COUNT_BITS-1:0]         slice_res_count [SLICES];
  logic [KEY_BITS-1:0]           slice_res_key [SLICES];
  logic [JOB_BITS-1:0]           slice_res_job [SLICES];
  logic [VALUE_BITS-1:0]         slice_res_lanes [SLICES];
  logic [1:0]                    slice_res_pipe [SLICES];
  logic [SLICES-1:0]             capture_valid;
  logic [SLICES-1:0]             capture_empty;
  logic [SLICES-1:0]             capture_ready;
  logic [CAPTURE_BITS-1:0]       capture [SLICES];
  logic [1:0]                    capture_pipe [SLICES];
  logic [1:0]                    capture_tag [SLICES];   // capture_pipe from a register of its own
  logic [SLICES*STATUS_BITS-1:0] capture_status;
  logic [SLICES*COUNT_BITS-1:0]  capture_count;
  logic [SLICES*KEY_BITS-1:0]    capture_key;
  logic [SLICES*JOB_BITS-1:0]    capture_job;
  logic [SLICES*VALUE_BITS-1:0]  capture_lanes;

  // result crossbar
  logic [SLICES-1:0]             result_request [PIPES];
  logic [SLICES-1:0]             result_grant [PIPES];
  logic [PIPES-1:0]              answer_passed;
  logic [PIPES-1:0]              reject_ready;
  logic [PIPES-1:0]              rejected;
  logic [PIPES-1:0]              output_reset_q;
  logic [PIPES-1:0]              output_pop;
  logic [PIPES-1:0]              result_send_valid;
  logic                          results_empty_q;        // no result in a capture, send or output stage
  logic [STATUS_BITS+COUNT_BITS+KEY_BITS+JOB_BITS+VALUE_BITS-1:0] result_send [PIPES];

  // configuration unit
  logic [PIPES-1:0]              config_take;
  logic [PIPES-1:0]              answer_valid;
  logic [PIPES-1:0]              answer_ready;
  logic [STATUS_BITS-1:0]        answer_status;
  logic [KEY_BITS-1:0]           answer_key;
  logic [31:0]                   answer_data;
  logic [SLICES-1:0]             cfg_valid;
  logic                          cfg_write;
  logic [7:0]                    cfg_addr;
  logic [31:0]                   cfg_wdata;
  logic [1:0]                    cfg_pipe;
  logic [SLICES-1:0]             config_quiesce;
  logic [SLICES-1:0]             config_slice_hold;
  logic                          config_ingress_hold;
  logic [PIPES-1:0]              config_pipe_busy;
  logic                          config_idle;
  logic                          config_pipe_hold;
  logic [31:0]                   select_seed;
  logic [15:0]                   job_enable;
  logic [16*JOB_BITS-1:0]        job_tag;
  logic [16*COUNT_BITS-1:0]      job_fanin;

  // slice status, and its registers at the centre
  logic [SLICES-1:0]             slice_idle;
  logic [SLICES-1:0]             slice_empty;
  logic [SLICES-1:0]             slice_bist_done;
  logic [SLICES*8-1:0]           slice_bist_fail;
  logic [SLICES-1:0]             slice_idle_q;
  logic [SLICES-1:0]             slice_empty_q;
  logic [SLICES-1:0]             slice_bist_done_q;
  logic [SLICES*8-1:0]           slice_bist_fail_q;

  // south status registers at the centre
  logic [PIPES-1:0]              pipe_ready_q;
  logic [PIPES-1:0]              south_valid_q;
  logic [PIPES-1:0]              arrival_valid_q;

  // CLOCK
  kva_clock_mux u_clock_mux (
    .clk(clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_clk)
  );

  // RESET
  kva_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_sync_n(reset_n),
    .clear_n(port_clear_n)
  );

  // Every unit of the top resets synchronously from a register of its own fed by the
  // synchronizer, so that the synchronizer's output has few loads and each local reset net is
  // short. Only pipe_ready and res_valid are cleared asynchronously, by the pin itself as the
  // synchronizer's stages are. A simulation from a random state then sees an edge on their clear
  // whenever the pin falls, and their synchronous reset holds them low for two edges after the
  // pin rises, so the release is safe.

  // The slices take their reset two registers behind the synchronizer, the last one beside
  // each slice.
  always_ff @(posedge core_clk) begin
    slice_reset_stage_q <= reset_n;
    slice_reset_n_q <= {SLICES{slice_reset_stage_q}};
  end

  // PIPE OPENING
  // The pipes open once the slices' reset has had time to start their clearing sweep and
  // every slice reports idle.
  always_ff @(posedge core_clk) begin
    startup_reset_q <= reset_n;
  end

  always_ff @(posedge core_clk) begin
    if (!startup_reset_q) begin
      startup_q <= '0;
      open_q <= 1'b0;
    end else begin
      if (startup_q != '1) begin
        startup_q <= startup_q + 4'd1;
      end
      if ((startup_q == '1) && (&slice_idle_q)) begin
        open_q <= 1'b1;
      end
    end
  end

  // TEST ACCESS PORT
  kva_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_mode(tap_scan_mode),
    .mbist_request(mbist_request),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  kva_test_buf u_test_mode_buf (
    .signal_in(tap_scan_mode),
    .signal_out(test_mode)
  );

  // MEMORY TEST SEQUENCER
  kva_mbist_seq u_mbist_seq (
    .clk(core_clk),
    .rst_n(reset_n),
    .mbist_request(mbist_request),
    .hold(sequencer_hold),
    .quiesce(sequencer_quiesce),
    .drained(drained),
    .slice_idle(slice_idle_q & port_settled),
    .bist_en(sequencer_bist_en),
    .bist_start(bist_start),
    .slice_done(slice_bist_done_q),
    .slice_fail(slice_bist_fail_q),
    .done(mbist_done),
    .fail(mbist_fail),
    .active()
  );

  kva_test_buf u_bist_en_buf (
    .signal_in(sequencer_bist_en),
    .signal_out(bist_en)
  );

  // Every request accepted before the hold is answered before the memories go to the test, so
  // the south registers drain too and no pipe may still be ready. The south and arrival flags
  // are read from registers at the centre. Each lags its stage by one cycle, which the next
  // stage's own flag covers.
  always_ff @(posedge core_clk) begin
    pipe_ready_q <= pipe_ready;
    south_valid_q <= south_valid;
    arrival_valid_q <= arrival_valid;
  end

  assign drained = !(|pipe_ready_q) && !(|south_valid_q) && !(|arrival_valid_q) && (&ingress_empty) && (&port_empty) && config_idle;

  // PIPE INGRESS
  // Without contention a result leaves 16 cycles after its request is accepted. Eight of them are
  // the top's: south input register, arrival register, ingress entry, pipe send register, port
  // strip landing, capture queue landing, result send register and output queue landing. The
  // slice takes the rest.
  for (genvar p = 0; p < PIPES; p++) begin : g_pipe

    // pipe reset
    always_ff @(posedge core_clk) begin
      pipe_reset_q[p] <= reset_n;
    end

    // south input register
    // pipe_ready is cleared at once by the pin, so that no request is taken before the pipe's
    // own reset has acted.
    kva_top_queue #(
      .WIDTH(REQUEST_BITS),
      .READY_CLEAR(1'b1)
    ) u_south (
      .clk(core_clk),
      .rst_n(pipe_reset_q[p]),
      .port_rst_n(port_clear_n),
      .scan_en(scan_en),
      .enable(open_q && !sequencer_hold && !config_pipe_hold),
      .in_valid(pipe_valid[p]),
      .in_ready(pipe_ready[p]),
      .in_data({pipe_op[2*p +: 2],
                pipe_key[KEY_BITS*p +: KEY_BITS],
                pipe_job[JOB_BITS*p +: JOB_BITS],
                pipe_lanes[VALUE_BITS*p +: VALUE_BITS]}),
      .out_valid(south_valid[p]),
      .out_ready(south_ready[p]),
      .out_data(south_request[p])
    );

    // arrival register
    // The request crosses 150 um from the south margin to the arrival strip between two
    // registers, and this queue's ready goes back from a register too, so the crossing carries
    // no decode or handshake logic.
    kva_top_queue #(
      .WIDTH(REQUEST_BITS)
    ) u_arrival (
      .clk(core_clk),
      .rst_n(pipe_reset_q[p]),
      .port_rst_n(1'b1),
      .scan_en(scan_en),
      .enable(1'b1),
      .in_valid(south_valid[p]),
      .in_ready(south_ready[p]),
      .in_data(south_request[p]),
      .out_valid(arrival_valid[p]),
      .out_ready(arrival_ready[p]),
      .out_data(arrival_request[p])
    );

    // centre ingress entries
    assign ingress_hold[p] = config_ingress_hold || config_pipe_busy[p];

    kva_top_ingress u_ingress (
      .clk(core_clk),
      .rst_n(pipe_reset_q[p]),
      .in_valid(arrival_valid[p]),
      .in_ready(arrival_ready[p]),
      .in_op(arrival_request[p][REQUEST_BITS-1 -: 2]),
      .in_key(arrival_request[p][JOB_BITS+VALUE_BITS +: KEY_BITS]),
      .in_job(arrival_request[p][VALUE_BITS +: JOB_BITS]),
      .in_lanes(arrival_request[p][VALUE_BITS-1:0]),
      .hold(ingress_hold[p]),
      .select_seed(select_seed),
      .job_enable(job_enable),
      .job_tag(job_tag),
      .job_fanin(job_fanin),
      .head_update(head_update[p]),
      .head_config(head_config[p]),
      .head_reject(head_reject[p]),
      .head_ready(head_ready[p]),
      .head_write(head_write[p]),
      .head_slice(head_slice[p]),
      .head_fanin(head_fanin[COUNT_BITS*p +: COUNT_BITS]),
      .head_key(head_key[KEY_BITS*p +: KEY_BITS]),
      .head_job(head_job[JOB_BITS*p +: JOB_BITS]),
      .head_lanes(head_lanes[VALUE_BITS*p +: VALUE_BITS]),
      .accepted(accepted[p]),
      .settled(ingress_settled[p]),
      .pending(ingress_pending[p]),
      .empty(ingress_empty[p])
    );

    assign head_address[12*p +: 12] = head_key[KEY_BITS*p +: 12];
    assign head_data[32*p +: 32] = head_lanes[VALUE_BITS*p +: 32];

    // the head leaves to a slice, the configuration unit or the pipe's result queue
    always_comb begin
      head_ready[p] = config_take[p] || (head_reject[p] && reject_ready[p]);
      for (int s = 0; s < SLICES; s++) begin
        head_ready[p] = head_ready[p] || slice_grant[s][p];
      end
    end

    // send register
    // Loads the head every cycle, so that a grant needs no clock gate. A port strip takes it
    // in the cycle after the grant, selected by that slice's grant register.
    always_ff @(posedge core_clk) begin
      send_key[KEY_BITS*p +: KEY_BITS] <= head_key[KEY_BITS*p +: KEY_BITS];
      send_job[JOB_BITS*p +: JOB_BITS] <= head_job[JOB_BITS*p +: JOB_BITS];
      send_lanes[VALUE_BITS*p +: VALUE_BITS] <= head_lanes[VALUE_BITS*p +: VALUE_BITS];
      send_fanin[COUNT_BITS*p +: COUNT_BITS] <= head_fanin[COUNT_BITS*p +: COUNT_BITS];
    end

  end

  // REQUEST CROSSBAR
  for (genvar s = 0; s < SLICES; s++) begin : g_request

    always_comb begin
      for (int p = 0; p < PIPES; p++) begin
        slice_request[s][p] = head_update[p] && (head_slice[p] == 3'(s));
      end
    end

    kva_top_request_arbiter u_arbiter (
      .clk(core_clk),
      .rst_n(reset_n),
      .request(slice_request[s]),
      .hold(config_slice_hold[s]),
      .slice_ready(req_ready[s]),
      .grant(slice_grant[s]),
      .grant_q(slice_grant_q[s]),
      .empty(port_empty[s]),
      .settled(port_settled[s])
    );

    kva_top_request_port u_port (
      .clk(core_clk),
      .rst_n(reset_n),
      .port_rst_n(port_clear_n),
      .scan_en(scan_en),
      .grant(slice_grant_q[s]),
      .pipe_key(send_key),
      .pipe_job(send_job),
      .pipe_lanes(send_lanes),
      .pipe_fanin(send_fanin),
      .req_valid(req_valid[s]),
      .req_ready(req_ready[s]),
      .req_key(req_key[s]),
      .req_job(req_job[s]),
      .req_lanes(req_lanes[s]),
      .req_fanin(req_fanin[s]),
      .req_pipe(req_pipe[s])
    );

  end

  always_comb begin
    update_pending = '0;
    for (int p = 0; p < PIPES; p++) begin
      update_pending = update_pending | ingress_pending[p];
    end
  end

  // CONFIGURATION UNIT
  kva_top_config u_config (
    .clk(core_clk),
    .rst_n(reset_n),
    .request(head_config),
    .pipe_write(head_write),
    .pipe_address(head_address),
    .pipe_data(head_data),
    .take(config_take),
    .answer_valid(answer_valid),
    .answer_ready(answer_ready),
    .answer_status(answer_status),
    .answer_key(answer_key),
    .answer_data(answer_data),
    .slice_answer_passed(|answer_passed),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_pipe(cfg_pipe),
    .quiesce(config_quiesce),
    .slice_hold(config_slice_hold),
    .ingress_hold(config_ingress_hold),
    .pipe_busy(config_pipe_busy),
    .slice_settled(port_settled),
    .slice_idle(slice_idle_q),
    .slice_empty(slice_empty_q),
    .ingress_settled(ingress_settled),
    .results_empty(results_empty_q),
    .front_busy(pipe_ready_q | south_valid_q | arrival_valid_q),
    .update_pending(update_pending),
    .pipe_hold(config_pipe_hold),
    .idle(config_idle),
    .accepted(accepted),
    .rejected(rejected),
    .select_seed(select_seed),
    .job_enable(job_enable),
    .job_tag(job_tag),
    .job_fanin(job_fanin)
  );

  // SLICES
  for (genvar s = 0; s < SLICES; s++) begin : g_slice

    logic                  bist_start_q;
    logic                  quiesce_q;
    logic                  cfg_valid_q;
    logic                  cfg_write_q;
    logic [7:0]            cfg_addr_q;
    logic [31:0]           cfg_wdata_q;
    logic [1:0]            cfg_pipe_q;
    logic [CAPTURE_BITS-1:0] slice_result;

    // PORT STRIP REGISTERS
    // The flow places these beside the slice's pins, so every control from the centre ends at a
    // register and the slice's inputs start from short paths. The sequencer's and the
    // configuration unit's waits count the extra cycle.
    always_ff @(posedge core_clk) begin
      bist_start_q <= bist_start;
      quiesce_q <= sequencer_quiesce || config_quiesce[s];
    end

    always_ff @(posedge core_clk) begin
      if (!slice_reset_n_q[s]) begin
        cfg_valid_q <= 1'b0;
      end else begin
        cfg_valid_q <= cfg_valid[s];
      end
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
      cfg_pipe_q <= cfg_pipe;
    end

    // RESULT CREDITS
    // res_ready comes from the credit count beside the slice's result pins. A result crosses to
    // its capture queue at the centre in the cycle of its handshake, and the queue's registered
    // pop comes back here.
    always_ff @(posedge core_clk) begin
      credit_reset_q[s] <= reset_n;
    end

    kva_top_credit #(
      .DEPTH(3)
    ) u_result_credit (
      .clk(core_clk),
      .rst_n(credit_reset_q[s]),
      .take(slice_res_valid[s] && slice_res_ready[s]),
      .give(capture_pop[s]),
      .available(slice_res_ready[s])
    );

    kva_slice u_slice (
      .clk(core_clk),
      .rst_n(slice_reset_n_q[s]),
      .req_valid(req_valid[s]),
      .req_ready(req_ready[s]),
      .req_key(req_key[s]),
      .req_job(req_job[s]),
      .req_lanes(req_lanes[s]),
      .req_fanin(req_fanin[s]),
      .req_pipe(req_pipe[s]),
      .res_valid(slice_res_valid[s]),
      .res_ready(slice_res_ready[s]),
      .res_status(slice_res_status[s]),
      .res_count(slice_res_count[s]),
      .res_key(slice_res_key[s]),
      .res_job(slice_res_job[s]),
      .res_lanes(slice_res_lanes[s]),
      .res_pipe(slice_res_pipe[s]),
      .cfg_valid(cfg_valid_q),
      .cfg_write(cfg_write_q),
      .cfg_addr(cfg_addr_q),
      .cfg_wdata(cfg_wdata_q),
      .cfg_pipe(cfg_pipe_q),
      .slice_id(3'(s)),
      .quiesce(quiesce_q),
      .idle(slice_idle[s]),
      .empty(slice_empty[s]),
      .bist_en(bist_en),
      .bist_start(bist_start_q),
      .bist_done(slice_bist_done[s]),
      .bist_fail(slice_bist_fail[8*s +: 8]),
      .scan_in(scan_in[SCAN_CHAINS_SLICE*s +: SCAN_CHAINS_SLICE]),
      .scan_out(scan_out[SCAN_CHAINS_SLICE*s +: SCAN_CHAINS_SLICE]),
      .scan_en(scan_en),
      .test_mode(test_mode)
    );

    // STATUS REGISTERS AT THE CENTRE
    always_ff @(posedge core_clk) begin
      slice_idle_q[s] <= slice_idle[s];
      slice_empty_q[s] <= slice_empty[s];
      slice_bist_done_q[s] <= slice_bist_done[s];
      slice_bist_fail_q[8*s +: 8] <= slice_bist_fail[8*s +: 8];
    end

    // CAPTURE QUEUE
    always_ff @(posedge core_clk) begin
      capture_reset_q[s] <= reset_n;
    end

    assign slice_result = {slice_res_status[s],
                           slice_res_count[s],
                           slice_res_key[s],
                           slice_res_job[s],
                           slice_res_lanes[s],
                           slice_res_pipe[s]};

    kva_top_receiver #(
      .WIDTH(CAPTURE_BITS),
      .DEPTH(3),
      .TAG_BITS(2)
    ) u_capture (
      .clk(core_clk),
      .rst_n(capture_reset_q[s]),
      .port_rst_n(port_clear_n),
      .scan_en(scan_en),
      .in_valid(slice_res_valid[s] && slice_res_ready[s]),
      .in_data(slice_result),
      .out_valid(capture_valid[s]),
      .out_ready(capture_ready[s]),
      .out_data(capture[s]),
      .out_tag(capture_tag[s]),
      .pop_q(capture_pop[s]),
      .empty(capture_empty[s])
    );

    assign {capture_status[STATUS_BITS*s +: STATUS_BITS],
            capture_count[COUNT_BITS*s +: COUNT_BITS],
            capture_key[KEY_BITS*s +: KEY_BITS],
            capture_job[JOB_BITS*s +: JOB_BITS],
            capture_lanes[VALUE_BITS*s +: VALUE_BITS],
            capture_pipe[s]} = capture[s];

    always_comb begin
      capture_ready[s] = 1'b0;
      for (int p = 0; p < PIPES; p++) begin
        capture_ready[s] = capture_ready[s] || result_grant[p][s];
      end
    end

  end

  // RESULTS HELD IN THE TOP
  // Registered at the centre, since the output queues stand beside the pins. A result moves from
  // one of these stages to the next from register to register, so one in flight always shows.
  always_ff @(posedge core_clk) begin
    results_empty_q <= (&capture_empty) && !(|result_send_valid) && !(|res_valid);
  end

  // The top's own chains are stitched after placement.
  assign scan_out[SLICES*SCAN_CHAINS_SLICE +: SCAN_CHAINS_TOP] = '0;

  // RESULT CROSSBAR
  for (genvar p = 0; p < PIPES; p++) begin : g_result

    always_comb begin
      for (int s = 0; s < SLICES; s++) begin
        result_request[p][s] = capture_valid[s] && (capture_tag[s] == 2'(p));
      end
    end

    kva_top_result_port #(
      .OUTPUT_ENTRIES(4)
    ) u_port (
      .clk(core_clk),
      .rst_n(reset_n),
      .request(result_request[p]),
      .slice_status(capture_status),
      .slice_count(capture_count),
      .slice_key(capture_key),
      .slice_job(capture_job),
      .slice_lanes(capture_lanes),
      .grant(result_grant[p]),
      .answer_passed(answer_passed[p]),
      .reject_valid(head_reject[p]),
      .reject_ready(reject_ready[p]),
      .reject_key(head_key[KEY_BITS*p +: KEY_BITS]),
      .reject_job(head_job[JOB_BITS*p +: JOB_BITS]),
      .reject_lanes(head_lanes[VALUE_BITS*p +: VALUE_BITS]),
      .answer_valid(answer_valid[p]),
      .answer_ready(answer_ready[p]),
      .answer_status(answer_status),
      .answer_key(answer_key),
      .answer_data(answer_data),
      .rejected(rejected[p]),
      .output_pop(output_pop[p]),
      .send_valid(result_send_valid[p]),
      .send_data(result_send[p])
    );

    // OUTPUT QUEUE
    // Beside the pipe's result pins. res_valid is cleared at once by the reset pin, before the
    // local reset acts, so that no result is offered while the port's logic is in reset.
    always_ff @(posedge core_clk) begin
      output_reset_q[p] <= reset_n;
    end

    kva_top_output_queue #(
      .WIDTH(STATUS_BITS + COUNT_BITS + KEY_BITS + JOB_BITS + VALUE_BITS),
      .DEPTH(4)
    ) u_output (
      .clk(core_clk),
      .rst_n(output_reset_q[p]),
      .port_rst_n(port_clear_n),
      .scan_en(scan_en),
      .in_valid(result_send_valid[p]),
      .in_data(result_send[p]),
      .out_valid(res_valid[p]),
      .out_ready(res_ready[p]),
      .out_data({res_status[STATUS_BITS*p +: STATUS_BITS],
                 res_count[COUNT_BITS*p +: COUNT_BITS],
                 res_key[KEY_BITS*p +: KEY_BITS],
                 res_job[JOB_BITS*p +: JOB_BITS],
                 res_lanes[VALUE_BITS*p +: VALUE_BITS]}),
      .pop_q(output_pop[p])
    );

  end

endmodule
