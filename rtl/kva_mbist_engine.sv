// March C- memory test engine for the eight SRAMs of one slice.
module kva_mbist_engine
  import kva_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,         // synchronous
  input  logic                                 bist_en,
  input  logic                                 start,
  output logic                                 done,
  output logic [2*BANKS-1:0]                   fail,          // 2*bank key, 2*bank+1 value
  output logic                                 running,
  output logic                                 mem_ce,
  output logic                                 mem_we,
  output logic [INDEX_BITS-1:0]                mem_addr,
  output logic                                 mem_data,      // one bit, copied to every data bit
  input  logic [BANKS-1:0][KEY_WORD_BITS-1:0]  key_rdata,
  input  logic [BANKS-1:0][VALUE_BITS-1:0]     value_rdata
);

  // ELEMENTS
  // up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [INDEX_BITS-1:0] TOP_ADDRESS = '1;

  logic                  start_seen;
  logic                  restart;
  logic                  issuing;
  logic [2:0]            element;
  logic                  second_op;
  logic                  check;
  logic                  check_value;
  logic                  check_last;

  logic                  element_down;
  logic                  element_pairs;
  logic                  element_end;
  logic                  run_last;
  logic [2:0]            element_next;
  logic                  second_op_next;
  logic [INDEX_BITS-1:0] address_next;
  logic                  write_next;
  logic                  data_next;
  logic [2*BANKS-1:0]    mismatch;

  // ELEMENT DECODE
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_pairs = (element != 3'd0) && (element != LAST_ELEMENT);
  assign element_end = element_down ? (mem_addr == '0) : (mem_addr == TOP_ADDRESS);
  assign run_last = (element == LAST_ELEMENT) && element_end;

  // NEXT OPERATION
  always_comb begin
    element_next = element;
    second_op_next = 1'b0;
    address_next = mem_addr;
    if (element_pairs && !second_op) begin
      second_op_next = 1'b1;
    end else if (!element_end) begin
      address_next = element_down ? mem_addr - 1'b1 : mem_addr + 1'b1;
    end else begin
      element_next = element + 1'b1;
      address_next = (element_next == 3'd3) || (element_next == 3'd4) ? TOP_ADDRESS : '0;
    end
  end

  // NEXT KIND AND DATA
  always_comb begin
    write_next = (element_next == 3'd0) || second_op_next;
    case (element_next)
      3'd1,
      3'd3:    data_next = second_op_next;
      3'd2,
      3'd4:    data_next = !second_op_next;
      default: data_next = 1'b0;
    endcase
  end

  // START EDGE
  assign restart = start && bist_en && !start_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start && bist_en;
    end
  end

  // OPERATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      element <= '0;
      second_op <= 1'b0;
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      mem_data <= 1'b0;
    end else if (!(start && bist_en)) begin
      issuing <= 1'b0;
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else if (restart) begin
      issuing <= 1'b1;
      element <= '0;
      second_op <= 1'b0;
      mem_ce <= 1'b1;
      mem_we <= 1'b1;
      mem_addr <= '0;
      mem_data <= 1'b0;
    end else if (issuing && run_last) begin
      issuing <= 1'b0;
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else if (issuing) begin
      element <= element_next;
      second_op <= second_op_next;
      mem_addr <= address_next;
      mem_we <= write_next;
      mem_data <= data_next;
    end
  end

  // COMPARE
  // The macros return read data in the cycle after the read, so the expected bit and the
  // last-read mark follow the operation by one register.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_compare
    assign mismatch[2*bank] = key_rdata[bank] != {KEY_WORD_BITS{check_value}};
    assign mismatch[2*bank+1] = value_rdata[bank] != {VALUE_BITS{check_value}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      check_value <= 1'b0;
      check_last <= 1'b0;
    end else begin
      check <= mem_ce && !mem_we;
      check_value <= mem_data;
      check_last <= issuing && run_last;
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
      done <= 1'b0;
    end else if (!(start && bist_en)) begin
      done <= 1'b0;
    end else if (restart) begin
      fail <= '0;
      done <= 1'b0;
    end else begin
      if (check) begin
        fail <= fail | mismatch;
      end
      if (check_last) begin
        done <= 1'b1;
      end
    end
  end

  assign running = issuing || check;

endmodule
