// ============================================================================
// hcu_readout_queue.sv : readout words and credits of one slice
// ============================================================================

module hcu_readout_queue
  import hcu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [BANKS-1:0]           clear_valid,
  input  logic [BANKS*WORD_BITS-1:0] clear_word,

  input  logic                       issue,
  output logic                       room,
  input  logic                       credit_return,
  output logic                       empty,

  output logic                       rdo_valid,
  output logic [WORD_BITS-1:0]       rdo_data
);

  localparam int CREDIT_BITS = $clog2(READOUT_QUEUE_WORDS + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic                   capture_valid;
  logic [WORD_BITS-1:0]   capture_word;
  logic [WORD_BITS-1:0]   bank_word;

  // ---------------------------------------------------------------- credits
  // A credit is spent when the read-clear is issued, so every word that
  // reaches the capture register is sent at once and nothing is buffered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(READOUT_QUEUE_WORDS);
    end else begin
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(credit_return);
    end
  end

  assign room = credits != '0;

  // ---------------------------------------------------------------- capture
  always_comb begin
    bank_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_word = bank_word | ({WORD_BITS{clear_valid[b]}} & clear_word[b*WORD_BITS +: WORD_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    capture_valid <= |clear_valid;
    if (|clear_valid) begin
      capture_word <= bank_word;
    end
  end

  assign empty = !capture_valid;

  // ---------------------------------------------------------------- port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdo_valid <= 1'b0;
    end else begin
      rdo_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      rdo_data <= capture_word;
    end
  end

endmodule
