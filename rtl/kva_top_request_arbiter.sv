// Request arbiter of one slice at the centre, with credits for the slice's port strip.
module kva_top_request_arbiter
  import kva_pkg::*;
#(
  parameter int DEPTH = 3            // entries of the strip's queue
) (
  input  logic             clk,
  input  logic             rst_n,    // from the reset synchronizer
  input  logic [PIPES-1:0] request,  // pipes whose head update is for this slice
  input  logic             hold,     // grant nothing
  input  logic             slice_ready, // the slice's req_ready, a register in the slice
  output logic [PIPES-1:0] grant,
  output logic [PIPES-1:0] grant_q,  // to the strip
  output logic             empty,    // nothing for this slice in the strip or on its way
  output logic             settled   // empty, and the slice's idle covers every request
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [1:0] QUIET_CYCLES = 2'd3;  // the slice's idle is valid this long after a pop

  logic                   reset_q;
  logic                   ready_q;
  logic [2:0]             sent_q;       // grants one, two and three cycles ago
  logic [COUNT_WIDTH-1:0] stored_q;     // the strip's stored entries in the last cycle
  logic [COUNT_WIDTH-1:0] stored;       // the same in this cycle
  logic                   popped;       // the slice took a request in the last cycle
  logic                   credit;
  logic [1:0]             quiet_q;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // COPY OF THE STRIP QUEUE
  // The strip lands a grant two cycles after it is made and keeps it until the slice takes it
  // with req_ready high. req_ready lands here one cycle late, and the copy repeats the strip's
  // count from it, so that it always equals the strip's count of the last cycle.
  always_ff @(posedge clk) begin
    ready_q <= slice_ready;
  end

  assign popped = ((stored_q != '0) || sent_q[2]) && ready_q;
  assign stored = stored_q + COUNT_WIDTH'(sent_q[2]) - COUNT_WIDTH'(popped);

  // A grant lands two cycles later and must find an entry even if the slice takes nothing
  // before then.
  assign credit = (32'(stored) + 32'(sent_q[1]) + 32'(sent_q[0])) < DEPTH;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      sent_q <= '0;
      stored_q <= '0;
    end else begin
      sent_q <= {sent_q[1:0], |grant};
      stored_q <= stored;
    end
  end

  // ARBITER
  kva_top_arbiter #(
    .WIDTH(PIPES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(reset_q),
    .request(request),
    .enable(credit && !hold),
    .winner(),
    .grant(grant)
  );

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      grant_q <= '0;
    end else begin
      grant_q <= grant;
    end
  end

  // QUIET COUNT
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      quiet_q <= '0;
    end else if (popped) begin
      quiet_q <= '0;
    end else if (quiet_q != QUIET_CYCLES) begin
      quiet_q <= quiet_q + 2'd1;
    end
  end

  assign empty = (stored == '0) && !sent_q[0] && !sent_q[1];
  // A take counted in this cycle restarts the quiet count only at the next edge.
  assign settled = empty && (quiet_q == QUIET_CYCLES) && !popped;

endmodule
