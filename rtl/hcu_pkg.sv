// ============================================================================
// hcu_pkg.sv : Chindwin-HCU shared sizes and register map
// ============================================================================

package hcu_pkg;

  // ---------------------------------------------------------------- lanes
  localparam int LANES        = 16;
  localparam int BIN_BITS     = 12;
  localparam int INC_BITS     = 16;

  // ---------------------------------------------------------------- slices
  localparam int SLICES       = 4;
  localparam int GROUP_LANES  = 4;
  localparam int INDEX_BITS   = 10;
  localparam int BANKS        = 4;
  localparam int ROWS         = 128;
  localparam int ROW_BITS     = 7;
  localparam int WORD_BITS    = 64;
  localparam int COUNT_BITS   = 32;
  localparam int SUM_BITS     = 20;
  localparam int ITEM_BITS    = 18;
  localparam int SLICE_WORDS  = 512;
  localparam int BEATS        = 2048;

  // ---------------------------------------------------------------- credit loops
  // Update groups in a slice's input queue: a credit loop of six cycles plus one group.
  localparam int UPDATE_QUEUE_GROUPS = 7;
  // Readout words buffered in the spine for each slice.
  localparam int READOUT_QUEUE_WORDS = 4;

  // ---------------------------------------------------------------- scan
  localparam int SLICE_SCAN_CHAINS = 12;
  localparam int TOP_SCAN_CHAINS   = 12;
  localparam int SCAN_CHAINS       = TOP_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

  // ---------------------------------------------------------------- registers
  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_CONTROL    = 8'h01;
  localparam logic [7:0] REG_STATUS     = 8'h02;
  localparam logic [7:0] REG_BIST_FAIL  = 8'h03;
  localparam logic [7:0] REG_ACCEPTED   = 8'h08;
  localparam logic [7:0] REG_HITS       = 8'h09;
  localparam logic [7:0] REG_MISSES     = 8'h0A;
  localparam logic [7:0] REG_EVICTIONS  = 8'h0B;
  localparam logic [7:0] REG_STALLS     = 8'h0C;

  localparam logic [31:0] HCU_ID        = 32'h4843_5501;

  // CONTROL bits
  localparam int CTRL_FLUSH          = 0;
  localparam int CTRL_BIST_START     = 1;
  localparam int CTRL_CLEAR_COUNTERS = 2;

  // STATUS bits
  localparam int STAT_BUSY           = 0;
  localparam int STAT_FLUSH_DONE     = 1;
  localparam int STAT_BIST_DONE      = 2;
  localparam int STAT_BIST_FAIL      = 3;
  localparam int STAT_FLUSH_IGNORED  = 4;
  localparam int STAT_BIST_IGNORED   = 5;

  // ---------------------------------------------------------------- bin mapping
  // Slice of a pair index k = bin[11:1].
  function automatic logic [1:0] slice_of(input logic [10:0] pair);
    slice_of = pair[1:0] ^ pair[3:2] ^ pair[5:4] ^ pair[7:6] ^ pair[9:8] ^ {1'b0, pair[10]};
  endfunction

endpackage
