// Port strip of one slice: landing of the granted request and the slice's request queue.
module kva_top_request_port
  import kva_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,         // from the reset synchronizer
  input  logic                          port_rst_n,    // asynchronous clear from the pin
  input  logic                          scan_en,

  // send registers of the pipes and this slice's grant register at the centre
  input  logic [PIPES-1:0]              grant,
  input  logic [PIPES*KEY_BITS-1:0]     pipe_key,
  input  logic [PIPES*JOB_BITS-1:0]     pipe_job,
  input  logic [PIPES*VALUE_BITS-1:0]   pipe_lanes,
  input  logic [PIPES*COUNT_BITS-1:0]   pipe_fanin,

  // slice request port
  output logic                          req_valid,
  input  logic                          req_ready,
  output logic [KEY_BITS-1:0]           req_key,
  output logic [JOB_BITS-1:0]           req_job,
  output logic [VALUE_BITS-1:0]         req_lanes,
  output logic [COUNT_BITS-1:0]         req_fanin,
  output logic [1:0]                    req_pipe
);

  localparam int ENTRY_BITS = KEY_BITS + JOB_BITS + VALUE_BITS + COUNT_BITS + 2;

  logic [ENTRY_BITS-1:0] chosen;
  logic [ENTRY_BITS-1:0] head;
  logic                  reset_q;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // CROSSBAR MULTIPLEXER
  // The grant register selects one pipe's send register at this end of the crossing.
  always_comb begin
    chosen = '0;
    for (int p = 0; p < PIPES; p++) begin
      if (grant[p]) begin
        chosen = chosen | {pipe_key[KEY_BITS*p +: KEY_BITS],
                           pipe_job[JOB_BITS*p +: JOB_BITS],
                           pipe_lanes[VALUE_BITS*p +: VALUE_BITS],
                           pipe_fanin[COUNT_BITS*p +: COUNT_BITS],
                           2'(p)};
      end
    end
  end

  // PORT QUEUE
  kva_top_receiver #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(reset_q),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .in_valid(|grant),
    .in_data(chosen),
    .out_valid(req_valid),
    .out_ready(req_ready),
    .out_data(head),
    .out_tag(),
    .pop_q(),
    .empty()
  );

  assign {req_key, req_job, req_lanes, req_fanin, req_pipe} = head;

endmodule
