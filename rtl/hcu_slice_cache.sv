// ============================================================================
// hcu_slice_cache.sv : coalescing cache with merge loop and eviction
// ============================================================================

module hcu_slice_cache
  import hcu_pkg::*;
#(
  parameter int CACHE_ENTRIES = 16
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               drain,

  input  logic                               group_valid,
  input  logic [GROUP_LANES-1:0]             item_valid,
  input  logic [GROUP_LANES*INDEX_BITS-1:0]  item_index,
  input  logic [GROUP_LANES*ITEM_BITS-1:0]   item_value,
  output logic                               group_merge,

  output logic                               cache_empty,
  output logic [1:0]                         evict_valid,
  output logic [2*INDEX_BITS-1:0]            evict_index,
  output logic [2*SUM_BITS-1:0]              evict_delta,
  output logic [2:0]                         evt_hit,
  output logic [2:0]                         evt_miss,
  output logic [1:0]                         evt_evict
);

  localparam int ENTRIES    = CACHE_ENTRIES;
  localparam int FREE_BITS  = $clog2(ENTRIES + 1);
  localparam int PAIRS      = ENTRIES * (ENTRIES - 1) / 2;

  // Victims are chosen while the free and leaving entries, less every item
  // of a group merging now, are fewer than RESERVE. A waiting group sees at
  // most GROUP_LANES - 1 free entries and two leaving, and the choice must
  // go on then, so RESERVE is GROUP_LANES + 2 for any number of entries.
  localparam int RESERVE    = GROUP_LANES + 2;

  // Age matrix bit of the entry pair e < f: 1 when e was updated before f.
  function automatic int pair(input int e, input int f);
    pair = e * ENTRIES - (e * (e + 1)) / 2 + (f - e - 1);
  endfunction

  // ------------------------------------------------------------------------
  // Entry state
  // ------------------------------------------------------------------------
  logic [ENTRIES-1:0]    entry_valid_q;
  logic [INDEX_BITS-1:0] entry_tag_q   [ENTRIES];
  logic [SUM_BITS-1:0]   entry_sum_q   [ENTRIES];
  logic [SUM_BITS-1:1]   entry_carry_q [ENTRIES];
  logic [PAIRS-1:0]      older_q;
  logic [ENTRIES-1:0]    leave_first_q;
  logic [ENTRIES-1:0]    leave_second_q;
  logic [ENTRIES-1:0]    leaving_q;
  logic [1:0]            leave_valid_q;
  logic [FREE_BITS-1:0]  free_count_q;
  logic                  merge_ready_q;

  logic [ENTRIES-1:0]    retired;
  logic [ENTRIES-1:0]    live;
  logic [1:0]            leave_count;

  // The partial sum is held in carry-save form, entry_sum_q + entry_carry_q.
  // Retirement reads the top two bits of both halves: a retired sum is at
  // least 2^19, and a live sum is below 3 * 2^18, so one more item keeps it
  // below 2^20.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      retired[e] = entry_sum_q[e][SUM_BITS-1] | entry_carry_q[e][SUM_BITS-1]
                 | (entry_sum_q[e][SUM_BITS-2] & entry_carry_q[e][SUM_BITS-2]);
    end
  end

  assign live        = entry_valid_q & ~retired & ~leaving_q;
  assign leave_count = {1'b0, leave_valid_q[0]} + {1'b0, leave_valid_q[1]};

  // ------------------------------------------------------------------------
  // Merge gate
  // ------------------------------------------------------------------------
  logic [GROUP_LANES-1:0] item_on;

  assign group_merge = group_valid & merge_ready_q;
  assign item_on     = item_valid & {GROUP_LANES{group_merge}};

  // ------------------------------------------------------------------------
  // Tag compare
  // ------------------------------------------------------------------------
  // The operand of the carry-save step is selected on the tag alone, and
  // the entry state and merge gate only qualify the write, which keeps them
  // off the add path. An entry tag names at most one valid item.
  logic [ENTRIES-1:0]     tag_equal [GROUP_LANES];
  logic [ENTRIES-1:0]     match     [GROUP_LANES];
  logic [GROUP_LANES-1:0] item_hit;
  logic [GROUP_LANES-1:0] item_miss;

  always_comb begin
    for (int i = 0; i < GROUP_LANES; i++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        tag_equal[i][e] = item_valid[i] & (entry_tag_q[e] == item_index[i*INDEX_BITS +: INDEX_BITS]);
      end
      match[i]     = tag_equal[i] & live & {ENTRIES{group_merge}};
      item_hit[i]  = |match[i];
      item_miss[i] = item_on[i] & ~item_hit[i];
    end
  end

  // ------------------------------------------------------------------------
  // Free entry slots
  // ------------------------------------------------------------------------
  // Item i takes slot i on a miss. The two lowest and the two highest free
  // entries are distinct whenever a group may merge.
  logic [ENTRIES-1:0] free_entries;
  logic [ENTRIES-1:0] slot [GROUP_LANES];

  // Free entries below each position, saturated at two, by a log-depth
  // prefix so the slot choice stays short for 32 entries.
  function automatic logic [2*ENTRIES-1:0] two_lowest(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] one;
    logic [ENTRIES-1:0] two;
    logic [ENTRIES-1:0] below_one;
    logic [ENTRIES-1:0] below_two;
    one = bits;
    two = '0;
    for (int d = 1; d < ENTRIES; d = d * 2) begin
      two = two | (two << d) | (one & (one << d));
      one = one | (one << d);
    end
    below_one = one << 1;
    below_two = two << 1;
    two_lowest = {bits & below_one & ~below_two, bits & ~below_one};
  endfunction

  function automatic logic [ENTRIES-1:0] reversed(input logic [ENTRIES-1:0] bits);
    for (int e = 0; e < ENTRIES; e++) begin
      reversed[e] = bits[ENTRIES-1-e];
    end
  endfunction

  logic [2*ENTRIES-1:0] low_pair;
  logic [2*ENTRIES-1:0] high_pair;

  assign free_entries = ~entry_valid_q;
  assign low_pair     = two_lowest(free_entries);
  assign high_pair    = two_lowest(reversed(free_entries));
  assign slot[0]      = low_pair[ENTRIES-1:0];
  assign slot[1]      = reversed(high_pair[ENTRIES-1:0]);
  assign slot[2]      = low_pair[2*ENTRIES-1:ENTRIES];
  assign slot[3]      = reversed(high_pair[2*ENTRIES-1:ENTRIES]);

  // ------------------------------------------------------------------------
  // Per-entry select
  // ------------------------------------------------------------------------
  // Every valid item is written into its free slot, and only the valid bit
  // waits for the miss. The tag compare across all entries thus drives a
  // single flop per entry, not the whole entry.
  logic [ENTRIES-1:0]    entry_hit;
  logic [ENTRIES-1:0]    alloc;
  logic [ENTRIES-1:0]    slot_write;
  logic [ITEM_BITS-1:0]  add_value   [ENTRIES];
  logic [ITEM_BITS-1:0]  alloc_value [ENTRIES];
  logic [INDEX_BITS-1:0] alloc_tag   [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_hit[e]   = 1'b0;
      alloc[e]       = 1'b0;
      slot_write[e]  = 1'b0;
      add_value[e]   = '0;
      alloc_value[e] = '0;
      alloc_tag[e]   = '0;
      for (int i = 0; i < GROUP_LANES; i++) begin
        entry_hit[e]   = entry_hit[e] | match[i][e];
        alloc[e]       = alloc[e] | (item_miss[i] & slot[i][e]);
        slot_write[e]  = slot_write[e] | (item_on[i] & slot[i][e]);
        add_value[e]   = add_value[e] | ({ITEM_BITS{tag_equal[i][e]}} & item_value[i*ITEM_BITS +: ITEM_BITS]);
        alloc_value[e] = alloc_value[e] | ({ITEM_BITS{slot[i][e]}} & item_value[i*ITEM_BITS +: ITEM_BITS]);
        alloc_tag[e]   = alloc_tag[e] | ({INDEX_BITS{slot[i][e]}} & item_index[i*INDEX_BITS +: INDEX_BITS]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Merge write-back
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q <= (entry_valid_q & ~leaving_q) | alloc;
    end
  end

  // A hit is one carry-save step, so no carry ripples inside the loop.
  logic [SUM_BITS-1:0] addend     [ENTRIES];
  logic [SUM_BITS-1:0] carry_in   [ENTRIES];
  logic [SUM_BITS-1:0] step_sum   [ENTRIES];
  logic [SUM_BITS-1:0] step_carry [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      addend[e]     = SUM_BITS'(add_value[e]);
      carry_in[e]   = {entry_carry_q[e], 1'b0};
      step_sum[e]   = entry_sum_q[e] ^ carry_in[e] ^ addend[e];
      step_carry[e] = (entry_sum_q[e] & carry_in[e]) | (entry_sum_q[e] & addend[e]) | (carry_in[e] & addend[e]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (slot_write[e]) begin
        entry_tag_q[e]   <= alloc_tag[e];
        entry_sum_q[e]   <= SUM_BITS'(alloc_value[e]);
        entry_carry_q[e] <= '0;
      end else if (entry_hit[e]) begin
        entry_sum_q[e]   <= step_sum[e];
        entry_carry_q[e] <= step_carry[e][SUM_BITS-2:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Age matrix
  // ------------------------------------------------------------------------
  // Entries updated in one cycle all become youngest, the lower index older.
  // A written slot that stays free is aged too, which is harmless.
  logic [ENTRIES-1:0] updated;

  assign updated = slot_write | entry_hit;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int f = 0; f < ENTRIES; f++) begin
        if (f > e && updated[f]) begin
          older_q[pair(e, f)] <= 1'b1;
        end else if (f > e && updated[e]) begin
          older_q[pair(e, f)] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Event counts
  // ------------------------------------------------------------------------
  logic [2:0] miss_count;
  logic [2:0] hit_count;

  always_comb begin
    miss_count = '0;
    hit_count  = '0;
    for (int i = 0; i < GROUP_LANES; i++) begin
      miss_count = miss_count + {2'b0, item_miss[i]};
      hit_count  = hit_count + {2'b0, item_on[i] & item_hit[i]};
    end
  end

  // ------------------------------------------------------------------------
  // Free count
  // ------------------------------------------------------------------------
  // The count and the merge gate for every number of misses are formed
  // early, and the late miss count only selects one of them.
  logic [FREE_BITS-1:0] free_base;
  logic [FREE_BITS-1:0] free_after  [GROUP_LANES+1];
  logic [GROUP_LANES:0] ready_after;

  assign free_base = free_count_q + FREE_BITS'(leave_count);

  always_comb begin
    for (int k = 0; k <= GROUP_LANES; k++) begin
      free_after[k]  = free_base - FREE_BITS'(k);
      ready_after[k] = free_after[k] >= FREE_BITS'(GROUP_LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count_q <= FREE_BITS'(ENTRIES);
    end else begin
      free_count_q <= free_after[miss_count];
    end
  end

  always_ff @(posedge clk) begin
    merge_ready_q <= ready_after[miss_count];
  end

  // ------------------------------------------------------------------------
  // Victim choice
  // ------------------------------------------------------------------------
  // Victims are chosen from registered state a cycle before they leave.
  // Retired entries go first, then the least recently updated. The first
  // victim is the first of the per-bank leaders and the second victim the
  // leader that exactly one other leader precedes.
  // Bit 0 when any bit is set, bit 1 when two are, by a balanced tree
  function automatic logic [1:0] one_or_two(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] one;
    logic [ENTRIES-1:0] two;
    one = bits;
    two = '0;
    for (int d = 1; d < ENTRIES; d = d * 2) begin
      for (int k = 0; k < ENTRIES - d; k = k + 2 * d) begin
        two[k] = two[k] | two[k+d] | (one[k] & one[k+d]);
        one[k] = one[k] | one[k+d];
      end
    end
    one_or_two = {two[0], one[0]};
  endfunction

  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] precedes [ENTRIES];
  logic [ENTRIES-1:0] bank_leader;
  logic [ENTRIES-1:0] first;
  logic [ENTRIES-1:0] second;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int f = 0; f < ENTRIES; f++) begin
        if (f == e) begin
          precedes[e][f] = 1'b1;
        end else if (retired[e] != retired[f]) begin
          precedes[e][f] = retired[e];
        end else if (e < f) begin
          precedes[e][f] = older_q[pair(e, f)];
        end else begin
          precedes[e][f] = ~older_q[pair(f, e)];
        end
      end
    end
  end

  assign candidate = entry_valid_q & ~leaving_q;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      bank_leader[e] = candidate[e];
      for (int f = 0; f < ENTRIES; f++) begin
        if (f != e) begin
          bank_leader[e] = bank_leader[e]
                         & (~candidate[f] | precedes[e][f] | (entry_tag_q[e][2:1] != entry_tag_q[f][2:1]));
        end
      end
    end

    for (int e = 0; e < ENTRIES; e++) begin
      logic [ENTRIES-1:0] ahead;
      logic [1:0]         ahead_count;
      for (int f = 0; f < ENTRIES; f++) begin
        ahead[f] = (f != e) & bank_leader[f] & precedes[f][e];
      end
      ahead_count = one_or_two(ahead);
      first[e]    = bank_leader[e] & ~ahead_count[0];
      second[e]   = bank_leader[e] & ahead_count[0] & ~ahead_count[1];
    end
  end

  // ------------------------------------------------------------------------
  // Eviction demand
  // ------------------------------------------------------------------------
  // Entries leaving now are free next cycle, and every item of a group
  // merging now is counted as a miss.
  logic [2:0]           merge_items;
  logic [FREE_BITS+1:0] supply;
  logic [FREE_BITS+1:0] demand;
  logic                 want;

  always_comb begin
    merge_items = '0;
    for (int i = 0; i < GROUP_LANES; i++) begin
      merge_items = merge_items + {2'b0, item_on[i]};
    end
  end

  assign supply = (FREE_BITS + 2)'(free_count_q) + (FREE_BITS + 2)'(leave_count);
  assign demand = (FREE_BITS + 2)'(RESERVE) + (FREE_BITS + 2)'(merge_items);
  assign want   = drain | (supply < demand);

  // A first victim exists whenever an entry can leave, and a second one
  // whenever the candidates span two banks. Both flags are formed from the
  // candidates directly, ahead of the victim choice.
  logic [BANKS-1:0] bank_present;
  logic             two_banks;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [ENTRIES-1:0] in_bank;
      for (int e = 0; e < ENTRIES; e++) begin
        in_bank[e] = candidate[e] & (entry_tag_q[e][2:1] == 2'(b));
      end
      bank_present[b] = |in_bank;
    end
  end

  assign two_banks = (bank_present & (bank_present - 1'b1)) != '0;

  // leaving_q repeats the two victim vectors with a light load for the
  // compare and the victim choice, and the vectors drive the read-out.
  always_ff @(posedge clk) begin
    leave_first_q  <= first & {ENTRIES{want}};
    leave_second_q <= second & {ENTRIES{want}};
    leaving_q      <= (first | second) & {ENTRIES{want}};
    leave_valid_q  <= {two_banks & want, |candidate & want};
  end

  // ------------------------------------------------------------------------
  // Eviction outputs
  // ------------------------------------------------------------------------
  // A leaving entry is read out in carry-save form and resolved in the
  // next cycle, so the wide select and the carry add have a cycle each.
  logic [INDEX_BITS-1:0] leave_tag   [2];
  logic [SUM_BITS-1:0]   leave_sum   [2];
  logic [SUM_BITS-1:1]   leave_carry [2];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      leave_tag[v]   = '0;
      leave_sum[v]   = '0;
      leave_carry[v] = '0;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      leave_tag[0]   = leave_tag[0] | ({INDEX_BITS{leave_first_q[e]}} & entry_tag_q[e]);
      leave_sum[0]   = leave_sum[0] | ({SUM_BITS{leave_first_q[e]}} & entry_sum_q[e]);
      leave_carry[0] = leave_carry[0] | ({(SUM_BITS-1){leave_first_q[e]}} & entry_carry_q[e]);
      leave_tag[1]   = leave_tag[1] | ({INDEX_BITS{leave_second_q[e]}} & entry_tag_q[e]);
      leave_sum[1]   = leave_sum[1] | ({SUM_BITS{leave_second_q[e]}} & entry_sum_q[e]);
      leave_carry[1] = leave_carry[1] | ({(SUM_BITS-1){leave_second_q[e]}} & entry_carry_q[e]);
    end
  end

  logic [1:0]            resolve_valid_q;
  logic [INDEX_BITS-1:0] resolve_tag_q   [2];
  logic [SUM_BITS-1:0]   resolve_sum_q   [2];
  logic [SUM_BITS-1:1]   resolve_carry_q [2];

  always_ff @(posedge clk) begin
    resolve_valid_q <= leave_valid_q;
    evict_valid     <= resolve_valid_q;
    evt_evict       <= {1'b0, resolve_valid_q[0]} + {1'b0, resolve_valid_q[1]};
    evt_hit         <= hit_count;
    evt_miss        <= miss_count;
    for (int v = 0; v < 2; v++) begin
      resolve_tag_q[v]   <= leave_tag[v];
      resolve_sum_q[v]   <= leave_sum[v];
      resolve_carry_q[v] <= leave_carry[v];
    end
    evict_index <= {resolve_tag_q[1], resolve_tag_q[0]};
    evict_delta <= {resolve_sum_q[1] + {resolve_carry_q[1], 1'b0}, resolve_sum_q[0] + {resolve_carry_q[0], 1'b0}};
  end

  assign cache_empty = (free_count_q == FREE_BITS'(ENTRIES)) & ~|resolve_valid_q & ~|evict_valid;

endmodule
