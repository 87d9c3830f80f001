// Scan clock multiplexer built from named library cells.
module kva_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // SELECT
  INVx2_ASAP7_75t_R u_select_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  // AND-OR MULTIPLEXER
  // The cell can glitch if test_mode switches while both clocks are high. test_mode only
  // changes through the test access port with the core idle, so no guard is added.
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (scan_clk),
    .A2 (test_mode),
    .B1 (clk),
    .B2 (test_mode_n),
    .Y  (clk_out)
  );

endmodule
