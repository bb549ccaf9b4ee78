// ============================================================================
// hcu_sram_bank.sv : SRAM bank with BIST collar and comparator
// ============================================================================

module hcu_sram_bank
  import hcu_pkg::*;
(
  input  logic                 clk,

  input  logic                 read_enable,
  input  logic [ROW_BITS-1:0]  read_row,
  output logic [WORD_BITS-1:0] read_word,
  input  logic                 write_enable,
  input  logic [ROW_BITS-1:0]  write_row,
  input  logic [WORD_BITS-1:0] write_word,
  input  logic [1:0]           write_halves,

  input  logic                 bist_select,
  input  logic                 bist_read,
  input  logic                 bist_write,
  input  logic [ROW_BITS-1:0]  bist_row,
  input  logic                 bist_data,
  input  logic                 compare_enable,
  input  logic                 compare_expect,
  input  logic                 fail_clear,
  output logic                 fail
);

  logic                 macro_ren;
  logic [ROW_BITS-1:0]  macro_raddr;
  logic [WORD_BITS-1:0] macro_rdata;
  logic                 macro_wen;
  logic [ROW_BITS-1:0]  macro_waddr;
  logic [WORD_BITS-1:0] macro_wdata;
  logic [WORD_BITS-1:0] macro_wmask;

  // ---------------------------------------------------------------- collar
  assign macro_ren   = bist_select ? bist_read                  : read_enable;
  assign macro_raddr = bist_select ? bist_row                   : read_row;
  assign macro_wen   = bist_select ? bist_write                 : write_enable;
  assign macro_waddr = bist_select ? bist_row                   : write_row;
  assign macro_wdata = bist_select ? {WORD_BITS{bist_data}}     : write_word;
  assign macro_wmask = bist_select ? {WORD_BITS{1'b1}}          : {{COUNT_BITS{write_halves[1]}},
                                                                   {COUNT_BITS{write_halves[0]}}};

  // ---------------------------------------------------------------- macro
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

  // ---------------------------------------------------------------- read data
  always_ff @(posedge clk) begin
    read_word <= macro_rdata;
  end

  // ---------------------------------------------------------------- comparator
  always_ff @(posedge clk) begin
    if (fail_clear) begin
      fail <= 1'b0;
    end else if (compare_enable && read_word != {WORD_BITS{compare_expect}}) begin
      fail <= 1'b1;
    end
  end

endmodule
