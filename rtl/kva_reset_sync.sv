// Reset synchronizer with asynchronous assertion and synchronous release.
module kva_reset_sync (
  input  logic clk,
  input  logic rst_n,          // asynchronous, from the pin
  input  logic test_mode,
  input  logic scan_en,
  output logic rst_sync_n,
  output logic clear_n         // the pin's asynchronous clear, inactive in test mode
);

  logic reset_clear_n;
  logic first_data;
  logic scan_en_n;
  logic first_stage;
  logic second_stage;

  // TEST BYPASS
  // In test mode the pin cannot clear the stages, so they shift as plain scan cells,
  // and the output is held inactive for every register behind it.
  assign reset_clear_n = rst_n | test_mode;
  assign clear_n = reset_clear_n;

  // SCAN INPUT
  // The kit's scan flop has no asynchronous clear, so the first stage takes its chain data
  // through a multiplexer of its own. The flow stitches the scan input (pin A1 of u_scan_mux,
  // tied low here) into a chain. The second stage shifts from the first through its own input,
  // so the first stage feeds nothing else and no chain can end on it.
  INVx1_ASAP7_75t_R u_scan_select_invert (
    .A (scan_en),
    .Y (scan_en_n)
  );

  AO22x1_ASAP7_75t_R u_scan_mux (
    .A1 (1'b0),
    .A2 (scan_en),
    .B1 (1'b1),
    .B2 (scan_en_n),
    .Y  (first_data)
  );

  // STAGES
  always_ff @(posedge clk or negedge reset_clear_n) begin
    if (!reset_clear_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= first_data;
      second_stage <= first_stage;
    end
  end

  // OUTPUT
  // The output also follows the pin, as the clear makes it do in the cells, so that it is low at
  // the first clock edge even in a simulation that starts from a random state without an edge on
  // rst_n. The sequencer's rules are disabled by it from that edge on.
  assign rst_sync_n = (second_stage & rst_n) | test_mode;

endmodule
