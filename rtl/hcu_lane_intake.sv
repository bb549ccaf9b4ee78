// ============================================================================
// hcu_lane_intake.sv : lane port register, slice hash and ranks
// ============================================================================

module hcu_lane_intake
  import hcu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,

  // lane link
  input  logic [LANES-1:0]                   lane_valid,
  input  logic [LANES*BIN_BITS-1:0]          lane_bin,
  input  logic [LANES*INC_BITS-1:0]          lane_inc,
  output logic                               lane_ready_q,
  input  logic                               lane_open,

  // beat towards the slots
  output logic [LANES-1:0]                   beat_valid,
  output logic [LANES-1:0][1:0]              beat_slice,
  output logic [LANES-1:0][INDEX_BITS-1:0]   beat_index,
  output logic [LANES-1:0][INC_BITS-1:0]     beat_inc,
  output logic [LANES-1:0][3:0]              beat_rank,
  output logic [SLICES-1:0][4:0]             beat_count,
  input  logic                               beat_move,
  input  logic                               slot_free_next,

  // status and events
  output logic                               intake_empty,
  output logic [4:0]                         accept_count,
  output logic                               stall_q
);

  // Ones in a 16-bit word, as a balanced tree
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] pair;
    logic [3:0][2:0] quad;
    logic [1:0][3:0] half;
    for (int k = 0; k < 8; k++) begin
      pair[k] = {1'b0, bits[2*k]} + {1'b0, bits[2*k+1]};
    end
    for (int k = 0; k < 4; k++) begin
      quad[k] = {1'b0, pair[2*k]} + {1'b0, pair[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      half[k] = {1'b0, quad[2*k]} + {1'b0, quad[2*k+1]};
    end
    count_ones = {1'b0, half[0]} + {1'b0, half[1]};
  endfunction

  // ---------------------------------------------------------------- port register
  // The slice hash, three XOR levels, sits in front of the port register. The
  // lane input budget leaves room for it, and the rank count behind the
  // register then fits the cycle.
  logic [LANES-1:0][1:0]            lane_slice;
  logic [LANES-1:0][INDEX_BITS-1:0] lane_index;
  logic                             port_fresh;
  logic                             port_clk;
  logic                             port_busy;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_slice[i] = slice_of(lane_bin[BIN_BITS*i+1 +: 11]);
      lane_index[i] = {lane_bin[BIN_BITS*i+3 +: 9], lane_bin[BIN_BITS*i]};
    end
  end

  assign port_busy = |beat_valid;

  // lane_ready high promises that the port register is empty or moves into a
  // slot at the end of the cycle, so a new beat never overwrites a held one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else if (lane_ready_q) begin
      beat_valid <= lane_valid;
    end else if (beat_move) begin
      beat_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    port_fresh <= lane_ready_q;
  end

  hcu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (lane_ready_q),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    for (int i = 0; i < LANES; i++) begin
      beat_slice[i] <= lane_slice[i];
      beat_index[i] <= lane_index[i];
      beat_inc[i]   <= lane_inc[INC_BITS*i +: INC_BITS];
    end
  end

  // ---------------------------------------------------------------- ranks
  // The rank of a lane is the number of valid lanes of its slice below it.
  // Ranks are fixed here, so the crossbar selects with a short compare.
  for (genvar i = 0; i < LANES; i++) begin : g_rank
    logic [LANES-1:0] rank_match;

    for (genvar j = 0; j < LANES; j++) begin : g_match
      if (j < i) begin : g_below
        assign rank_match[j] = beat_valid[j] && (beat_slice[j] == beat_slice[i]);
      end else begin : g_above
        assign rank_match[j] = 1'b0;
      end
    end

    assign beat_rank[i] = 4'(count_ones(rank_match));
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_count
    logic [LANES-1:0] slice_match;

    for (genvar j = 0; j < LANES; j++) begin : g_match
      assign slice_match[j] = beat_valid[j] && (beat_slice[j] == 2'(s));
    end

    assign beat_count[s] = count_ones(slice_match);
  end

  // ---------------------------------------------------------------- lane ready
  // Assume a beat arrives in every cycle with lane_ready high. The port
  // register then needs a free slot in the next cycle.
  logic port_full_next;

  assign port_full_next = lane_ready_q || (port_busy && !beat_move);

  always_ff @(posedge clk) begin
    lane_ready_q <= lane_open && (!port_full_next || slot_free_next);
  end

  // ---------------------------------------------------------------- events
  assign accept_count = port_fresh ? count_ones(beat_valid) : 5'd0;

  always_ff @(posedge clk) begin
    stall_q <= (lane_valid != '0) && !lane_ready_q;
  end

  assign intake_empty = !lane_ready_q && !port_busy;

endmodule
