// Output queue of a result pipe, whose head is the result port's register.
module kva_top_output_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4             // the head and the entries behind it
) (
  input  logic             clk,
  input  logic             rst_n,      // synchronous
  input  logic             port_rst_n, // asynchronous clear from the pin, for out_valid
  input  logic             scan_en,
  input  logic             in_valid,   // from the sender's registers
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             pop_q       // registered pop, returned to the sender as a credit
);

  localparam int ENTRIES = DEPTH - 1;
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  logic [WIDTH-1:0]       head_q;
  logic [WIDTH-1:0]       stored [ENTRIES];
  logic [WIDTH-1:0]       oldest;
  logic [ENTRIES-1:0]     write_pointer;    // one-hot
  logic [ENTRIES-1:0]     read_pointer;     // one-hot
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic                   pop;
  logic                   head_free;
  logic                   head_clk;
  logic                   from_entry;
  logic                   direct;
  logic                   store;
  logic                   valid_next;
  logic                   valid_data;
  logic                   valid_scan;
  logic                   scan_en_n;

  // OCCUPANCY
  // A transfer goes straight into the head register when the head is free and nothing waits,
  // else into the entries, which the sender's credits keep from overflowing.
  assign pop = out_valid && out_ready;
  assign head_free = !out_valid || out_ready;
  assign from_entry = head_free && (count != '0);
  assign direct = head_free && (count == '0) && in_valid;
  assign store = in_valid && !direct;
  assign count_next = count + COUNT_WIDTH'(store) - COUNT_WIDTH'(from_entry);
  assign valid_next = (out_valid && !out_ready) || (count != '0) || in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
      pop_q <= 1'b0;
    end else begin
      count <= count_next;
      if (store) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (from_entry) begin
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      end
      pop_q <= pop;
    end
  end

  // ENTRIES
  // The far end's valid selects the write, so the entries load through enable multiplexers
  // rather than clock gates. Every arriving transfer is written at the write pointer, which
  // moves on only when the transfer is stored, so that res_ready stays off the entries' 588
  // selects and drives only the head register.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (in_valid && write_pointer[i]) begin
        stored[i] <= in_data;
      end
    end
  end

  always_comb begin
    oldest = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      oldest = oldest | ({WIDTH{read_pointer[i]}} & stored[i]);
    end
  end

  // HEAD REGISTER
  // Loads whenever it is free, from the oldest entry or else from the crossing, so that the
  // port is driven straight from a register. Its clock gate is enabled from out_valid and the
  // res_ready pin, both beside it, which keeps the late pin off 196 data multiplexers.
  kva_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_free),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= (count != '0) ? oldest : in_data;
  end

  assign out_data = head_q;

  // VALID
  // out_valid falls as soon as rst_n is asserted, before the synchronous reset has acted. The
  // kit's scan flop has no asynchronous clear, so this register takes its chain data through a
  // multiplexer of its own, whose scan input the flow stitches, and test_mode holds the clear
  // inactive.
  assign valid_data = rst_n && valid_next;

  INVx1_ASAP7_75t_R u_scan_select_invert (
    .A (scan_en),
    .Y (scan_en_n)
  );

  AO22x1_ASAP7_75t_R u_scan_mux (
    .A1 (1'b0),
    .A2 (scan_en),
    .B1 (valid_data),
    .B2 (scan_en_n),
    .Y  (valid_scan)
  );

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_scan;
    end
  end

  // RULES
  // The sender's credits keep every transfer within the head and the entries.
  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) count_next <= COUNT_WIDTH'(ENTRIES));

endmodule
