// IEEE 1149.1 master for the testbench: free-running tck, scans of the instruction and data registers.
module kva_tap_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  input logic tdo,
  input logic trst_n
);

  localparam realtime PERIOD_NS = 40.0;

  bit abort_scan;
  bit tck_stopped;        // tck held low from its next edge on
  int rising_edges;
  int tdo_faults;
  realtime update_time;   // rising edge of tck that enters Update-DR
  event updated;
  realtime capture_time;  // rising edge of tck at which a data register captures
  event data_captured;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    abort_scan = 1'b0;
    tck_stopped = 1'b0;
    rising_edges = 0;
    tdo_faults = 0;
    update_time = 0;
    capture_time = 0;
  end

  always #(PERIOD_NS / 2.0) tck = tck_stopped ? 1'b0 : ~tck;

  always @(posedge tck) rising_edges++;

  // ONE TCK CYCLE
  // TMS and TDI change on the falling edge and TDO is sampled on the rising edge, where the TAP
  // samples too. Once abort_scan is set the steps do nothing, so that a scan cut by trst_n ends
  // without touching the pins.
  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tdo_value = 1'b0;
    if (abort_scan) begin
      return;
    end
    @(negedge tck);
    if (abort_scan) begin
      return;
    end
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // A step outside Shift-IR and Shift-DR, where tdo is low
  task automatic quiet_step(input bit tms_value);
    bit tdo_value;
    step(tms_value, 1'b0, tdo_value);
    if (tdo_value !== 1'b0 && !abort_scan) begin
      tdo_faults++;
    end
  endtask

  // FIVE TMS ONES, THEN RUN-TEST/IDLE
  task automatic reset_by_tms();
    repeat (5) quiet_step(1'b1);
    quiet_step(1'b0);
  endtask

  // SCAN FROM RUN-TEST/IDLE BACK TO RUN-TEST/IDLE
  task automatic scan(input bit instruction, input int width, input bit [127:0] data_in,
                      output bit [127:0] data_out);
    bit bit_out;
    data_out = '0;
    quiet_step(1'b1);
    if (instruction) begin
      quiet_step(1'b1);
    end
    quiet_step(1'b0);
    quiet_step(1'b0);
    if (!abort_scan && !instruction) begin
      capture_time = $realtime;
      -> data_captured;
    end
    for (int i = 0; i < width; i++) begin
      step(i == width - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    quiet_step(1'b1);
    if (!abort_scan && !instruction) begin
      update_time = $realtime;
      -> updated;
    end
    quiet_step(1'b0);
  endtask

  // SCAN WITH A PAUSE
  // The shift leaves through Exit1 after bit first - 1, waits in Pause for pause cycles and comes
  // back through Exit2. When first is the width, the pause follows the last bit and Exit2 goes
  // straight to Update. A width of 0 goes from Capture to Exit1 without a shift, so the register
  // is updated with what it captured.
  task automatic scan_paused(input bit instruction, input int width, input int first, input int pause,
                             input bit [127:0] data_in, output bit [127:0] data_out);
    bit bit_out;
    data_out = '0;
    quiet_step(1'b1);
    if (instruction) begin
      quiet_step(1'b1);
    end
    quiet_step(1'b0);
    if (width == 0) begin
      quiet_step(1'b1);
      quiet_step(1'b1);
    end else begin
      quiet_step(1'b0);
      for (int i = 0; i < width; i++) begin
        step(i == first - 1 || i == width - 1, data_in[i], bit_out);
        data_out[i] = bit_out;
        if (i == first - 1 && i != width - 1) begin
          quiet_step(1'b0);
          repeat (pause) quiet_step(1'b0);
          quiet_step(1'b1);
          quiet_step(1'b0);
        end
      end
      if (first >= width) begin
        quiet_step(1'b0);
        repeat (pause) quiet_step(1'b0);
        quiet_step(1'b1);
      end
      quiet_step(1'b1);
    end
    quiet_step(1'b0);
  endtask

  task automatic shift_ir(input bit [3:0] code, output bit [3:0] captured);
    bit [127:0] out;
    scan(1'b1, 4, {124'b0, code}, out);
    captured = out[3:0];
  endtask

  task automatic shift_dr(input int width, input bit [127:0] data_in, output bit [127:0] data_out);
    scan(1'b0, width, data_in, data_out);
  endtask

endmodule
