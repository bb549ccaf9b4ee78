// ============================================================================
// hcu_slice_input.sv : update port registers and input queue
// ============================================================================

module hcu_slice_input
  import hcu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic [GROUP_LANES-1:0]                   upd_valid,
  input  logic [GROUP_LANES*INDEX_BITS-1:0]        upd_index,
  input  logic [GROUP_LANES*INC_BITS-1:0]          upd_inc,
  output logic                                     upd_credit,

  output logic                                     head_valid,
  output logic [GROUP_LANES-1:0]                   head_leader,
  output logic [GROUP_LANES*(GROUP_LANES-1)/2-1:0] head_same,
  output logic [GROUP_LANES*INDEX_BITS-1:0]        head_index,
  output logic [GROUP_LANES*INC_BITS-1:0]          head_inc,
  input  logic                                     head_pop,

  output logic                                     input_empty
);

  // Lane pairs g < h of a group, in the order 01 02 03 12 13 23
  localparam int SAME_BITS = GROUP_LANES * (GROUP_LANES - 1) / 2;

  function automatic int same_bit(input int g, input int h);
    same_bit = g * (2 * GROUP_LANES - g - 1) / 2 + (h - g - 1);
  endfunction

  localparam int DEPTH     = UPDATE_QUEUE_GROUPS;
  localparam int WIDTH     = GROUP_LANES + SAME_BITS + GROUP_LANES * (INDEX_BITS + INC_BITS);

  // ------------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------------
  // Only the slot valid bits take the reset. The port and credit registers
  // follow their inputs, which are idle for the whole reset, so they are
  // clear from the second reset edge on.
  logic [GROUP_LANES-1:0]            port_valid_q;
  logic [GROUP_LANES*INDEX_BITS-1:0] port_index_q;
  logic [GROUP_LANES*INC_BITS-1:0]   port_inc_q;

  always_ff @(posedge clk) begin
    port_valid_q <= upd_valid;
    port_index_q <= upd_index;
    port_inc_q   <= upd_inc;
  end

  logic push;

  assign push = |port_valid_q;

  // ------------------------------------------------------------------------
  // Lanes naming one bin
  // ------------------------------------------------------------------------
  // The lane compare is done here, ahead of the queue, so the read side
  // only sums. The lowest lane of a bin leads its item.
  logic [SAME_BITS-1:0]   port_same;
  logic [GROUP_LANES-1:0] port_leader;

  always_comb begin
    port_same   = '0;
    port_leader = port_valid_q;
    for (int g = 0; g < GROUP_LANES; g++) begin
      for (int h = 0; h < GROUP_LANES; h++) begin
        if (h > g) begin
          port_same[same_bit(g, h)] = port_valid_q[g] & port_valid_q[h]
            & (port_index_q[g*INDEX_BITS +: INDEX_BITS] == port_index_q[h*INDEX_BITS +: INDEX_BITS]);
          port_leader[h] = port_leader[h] & ~port_same[same_bit(g, h)];
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Group queue
  // ------------------------------------------------------------------------
  // Slot 0 is the head. Groups move down one slot on a pop, and a new group
  // enters the lowest slot left empty, so the combine stage reads a
  // register and not a wide select.
  logic [DEPTH-1:0] slot_valid_q;
  logic [WIDTH-1:0] slot_data_q [DEPTH];
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] write_slot;

  assign kept       = head_pop ? (slot_valid_q >> 1) : slot_valid_q;
  assign write_slot = {DEPTH{push}} & ~kept & {kept[DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
    end else begin
      slot_valid_q <= kept | write_slot;
    end
  end

  logic [WIDTH-1:0] incoming;

  assign incoming = {port_leader, port_same, port_index_q, port_inc_q};

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH - 1; k++) begin
      if (write_slot[k]) begin
        slot_data_q[k] <= incoming;
      end else if (head_pop) begin
        slot_data_q[k] <= slot_data_q[k + 1];
      end
    end
    if (write_slot[DEPTH-1]) begin
      slot_data_q[DEPTH-1] <= incoming;
    end
  end

  assign head_valid = slot_valid_q[0];
  assign {head_leader, head_same, head_index, head_inc} = slot_data_q[0];

  // ------------------------------------------------------------------------
  // Credit return
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    upd_credit <= head_pop;
  end

  assign input_empty = ~push & ~head_valid;

endmodule
