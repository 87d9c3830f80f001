// Two-entry request queue at the slice port, with a registered ready.
module kva_slice_input_queue
  import kva_pkg::*;
  import kva_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,  // req_ready falls at the first reset edge
  input  logic                  blocked,     // sweep or MBIST
  input  logic                  scan_en,
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [KEY_BITS-1:0]   req_key,
  input  logic [JOB_BITS-1:0]   req_job,
  input  logic [VALUE_BITS-1:0] req_lanes,
  input  logic [COUNT_BITS-1:0] req_fanin,
  input  logic [1:0]            req_pipe,
  output logic                  head_valid,
  output operation_t            head,
  input  logic                  pop
);

  typedef struct packed {
    logic [KEY_BITS-1:0]   key;
    logic [JOB_BITS-1:0]   job;
    logic [VALUE_BITS-1:0] lanes;
    logic [COUNT_BITS-1:0] fanin;
    logic [1:0]            pipe;
  } request_t;

  request_t [1:0] entry;
  logic [1:0] entry_clk;
  logic [1:0] entry_write;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       push;
  request_t   incoming;

  // HANDSHAKE
  assign push = req_valid && req_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= !blocked && (count_next < 2'd2);
    end
  end

  // STORAGE
  assign incoming = '{key: req_key, job: req_job, lanes: req_lanes, fanin: req_fanin, pipe: req_pipe};

  for (genvar i = 0; i < 2; i++) begin : g_entry
    assign entry_write[i] = push && (write_pointer == i[0]);

    kva_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    request_t stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= incoming;
    end

    assign entry[i] = stored;
  end

  // HEAD
  always_comb begin
    head = '0;
    head.valid = head_valid;
    head.kind = KIND_UPDATE;
    head.key = entry[read_pointer].key;
    head.job = entry[read_pointer].job;
    head.lanes = entry[read_pointer].lanes;
    head.fanin = entry[read_pointer].fanin;
    head.pipe = entry[read_pointer].pipe;
  end

  assign head_valid = (count != 2'd0);

endmodule
