// ============================================================================
// hcu_sequencer.sv : flush, BIST and post-reset command sequencing
// ============================================================================

module hcu_sequencer
  import hcu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // register commands, in the cycle before the acknowledge
  input  logic                            control_write,
  input  logic                            control_flush,
  input  logic                            control_bist,

  // unit state
  input  logic                            spine_empty,
  input  logic                            last_transfer,

  // slice command links
  output logic [SLICES-1:0]               cmd_valid,
  output logic [SLICES-1:0]               cmd_bist,
  input  logic [SLICES-1:0]               cmd_done,
  input  logic [SLICES-1:0][BANKS-1:0]    bist_fail,
  output logic [SLICES-1:0]               slice_busy,

  // status
  output logic                            lane_open,
  output logic                            host_open,
  output logic                            busy,
  output logic                            flush_start,
  output logic                            flush_finish,
  output logic                            flush_ignored,
  output logic                            bist_start,
  output logic                            bist_finish,
  output logic                            bist_ignored,
  output logic [SLICES*BANKS-1:0]         bist_result
);

  typedef enum logic [2:0] {
    SEQ_CLEAR,
    SEQ_IDLE,
    SEQ_FLUSH_DRAIN,
    SEQ_FLUSH_RUN,
    SEQ_BIST_DRAIN,
    SEQ_BIST_RUN
  } seq_state_t;

  seq_state_t state;

  // ---------------------------------------------------------------- slice input registers
  logic [SLICES-1:0]            done_q;
  logic [SLICES-1:0][BANKS-1:0] fail_q;

  always_ff @(posedge clk) begin
    done_q <= cmd_done;
    fail_q <= bist_fail;
  end

  assign bist_result = fail_q;

  // ---------------------------------------------------------------- commands
  logic slices_idle;
  logic draining;
  logic issue;

  assign slices_idle = slice_busy == '0;
  assign draining    = (state == SEQ_FLUSH_DRAIN) || (state == SEQ_BIST_DRAIN);

  // A command goes out only after the last group has left the spine and
  // while no slice still runs the previous one.
  assign issue = draining && spine_empty && slices_idle;

  // Every slice runs its clear after reset, so all start busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_busy <= '1;
    end else begin
      slice_busy <= issue ? '1 : (slice_busy & ~done_q);
    end
  end

  always_ff @(posedge clk) begin
    cmd_valid <= {SLICES{issue}};
    cmd_bist  <= {SLICES{state == SEQ_BIST_DRAIN}};
  end

  // ---------------------------------------------------------------- state
  // last_transfer comes one cycle after the last beat left the port. That
  // cycle already counts as idle, so the flush ends in the cycle after the
  // beat as seen at the registers and the lane port.
  logic finishing;
  logic idle;

  assign finishing     = (state == SEQ_FLUSH_RUN) && last_transfer;
  assign idle          = (state == SEQ_IDLE) || finishing;
  assign flush_start   = idle && control_write && control_flush;
  assign bist_start    = idle && control_write && control_bist && !control_flush;
  assign flush_ignored = !idle && control_write && control_flush;
  assign bist_ignored  = control_write && control_bist && (!idle || control_flush);
  assign flush_finish  = finishing;
  assign bist_finish   = (state == SEQ_BIST_RUN) && slices_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_CLEAR;
    end else if (flush_start) begin
      state <= SEQ_FLUSH_DRAIN;
    end else if (bist_start) begin
      state <= SEQ_BIST_DRAIN;
    end else if ((state == SEQ_CLEAR) && slices_idle) begin
      state <= SEQ_IDLE;
    end else if ((state == SEQ_FLUSH_DRAIN) && issue) begin
      state <= SEQ_FLUSH_RUN;
    end else if ((state == SEQ_BIST_DRAIN) && issue) begin
      state <= SEQ_BIST_RUN;
    end else if (finishing || bist_finish) begin
      state <= SEQ_IDLE;
    end
  end

  assign lane_open = idle;
  assign host_open = state != SEQ_CLEAR;
  assign busy      = !idle && (state != SEQ_CLEAR);

endmodule
