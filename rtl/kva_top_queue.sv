// Two-entry skid queue whose ready, valid and head data come straight from registers.
module kva_top_queue #(
  parameter int WIDTH = 8,
  parameter bit READY_CLEAR = 1'b0   // in_ready also cleared by port_rst_n
) (
  input  logic             clk,
  input  logic             rst_n,      // synchronous
  input  logic             port_rst_n, // asynchronous, for a ready at a block port
  input  logic             scan_en,
  input  logic             enable,     // ready follows it one cycle later
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid_q;
  logic             tail_valid_q;
  logic             ready_q;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] tail_q;
  logic             push;
  logic             pop;
  logic             head_valid_next;
  logic             tail_valid_next;
  logic             head_load;
  logic             tail_load;

  // HANDSHAKES
  // A push needs ready, and ready is only high with the tail empty.
  assign push = in_valid && ready_q;
  assign pop = head_valid_q && out_ready;

  // OCCUPANCY
  assign head_valid_next = tail_valid_q || push || (head_valid_q && !pop);
  assign tail_valid_next = (tail_valid_q && !pop) || (push && head_valid_q && !pop);
  assign head_load = pop || !head_valid_q;
  assign tail_load = !tail_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid_q <= 1'b0;
    end else begin
      tail_valid_q <= tail_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
    end
  end

  // PORT READY
  // A ready at a block port falls as soon as rst_n is asserted, before the synchronous reset of
  // the queue behind it has acted, so that no transfer is taken in between. The kit's scan flop
  // has no asynchronous clear, so this register takes its chain data through a multiplexer of
  // its own, last before its input. The flow stitches the scan input (pin A1 of u_scan_mux, tied
  // low here) into a chain, and test_mode holds the clear inactive.
  if (READY_CLEAR) begin : g_ready_clear
    logic ready_data;
    logic ready_scan;
    logic scan_en_n;

    assign ready_data = rst_n && enable && !tail_valid_next;

    INVx1_ASAP7_75t_R u_scan_select_invert (
      .A (scan_en),
      .Y (scan_en_n)
    );

    AO22x1_ASAP7_75t_R u_scan_mux (
      .A1 (1'b0),
      .A2 (scan_en),
      .B1 (ready_data),
      .B2 (scan_en_n),
      .Y  (ready_scan)
    );

    always_ff @(posedge clk or negedge port_rst_n) begin
      if (!port_rst_n) begin
        ready_q <= 1'b0;
      end else begin
        ready_q <= ready_scan;
      end
    end
  end else begin : g_ready
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q <= 1'b0;
      end else begin
        ready_q <= enable && !tail_valid_next;
      end
    end
  end

  // ENTRIES
  // The handshakes on both sides come from registers in other strips, so the entries load
  // through enable multiplexers rather than clock gates, whose enables must come from
  // registers beside them. A free entry loads in every cycle, whether or not a transfer
  // arrives, so that the input's valid stays off the enables; the valid flags above decide
  // what the entries hold.
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= tail_valid_q ? tail_q : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_load) begin
      tail_q <= in_data;
    end
  end

  // OUTPUTS
  assign in_ready = ready_q;
  assign out_valid = head_valid_q;
  assign out_data = head_q;

endmodule
