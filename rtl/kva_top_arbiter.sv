// Round-robin arbiter with a one-hot grant.
module kva_top_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,     // synchronous
  input  logic [WIDTH-1:0] request,
  input  logic             enable,    // the winner is taken this cycle
  output logic [WIDTH-1:0] winner,    // the request that wins if taken
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last_q;    // requesters after the last winner
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;
  logic [WIDTH-1:0] first;

  // PRIORITY
  assign masked = request & above_last_q;
  assign candidates = (|masked) ? masked : request;
  assign first = candidates & (~candidates + WIDTH'(1));
  assign winner = first;
  assign grant = enable ? first : '0;

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last_q <= '1;
    end else if (|grant) begin
      above_last_q <= ~((grant << 1) - WIDTH'(1));
    end
  end

endmodule
