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
  logic [1:0]                    tap_mode;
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

  // centre arrival registers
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

  // request crossbar
  logic [PIPES-1:0]              slice_request [SLICES];
  logic [PIPES-1:0]              slice_grant [SLICES];
  logic [SLICES-1:0]             port_empty;
  logic [SLICES-1:0]             port_settled;
  logic [SLICES-1:0]             req_valid;
  logic [SLICES-1:0]             req_ready;
  logic [KEY_BITS-1:0]           req_key [SLICES];
  logic [JOB_BITS-1:0]           req_job [SLICES];
  logic [VALUE_BITS-1:0]         req_lanes [SLICES];
  logic [COUNT_BITS-1:0]         req_fanin [SLICES];
  logic [1:0]                    req_pipe [SLICES];

  // slice results and their capture registers
  logic [SLICES-1:0]             capture_reset_q;
  logic [SLICES-1:0]             slice_res_valid;
  logic [SLICES-1:0]             slice_res_ready;
  logic [STATUS_BITS-1:0]        slice_res_status [SLICES];
  logic [COUNT_BITS-1:0]         slice_res_count [SLICES];
  logic [KEY_BITS-1:0]           slice_res_key [SLICES];
  logic [JOB_BITS-1:0]           slice_res_job [SLICES];
  logic [VALUE_BITS-1:0]         slice_res_lanes [SLICES];
  logic [1:0]                    slice_res_pipe [SLICES];
  logic [SLICES-1:0]             capture_valid;
  logic [SLICES-1:0]             capture_ready;
  logic [CAPTURE_BITS-1:0]       capture [SLICES];
  logic [1:0]                    capture_pipe [SLICES];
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
  logic [31:0]                   select_seed;
  logic [15:0]                   job_enable;
  logic [16*JOB_BITS-1:0]        job_tag;
  logic [16*COUNT_BITS-1:0]      job_fanin;

  // slice status
  logic [SLICES-1:0]             slice_idle;
  logic [SLICES-1:0]             slice_empty;
  logic [SLICES-1:0]             slice_bist_done;
  logic [SLICES*8-1:0]           slice_bist_fail;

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
      if ((startup_q == '1) && (&slice_idle)) begin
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
    .mode(tap_mode),
    .mbist_request(mbist_request),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  kva_test_buf u_test_mode_buf (
    .signal_in(tap_mode == MODE_SCAN),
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
    .slice_idle(slice_idle & port_settled),
    .bist_en(sequencer_bist_en),
    .bist_start(bist_start),
    .slice_done(slice_bist_done),
    .slice_fail(slice_bist_fail),
    .done(mbist_done),
    .fail(mbist_fail),
    .active()
  );

  kva_test_buf u_bist_en_buf (
    .signal_in(sequencer_bist_en),
    .signal_out(bist_en)
  );

  // Every request accepted before the hold is answered before the memories go to the test, so
  // the south registers drain too and no pipe may still be ready.
  assign drained = !(|pipe_ready) && !(|south_valid) && !(|arrival_valid) && (&ingress_empty) && (&port_empty) && config_idle;

  // PIPE INGRESS
  // Without contention a result leaves 14 cycles after its request is accepted. Six of them are
  // the top's: south input register, centre arrival register, ingress register, crossbar port
  // queue, centre result capture and south output register. The slice takes the rest.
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
      .enable(open_q && !sequencer_hold),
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

    // centre arrival register
    // The request crosses from the south margin to the spine centre between two registers with
    // nothing but the queue's own multiplexer at this end, and this queue's ready goes back from
    // a register too, so the crossing carries no decode or handshake logic.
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

    // centre ingress register
    assign ingress_hold[p] = config_ingress_hold || config_pipe_busy[p];

    kva_top_ingress u_ingress (
      .clk(core_clk),
      .rst_n(pipe_reset_q[p]),
      .scan_en(scan_en),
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

  end

  // REQUEST CROSSBAR
  for (genvar s = 0; s < SLICES; s++) begin : g_request

    always_comb begin
      for (int p = 0; p < PIPES; p++) begin
        slice_request[s][p] = head_update[p] && (head_slice[p] == 3'(s));
      end
    end

    kva_top_request_port u_port (
      .clk(core_clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .request(slice_request[s]),
      .hold(config_slice_hold[s]),
      .pipe_key(head_key),
      .pipe_job(head_job),
      .pipe_lanes(head_lanes),
      .pipe_fanin(head_fanin),
      .grant(slice_grant[s]),
      .empty(port_empty[s]),
      .settled(port_settled[s]),
      .req_valid(req_valid[s]),
      .req_ready(req_ready[s]),
      .req_key(req_key[s]),
      .req_job(req_job[s]),
      .req_lanes(req_lanes[s]),
      .req_fanin(req_fanin[s]),
      .req_pipe(req_pipe[s])
    );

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
    .slice_idle(slice_idle),
    .slice_empty(slice_empty),
    .ingress_settled(ingress_settled),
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

    logic bist_start_q;

    // memory test start
    // The flow places this register beside the slice's pins, so the wire from the sequencer
    // ends at a register and the slice's engine starts from a short path. The sequencer's
    // waits count the extra cycle.
    always_ff @(posedge core_clk) begin
      bist_start_q <= bist_start;
    end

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
      .cfg_valid(cfg_valid[s]),
      .cfg_write(cfg_write),
      .cfg_addr(cfg_addr),
      .cfg_wdata(cfg_wdata),
      .cfg_pipe(cfg_pipe),
      .slice_id(3'(s)),
      .quiesce(sequencer_quiesce || config_quiesce[s]),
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

    // result capture register
    always_ff @(posedge core_clk) begin
      capture_reset_q[s] <= reset_n;
    end

    kva_top_queue #(
      .WIDTH(CAPTURE_BITS)
    ) u_capture (
      .clk(core_clk),
      .rst_n(capture_reset_q[s]),
      .port_rst_n(1'b1),
      .scan_en(scan_en),
      .enable(1'b1),
      .in_valid(slice_res_valid[s]),
      .in_ready(slice_res_ready[s]),
      .in_data({slice_res_status[s],
                slice_res_count[s],
                slice_res_key[s],
                slice_res_job[s],
                slice_res_lanes[s],
                slice_res_pipe[s]}),
      .out_valid(capture_valid[s]),
      .out_ready(capture_ready[s]),
      .out_data(capture[s])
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

  // The top's own chains are stitched after placement.
  assign scan_out[SLICES*SCAN_CHAINS_SLICE +: SCAN_CHAINS_TOP] = '0;

  // RESULT CROSSBAR
  for (genvar p = 0; p < PIPES; p++) begin : g_result

    always_comb begin
      for (int s = 0; s < SLICES; s++) begin
        result_request[p][s] = capture_valid[s] && (capture_pipe[s] == 2'(p));
      end
    end

    kva_top_result_port u_port (
      .clk(core_clk),
      .rst_n(reset_n),
      .port_rst_n(port_clear_n),
      .scan_en(scan_en),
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
      .res_valid(res_valid[p]),
      .res_ready(res_ready[p]),
      .res_status(res_status[STATUS_BITS*p +: STATUS_BITS]),
      .res_count(res_count[COUNT_BITS*p +: COUNT_BITS]),
      .res_key(res_key[KEY_BITS*p +: KEY_BITS]),
      .res_job(res_job[JOB_BITS*p +: JOB_BITS]),
      .res_lanes(res_lanes[VALUE_BITS*p +: VALUE_BITS])
    );

  end

endmodule
