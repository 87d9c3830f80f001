// Named buffer cell for a test control signal.
module kva_test_buf (
  input  logic signal_in,
  output logic signal_out
);

  // The constraints name this instance's output pin, so it is instantiated by hand.
  BUFx4_ASAP7_75t_R u_buf (
    .A (signal_in),
    .Y (signal_out)
  );

endmodule
