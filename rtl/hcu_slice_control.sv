// ============================================================================
// hcu_slice_control.sv : slice command sequencing, drain and sweep
// ============================================================================

module hcu_slice_control
  import hcu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     command_valid,
  input  logic                     command_bist,
  output logic                     command_done,
  output logic [BANKS-1:0]         bist_fail,

  output logic                     drain,
  input  logic                     front_idle,
  input  logic                     pipes_empty,

  output logic                     march_start,
  input  logic                     march_done,
  input  logic [BANKS-1:0]         bank_fail,

  input  logic                     readout_room,
  input  logic                     readout_empty,
  output logic                     sweep_issue,
  output logic [INDEX_BITS-2:0]    sweep_word
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    DRAIN,
    SETTLE,
    SWEEP,
    FINISH,
    MARCH
  } state_t;

  localparam logic [INDEX_BITS-2:0] LAST_WORD = (INDEX_BITS-1)'(SLICE_WORDS - 1);

  state_t state;
  logic   run_bist;

  // ---------------------------------------------------------------- sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
    end else begin
      case (state)
        CLEAR:   if (march_done)                              state <= IDLE;
        IDLE:    if (command_valid)                           state <= DRAIN;
        DRAIN:   if (front_idle)                              state <= SETTLE;
        SETTLE:  if (pipes_empty && run_bist)                 state <= MARCH;
                 else if (pipes_empty)                        state <= SWEEP;
        SWEEP:   if (readout_room && sweep_word == LAST_WORD) state <= FINISH;
        FINISH:  if (readout_empty)                           state <= IDLE;
        MARCH:   if (march_done)                              state <= IDLE;
        default:                                              state <= CLEAR;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && command_valid) begin
      run_bist <= command_bist;
    end
  end

  assign drain       = state == DRAIN;
  assign march_start = state == SETTLE && pipes_empty && run_bist;

  // ---------------------------------------------------------------- sweep
  assign sweep_issue = state == SWEEP && readout_room;

  always_ff @(posedge clk) begin
    if (state == SETTLE) begin
      sweep_word <= '0;
    end else if (sweep_issue) begin
      sweep_word <= sweep_word + 1'b1;
    end
  end

  // ---------------------------------------------------------------- done and fail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_done <= 1'b0;
    end else begin
      command_done <= ((state == CLEAR || state == MARCH) && march_done)
                   || (state == FINISH && readout_empty);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (state == IDLE && command_valid && command_bist) begin
      bist_fail <= '0;
    end else if (state == MARCH && march_done) begin
      bist_fail <= bank_fail;
    end
  end

endmodule
