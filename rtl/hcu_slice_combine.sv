// ============================================================================
// hcu_slice_combine.sv : same-bin lane summing and combine register
// ============================================================================

module hcu_slice_combine
  import hcu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic                                     head_valid,
  input  logic [GROUP_LANES-1:0]                   head_leader,
  input  logic [GROUP_LANES*(GROUP_LANES-1)/2-1:0] head_same,
  input  logic [GROUP_LANES*INDEX_BITS-1:0]        head_index,
  input  logic [GROUP_LANES*INC_BITS-1:0]          head_inc,
  output logic                                     head_pop,

  output logic                                     group_valid,
  output logic [GROUP_LANES-1:0]                   item_valid,
  output logic [GROUP_LANES*INDEX_BITS-1:0]        item_index,
  output logic [GROUP_LANES*ITEM_BITS-1:0]         item_value,
  input  logic                                     group_merge
);

  // Lane pairs g < h of a group, in the order 01 02 03 12 13 23
  function automatic int same_bit(input int g, input int h);
    same_bit = g * (2 * GROUP_LANES - g - 1) / 2 + (h - g - 1);
  endfunction

  // Three-to-two compressor, carry above save
  function automatic logic [2*ITEM_BITS-1:0] compress(input logic [ITEM_BITS-1:0] a,
                                                      input logic [ITEM_BITS-1:0] b,
                                                      input logic [ITEM_BITS-1:0] c);
    compress = {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  // ------------------------------------------------------------------------
  // Item sums
  // ------------------------------------------------------------------------
  // Each lane sums itself and every higher lane of its bin, and only the
  // sum of the leading lane is used. The terms are reduced in carry-save
  // form, leaving one carry-propagate add per lane.
  logic [ITEM_BITS-1:0]             term  [GROUP_LANES][GROUP_LANES];
  logic [ITEM_BITS-1:0]             save  [GROUP_LANES];
  logic [ITEM_BITS-1:0]             carry [GROUP_LANES];
  logic [GROUP_LANES*ITEM_BITS-1:0] next_value;

  always_comb begin
    for (int g = 0; g < GROUP_LANES; g++) begin
      for (int h = 0; h < GROUP_LANES; h++) begin
        if (h == g) begin
          term[g][h] = ITEM_BITS'(head_inc[h*INC_BITS +: INC_BITS]);
        end else if (h > g && head_same[same_bit(g, h)]) begin
          term[g][h] = ITEM_BITS'(head_inc[h*INC_BITS +: INC_BITS]);
        end else begin
          term[g][h] = '0;
        end
      end

      save[g]  = term[g][g];
      carry[g] = '0;
      for (int h = 0; h < GROUP_LANES; h++) begin
        if (h > g) begin
          {carry[g], save[g]} = compress(save[g], carry[g] << 1, term[g][h]);
        end
      end

      next_value[g*ITEM_BITS +: ITEM_BITS] = save[g] + (carry[g] << 1);
    end
  end

  // ------------------------------------------------------------------------
  // Combine register
  // ------------------------------------------------------------------------
  assign head_pop = head_valid & (~group_valid | group_merge);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (head_pop) begin
      group_valid <= 1'b1;
    end else if (group_merge) begin
      group_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      item_valid <= head_leader;
      item_index <= head_index;
      item_value <= next_value;
    end
  end

endmodule
