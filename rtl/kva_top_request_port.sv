// Request crossbar port of one slice: pipe arbiter and port queue.
module kva_top_request_port
  import kva_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,         // from the reset synchronizer
  input  logic                          scan_en,

  // pipe heads
  input  logic [PIPES-1:0]              request,       // pipes whose head update is for this slice
  input  logic                          hold,          // grant nothing
  input  logic [PIPES*KEY_BITS-1:0]     pipe_key,
  input  logic [PIPES*JOB_BITS-1:0]     pipe_job,
  input  logic [PIPES*VALUE_BITS-1:0]   pipe_lanes,
  input  logic [PIPES*COUNT_BITS-1:0]   pipe_fanin,
  output logic [PIPES-1:0]              grant,

  // status
  output logic                          empty,
  output logic                          settled,       // empty, and no request sent for three cycles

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
  localparam logic [1:0] QUIET_CYCLES = 2'd3;  // the slice's idle is valid this long after a request

  logic                  queue_in_ready;
  logic [ENTRY_BITS-1:0] chosen;
  logic [ENTRY_BITS-1:0] head;
  logic [1:0]            quiet_q;
  logic                  reset_q;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // ARBITER
  kva_top_arbiter #(
    .WIDTH(PIPES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(reset_q),
    .request(request),
    .enable(queue_in_ready && !hold),
    .winner(),
    .grant(grant)
  );

  // CROSSBAR MULTIPLEXER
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
  kva_top_queue #(
    .WIDTH(ENTRY_BITS)
  ) u_queue (
    .clk(clk),
    .rst_n(reset_q),
    .port_rst_n(1'b1),
    .scan_en(scan_en),
    .enable(1'b1),
    .in_valid(|grant),
    .in_ready(queue_in_ready),
    .in_data(chosen),
    .out_valid(req_valid),
    .out_ready(req_ready),
    .out_data(head)
  );

  assign {req_key, req_job, req_lanes, req_fanin, req_pipe} = head;

  // QUIET COUNT
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      quiet_q <= '0;
    end else if (req_valid && req_ready) begin
      quiet_q <= '0;
    end else if (quiet_q != QUIET_CYCLES) begin
      quiet_q <= quiet_q + 2'd1;
    end
  end

  assign empty = !req_valid;
  assign settled = empty && (quiet_q == QUIET_CYCLES);

endmodule
