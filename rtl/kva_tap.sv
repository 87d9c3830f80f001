// IEEE 1149.1 test access port with the mode and memory test registers.
module kva_tap
  import kva_pkg::*;
(
  input  logic                      tck,
  input  logic                      trst_n,
  input  logic                      tms,
  input  logic                      tdi,
  output logic                      tdo,
  output logic                      scan_mode,       // clock and reset select, tck domain
  output logic                      mbist_request,   // level, tck domain
  input  logic                      mbist_done,      // clk domain
  input  logic [SLICES*2*BANKS-1:0] mbist_fail       // clk domain, stable while done is high
);

  localparam int FAIL_BITS = SLICES * 2 * BANKS;
  localparam int REGISTER_BITS = FAIL_BITS + 1;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t               state;
  tap_state_t               state_next;
  logic [3:0]               instruction;
  logic [3:0]               instruction_shift;
  logic [REGISTER_BITS-1:0] data_shift;
  logic [1:0]               mode;
  logic                     run;
  logic [1:0]               mode_next;
  logic                     run_next;
  logic                     done_sync;
  logic [2:0]               done_seen;       // done_sync over the last three tck edges
  logic                     status_done;
  logic [FAIL_BITS-1:0]     fail_copy;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction <= instruction_shift;
        default:          ;
      endcase
    end
  end

  // DONE SYNCHRONIZER
  kva_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  // FAIL FLAG COPY
  // The flags are copied at the first tck edge that sees the synchronized done, and the status
  // shows done only once done has been seen at three more edges. The sequencer's reset clears
  // done and the flags at one clk edge, and the flags would reach a capture two tck edges ahead
  // of done. A clear up to the edge after the copy makes done fall in the synchronizer before
  // the status shows it, so a status that shows done holds the flags of that test. Done cannot
  // fall and rise again within these edges, since a memory test lasts thousands of clk cycles.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_seen <= '0;
      fail_copy <= '0;
    end else begin
      done_seen <= {done_seen[1:0], done_sync};
      if (done_sync && !done_seen[0]) begin
        fail_copy <= mbist_fail;
      end
    end
  end

  assign status_done = done_sync && (&done_seen);

  // DATA REGISTERS
  // One shift register serves every data register, LSB first, with tdi entering at the
  // selected register's top bit.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       data_shift <= REGISTER_BITS'(IDCODE);
        IR_MODE:         data_shift <= REGISTER_BITS'(mode);
        IR_MBIST_CTRL:   data_shift <= REGISTER_BITS'(run);
        IR_MBIST_STATUS: data_shift <= {status_done ? fail_copy : FAIL_BITS'(0), status_done};
        default:         data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       data_shift <= REGISTER_BITS'({tdi, data_shift[31:1]});
        IR_MODE:         data_shift <= REGISTER_BITS'({tdi, data_shift[1]});
        IR_MBIST_STATUS: data_shift <= {tdi, data_shift[REGISTER_BITS-1:1]};
        default:         data_shift <= REGISTER_BITS'(tdi);
      endcase
    end
  end

  // MODE AND RUN
  // Test-Logic-Reset returns the block to functional mode, as trst_n does.
  always_comb begin
    mode_next = mode;
    run_next = run;
    if (state == TEST_LOGIC_RESET) begin
      mode_next = MODE_FUNCTIONAL;
      run_next = 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MODE) begin
      mode_next = data_shift[1:0];
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL) begin
      run_next = data_shift[0];
    end
  end

  // Every decode of MODE that leaves the port comes from a register of its own. The scan select
  // drives the core's clock multiplexer, where a decode of two flops that change at one edge
  // could pulse and clock the core out of turn. The request crosses to the core clock, so mode
  // and run never reach it a cycle apart.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mode <= MODE_FUNCTIONAL;
      run <= 1'b0;
      scan_mode <= 1'b0;
      mbist_request <= 1'b0;
    end else begin
      mode <= mode_next;
      run <= run_next;
      scan_mode <= mode_next == MODE_SCAN;
      mbist_request <= (mode_next == MODE_MBIST) && run_next;
    end
  end

  // TEST DATA OUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
