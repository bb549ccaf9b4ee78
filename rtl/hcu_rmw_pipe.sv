// ============================================================================
// hcu_rmw_pipe.sv : read-modify-write pipeline of one bank
// ============================================================================

module hcu_rmw_pipe
  import hcu_pkg::*;
(
  input  logic                 clk,

  input  logic                 op_valid,
  input  logic                 op_clear,
  input  logic [ROW_BITS-1:0]  op_row,
  input  logic                 op_half,
  input  logic [SUM_BITS-1:0]  op_delta,

  output logic                 read_enable,
  output logic [ROW_BITS-1:0]  read_row,
  input  logic [WORD_BITS-1:0] read_word,
  output logic                 write_enable,
  output logic [ROW_BITS-1:0]  write_row,
  output logic [WORD_BITS-1:0] write_word,
  output logic [1:0]           write_halves,

  output logic                 clear_valid,
  output logic [WORD_BITS-1:0] clear_word,
  output logic                 clear_busy,
  output logic                 busy
);

  logic                 valid_c0;
  logic                 clear_c0;
  logic [ROW_BITS-1:0]  row_c0;
  logic                 half_c0;
  logic [SUM_BITS-1:0]  delta_c0;

  logic                 valid_c1;
  logic                 clear_c1;
  logic [ROW_BITS-1:0]  row_c1;
  logic                 half_c1;
  logic [SUM_BITS-1:0]  delta_c1;
  logic                 match_c2;
  logic                 match_c3;
  logic                 match_c4;

  logic                 valid_c2;
  logic                 clear_c2;
  logic [ROW_BITS-1:0]  row_c2;
  logic                 half_c2;
  logic [SUM_BITS-1:0]  delta_low;
  logic [SUM_BITS-1:0]  delta_high;
  logic                 from_sram;
  logic                 from_c3;
  logic                 from_c4;
  logic                 from_c5;
  logic [WORD_BITS-1:0] old_word;
  logic [WORD_BITS-1:0] new_word;

  logic                 valid_c3;
  logic [ROW_BITS-1:0]  row_c3;
  logic [WORD_BITS-1:0] word_c3;
  logic [1:0]           halves_c3;

  logic                 valid_c4;
  logic [ROW_BITS-1:0]  row_c4;
  logic [WORD_BITS-1:0] word_c4;

  logic                 valid_c5;
  logic [WORD_BITS-1:0] word_c5;

  // ---------------------------------------------------------------- valid bits
  // No reset here. Reset holds every op source low, so the six stages empty
  // themselves while reset is held.
  always_ff @(posedge clk) begin
    valid_c0 <= op_valid;
    valid_c1 <= valid_c0;
    valid_c2 <= valid_c1;
    valid_c3 <= valid_c2;
    valid_c4 <= valid_c3;
    valid_c5 <= valid_c4;
  end

  // ---------------------------------------------------------------- c0 read address
  always_ff @(posedge clk) begin
    clear_c0 <= op_clear;
    row_c0   <= op_row;
    half_c0  <= op_half;
    delta_c0 <= op_delta;
  end

  assign read_enable = valid_c0;
  assign read_row    = row_c0;

  // ---------------------------------------------------------------- c1 forwarding select
  // The select is taken from the ops that will sit in c3, c4 and c5 while this
  // op is in c2, so the add stage sees only registered selects.
  always_ff @(posedge clk) begin
    clear_c1 <= clear_c0;
    row_c1   <= row_c0;
    half_c1  <= half_c0;
    delta_c1 <= delta_c0;
  end

  assign match_c2 = valid_c2 && row_c2 == row_c1;
  assign match_c3 = valid_c3 && row_c3 == row_c1;
  assign match_c4 = valid_c4 && row_c4 == row_c1;

  always_ff @(posedge clk) begin
    clear_c2   <= clear_c1;
    row_c2     <= row_c1;
    half_c2    <= half_c1;
    delta_low  <= half_c1 ? '0 : delta_c1;
    delta_high <= half_c1 ? delta_c1 : '0;
    from_c3    <= match_c2;
    from_c4    <= !match_c2 && match_c3;
    from_c5    <= !match_c2 && !match_c3 && match_c4;
    from_sram  <= !match_c2 && !match_c3 && !match_c4;
  end

  // ---------------------------------------------------------------- c2 add
  // Each half adds its own delta, zero for the half not addressed, so no half
  // select sits in the add path. A delta has 20 bits, so the upper 12 bits of
  // a count only take the carry.
  function automatic logic [COUNT_BITS-1:0] saturating_add(input logic [COUNT_BITS-1:0] count,
                                                           input logic [SUM_BITS-1:0]   delta);
    logic [SUM_BITS:0]            low;
    logic [COUNT_BITS-SUM_BITS-1:0] high;
    low  = {1'b0, count[SUM_BITS-1:0]} + {1'b0, delta};
    high = count[COUNT_BITS-1:SUM_BITS] + 1'b1;
    if (low[SUM_BITS] && &count[COUNT_BITS-1:SUM_BITS]) begin
      saturating_add = '1;
    end else if (low[SUM_BITS]) begin
      saturating_add = {high, low[SUM_BITS-1:0]};
    end else begin
      saturating_add = {count[COUNT_BITS-1:SUM_BITS], low[SUM_BITS-1:0]};
    end
  endfunction

  assign old_word = ({WORD_BITS{from_sram}} & read_word)
                  | ({WORD_BITS{from_c3}}   & word_c3)
                  | ({WORD_BITS{from_c4}}   & word_c4)
                  | ({WORD_BITS{from_c5}}   & word_c5);

  assign new_word = clear_c2 ? '0 : {saturating_add(old_word[WORD_BITS-1:COUNT_BITS], delta_high),
                                     saturating_add(old_word[COUNT_BITS-1:0], delta_low)};

  assign clear_valid = valid_c2 && clear_c2;
  assign clear_word  = old_word;

  // ---------------------------------------------------------------- c3 write
  always_ff @(posedge clk) begin
    row_c3    <= row_c2;
    word_c3   <= new_word;
    halves_c3 <= {clear_c2 || half_c2, clear_c2 || !half_c2};
  end

  assign write_enable = valid_c3;
  assign write_row    = row_c3;
  assign write_word   = word_c3;
  assign write_halves = halves_c3;

  // ---------------------------------------------------------------- c4 c5 history
  always_ff @(posedge clk) begin
    row_c4  <= row_c3;
    word_c4 <= word_c3;
    word_c5 <= word_c4;
  end

  // ---------------------------------------------------------------- status
  assign clear_busy = (valid_c0 && clear_c0) || (valid_c1 && clear_c1) || clear_valid;
  assign busy       = valid_c0 || valid_c1 || valid_c2 || valid_c3 || valid_c4 || valid_c5;

endmodule
