// ============================================================================
// hcu_slice_tb.sv : self-checking testbench at the slice ports
// ============================================================================

`timescale 1ns/1ps

module hcu_slice_tb;

  import hcu_pkg::*;

  // ==========================================================================
  // Ports and slice
  // ==========================================================================
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic [3:0]  upd_valid = '0;
  logic [39:0] upd_index = '0;
  logic [63:0] upd_inc = '0;
  wire         upd_credit;

  logic        cmd_valid = 1'b0;
  logic        cmd_bist = 1'b0;
  wire         cmd_done;
  wire  [3:0]  bist_fail;

  wire  [2:0]  evt_hit;
  wire  [2:0]  evt_miss;
  wire  [1:0]  evt_evict;

  wire         rdo_valid;
  wire  [63:0] rdo_data;
  logic        rdo_credit = 1'b0;

  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  hcu_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .upd_valid  (upd_valid),
    .upd_index  (upd_index),
    .upd_inc    (upd_inc),
    .upd_credit (upd_credit),
    .cmd_valid  (cmd_valid),
    .cmd_bist   (cmd_bist),
    .cmd_done   (cmd_done),
    .bist_fail  (bist_fail),
    .evt_hit    (evt_hit),
    .evt_miss   (evt_miss),
    .evt_evict  (evt_evict),
    .rdo_valid  (rdo_valid),
    .rdo_data   (rdo_data),
    .rdo_credit (rdo_credit),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================
  localparam int QUEUE_GROUPS = 7;
  localparam int BINS         = 1024;
  localparam int WORDS        = 512;

  real    period_ns = 1.176;
  string  test_name = "queue_full";
  int     seed = 0;
  longint cycle_limit = 20000;

  // ---------------------------------------------------------------- clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------- failures
  int    error_count = 0;
  string first_error = "";

  function automatic void fail(string reason);
    if (error_count == 0) begin
      first_error = reason;
      $display("BENCH FAIL: %s (cycle %0d)", reason, cycle);
    end
    error_count += 1;
    $error("%s (cycle %0d)", reason, cycle);
  endfunction

  function automatic void end_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  endfunction

  // ==========================================================================
  // Reference counts
  // ==========================================================================
  bit [31:0] counts [BINS];
  longint    items_sent = 0;

  function automatic void add_count(int index, int increment);
    longint sum;
    sum = longint'(counts[index]) + longint'(increment);
    counts[index] = (sum > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : 32'(sum);
  endfunction

  // ==========================================================================
  // Group sender
  // ==========================================================================
  typedef struct {
    bit [3:0]  valid;
    bit [39:0] index;
    bit [63:0] inc;
  } group_t;

  group_t groups [$];

  // A credit may be spent a set number of cycles after upd_credit returns
  // it. Zero spends it in the cycle after, as fast as the ports allow.
  int     spend_delay_min = 0;
  int     spend_delay_max = 0;
  longint credit_ready [$];
  int     credits_held = QUEUE_GROUPS;
  longint groups_sent = 0;
  longint credits_back = 0;
  bit     commands_open = 1'b0;

  initial begin
    for (int k = 0; k < QUEUE_GROUPS; k++)
      credit_ready.push_back(0);
  end

  // ---------------------------------------------------------------- queue depth
  // The slice registers a group at its port and writes the queue one edge
  // later, and raises upd_credit in the cycle after the group leaves the
  // queue. The queue's content after edge n - 1 is therefore the groups sent
  // up to edge n - 3 less the credits seen up to edge n.
  longint sent_history [4];
  int     queue_depth = 0;
  int     queue_depth_max = 0;
  longint queue_full_cycles = 0;

  function automatic void track_queue();
    if (!rst_n) begin
      sent_history = '{default: 0};
    end else begin
      sent_history[cycle % 4] = groups_sent;
      if (cycle >= 3) begin
        queue_depth = int'(sent_history[(cycle - 3) % 4] - credits_back);
        if (queue_depth > QUEUE_GROUPS)
          fail($sformatf("%0d groups in an input queue of %0d", queue_depth, QUEUE_GROUPS));
        if (queue_depth > queue_depth_max)
          queue_depth_max = queue_depth;
        if (queue_depth == QUEUE_GROUPS)
          queue_full_cycles += 1;
      end
    end
  endfunction

  always @(posedge clk) begin
    group_t group;

    if (rst_n && upd_credit === 1'b1) begin
      credits_back += 1;
      credits_held += 1;
      if (credits_held > QUEUE_GROUPS)
        fail("upd_credit returned a credit that was never spent");
      credit_ready.push_back(cycle + longint'($urandom_range(spend_delay_max, spend_delay_min)));
    end

    upd_valid <= '0;
    upd_index <= {$urandom, $urandom};
    upd_inc   <= {$urandom, $urandom};
    if (groups.size() != 0 && credit_ready.size() != 0 && cycle >= credit_ready[0]) begin
      if (commands_open)
        fail("a group was sent while a command runs");
      void'(credit_ready.pop_front());
      group = groups.pop_front();
      credits_held -= 1;
      groups_sent += 1;
      upd_valid <= group.valid;
      for (int lane = 0; lane < 4; lane++) begin
        if (group.valid[lane]) begin
          upd_index[lane*10 +: 10] <= group.index[lane*10 +: 10];
          upd_inc[lane*16 +: 16]   <= group.inc[lane*16 +: 16];
        end
      end
    end

    track_queue();
  end

  // ---------------------------------------------------------------- group forms
  // Lanes that name one index are summed into one item.
  function automatic void queue_group(bit [3:0] valid, int index [4], int inc [4]);
    group_t group;
    bit     seen;
    group.valid = valid;
    group.index = '0;
    group.inc   = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (valid[lane]) begin
        group.index[lane*10 +: 10] = 10'(index[lane]);
        group.inc[lane*16 +: 16]   = 16'(inc[lane]);
        add_count(index[lane], inc[lane]);
        seen = 1'b0;
        for (int other = 0; other < lane; other++)
          seen |= valid[other] && index[other] == index[lane];
        if (!seen)
          items_sent += 1;
      end
    end
    groups.push_back(group);
  endfunction

  // Local index {row, bank, half}: every index of a bank, in a shuffled order.
  int bank_walk [$];

  function automatic int next_in_bank(int bank);
    int index;
    if (bank_walk.size() == 0) begin
      for (int row = 0; row < 128; row++)
        for (int half = 0; half < 2; half++)
          bank_walk.push_back((row << 3) | (bank << 1) | half);
      bank_walk.shuffle();
    end
    index = bank_walk.pop_front();
    return index;
  endfunction

  // ==========================================================================
  // Events
  // ==========================================================================
  longint hits = 0;
  longint misses = 0;
  longint evictions = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      hits      += longint'(evt_hit);
      misses    += longint'(evt_miss);
      evictions += longint'(evt_evict);
    end
  end

  // ==========================================================================
  // Commands and readout
  // ==========================================================================
  bit     flush_running = 1'b0;
  int     words_read = 0;
  int     credits_owed = 0;
  int     done_count = 0;
  int     readout_credit_percent = 100;

  always @(posedge clk) begin
    if (rst_n) begin
      if (rdo_valid === 1'b1) begin
        if (!flush_running || words_read >= WORDS) begin
          fail("rdo_valid outside a flush readout");
        end else begin
          if (rdo_data !== {counts[2*words_read+1], counts[2*words_read]})
            fail($sformatf("word %0d read %h, expected %h", words_read, rdo_data,
                           {counts[2*words_read+1], counts[2*words_read]}));
          counts[2*words_read]   = '0;
          counts[2*words_read+1] = '0;
          words_read += 1;
          credits_owed += 1;
        end
      end
      if (cmd_done === 1'b1)
        done_count += 1;
    end
  end

  always @(posedge clk) begin
    rdo_credit <= 1'b0;
    if (credits_owed != 0 && $urandom_range(99, 0) < readout_credit_percent) begin
      rdo_credit <= 1'b1;
      credits_owed -= 1;
    end
  end

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_groups_sent();
    while (groups.size() != 0)
      @(posedge clk);
  endtask

  task automatic wait_done(int expected, string what);
    longint start;
    start = cycle;
    while (done_count < expected) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        fail($sformatf("no cmd_done for %s", what));
        end_run();
      end
    end
  endtask

  // The command follows the last group through a register stage of the
  // same depth, so it may be sent in the cycle after that group. Ports set
  // by this sequence change at the falling edge, away from the slice's
  // flip-flops.
  task automatic flush(string what);
    int done_before;
    wait_groups_sent();
    @(posedge clk);
    wait_cycles($urandom_range(2, 0));
    @(negedge clk);
    done_before = done_count;
    flush_running = 1'b1;
    commands_open = 1'b1;
    words_read = 0;
    cmd_valid = 1'b1;
    cmd_bist  = 1'b0;
    @(negedge clk);
    cmd_valid = 1'b0;
    wait_done(done_before + 1, what);
    if (words_read != WORDS)
      fail($sformatf("%s: %0d words read, expected %0d", what, words_read, WORDS));
    wait_cycles(8);
    flush_running = 1'b0;
    commands_open = 1'b0;
    if (done_count != done_before + 1)
      fail($sformatf("%s: cmd_done rose %0d times", what, done_count - done_before));
    check_events(what);
  endtask

  // After a flush every item has hit or allocated an entry, and every entry
  // allocated has been written back.
  function automatic void check_events(string what);
    if (hits + misses != items_sent)
      fail($sformatf("%s: %0d hits and %0d misses for %0d items", what, hits, misses, items_sent));
    if (evictions != misses)
      fail($sformatf("%s: %0d evictions for %0d misses", what, evictions, misses));
    if (credits_back != groups_sent)
      fail($sformatf("%s: %0d credits back for %0d groups", what, credits_back, groups_sent));
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
  // Groups of four new indices of one bank leave that bank one entry a
  // cycle, so the merge stage holds the queue for three cycles in four. With
  // credits spent at once the queue then fills all seven slots.
  task automatic test_queue_full();
    int index [4];
    int inc [4];
    int bank;

    bank = seed % 4;
    spend_delay_min = 0;
    spend_delay_max = 0;
    repeat (400) begin
      for (int lane = 0; lane < 4; lane++) begin
        index[lane] = next_in_bank(bank);
        inc[lane]   = $urandom_range(16'hFFFF, 1);
      end
      queue_group(4'b1111, index, inc);
    end
    wait_groups_sent();
    if (queue_depth_max != QUEUE_GROUPS)
      fail($sformatf("the input queue held at most %0d groups, expected %0d", queue_depth_max, QUEUE_GROUPS));
    flush("full queue");

    // same again with half the lanes and readout credits held back
    readout_credit_percent = 30;
    repeat (200) begin
      for (int lane = 0; lane < 4; lane++) begin
        index[lane] = next_in_bank(bank);
        inc[lane]   = $urandom_range(16'hFFFF, 1);
      end
      queue_group(4'($urandom_range(15, 1)), index, inc);
    end
    flush("partial groups");
  endtask

  // Mixed lanes, repeated indices within a group, a few hot indices and
  // credits spent after random delays.
  task automatic test_random();
    int index [4];
    int inc [4];
    int hot [8];

    foreach (hot[k])
      hot[k] = $urandom_range(BINS - 1, 0);
    for (int round = 0; round < 2; round++) begin
      spend_delay_min = 0;
      spend_delay_max = (round == 0) ? 2 : 8;
      readout_credit_percent = (round == 0) ? 100 : 40;
      repeat (1200) begin
        for (int lane = 0; lane < 4; lane++) begin
          case ($urandom_range(3, 0))
            0:       index[lane] = hot[$urandom_range(7, 0)];
            1:       index[lane] = (lane == 0) ? hot[0] : index[lane-1];
            default: index[lane] = $urandom_range(BINS - 1, 0);
          endcase
          inc[lane] = ($urandom_range(9, 0) == 0) ? 16'hFFFF : $urandom_range(300, 0);
        end
        queue_group(4'($urandom_range(15, 1)), index, inc);
        if ($urandom_range(19, 0) == 0)
          wait_cycles($urandom_range(12, 1));
      end
      flush($sformatf("random round %0d", round));
    end
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      end_run();
    end
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    foreach (counts[k])
      counts[k] = '0;

    // reset and the clear of every word
    rst_n = 1'b0;
    wait_cycles(10);
    @(negedge clk);
    rst_n = 1'b1;
    wait_done(1, "clear after reset");

    case (test_name)
      "queue_full": test_queue_full();
      "random":     test_random();
      default:      fail($sformatf("unknown run +test=%s", test_name));
    endcase

    $display("FIGURE slice_queue_max %0d", queue_depth_max);
    $display("FIGURE slice_queue_full_cycles %0d", queue_full_cycles);
    wait_cycles(10);
    if (upd_credit !== 1'b0 || rdo_valid !== 1'b0)
      fail("slice not idle at the end of the run");
    end_run();
  end

endmodule
