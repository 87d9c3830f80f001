// Clearing sweep, configuration command register and the slice status outputs.
module kva_slice_control
  import kva_pkg::*;
  import kva_slice_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // SWEEP
  input  logic                    bist_en,
  input  logic                    bist_start,
  output logic                    sweeping,
  output logic [INDEX_BITS-1:0]   sweep_index,
  output logic                    blocked,

  // CONFIGURATION COMMAND
  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [7:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  input  logic [1:0]              cfg_pipe,
  input  logic [2:0]              slice_id,
  output logic                    config_valid,
  output operation_t              config_op,
  input  logic                    config_take,

  // MEMORY TEST FLAGS
  input  logic                    engine_done,
  input  logic [2*BANKS-1:0]      engine_fail,
  input  logic                    engine_running,
  output logic                    bist_done,
  output logic [2*BANKS-1:0]      bist_fail,

  // STATUS
  input  logic                    operations_busy,
  input  logic                    chains_busy,
  input  logic                    queue_empty,
  input  logic                    results_empty,
  input  logic                    no_records,
  output logic                    idle,
  output logic                    empty
);

  logic        start_seen;
  logic        command_write;
  logic [7:0]  command_addr;
  logic [31:0] command_wdata;
  logic [1:0]  command_pipe;

  // SWEEP
  // Reset starts the sweep, and so does a rise of bist_start while bist_en is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_index <= '0;
      start_seen <= 1'b0;
    end else begin
      start_seen <= bist_start;
      if (bist_start && !start_seen && !bist_en) begin
        sweeping <= 1'b1;
        sweep_index <= '0;
      end else if (sweeping) begin
        sweep_index <= sweep_index + 1'b1;
        if (sweep_index == '1) begin
          sweeping <= 1'b0;
        end
      end
    end
  end

  assign blocked = sweeping || bist_en;

  // CONFIGURATION COMMAND
  // The command has no ready and waits here until SEL takes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
    end else if (cfg_valid) begin
      config_valid <= 1'b1;
    end else if (config_take) begin
      config_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      command_write <= cfg_write;
      command_addr <= cfg_addr;
      command_wdata <= cfg_wdata;
      command_pipe <= cfg_pipe;
    end
  end

  always_comb begin
    config_op = '0;
    config_op.valid = config_valid;
    config_op.kind = command_write ? KIND_CONFIG_WRITE : KIND_CONFIG_READ;
    config_op.key = {36'd0, 1'b0, slice_id, command_addr};
    config_op.lanes[31:0] = command_wdata;
    config_op.pipe = command_pipe;
  end

  // STATUS OUTPUTS
  // idle and empty read 0 in reset, and idle stays 0 until the sweep that the reset starts has
  // ended, so that the top reads neither until the slice has left reset and cleared its table.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= '0;
      idle <= 1'b0;
      empty <= 1'b0;
    end else begin
      bist_done <= engine_done;
      bist_fail <= engine_fail;
      idle <= !operations_busy && !config_valid && !chains_busy && queue_empty && results_empty
              && !sweeping && !engine_running;
      empty <= no_records;
    end
  end

endmodule
