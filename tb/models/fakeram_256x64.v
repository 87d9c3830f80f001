// Simulation model of the 256x64 SRAM macro with plain writes.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  wire [BITS-1:0] stuck;

`ifdef SYNTHESIS
  assign stuck = {BITS{1'b0}};
`else
  // TEST FAULT
  // +ram_fault=M holds bit 0 of one word at 1 in memory M of every slice, where the key SRAM of
  // bank b is memory 2b and its value SRAM 2b+1; +ram_fault_index gives the word (0 if absent).
  // The model reads its bank from its own instance path, so the same plusarg serves every slice.
  localparam MEMORY_OFFSET = 0;   // key SRAM

  reg                  fault_on;
  reg [ADDR_WIDTH-1:0] fault_index;
  reg [8*400-1:0]      path;
  integer              bank;
  integer              fault_memory;
  integer              index_value;
  integer              i;
  integer              j;

  initial begin
    fault_on = 1'b0;
    fault_index = {ADDR_WIDTH{1'b0}};
    bank = -1;
    $sformat(path, "%m");
    for (i = 398; i >= 6; i = i - 1) begin
      if (bank < 0 && path[8*i-1 -: 48] == "g_bank") begin
        for (j = i - 7; j >= i - 10 && j >= 0 && bank < 0; j = j - 1) begin
          if (path[8*j +: 8] >= "0" && path[8*j +: 8] <= "9") begin
            bank = path[8*j +: 8] - "0";
          end
        end
      end
    end
    if ($value$plusargs("ram_fault=%d", fault_memory) && bank >= 0 && fault_memory == 2 * bank + MEMORY_OFFSET) begin
      fault_on = 1'b1;
      index_value = 0;
      if ($value$plusargs("ram_fault_index=%d", index_value)) begin
        fault_index = index_value;
      end
    end
  end

  assign stuck = (fault_on && addr_in == fault_index) ? {{(BITS-1){1'b0}}, 1'b1} : {BITS{1'b0}};
`endif

  // ACCESS
  // A write also reads: rd_out then takes the word held before the write.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in | stuck;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
