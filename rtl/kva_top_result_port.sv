// Result crossbar port of one pipe: arbiter over the capture queues and top results, and the send register.
module kva_top_result_port
  import kva_pkg::*;
#(
  parameter int OUTPUT_ENTRIES = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,         // from the reset synchronizer

  // slice result heads
  input  logic [SLICES-1:0]              request,       // slices whose head result is for this pipe
  input  logic [SLICES*STATUS_BITS-1:0]  slice_status,
  input  logic [SLICES*COUNT_BITS-1:0]   slice_count,
  input  logic [SLICES*KEY_BITS-1:0]     slice_key,
  input  logic [SLICES*JOB_BITS-1:0]     slice_job,
  input  logic [SLICES*VALUE_BITS-1:0]   slice_lanes,
  output logic [SLICES-1:0]              grant,
  output logic                           answer_passed, // a slice's configuration answer went out

  // rejected request at this pipe's ingress head
  input  logic                           reject_valid,
  output logic                           reject_ready,
  input  logic [KEY_BITS-1:0]            reject_key,
  input  logic [JOB_BITS-1:0]            reject_job,
  input  logic [VALUE_BITS-1:0]          reject_lanes,

  // configuration answers of the top
  input  logic                           answer_valid,
  output logic                           answer_ready,
  input  logic [STATUS_BITS-1:0]         answer_status,
  input  logic [KEY_BITS-1:0]            answer_key,
  input  logic [31:0]                    answer_data,

  // status
  output logic                           rejected,      // a REJECTED result made by the top went out

  // send register to the output queue in the south margin
  input  logic                           output_pop,    // registered pop of the output queue
  output logic                           send_valid,
  output logic [STATUS_BITS+COUNT_BITS+KEY_BITS+JOB_BITS+VALUE_BITS-1:0] send_data
);

  localparam int REPLY_BITS = STATUS_BITS + KEY_BITS + JOB_BITS + VALUE_BITS;
  localparam int RESULT_BITS = STATUS_BITS + COUNT_BITS + KEY_BITS + JOB_BITS + VALUE_BITS;

  logic                   reply_valid;
  logic [REPLY_BITS-1:0]  reply;
  logic [SLICES:0]        winner;
  logic [SLICES:0]        grant_all;
  logic                   credit;
  logic [RESULT_BITS-1:0] chosen;
  logic [SLICES-1:0]      slice_answer;
  logic                   reset_q;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // TOP RESULTS
  // The ingress head and the configuration answer register hold these results until they win.
  // A configuration answer goes first, since the configuration unit waits on it.
  assign reply_valid = answer_valid || reject_valid;
  assign reply = answer_valid ? {answer_status, answer_key, {JOB_BITS{1'b0}}, {(VALUE_BITS-32){1'b0}}, answer_data}
                              : {STATUS_REJECTED, reject_key, reject_job, reject_lanes};
  assign answer_ready = grant_all[SLICES];
  assign reject_ready = grant_all[SLICES] && !answer_valid;
  assign rejected = grant_all[SLICES] && (answer_valid ? (answer_status == STATUS_REJECTED) : 1'b1);

  // ARBITER
  kva_top_arbiter #(
    .WIDTH(SLICES + 1)
  ) u_arbiter (
    .clk(clk),
    .rst_n(reset_q),
    .request({reply_valid, request}),
    .enable(credit),
    .winner(winner),
    .grant(grant_all)
  );

  assign grant = grant_all[SLICES-1:0];

  // CROSSBAR MULTIPLEXER
  always_comb begin
    chosen = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (winner[s]) begin
        chosen = chosen | {slice_status[STATUS_BITS*s +: STATUS_BITS],
                           slice_count[COUNT_BITS*s +: COUNT_BITS],
                           slice_key[KEY_BITS*s +: KEY_BITS],
                           slice_job[JOB_BITS*s +: JOB_BITS],
                           slice_lanes[VALUE_BITS*s +: VALUE_BITS]};
      end
    end
    if (winner[SLICES]) begin
      chosen = chosen | {reply[REPLY_BITS-1 -: STATUS_BITS], {COUNT_BITS{1'b0}}, reply[REPLY_BITS-STATUS_BITS-1:0]};
    end
  end

  // CONFIGURATION ANSWERS
  // A slice gives CONFIG_DONE and REJECTED only to configuration commands.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_answer[s] = (slice_status[STATUS_BITS*s +: STATUS_BITS] == STATUS_CONFIG_DONE)
                     || (slice_status[STATUS_BITS*s +: STATUS_BITS] == STATUS_REJECTED);
    end
  end

  assign answer_passed = |(grant & slice_answer);

  // OUTPUT CREDITS
  // The output queue lies across the south slices from here. The arbiter grants only with a
  // free entry there, counted here from the queue's registered pops.
  kva_top_credit #(
    .DEPTH(OUTPUT_ENTRIES)
  ) u_credit (
    .clk(clk),
    .rst_n(reset_q),
    .take(|grant_all),
    .give(output_pop),
    .available(credit)
  );

  // SEND REGISTER
  // Loads every cycle, so that no clock gate waits on the arbitration.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= |grant_all;
    end
  end

  always_ff @(posedge clk) begin
    send_data <= chosen;
  end

endmodule
