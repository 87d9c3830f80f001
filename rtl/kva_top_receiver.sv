// Receiving queue of a long crossing: landing register, entries and a registered pop.
module kva_top_receiver #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 3,
  parameter int TAG_BITS = 1         // low bits of the data that the reader decodes
) (
  input  logic             clk,
  input  logic             rst_n,      // synchronous
  input  logic             port_rst_n, // asynchronous clear from the pin, for the rules
  input  logic             scan_en,
  input  logic             in_valid,   // from the sender's registers
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [TAG_BITS-1:0] out_tag, // out_data's low bits, from a register of their own
  output logic             pop_q,      // registered pop, returned to the sender as a credit
  output logic             empty
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic                   land_valid_q;
  logic [WIDTH-1:0]       land_q;
  logic [DEPTH-1:0]       write_pointer;    // one-hot
  logic [DEPTH-1:0]       read_pointer;     // one-hot
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [WIDTH-1:0]       stored [DEPTH];
  logic [DEPTH-1:0]       entry_clk;
  logic [WIDTH-1:0]       head;
  logic                   pop;
  logic                   valid_next;
  logic [DEPTH-1:0]       read_next;
  logic [TAG_BITS-1:0]    tag_next;

  // LANDING REGISTER
  // Takes the crossing every cycle without an enable, so that the entries' clock gates are
  // enabled from this register and not from the far end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid_q <= 1'b0;
    end else begin
      land_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    land_q <= in_data;
  end

  // OCCUPANCY
  // A landed transfer is always written into an entry. When the queue is empty it is read
  // through the landing register in the same cycle, and a pop then frees its entry at once.
  assign pop = out_valid && out_ready;
  assign count_next = count + COUNT_WIDTH'(land_valid_q) - COUNT_WIDTH'(pop);
  assign valid_next = in_valid || (count_next != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      pop_q <= 1'b0;
    end else begin
      count <= count_next;
      if (land_valid_q) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      pop_q <= pop;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    kva_clock_gate u_gate (
      .clk       (clk),
      .enable    (land_valid_q && write_pointer[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    // One register for each entry, on its own gated clock, so that no reader takes the entries
    // for a memory with a write port on each of several clocks.
    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= land_q;
    end

    assign stored[i] = entry_q;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({WIDTH{read_pointer[i]}} & stored[i]);
    end
  end

  assign out_data = (count == '0) ? land_q : head;
  assign empty = !land_valid_q && (count == '0);

  // TAG
  // The low bits of the next cycle's out_data, so that a reader decodes them straight from a
  // register: the transfer that lands next when the queue will be empty (and under reset, which
  // empties it), else the entry that the read pointer will select, with this cycle's write.
  assign read_next = pop ? {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]} : read_pointer;

  always_comb begin
    tag_next = '0;
    if (!rst_n || (count_next == '0)) begin
      tag_next = in_data[TAG_BITS-1:0];
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (read_next[i]) begin
          tag_next = tag_next | ((land_valid_q && write_pointer[i]) ? land_q[TAG_BITS-1:0]
                                                                      : stored[i][TAG_BITS-1:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= tag_next;
  end

  // VALID
  // A register of its own, equal to a landed transfer or a stored entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_next;
    end
  end

  // RULES
  // The sender's credits keep every landed transfer within the entries. The pin's clear also
  // disables the rules, since it is low from the first clock edge while the local reset register
  // takes one more.
  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) count_next <= COUNT_WIDTH'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) out_valid == (land_valid_q || (count != '0)));
  assert property (@(posedge clk) disable iff (!rst_n || !port_rst_n) out_tag == out_data[TAG_BITS-1:0]);

endmodule
