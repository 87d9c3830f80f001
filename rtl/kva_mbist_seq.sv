// Memory test sequencer: drains the block, runs every slice engine and restores traffic.
module kva_mbist_seq
  import kva_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,           // from the reset synchronizer
  input  logic                      mbist_request,   // tck domain
  output logic                      hold,
  output logic                      quiesce,
  input  logic                      drained,
  input  logic [SLICES-1:0]         slice_idle,
  output logic                      bist_en,
  output logic                      bist_start,
  input  logic [SLICES-1:0]         slice_done,
  input  logic [SLICES*2*BANKS-1:0] slice_fail,
  output logic                      done,
  output logic [SLICES*2*BANKS-1:0] fail,
  output logic                      active
);

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,      // pipes held, waiting for every queue and slice to empty
    ENABLE,     // bist_en high, engines not started
    RUN,
    CAPTURE,
    DONE,
    STOP,       // engines stopped, waiting for the slices to go idle
    DISABLE,    // bist_en low, sweep not started
    SWEEP,
    SETTLE      // waiting for the clearing sweep to finish
  } seq_state_t;

  // Every wait lasts 8 cycles. A slice reports idle from a register a few cycles after
  // its last operation arrives, so idle must also hold for 8 cycles in a row to count.
  // bist_start reaches each slice through a register of its own at the top, a cycle later
  // than bist_en, so the wait after stopping the engines is one cycle longer to keep 8 at
  // the slices.
  localparam logic [3:0] WAIT_LAST = 4'd7;
  localparam logic [3:0] STOP_LAST = 4'd8;

  seq_state_t state;
  seq_state_t state_next;
  logic [3:0] count;
  logic       request;
  logic       quiet;
  logic       waited;
  logic       reset_q;

  // LOCAL RESET
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // REQUEST SYNCHRONIZER
  kva_sync #(
    .WIDTH       (1),
    .ASYNC_RESET (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (reset_q),
    .d     (mbist_request),
    .q     (request)
  );

  // CONDITIONS
  assign quiet = drained && (&slice_idle);
  assign waited = count == ((state == STOP) ? STOP_LAST : WAIT_LAST);

  // STATE MACHINE
  always_comb begin
    state_next = state;
    case (state)
      IDLE:    if (request) state_next = DRAIN;
      DRAIN:   if (!request) state_next = IDLE;
               else if (quiet && waited) state_next = ENABLE;
      ENABLE:  if (waited) state_next = request ? RUN : STOP;
      RUN:     if (!request) state_next = STOP;
               else if (&slice_done) state_next = CAPTURE;
      CAPTURE: state_next = DONE;
      DONE:    if (!request) state_next = STOP;
      STOP:    if (quiet && waited) state_next = DISABLE;
      DISABLE: if (waited) state_next = SWEEP;
      SWEEP:   state_next = SETTLE;
      SETTLE:  if (quiet && waited) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // WAIT COUNTER
  // Counts cycles in the state, and in the idle waits only cycles with everything quiet.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      count <= '0;
    end else if (state_next != state) begin
      count <= '0;
    end else if ((state == DRAIN || state == STOP || state == SETTLE) && !quiet) begin
      count <= '0;
    end else if (!waited) begin
      count <= count + 1'b1;
    end
  end

  // CONTROLS
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      active <= 1'b0;
      bist_en <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      active <= state_next != IDLE;
      bist_en <= state_next inside {ENABLE, RUN, CAPTURE, DONE, STOP};
      bist_start <= state_next inside {RUN, CAPTURE, DONE, SWEEP};
    end
  end

  assign hold = active;
  assign quiesce = active;

  // RESULTS
  // Done and the fail flags stay until the next entry, so they can be read after an exit.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      done <= 1'b0;
      fail <= '0;
    end else if (state == IDLE && state_next == DRAIN) begin
      done <= 1'b0;
      fail <= '0;
    end else if (state == CAPTURE) begin
      done <= 1'b1;
      fail <= slice_fail;
    end
  end

  // RULES
  // bist_en changes only with the engines stopped for 8 cycles before and after, which
  // the multicycle constraint on its paths relies on. The slices see bist_start a cycle
  // after it leaves here, so the rules hold for that copy, $past(bist_start). A reset is the
  // exception: the local reset clears bist_en and bist_start together, which the sweep after
  // every reset makes harmless, so a change that it made ($past(reset_q) low) is exempt. The
  // rules are also disabled by the synchronizer's reset, which is low from the first clock edge
  // when the block's reset is held from power-up.
  assert property (@(posedge clk) disable iff (!rst_n)
    $changed(bist_en) && $past(reset_q) |->
      !$past(bist_start, 1) && !$past(bist_start, 2) && !$past(bist_start, 3)
      && !$past(bist_start, 4) && !$past(bist_start, 5) && !$past(bist_start, 6)
      && !$past(bist_start, 7) && !$past(bist_start, 8) && !$past(bist_start, 9));
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(bist_start) && $past(reset_q) |->
      $stable(bist_en) && $past(bist_en, 1) == $past(bist_en, 2)
      && $past(bist_en, 2) == $past(bist_en, 3) && $past(bist_en, 3) == $past(bist_en, 4)
      && $past(bist_en, 4) == $past(bist_en, 5) && $past(bist_en, 5) == $past(bist_en, 6)
      && $past(bist_en, 6) == $past(bist_en, 7) && $past(bist_en, 7) == $past(bist_en, 8));
  assert property (@(posedge clk) disable iff (!rst_n)
    $changed(bist_en) && $past(reset_q) |-> &slice_idle);

  // The clearing sweep is a single-cycle pulse of bist_start with bist_en low.
  assert property (@(posedge clk) disable iff (!rst_n) bist_start && !bist_en |=> !bist_start);

endmodule
