// ============================================================================
// hcu_crossbar.sv : beat slots and 16-to-4 update crossbar
// ============================================================================

module hcu_crossbar
  import hcu_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           test_enable,

  // beat from the intake
  input  logic [LANES-1:0]                               beat_valid,
  input  logic [LANES-1:0][1:0]                          beat_slice,
  input  logic [LANES-1:0][INDEX_BITS-1:0]               beat_index,
  input  logic [LANES-1:0][INC_BITS-1:0]                 beat_inc,
  input  logic [LANES-1:0][3:0]                          beat_rank,
  input  logic [SLICES-1:0][4:0]                         beat_count,
  output logic                                           beat_move,
  output logic                                           slot_free_next,

  // control
  input  logic [SLICES-1:0]                              slice_blocked,
  output logic                                           crossbar_empty,

  // update links, one a slice
  output logic [SLICES-1:0][GROUP_LANES-1:0]             upd_valid,
  output logic [SLICES-1:0][GROUP_LANES*INDEX_BITS-1:0]  upd_index,
  output logic [SLICES-1:0][GROUP_LANES*INC_BITS-1:0]    upd_inc,
  input  logic [SLICES-1:0]                              upd_credit
);

  localparam int CREDIT_BITS = (UPDATE_QUEUE_GROUPS < 8) ? 3 : 4;

  // ---------------------------------------------------------------- credits
  logic [SLICES-1:0][CREDIT_BITS-1:0] credit_count;
  logic [SLICES-1:0]                  credit_return;
  logic [SLICES-1:0]                  slice_open;
  logic [SLICES-1:0]                  group_sent;

  // A credit returned in this cycle may be spent in this cycle, which keeps
  // the credit loop at six cycles.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_open[s] = ((credit_count[s] != '0) || credit_return[s]) && !slice_blocked[s];
    end
  end

  always_ff @(posedge clk) begin
    credit_return <= upd_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        credit_count[s] <= CREDIT_BITS'(UPDATE_QUEUE_GROUPS);
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        credit_count[s] <= credit_count[s] - CREDIT_BITS'(group_sent[s]) + CREDIT_BITS'(credit_return[s]);
      end
    end
  end

  // ---------------------------------------------------------------- beat slots
  // Each slot keeps a beat with its mask of lanes not yet sent, the rank of
  // every pending lane among the pending lanes of its slice, and the number of
  // pending lanes of each slice.
  logic [1:0][LANES-1:0]                  slot_pending;
  logic [1:0][LANES-1:0][3:0]             slot_rank;
  logic [1:0][SLICES-1:0][4:0]            slot_remain;
  logic [1:0][LANES-1:0][1:0]             slot_slice;
  logic [1:0][LANES-1:0][INDEX_BITS-1:0]  slot_index;
  logic [1:0][LANES-1:0][INC_BITS-1:0]    slot_inc;
  logic                                   slot_older;
  logic [1:0]                             slot_free;
  logic                                   load_slot;
  logic [1:0]                             slot_load;
  logic [1:0]                             slot_clk;

  assign slot_free[0] = slot_pending[0] == '0;
  assign slot_free[1] = slot_pending[1] == '0;
  assign beat_move    = (beat_valid != '0) && (slot_free != 2'b00);
  assign load_slot    = !slot_free[0];
  assign slot_load[0] = beat_move && !load_slot;
  assign slot_load[1] = beat_move && load_slot;

  // ---------------------------------------------------------------- selection
  // The older slot gives each slice up to four lanes, those of rank 0 to 3.
  // The younger slot fills the rest of the group, its ranks shifted by the
  // number of lanes taken from the older slot.
  logic [SLICES-1:0][2:0]      older_take;
  logic [1:0][SLICES-1:0][2:0] slot_base;
  logic [1:0][SLICES-1:0][4:0] remain_next;
  logic [1:0][LANES-1:0]       lane_take;
  logic [1:0][LANES-1:0][1:0]  lane_position;
  logic [1:0]                  slot_empty_next;

  for (genvar k = 0; k < SLICES; k++) begin : g_older
    logic [4:0] older_remain;

    assign older_remain  = slot_older ? slot_remain[1][k] : slot_remain[0][k];
    assign older_take[k] = (older_remain >= 5'd4) ? 3'd4 : {1'b0, older_remain[1:0]};
    assign group_sent[k] = slice_open[k] && ((slot_remain[0][k] != '0) || (slot_remain[1][k] != '0));
  end

  for (genvar b = 0; b < 2; b++) begin : g_slot
    logic                  is_older;
    logic [LANES-1:0]      pending_next;
    logic [LANES-1:0][3:0] rank_next;

    assign is_older = slot_older == 1'(b);

    for (genvar k = 0; k < SLICES; k++) begin : g_remain
      logic [4:0] room;

      assign slot_base[b][k]   = is_older ? 3'd0 : older_take[k];
      assign room              = 5'd4 - {2'b00, slot_base[b][k]};
      assign remain_next[b][k] = !slice_open[k]             ? slot_remain[b][k]
                               : (slot_remain[b][k] > room) ? slot_remain[b][k] - room
                               :                              5'd0;
    end

    for (genvar i = 0; i < LANES; i++) begin : g_lane
      logic [2:0] base;
      logic [4:0] sum;
      logic       open;

      assign base = slot_base[b][slot_slice[b][i]];
      assign open = slice_open[slot_slice[b][i]];
      assign sum  = {1'b0, slot_rank[b][i]} + {2'b00, base};

      assign lane_take[b][i]     = slot_pending[b][i] && open && (sum < 5'd4);
      assign lane_position[b][i] = sum[1:0];
      assign pending_next[i]     = slot_pending[b][i] && !lane_take[b][i];
      assign rank_next[i]        = open ? 4'(sum - 5'd4) : slot_rank[b][i];
    end

    assign slot_empty_next[b] = (remain_next[b] == '0) && !slot_load[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_pending[b] <= '0;
        slot_remain[b]  <= '0;
      end else if (slot_load[b]) begin
        slot_pending[b] <= beat_valid;
        slot_remain[b]  <= beat_count;
      end else begin
        slot_pending[b] <= pending_next;
        slot_remain[b]  <= remain_next[b];
      end
    end

    always_ff @(posedge clk) begin
      slot_rank[b] <= slot_load[b] ? beat_rank : rank_next;
    end

    hcu_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[b]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk[b])
    );

    // A slot is reloaded only once its mask is empty. The group mux reads the
    // data of lanes taken in the cycle before, so the data is still in place.
    always_ff @(posedge slot_clk[b]) begin
      slot_slice[b] <= beat_slice;
      slot_index[b] <= beat_index;
      slot_inc[b]   <= beat_inc;
    end
  end

  // A slot is free in the next cycle when every lane is sent and no beat loads
  assign slot_free_next = slot_empty_next != 2'b00;

  // Age order of the two slots
  always_ff @(posedge clk) begin
    if (beat_move) begin
      slot_older <= !load_slot && !slot_free[1];
    end
  end

  // ---------------------------------------------------------------- select register
  logic [1:0][LANES-1:0]      taken_q;
  logic [1:0][LANES-1:0][1:0] position_q;

  always_ff @(posedge clk) begin
    taken_q    <= lane_take;
    position_q <= lane_position;
  end

  assign crossbar_empty = (taken_q == '0) && (slot_free == 2'b11);

  // ---------------------------------------------------------------- group mux
  localparam int SOURCES = 2 * LANES;

  logic [INDEX_BITS-1:0] source_index [SOURCES];
  logic [INC_BITS-1:0]   source_inc   [SOURCES];

  for (genvar b = 0; b < 2; b++) begin : g_source_slot
    for (genvar i = 0; i < LANES; i++) begin : g_source
      assign source_index[LANES*b+i] = slot_index[b][i];
      assign source_inc[LANES*b+i]   = slot_inc[b][i];
    end
  end

  logic [SLICES-1:0][GROUP_LANES-1:0]                 group_valid;
  logic [SLICES-1:0][GROUP_LANES-1:0][INDEX_BITS-1:0] group_index;
  logic [SLICES-1:0][GROUP_LANES-1:0][INC_BITS-1:0]   group_inc;

  for (genvar k = 0; k < SLICES; k++) begin : g_group_slice
    for (genvar g = 0; g < GROUP_LANES; g++) begin : g_group
      logic [SOURCES-1:0]    pick;
      logic [INDEX_BITS-1:0] index_or;
      logic [INC_BITS-1:0]   inc_or;

      for (genvar b = 0; b < 2; b++) begin : g_pick_slot
        for (genvar i = 0; i < LANES; i++) begin : g_pick
          assign pick[LANES*b+i] = taken_q[b][i] && (slot_slice[b][i] == 2'(k)) && (position_q[b][i] == 2'(g));
        end
      end

      always_comb begin
        index_or = '0;
        inc_or   = '0;
        for (int c = 0; c < SOURCES; c++) begin
          index_or = index_or | ({INDEX_BITS{pick[c]}} & source_index[c]);
          inc_or   = inc_or | ({INC_BITS{pick[c]}} & source_inc[c]);
        end
      end

      assign group_valid[k][g] = pick != '0;
      assign group_index[k][g] = index_or;
      assign group_inc[k][g]   = inc_or;
    end
  end

  // ---------------------------------------------------------------- spine pin registers
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      upd_valid[s] <= group_valid[s];
      upd_index[s] <= group_index[s];
      upd_inc[s]   <= group_inc[s];
    end
  end

endmodule
