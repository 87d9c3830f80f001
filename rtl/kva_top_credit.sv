// Credit count of a long crossing, kept as a shift register.
module kva_top_credit #(
  parameter int DEPTH = 3
) (
  input  logic clk,
  input  logic rst_n,       // synchronous
  input  logic take,        // a transfer leaves this cycle
  input  logic give,        // registered pop from the receiver
  output logic available    // register
);

  logic [DEPTH-1:0] credit_q;   // credit_q[i]: more than i credits

  // SHIFT
  // The returned pop only selects the shift, so the crossing ends in a multiplexer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '1;
    end else if (take && !give) begin
      credit_q <= {1'b0, credit_q[DEPTH-1:1]};
    end else if (give && !take) begin
      credit_q <= {credit_q[DEPTH-2:0], 1'b1};
    end
  end

  assign available = credit_q[0];

endmodule
