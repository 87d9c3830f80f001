// Key SRAM of one bank, with the memory test multiplexer and the scan bypass.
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

  localparam int BYPASS_BITS = KEY_WORD_BITS / 4;

  logic                     selected_ce;
  logic                     ram_ce;
  logic                     ram_we;
  logic [INDEX_BITS-1:0]    ram_addr;
  logic [KEY_WORD_BITS-1:0] ram_wdata;
  logic [KEY_WORD_BITS-1:0] ram_rdata;
  logic [BYPASS_BITS-1:0]   bypass_in;
  logic [BYPASS_BITS-1:0]   bypass_q;

  // TEST MULTIPLEXER
  // Chip enable stays low in the scan test, shift and capture alike, so that chain data never
  // writes the array and the macro's output holds.
  assign selected_ce = bist_en ? bist_ce : ce;
  assign ram_ce = selected_ce & ~scan_en & ~test_mode;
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
    .rd_out  (ram_rdata)
  );

  // SCAN BYPASS
  // With chip enable held low the macro's output is unknown for the whole scan test, so in
  // test_mode the read data comes from a bypass register instead, repeated across the word.
  // The register takes the macro's inputs folded to a quarter of the word, so that a capture
  // observes every input and the test multiplexer, and the chains control the read data paths
  // behind the wrapper. It loads only in test_mode, so it does not toggle in operation.
  always_comb begin
    bypass_in = BYPASS_BITS'({selected_ce, ram_we, ram_addr});
    for (int i = 0; i < KEY_WORD_BITS; i++) begin
      bypass_in[i % BYPASS_BITS] = bypass_in[i % BYPASS_BITS] ^ ram_wdata[i];
    end
  end

  always_ff @(posedge clk) begin
    if (test_mode) begin
      bypass_q <= bypass_in;
    end
  end

  assign rdata = test_mode ? {4{bypass_q}} : ram_rdata;

endmodule
