// Reset synchronizer with asynchronous assertion and synchronous release.
module kva_reset_sync (
  input  logic clk,
  input  logic rst_n,          // asynchronous, from the pin
  input  logic test_mode,
  output logic rst_sync_n
);

  logic reset_clear_n;
  logic first_stage;
  logic second_stage;

  // TEST BYPASS
  // In test mode the pin cannot clear the stages, so they shift as plain scan cells,
  // and the output is held inactive for every register behind it.
  assign reset_clear_n = rst_n | test_mode;

  // STAGES
  always_ff @(posedge clk or negedge reset_clear_n) begin
    if (!reset_clear_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // OUTPUT
  // The output also follows the pin, as the clear makes it do in the cells, so that it is low at
  // the first clock edge even in a simulation that starts from a random state without an edge on
  // rst_n. The sequencer's rules are disabled by it from that edge on.
  assign rst_sync_n = (second_stage & rst_n) | test_mode;

endmodule
