// ============================================================================
// hcu_reset_tb.sv : four-state reset testbench of the whole unit
// ============================================================================

`timescale 1ns/1ps

module hcu_reset_tb;

  import hcu_pkg::*;

  localparam real PERIOD         = 1.176;
  localparam real SHIFT_PERIOD   = 10.0;
  localparam int  POWER_CYCLES   = 4;
  localparam int  RESET_CYCLES   = 10;
  localparam int  RESETS         = 4;
  localparam int  CLEAR_LIMIT    = 200;
  localparam int  ACCESS_LIMIT   = 20;
  localparam int  FLUSH_LIMIT    = 3000;
  localparam int  TRAFFIC_CYCLES = 48;
  localparam int  TAIL_CYCLES    = 20;
  localparam int  SCAN_FILL      = 400;
  localparam int  SHIFT_CYCLES   = SCAN_FILL + 64;
  localparam int  CYCLE_LIMIT    = 14000;
  localparam int  POKE_BEATS     = 4;
  localparam int  MACROS         = SLICES * BANKS;
  localparam int  FLUSH_CUT_BEAT = 320;
  localparam int  BIST_CUT_CYCLE = 500;

  // ==========================================================================
  // Ports and unit
  // ==========================================================================
  logic                      clk = 1'b0;
  logic                      rst_n = 1'b1;

  logic [LANES-1:0]          lane_valid = '0;
  logic [LANES*BIN_BITS-1:0] lane_bin = '0;
  logic [LANES*INC_BITS-1:0] lane_inc = '0;
  wire                       lane_ready;

  logic                      color_in_valid = 1'b0;
  logic [287:0]              color_in_data = '0;
  wire                       color_out_valid;
  wire  [287:0]              color_out_data;

  wire                       rdo_valid;
  wire  [WORD_BITS-1:0]      rdo_data;
  wire                       rdo_last;
  logic                      rdo_ready = 1'b1;

  logic                      reg_req = 1'b0;
  logic                      reg_write = 1'b0;
  logic [7:0]                reg_addr = '0;
  logic [31:0]               reg_wdata = '0;
  wire                       reg_ack;
  wire  [31:0]               reg_rdata;

  logic                      test_mode = 1'b0;
  logic                      scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;
  wire  [SCAN_CHAINS-1:0]    scan_out;

  hcu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_valid      (lane_valid),
    .lane_bin        (lane_bin),
    .lane_inc        (lane_inc),
    .lane_ready      (lane_ready),
    .color_in_valid  (color_in_valid),
    .color_in_data   (color_in_data),
    .color_out_valid (color_out_valid),
    .color_out_data  (color_out_data),
    .rdo_valid       (rdo_valid),
    .rdo_data        (rdo_data),
    .rdo_last        (rdo_last),
    .rdo_ready       (rdo_ready),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================
  // Inputs change on the falling edge and every check samples 3/8 of a period
  // later, just before the rising edge that ends the cycle. Shift runs at its
  // own period at the end of the run.
  real half_period = PERIOD / 2;

  always #(half_period) clk = ~clk;

  int cycle = -1;
  int resets = 0;
  int assert_cycle [RESETS];
  int release_cycle [RESETS];
  int clear_cycle [RESETS];
  int ack_cycle [RESETS];
  int ack_zero_words [RESETS];
  string reset_case [RESETS];
  int errors = 0;

  initial begin
    for (int k = 0; k < RESETS; k++) begin
      assert_cycle[k]   = -1;
      release_cycle[k]  = -1;
      clear_cycle[k]    = -1;
      ack_cycle[k]      = -1;
      ack_zero_words[k] = -1;
      reset_case[k]     = "-";
    end
  end

  task automatic error(string message);
    errors += 1;
    if (errors <= 20)
      $display("RESET SIM ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic next_cycle();
    @(negedge clk);
  endtask

  // ---------------------------------------------------------------- named rules
  localparam int ACK_BEFORE_CLEAR      = 0;
  localparam int REGISTER_AFTER_RESET  = 1;
  localparam int LANE_READY_IN_COMMAND = 2;
  localparam int RDO_VALID_OUTSIDE     = 3;
  localparam int CASE_NOT_REACHED      = 4;
  localparam int RULES                 = 5;

  string rule_name  [RULES];
  int    rule_count [RULES];
  int    rule_first [RULES];

  initial begin
    rule_name[ACK_BEFORE_CLEAR]      = "ack_before_clear";
    rule_name[REGISTER_AFTER_RESET]  = "register_after_reset";
    rule_name[LANE_READY_IN_COMMAND] = "lane_ready_in_command";
    rule_name[RDO_VALID_OUTSIDE]     = "rdo_valid_outside_flush";
    rule_name[CASE_NOT_REACHED]      = "case_not_reached";
    for (int k = 0; k < RULES; k++) begin
      rule_count[k] = 0;
      rule_first[k] = -1;
    end
  end

  task automatic violation(int rule, string message);
    errors += 1;
    if (rule_count[rule] == 0)
      rule_first[rule] = cycle;
    rule_count[rule] += 1;
    if (rule_count[rule] <= 3)
      $display("RESET SIM ERROR cycle %0d: %s: %s", cycle, rule_name[rule], message);
  endtask

  // ==========================================================================
  // Color bus stimulus
  // ==========================================================================
  // A known pattern runs from time zero through reset to the end, valid high
  // in about three cycles of four.
  logic [31:0] color_seed = 32'h1d87_2b41;

  always @(negedge clk) begin
    color_seed     = {color_seed[30:0], color_seed[31] ^ color_seed[21] ^ color_seed[1] ^ color_seed[0]};
    color_in_valid = color_seed[3] | color_seed[9];
    color_in_data  = {9{color_seed ^ 32'(cycle)}};
  end

  // ==========================================================================
  // Known-value checks
  // ==========================================================================
  localparam int LANE_READY      = 0;
  localparam int RDO_VALID       = 1;
  localparam int RDO_LAST        = 2;
  localparam int REG_ACK         = 3;
  localparam int REG_RDATA       = 4;
  localparam int COLOR_OUT_VALID = 5;
  localparam int RDO_DATA        = 6;
  localparam int COLOR_OUT_DATA  = 7;
  localparam int SCAN_OUT        = 8;
  localparam int CHECKS          = 9;

  string check_name  [CHECKS];
  int    check_from  [CHECKS];
  int    check_count [CHECKS];
  int    x_count     [CHECKS];
  int    x_first     [CHECKS];

  initial begin
    check_name[LANE_READY]      = "lane_ready";
    check_name[RDO_VALID]       = "rdo_valid";
    check_name[RDO_LAST]        = "rdo_last";
    check_name[REG_ACK]         = "reg_ack";
    check_name[REG_RDATA]       = "reg_rdata";
    check_name[COLOR_OUT_VALID] = "color_out_valid";
    check_name[RDO_DATA]        = "rdo_data";
    check_name[COLOR_OUT_DATA]  = "color_out_data";
    check_name[SCAN_OUT]        = "scan_out";
    for (int k = 0; k < CHECKS; k++) begin
      check_from[k]  = -1;
      check_count[k] = 0;
      x_count[k]     = 0;
      x_first[k]     = -1;
    end
  end

  task automatic check_known(int index, bit unknown);
    if (check_from[index] < 0)
      check_from[index] = cycle;
    check_count[index] += 1;
    if (unknown) begin
      if (x_count[index] == 0)
        x_first[index] = cycle;
      x_count[index] += 1;
      if (x_count[index] <= 3)
        $display("RESET SIM ERROR cycle %0d: %s is unknown", cycle, check_name[index]);
    end
  endtask

  // ---------------------------------------------------------------- sampler
  logic         color_valid_seen [2];
  logic [287:0] color_data_seen  [2];
  int           beats_seen = 0;
  bit           last_seen = 0;
  logic [31:0]  expected_bin [1 << BIN_BITS];

  initial begin
    for (int b = 0; b < (1 << BIN_BITS); b++)
      expected_bin[b] = '0;
  end

  bit traffic = 0;
  int traffic_beats = 0;

  // lane_closed is set from the cycle after a command's acknowledge, and
  // readout_open from a flush write until its last beat. A reset clears both.
  bit lane_closed = 0;
  bit readout_open = 0;
  logic rdo_valid_before = 1'b0;
  logic rdo_valid_at_assert [RESETS];
  int   beats_at_assert [RESETS];
  int   zero_at_assert [RESETS];
  int   flush_cut_reset = -1;
  int   bist_cut_reset = -1;
  int   bist_ack_cycle = -1;
  int   bist_cut_flags = -1;
  bit   flush_done = 0;

  // Macro word counts
  int known_words;
  int zero_words;
  int known_outputs;

  // With +shift_after_clear the shift follows the clear after the reset from
  // power-up, and its unload shows the flops that reset leaves unknown.
  bit shift_after_clear = 0;

  // Functional outputs have no meaning in shift, where only scan_out is
  // checked. Bits that leave scan_out before every chain has been filled from
  // scan_in show the flops that were unknown when the shift began, and are
  // counted, not judged.
  bit in_shift = 0;
  int shift_cycle = 0;
  int unload_unknown_bits = 0;
  int unload_unknown_ports = 0;
  logic [SCAN_CHAINS-1:0] unload_unknown = '0;
  bit     unload_map [SCAN_CHAINS][SCAN_FILL];

  always @(negedge clk) begin
    #(half_period * 3 / 4);
    cycle += 1;

    if (in_shift) begin
      shift_cycle += 1;
      if (shift_cycle <= SCAN_FILL) begin
        for (int port = 0; port < SCAN_CHAINS; port++) begin
          if ($isunknown(scan_out[port])) begin
            unload_unknown_bits += 1;
            unload_unknown[port] = 1'b1;
            unload_map[port][shift_cycle - 1] = 1'b1;
          end
        end
      end else begin
        check_known(SCAN_OUT, $isunknown(scan_out));
      end
    end

    if (traffic && rst_n === 1'b1 && lane_ready === 1'b1)
      traffic_beats += 1;

    // Outputs held low by reset
    if (rst_n === 1'b0 && !in_shift) begin
      if (assert_cycle[resets] < 0) begin
        assert_cycle[resets]        = cycle;
        rdo_valid_at_assert[resets] = rdo_valid_before;
        beats_at_assert[resets]     = beats_seen;
        count_macro_words();
        zero_at_assert[resets]      = zero_words;
      end
      lane_closed  = 0;
      readout_open = 0;
      if (lane_ready !== 1'b0) error("lane_ready not low while rst_n is low");
      if (rdo_valid !== 1'b0)  error("rdo_valid not low while rst_n is low");
      if (reg_ack !== 1'b0)    error("reg_ack not low while rst_n is low");
      if (reg_rdata !== '0)    error("reg_rdata not zero while rst_n is low");
    end

    // Every control output known from the first cycle after release
    if (release_cycle[0] >= 0 && !in_shift) begin
      check_known(LANE_READY, $isunknown(lane_ready));
      check_known(RDO_VALID,  $isunknown(rdo_valid));
      check_known(RDO_LAST,   $isunknown(rdo_last));
      check_known(REG_ACK,    $isunknown(reg_ack));
      check_known(REG_RDATA,  $isunknown(reg_rdata));
      if (rdo_valid === 1'b1)
        check_known(RDO_DATA, $isunknown(rdo_data));
      if (reg_ack === 1'b0 && reg_rdata !== '0)
        error("reg_rdata not zero while reg_ack is low");
      if (reg_ack === 1'b1 && ack_cycle[resets - 1] < 0) begin
        ack_cycle[resets - 1] = cycle;
        count_macro_words();
        ack_zero_words[resets - 1] = zero_words;
        if (zero_words != MACROS * ROWS)
          violation(ACK_BEFORE_CLEAR, $sformatf("first reg_ack after release %0d with %0d of %0d macro words zero",
                                                resets, zero_words, MACROS * ROWS));
      end
      if (lane_closed && lane_ready === 1'b1)
        violation(LANE_READY_IN_COMMAND, "lane_ready high after a command was acknowledged");
      if (!readout_open && rdo_valid === 1'b1)
        violation(RDO_VALID_OUTSIDE, "rdo_valid high with no flush running");
    end
    rdo_valid_before = rdo_valid;

    // Color stations have no reset and are checked from the third cycle
    if (cycle >= 2 && !in_shift) begin
      check_known(COLOR_OUT_VALID, $isunknown(color_out_valid));
      if (color_out_valid !== color_valid_seen[1])
        error($sformatf("color_out_valid %b, color_in_valid two cycles earlier %b",
                        color_out_valid, color_valid_seen[1]));
      if (color_out_valid === 1'b1) begin
        check_known(COLOR_OUT_DATA, $isunknown(color_out_data));
        if (color_out_data !== color_data_seen[1])
          error("color_out_data differs from color_in_data two cycles earlier");
      end
    end
    color_valid_seen[1] = color_valid_seen[0];
    color_data_seen[1]  = color_data_seen[0];
    color_valid_seen[0] = color_in_valid;
    color_data_seen[0]  = color_in_data;

    // Readout beats
    if (rdo_valid === 1'b1 && rdo_ready === 1'b1 && !in_shift) begin
      if (last_seen)
        error("readout beat after the last beat");
      if (rdo_data !== {expected_bin[2*beats_seen+1], expected_bin[2*beats_seen]})
        error($sformatf("beat %0d carries %h, expected %h", beats_seen, rdo_data,
                        {expected_bin[2*beats_seen+1], expected_bin[2*beats_seen]}));
      if (rdo_last !== (beats_seen == BEATS - 1))
        error($sformatf("rdo_last %b on beat %0d", rdo_last, beats_seen));
      last_seen = rdo_last === 1'b1;
      beats_seen += 1;
      if (last_seen)
        readout_open = 0;
    end

    if (cycle >= CYCLE_LIMIT) begin
      error("cycle limit reached");
      finish_run();
    end
  end

  // ==========================================================================
  // Macro contents
  // ==========================================================================
  // The macro copy that this bench compiles starts every word and the read
  // port at X, as the macro powers up. known_words counts the words that are
  // known, zero_words those that are zero.

  // A netlist names each macro with an escaped identifier, whose closing
  // space the preprocessor drops, so the space before .memory is needed.
`ifdef NETLIST
  `define MACRO_0 \u_bank_0.u_macro
  `define MACRO_1 \u_bank_1.u_macro
  `define MACRO_2 \u_bank_2.u_macro
  `define MACRO_3 \u_bank_3.u_macro
`else
  `define MACRO_0 u_bank_0.u_macro
  `define MACRO_1 u_bank_1.u_macro
  `define MACRO_2 u_bank_2.u_macro
  `define MACRO_3 u_bank_3.u_macro
`endif

  `define COUNT_MACRO(SLICE, MACRO) \
    for (int row = 0; row < ROWS; row++) begin \
      if (!$isunknown(dut.SLICE.MACRO .memory[row])) known_words += 1; \
      if (dut.SLICE.MACRO .memory[row] === '0) zero_words += 1; \
    end \
    if (!$isunknown(dut.SLICE.MACRO .rdata_out)) known_outputs += 1;

  `define COUNT_SLICE(SLICE) \
    `COUNT_MACRO(SLICE, `MACRO_0) \
    `COUNT_MACRO(SLICE, `MACRO_1) \
    `COUNT_MACRO(SLICE, `MACRO_2) \
    `COUNT_MACRO(SLICE, `MACRO_3)

  task automatic count_macro_words();
    known_words   = 0;
    zero_words    = 0;
    known_outputs = 0;
    `COUNT_SLICE(u_slice_nw)
    `COUNT_SLICE(u_slice_ne)
    `COUNT_SLICE(u_slice_sw)
    `COUNT_SLICE(u_slice_se)
  endtask

  `undef COUNT_SLICE
  `undef COUNT_MACRO

  // The collar fail bits are read on RTL only, where their names are fixed.
  // -1 stands for a netlist.
  function automatic int collar_flags();
`ifdef NETLIST
    return -1;
`else
    int flags;
    flags = 0;
    `define FLAG_SLICE(SLICE) \
      flags += int'(dut.SLICE.u_bank_0.fail === 1'b1) + int'(dut.SLICE.u_bank_1.fail === 1'b1) \
             + int'(dut.SLICE.u_bank_2.fail === 1'b1) + int'(dut.SLICE.u_bank_3.fail === 1'b1);
    `FLAG_SLICE(u_slice_nw)
    `FLAG_SLICE(u_slice_ne)
    `FLAG_SLICE(u_slice_sw)
    `FLAG_SLICE(u_slice_se)
    `undef FLAG_SLICE
    return flags;
`endif
  endfunction

  `undef MACRO_0
  `undef MACRO_1
  `undef MACRO_2
  `undef MACRO_3

  // ==========================================================================
  // Host
  // ==========================================================================
  task automatic access_register(bit write, bit [7:0] address, bit [31:0] data, int limit,
                                 output logic [31:0] rdata);
    int waited;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    waited    = 0;
    do begin
      next_cycle();
      waited += 1;
      if (waited > limit) begin
        error($sformatf("no reg_ack within %0d cycles of a request to 0x%02h", limit, address));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    next_cycle();
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  endtask

  task automatic read_expect(bit [7:0] address, bit [31:0] expected);
    logic [31:0] rdata;
    access_register(1'b0, address, '0, ACCESS_LIMIT, rdata);
    if (rdata !== expected)
      error($sformatf("register 0x%02h reads %h, expected %h", address, rdata, expected));
  endtask

  // One beat of 16 lanes, held until lane_ready is high in its cycle. Lanes
  // 0 and 1 name one bin, so one slice combines a pair in every beat.
  task automatic send_beat(int beat, int limit);
    int waited;
    int bin;
    for (int lane = 0; lane < LANES; lane++) begin
      bin = (beat * 613 + (lane == 1 ? 0 : lane) * 257 + 5) % 4096;
      lane_bin[BIN_BITS*lane +: BIN_BITS] = BIN_BITS'(bin);
      lane_inc[INC_BITS*lane +: INC_BITS] = INC_BITS'(beat * 100 + lane + 1);
    end
    lane_valid = '1;
    waited = 0;
    while (lane_ready !== 1'b1) begin
      next_cycle();
      waited += 1;
      if (waited > limit) begin
        error($sformatf("lane_ready low for %0d cycles with a beat waiting", limit));
        finish_run();
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      bin = lane_bin[BIN_BITS*lane +: BIN_BITS];
      expected_bin[bin] += lane_inc[INC_BITS*lane +: INC_BITS];
    end
    next_cycle();
    lane_valid = '0;
    lane_bin   = '0;
    lane_inc   = '0;
  endtask

  // ==========================================================================
  // Report
  // ==========================================================================
  function automatic string cycle_text(int value);
    string text;
    text = "-";
    if (value >= 0)
      text = $sformatf("%0d", value);
    return text;
  endfunction

  // Unload position k left scan_out k shift edges after the shift began, so
  // it is the flop k places before the chain's scan_out end.
  task automatic report_unload();
    string runs;
    int    first;
    for (int port = 0; port < SCAN_CHAINS; port++) begin
      if (!unload_unknown[port])
        continue;
      runs = "";
      first = -1;
      for (int k = 0; k <= SCAN_FILL; k++) begin
        if (k < SCAN_FILL && unload_map[port][k] && first < 0)
          first = k;
        if ((k == SCAN_FILL || !unload_map[port][k]) && first >= 0) begin
          if (first == k - 1)
            runs = $sformatf("%s %0d", runs, first);
          else
            runs = $sformatf("%s %0d-%0d", runs, first, k - 1);
          first = -1;
        end
      end
      $display("UNLOAD scan_out[%0d] unknown at%s", port, runs);
    end
  endtask

  task automatic finish_run();
    int unknown_outputs;
    unknown_outputs = 0;
    report_unload();
    $display("");
    $display("%-6s %-9s %-9s %-16s %-14s %-15s %s", "reset", "asserted", "released", "lane_ready high",
             "first reg_ack", "words zero", "case");
    for (int k = 0; k < RESETS; k++)
      $display("%-6d %-9s %-9s %-16s %-14s %-15s %s", k + 1, cycle_text(assert_cycle[k]),
               cycle_text(release_cycle[k]), cycle_text(clear_cycle[k]), cycle_text(ack_cycle[k]),
               cycle_text(ack_zero_words[k]), reset_case[k]);
    if (bist_cut_reset >= 0)
      $display("reset %0d cut a BIST %0d cycles after its acknowledge, collar fail bits set %s, %0d macro words zero",
               bist_cut_reset + 1, assert_cycle[bist_cut_reset] - bist_ack_cycle, cycle_text(bist_cut_flags),
               zero_at_assert[bist_cut_reset]);
    if (flush_cut_reset >= 0)
      $display("reset %0d cut a flush after %0d readout beats, rdo_valid %b in the cycle before, %0d macro words zero",
               flush_cut_reset + 1, beats_at_assert[flush_cut_reset], rdo_valid_at_assert[flush_cut_reset],
               zero_at_assert[flush_cut_reset]);
    $display("%-16s %-6s %-7s %-8s %s", "output", "from", "cycles", "unknown", "first unknown");
    for (int k = 0; k < CHECKS; k++)
      $display("%-16s %-6s %-7d %-8d %s", check_name[k], cycle_text(check_from[k]), check_count[k],
               x_count[k], cycle_text(x_first[k]));
    for (int port = 0; port < SCAN_CHAINS; port++)
      unload_unknown_ports += unload_unknown[port];
    $display("scan unload: %0d unknown bits on %0d of %0d scan_out ports in the first %0d shift cycles",
             unload_unknown_bits, unload_unknown_ports, SCAN_CHAINS, SCAN_FILL);
    $display("traffic beats accepted before the second reset %0d", traffic_beats);
    $display("readout beats %0d, errors %0d", beats_seen, errors);
    for (int k = 0; k < RULES; k++) begin
      if (rule_count[k] > 0)
        $display("RESET SIM FAIL %s %0d times, first in cycle %0d", rule_name[k], rule_count[k], rule_first[k]);
    end
    for (int k = 0; k < CHECKS; k++) begin
      if (x_count[k] > 0) begin
        unknown_outputs += 1;
        $display("RESET SIM FAIL %s unknown in %0d of %0d cycles, first in cycle %0d",
                 check_name[k], x_count[k], check_count[k], x_first[k]);
      end
    end
    if (check_count[LANE_READY] == 0 || check_count[COLOR_OUT_DATA] == 0 || check_count[SCAN_OUT] == 0
        || (check_count[RDO_DATA] == 0 && !shift_after_clear))
      error("a check never ran");
    if (errors == 0 && unknown_outputs == 0)
      $display("RESET SIM PASS");
    else
      $display("RESET SIM FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Reset and clear
  // ==========================================================================
  // The pulse is asserted and released between clock edges.
  task automatic reset_pulse(string name);
    reset_case[resets] = name;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) next_cycle();
    rst_n = 1'b1;
    flush_done = 0;
    release_cycle[resets] = cycle + 1;
    resets += 1;
    for (int b = 0; b < (1 << BIN_BITS); b++)
      expected_bin[b] = '0;
  endtask

  // A register read held from the first cycle after release is taken when
  // the clear is complete, and so is a lane beat when one is waiting.
  // lane_ready must stay low until then.
  task automatic clear_after_release(bit beat_waiting, bit [7:0] address, bit [31:0] expected);
    logic [31:0] rdata;
    int          waited;
    fork
      access_register(1'b0, address, '0, CLEAR_LIMIT + ACCESS_LIMIT, rdata);
      if (beat_waiting)
        send_beat(POKE_BEATS, CLEAR_LIMIT + ACCESS_LIMIT);
      begin
        waited = 0;
        while (lane_ready !== 1'b1) begin
          next_cycle();
          waited += 1;
          if (waited > CLEAR_LIMIT) begin
            error($sformatf("lane_ready low %0d cycles after release", CLEAR_LIMIT));
            finish_run();
          end
        end
        clear_cycle[resets - 1] = cycle + 1;
        count_macro_words();
        if (zero_words != MACROS * ROWS)
          error($sformatf("%0d of %0d macro words zero after the clear", zero_words, MACROS * ROWS));
      end
    join
    if (rdata !== expected)
      violation(REGISTER_AFTER_RESET, $sformatf("register 0x%02h reads %h in the read held from release, expected %h",
                                                address, rdata, expected));
  endtask

  task automatic read_after_reset(bit [7:0] address, bit [31:0] expected);
    logic [31:0] rdata;
    access_register(1'b0, address, '0, ACCESS_LIMIT, rdata);
    if (rdata !== expected)
      violation(REGISTER_AFTER_RESET, $sformatf("register 0x%02h reads %h after the clear, expected %h",
                                                address, rdata, expected));
  endtask

  // ==========================================================================
  // Traffic and flush
  // ==========================================================================
  // A fresh beat of 16 lanes in every cycle, accepted or not. Nothing of it
  // is booked, since the reset that follows discards every count.
  int traffic_beat = 0;

  always @(negedge clk) begin
    if (traffic) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_bin[BIN_BITS*lane +: BIN_BITS] = BIN_BITS'(traffic_beat * 1031 + lane * 389 + 7);
        lane_inc[INC_BITS*lane +: INC_BITS] = INC_BITS'(traffic_beat + lane + 1);
      end
      lane_valid = '1;
      traffic_beat += 1;
    end
  end

  // Flush with readout backpressure in one cycle of five
  task automatic flush_and_compare();
    logic [31:0] rdata;
    int          waited;
    beats_seen   = 0;
    last_seen    = 0;
    readout_open = 1;
    fork
      access_register(1'b1, REG_CONTROL, 32'(1 << CTRL_FLUSH), ACCESS_LIMIT, rdata);
      begin
        waited = 0;
        while (!last_seen) begin
          next_cycle();
          rdo_ready = (cycle % 5) != 0;
          waited += 1;
          if (waited > FLUSH_LIMIT) begin
            error($sformatf("flush not complete in %0d cycles", FLUSH_LIMIT));
            finish_run();
          end
        end
        rdo_ready = 1'b1;
      end
    join
    if (beats_seen != BEATS)
      error($sformatf("%0d readout beats, expected %0d", beats_seen, BEATS));
    for (int b = 0; b < (1 << BIN_BITS); b++)
      expected_bin[b] = '0;
    repeat (4) next_cycle();
    read_expect(REG_STATUS, 32'(1 << STAT_FLUSH_DONE));
    flush_done = 1;
  endtask

  // ==========================================================================
  // Reset during a command
  // ==========================================================================
  // Booked beats go out in the flush, and the lanes are driven from the
  // cycle after its acknowledge. rst_n falls once FLUSH_CUT_BEAT beats have
  // been taken, with rdo_ready high through the reset.
  task automatic reset_during_flush();
    logic [31:0] rdata;
    int          waited;
    for (int beat = 0; beat < POKE_BEATS; beat++)
      send_beat(beat, ACCESS_LIMIT);
    repeat (10) next_cycle();
    beats_seen   = 0;
    last_seen    = 0;
    readout_open = 1;
    access_register(1'b1, REG_CONTROL, 32'(1 << CTRL_FLUSH), ACCESS_LIMIT, rdata);
    lane_closed = 1;
    traffic     = 1;
    waited      = 0;
    while (beats_seen < FLUSH_CUT_BEAT) begin
      next_cycle();
      rdo_ready = (cycle % 5) != 0;
      waited += 1;
      if (waited > FLUSH_LIMIT) begin
        error($sformatf("%0d readout beats in %0d cycles", beats_seen, FLUSH_LIMIT));
        finish_run();
      end
    end
    rdo_ready = 1'b1;
    flush_cut_reset = resets;
    reset_pulse("flush");
    traffic    = 0;
    lane_valid = '0;
    if (rdo_valid_at_assert[flush_cut_reset] !== 1'b1 || beats_at_assert[flush_cut_reset] >= BEATS)
      violation(CASE_NOT_REACHED, "no readout beat pending when rst_n fell");
    clear_after_release(1, REG_STATUS, '0);
    read_after_reset(REG_BIST_FAIL, '0);
    repeat (10) next_cycle();
    read_after_reset(REG_ACCEPTED, 32'(LANES));
  endtask

  // The lanes are driven from the cycle after the BIST start's acknowledge.
  // The bench's macro copy carries a coupling fault that the march finds
  // in its second element, so rst_n falls after that miscompare and before
  // the march ends. The reset must discard it.
  task automatic reset_during_bist();
    logic [31:0] rdata;
    access_register(1'b1, REG_CONTROL, 32'(1 << CTRL_BIST_START), ACCESS_LIMIT, rdata);
    bist_ack_cycle = cycle;
    lane_closed = 1;
    traffic     = 1;
    while (cycle + 1 < bist_ack_cycle + BIST_CUT_CYCLE - 12)
      next_cycle();
    read_expect(REG_STATUS, 32'(1 << STAT_BUSY) | (32'(flush_done) << STAT_FLUSH_DONE));
    read_expect(REG_BIST_FAIL, '0);
    while (cycle + 1 < bist_ack_cycle + BIST_CUT_CYCLE)
      next_cycle();
    bist_cut_reset = resets;
    bist_cut_flags = collar_flags();
    reset_pulse("BIST");
    traffic    = 0;
    lane_valid = '0;
    if (bist_cut_flags == 0)
      violation(CASE_NOT_REACHED, "no collar had flagged the faulty macro when rst_n fell");
    clear_after_release(1, REG_BIST_FAIL, '0);
    read_after_reset(REG_STATUS, '0);
    repeat (10) next_cycle();
    read_after_reset(REG_ACCEPTED, 32'(LANES));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic shift_pattern();
    in_shift    = 1;
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    half_period = SHIFT_PERIOD / 2;
    for (int shift = 0; shift < SHIFT_CYCLES; shift++) begin
      for (int port = 0; port < SCAN_CHAINS; port++)
        scan_in[port] = 1'((shift * 7 + port * 3) % 5 < 2);
      next_cycle();
    end
  endtask

  // With +reset_case=flush or +reset_case=bist the run goes from the reset
  // from power-up straight to that case alone.
  string only_case = "";

  initial begin
    shift_after_clear = $test$plusargs("shift_after_clear");
    void'($value$plusargs("reset_case=%s", only_case));
    if (only_case != "" && only_case != "flush" && only_case != "bist") begin
      error($sformatf("unknown +reset_case=%s", only_case));
      finish_run();
    end

    // Power-up, every flop and macro word unknown
    next_cycle();
    count_macro_words();
    if (known_words != 0 || known_outputs != 0)
      error($sformatf("%0d macro words and %0d read ports known before reset", known_words, known_outputs));
    repeat (POWER_CYCLES) next_cycle();

    // Reset from power-up
    reset_pulse("power-up");
    clear_after_release(0, REG_ID, HCU_ID);
    read_expect(REG_STATUS, '0);
    read_expect(REG_BIST_FAIL, '0);
    read_expect(REG_ACCEPTED, '0);
    if (shift_after_clear) begin
      shift_pattern();
      finish_run();
    end

    if (only_case == "") begin
      for (int beat = 0; beat < POKE_BEATS; beat++)
        send_beat(beat, ACCESS_LIMIT);
      repeat (10) next_cycle();
      read_expect(REG_ACCEPTED, 32'(POKE_BEATS * LANES));
      flush_and_compare();

      // Reset in mid-traffic, with the lanes driven through it
      traffic = 1;
      repeat (TRAFFIC_CYCLES) next_cycle();
      reset_pulse("traffic");
      traffic = 0;
      lane_valid = '0;
      clear_after_release(1, REG_ID, HCU_ID);
      read_expect(REG_STATUS, '0);
      for (int beat = 0; beat < POKE_BEATS; beat++)
        send_beat(beat, ACCESS_LIMIT);
      repeat (10) next_cycle();
      read_expect(REG_ACCEPTED, 32'((POKE_BEATS + 1) * LANES));
      flush_and_compare();
    end

    // Reset during a BIST, then during a flush
    if (only_case != "flush")
      reset_during_bist();
    if (only_case != "bist")
      reset_during_flush();

    // A failed case leaves bins that the bench cannot predict
    if (errors > 0)
      finish_run();

    // Bins after the last case's clear
    for (int beat = 0; beat < POKE_BEATS; beat++)
      send_beat(beat, ACCESS_LIMIT);
    repeat (10) next_cycle();
    read_expect(REG_ACCEPTED, 32'((POKE_BEATS + 1) * LANES));
    flush_and_compare();
    repeat (TAIL_CYCLES) next_cycle();

    shift_pattern();
    finish_run();
  end

endmodule
