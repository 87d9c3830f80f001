// Result FIFO of sixteen entries, the last of them the output register.
module kva_slice_result_fifo
  import kva_pkg::*;
  import kva_slice_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,
  input  logic     port_rst_n,    // res_valid falls at the first reset edge
  input  logic     clear,
  input  logic     scan_en,
  input  logic     push,
  input  result_t  data,
  output logic     res_valid,
  input  logic     res_ready,
  output result_t  res,
  output logic     pop,
  output logic     empty
);

  localparam int BUFFER_ENTRIES = RESULT_ENTRIES - 1;

  result_t [BUFFER_ENTRIES-1:0] buffer;
  logic [BUFFER_ENTRIES-1:0]   write_pointer;    // one-hot
  logic [BUFFER_ENTRIES-1:0]   read_pointer;     // one-hot
  logic [3:0]                  count;
  logic [BUFFER_ENTRIES-1:0]   buffer_clk;
  logic [BUFFER_ENTRIES-1:0]   buffer_write;
  logic                        output_free;
  logic                        buffer_empty;
  logic                        load_direct;
  logic                        load_buffer;
  logic                        store;
  logic                        output_clk;
  result_t                     head;

  // CONTROL
  assign pop = res_valid && res_ready;
  assign output_free = !res_valid || res_ready;
  assign buffer_empty = (count == '0);
  assign load_direct = push && output_free && buffer_empty;
  assign load_buffer = output_free && !buffer_empty;
  assign store = push && !load_direct;
  assign empty = buffer_empty && !res_valid;

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n || clear) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= load_direct || load_buffer || !output_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
      write_pointer <= BUFFER_ENTRIES'(1);
      read_pointer <= BUFFER_ENTRIES'(1);
    end else begin
      count <= count + {3'd0, store} - {3'd0, load_buffer};
      if (store) begin
        write_pointer <= {write_pointer[BUFFER_ENTRIES-2:0], write_pointer[BUFFER_ENTRIES-1]};
      end
      if (load_buffer) begin
        read_pointer <= {read_pointer[BUFFER_ENTRIES-2:0], read_pointer[BUFFER_ENTRIES-1]};
      end
    end
  end

  // BUFFER
  assign buffer_write = store ? write_pointer : '0;

  for (genvar i = 0; i < BUFFER_ENTRIES; i++) begin : g_entry
    kva_clock_gate u_gate (
      .clk       (clk),
      .enable    (buffer_write[i]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk[i])
    );

    result_t stored;

    always_ff @(posedge buffer_clk[i]) begin
      stored <= data;
    end

    assign buffer[i] = stored;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      head = head | ({$bits(result_t){read_pointer[i]}} & buffer[i]);
    end
  end

  // OUTPUT REGISTER
  // The data choice depends on the buffer alone and res_ready drives only the gate.
  // Reset opens the gate so that status, count and pipe start from zero.
  kva_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load_direct || load_buffer || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      res.status <= '0;
      res.count <= '0;
      res.pipe <= '0;
    end else begin
      res.status <= buffer_empty ? data.status : head.status;
      res.count <= buffer_empty ? data.count : head.count;
      res.pipe <= buffer_empty ? data.pipe : head.pipe;
    end
    res.key <= buffer_empty ? data.key : head.key;
    res.job <= buffer_empty ? data.job : head.job;
    res.lanes <= buffer_empty ? data.lanes : head.lanes;
  end

endmodule
