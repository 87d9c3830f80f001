// Key SRAM of one bank, with the memory test multiplexer.
module kva_sram_key
  import kva_pkg::*;
(
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [INDEX_BITS-1:0]    addr,
  input  logic [KEY_WORD_BITS-1:0] wdata,
  output logic [KEY_WORD_BITS-1:0] rdata,      // valid the cycle after a read
  input  logic                     bist_en,
  input  logic                     bist_ce,
  input  logic                     bist_we,
  input  logic [INDEX_BITS-1:0]    bist_addr,
  input  logic [KEY_WORD_BITS-1:0] bist_wdata,
  input  logic                     scan_en,
  input  logic                     test_mode
);

  logic                     ram_ce;
  logic                     ram_we;
  logic [INDEX_BITS-1:0]    ram_addr;
  logic [KEY_WORD_BITS-1:0] ram_wdata;

  // TEST MULTIPLEXER
  // Chip enable stays low in the scan test, shift and capture alike, so that chain data never
  // writes the array and the macro's output holds.
  assign ram_ce = (bist_en ? bist_ce : ce) & ~scan_en & ~test_mode;
  assign ram_we = bist_en ? bist_we : we;
  assign ram_addr = bist_en ? bist_addr : addr;
  assign ram_wdata = bist_en ? bist_wdata : wdata;

  // MACRO
  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

endmodule
