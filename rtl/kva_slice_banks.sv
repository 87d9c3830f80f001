// Four banks of key and value SRAMs with their port selection and the memory test engine.
module kva_slice_banks
  import kva_pkg::*;
  import kva_slice_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  test_mode,

  // READ
  input  logic                                  read,
  input  place_t [1:0]                          read_place,

  // WRITE QUEUE DRAIN
  input  logic [1:0]                            drain_valid,
  input  slot_write_t [1:0]                     drain,

  // CLEARING SWEEP
  input  logic                                  sweep,
  input  logic [INDEX_BITS-1:0]                 sweep_index,

  // MEMORY TEST
  input  logic                                  bist_en,
  input  logic                                  bist_start,
  output logic                                  bist_done,
  output logic [2*BANKS-1:0]                    bist_fail,
  output logic                                  bist_running,

  // READ DATA, VALID THE CYCLE AFTER A READ
  output logic [BANKS-1:0][KEY_WORD_BITS-1:0]   key_rdata,
  output logic [BANKS-1:0][VALUE_BITS-1:0]      value_rdata
);

  logic                   test_ce;
  logic                   test_we;
  logic [INDEX_BITS-1:0]  test_addr;
  logic                   test_data;

  // ENGINE
  kva_mbist_engine u_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_en     (bist_en),
    .start       (bist_start && bist_en),
    .done        (bist_done),
    .fail        (bist_fail),
    .running     (bist_running),
    .mem_ce      (test_ce),
    .mem_we      (test_we),
    .mem_addr    (test_addr),
    .mem_data    (test_data),
    .key_rdata   (key_rdata),
    .value_rdata (value_rdata)
  );

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int WAY = b / 2;
    localparam logic BANK_BIT = 1'(b % 2);

    logic                     read_here;
    logic                     drain_here;
    logic                     key_ce;
    logic                     key_we;
    logic [INDEX_BITS-1:0]    key_addr;
    logic [KEY_WORD_BITS-1:0] key_wdata;
    logic                     value_ce;
    logic [INDEX_BITS-1:0]    value_addr;

    // PORT SELECT
    // The write queue never drains into a bank that is read in the same cycle.
    assign read_here = read && (read_place[WAY].bank == BANK_BIT);
    assign drain_here = drain_valid[WAY] && (drain[WAY].place.bank == BANK_BIT);

    assign key_ce = sweep || read_here || drain_here;
    assign key_we = sweep || drain_here;
    assign key_addr = sweep ? sweep_index : (drain_here ? drain[WAY].place.index : read_place[WAY].index);
    assign key_wdata = sweep ? '0 : drain[WAY].word;
    assign value_ce = !sweep && (read_here || drain_here);
    assign value_addr = drain_here ? drain[WAY].place.index : read_place[WAY].index;

    kva_sram_key u_key (
      .clk        (clk),
      .ce         (key_ce),
      .we         (key_we),
      .addr       (key_addr),
      .wdata      (key_wdata),
      .rdata      (key_rdata[b]),
      .bist_en    (bist_en),
      .bist_ce    (test_ce),
      .bist_we    (test_we),
      .bist_addr  (test_addr),
      .bist_wdata ({KEY_WORD_BITS{test_data}}),
      .scan_en    (scan_en),
      .test_mode  (test_mode)
    );

    kva_sram_value u_value (
      .clk        (clk),
      .ce         (value_ce),
      .we         (drain_here),
      .addr       (value_addr),
      .wdata      (drain[WAY].lanes),
      .rdata      (value_rdata[b]),
      .bist_en    (bist_en),
      .bist_ce    (test_ce),
      .bist_we    (test_we),
      .bist_addr  (test_addr),
      .bist_wdata ({VALUE_BITS{test_data}}),
      .scan_en    (scan_en),
      .test_mode  (test_mode)
    );
  end

endmodule
