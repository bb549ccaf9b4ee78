// ============================================================================
// hcu_slice_front.sv : slice input queue, combine and coalescing cache
// ============================================================================

module hcu_slice_front
  import hcu_pkg::*;
#(
  parameter int CACHE_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  upd_valid,
  input  logic [39:0] upd_index,
  input  logic [63:0] upd_inc,
  output logic        upd_credit,
  input  logic        drain,
  output logic        front_idle,
  output logic [1:0]  evict_valid,
  output logic [19:0] evict_index,
  output logic [39:0] evict_delta,
  output logic [2:0]  evt_hit,
  output logic [2:0]  evt_miss,
  output logic [1:0]  evt_evict
);

  logic                                     head_valid;
  logic [GROUP_LANES-1:0]                   head_leader;
  logic [GROUP_LANES*(GROUP_LANES-1)/2-1:0] head_same;
  logic [GROUP_LANES*INDEX_BITS-1:0]        head_index;
  logic [GROUP_LANES*INC_BITS-1:0]          head_inc;
  logic                                     head_pop;
  logic                                     input_empty;

  logic                                     group_valid;
  logic [GROUP_LANES-1:0]                   item_valid;
  logic [GROUP_LANES*INDEX_BITS-1:0]        item_index;
  logic [GROUP_LANES*ITEM_BITS-1:0]         item_value;
  logic                                     group_merge;
  logic                                     cache_empty;

  // ------------------------------------------------------------------------
  // Port registers and input queue
  // ------------------------------------------------------------------------
  hcu_slice_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .upd_valid       (upd_valid),
    .upd_index       (upd_index),
    .upd_inc         (upd_inc),
    .upd_credit      (upd_credit),
    .head_valid      (head_valid),
    .head_leader     (head_leader),
    .head_same       (head_same),
    .head_index      (head_index),
    .head_inc        (head_inc),
    .head_pop        (head_pop),
    .input_empty     (input_empty)
  );

  // ------------------------------------------------------------------------
  // Combine
  // ------------------------------------------------------------------------
  hcu_slice_combine u_combine (
    .clk             (clk),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_leader     (head_leader),
    .head_same       (head_same),
    .head_index      (head_index),
    .head_inc        (head_inc),
    .head_pop        (head_pop),
    .group_valid     (group_valid),
    .item_valid      (item_valid),
    .item_index      (item_index),
    .item_value      (item_value),
    .group_merge     (group_merge)
  );

  // ------------------------------------------------------------------------
  // Coalescing cache
  // ------------------------------------------------------------------------
  hcu_slice_cache #(
    .CACHE_ENTRIES (CACHE_ENTRIES)
  ) u_cache (
    .clk           (clk),
    .rst_n         (rst_n),
    .drain         (drain),
    .group_valid   (group_valid),
    .item_valid    (item_valid),
    .item_index    (item_index),
    .item_value    (item_value),
    .group_merge   (group_merge),
    .cache_empty   (cache_empty),
    .evict_valid   (evict_valid),
    .evict_index   (evict_index),
    .evict_delta   (evict_delta),
    .evt_hit       (evt_hit),
    .evt_miss      (evt_miss),
    .evt_evict     (evt_evict)
  );

  // Nothing accepted is left inside once the evictions have been presented
  assign front_idle = input_empty & ~group_valid & cache_empty;

endmodule
