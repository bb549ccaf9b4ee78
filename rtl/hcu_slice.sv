// ============================================================================
// hcu_slice.sv : Chindwin-HCU slice partition
// ============================================================================

module hcu_slice
  import hcu_pkg::*;
#(
  parameter int CACHE_ENTRIES = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [GROUP_LANES-1:0]              upd_valid,
  input  logic [GROUP_LANES*INDEX_BITS-1:0]   upd_index,
  input  logic [GROUP_LANES*INC_BITS-1:0]     upd_inc,
  output logic                                upd_credit,

  input  logic                                cmd_valid,
  input  logic                                cmd_bist,
  output logic                                cmd_done,
  output logic [BANKS-1:0]                    bist_fail,

  output logic [2:0]                          evt_hit,
  output logic [2:0]                          evt_miss,
  output logic [1:0]                          evt_evict,

  output logic                                rdo_valid,
  output logic [WORD_BITS-1:0]                rdo_data,
  input  logic                                rdo_credit,

  // Scan is stitched in the layout, so the scan pins have no RTL load.
  input  logic                                scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]        scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]        scan_out
);

  logic                       reset_n;
  logic                       command_valid;
  logic                       command_bist;
  logic                       credit_return;

  logic                       drain;
  logic                       front_idle;
  logic [1:0]                 evict_valid;
  logic [2*INDEX_BITS-1:0]    evict_index;
  logic [2*SUM_BITS-1:0]      evict_delta;

  logic                       sweep_issue;
  logic [INDEX_BITS-2:0]      sweep_word;
  logic [1:0]                 sweep_bank;
  logic [ROW_BITS-1:0]        sweep_row;
  logic                       pipes_empty;
  logic                       readout_room;
  logic                       readout_empty;
  logic                       queue_empty;

  logic                       march_start;
  logic                       march_done;
  logic                       bist_select;
  logic                       bist_read;
  logic                       bist_write;
  logic [ROW_BITS-1:0]        bist_row;
  logic                       bist_data;
  logic                       compare_enable;
  logic                       compare_expect;
  logic                       fail_clear;
  logic [BANKS-1:0]           bank_fail;

  logic [BANKS-1:0]           op_valid;
  logic [BANKS-1:0]           op_clear;
  logic [ROW_BITS-1:0]        op_row [BANKS];
  logic [BANKS-1:0]           op_half;
  logic [SUM_BITS-1:0]        op_delta [BANKS];

  logic [BANKS-1:0]           read_enable;
  logic [ROW_BITS-1:0]        read_row [BANKS];
  logic [WORD_BITS-1:0]       read_word [BANKS];
  logic [BANKS-1:0]           write_enable;
  logic [ROW_BITS-1:0]        write_row [BANKS];
  logic [WORD_BITS-1:0]       write_word [BANKS];
  logic [1:0]                 write_halves [BANKS];

  logic [BANKS-1:0]           clear_valid;
  logic [BANKS*WORD_BITS-1:0] clear_word;
  logic [BANKS-1:0]           clear_busy;
  logic [BANKS-1:0]           pipe_busy;

  // ---------------------------------------------------------------- port registers
  // The command and credit registers take no reset. The control reads the
  // command only after the clear, and the spine sends no credit from reset.
  always_ff @(posedge clk) begin
    reset_n       <= rst_n;
    command_valid <= cmd_valid;
    command_bist  <= cmd_bist;
    credit_return <= rdo_credit;
  end

  assign scan_out = '0;

  // ---------------------------------------------------------------- front
  hcu_slice_front #(
    .CACHE_ENTRIES (CACHE_ENTRIES)
  ) u_front (
    .clk         (clk),
    .rst_n       (reset_n),
    .upd_valid   (upd_valid),
    .upd_index   (upd_index),
    .upd_inc     (upd_inc),
    .upd_credit  (upd_credit),
    .drain       (drain),
    .front_idle  (front_idle),
    .evict_valid (evict_valid),
    .evict_index (evict_index),
    .evict_delta (evict_delta),
    .evt_hit     (evt_hit),
    .evt_miss    (evt_miss),
    .evt_evict   (evt_evict)
  );

  // ---------------------------------------------------------------- control
  hcu_slice_control u_control (
    .clk           (clk),
    .rst_n         (reset_n),
    .command_valid (command_valid),
    .command_bist  (command_bist),
    .command_done  (cmd_done),
    .bist_fail     (bist_fail),
    .drain         (drain),
    .front_idle    (front_idle),
    .pipes_empty   (pipes_empty),
    .march_start   (march_start),
    .march_done    (march_done),
    .bank_fail     (bank_fail),
    .readout_room  (readout_room),
    .readout_empty (readout_empty),
    .sweep_issue   (sweep_issue),
    .sweep_word    (sweep_word)
  );

  assign pipes_empty   = evict_valid == '0 && pipe_busy == '0;
  assign readout_empty = clear_busy == '0 && queue_empty;

  // ---------------------------------------------------------------- bank ops
  // Local index of an eviction: {row, bank, half}. The sweep reads and clears
  // word j from bank j[1:0], row j[8:2], and never meets an eviction.
  assign sweep_bank = sweep_word[1:0];
  assign sweep_row  = sweep_word[2 +: ROW_BITS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      op_valid[b] = 1'b0;
      op_clear[b] = 1'b0;
      op_row[b]   = '0;
      op_half[b]  = 1'b0;
      op_delta[b] = '0;
      for (int e = 0; e < 2; e++) begin
        if (evict_valid[e] && evict_index[e*INDEX_BITS+1 +: 2] == 2'(b)) begin
          op_valid[b] = 1'b1;
          op_row[b]   = evict_index[e*INDEX_BITS+3 +: ROW_BITS];
          op_half[b]  = evict_index[e*INDEX_BITS];
          op_delta[b] = evict_delta[e*SUM_BITS +: SUM_BITS];
        end
      end
      if (sweep_issue && sweep_bank == 2'(b)) begin
        op_valid[b] = 1'b1;
        op_clear[b] = 1'b1;
        op_row[b]   = sweep_row;
      end
    end
  end

  // ---------------------------------------------------------------- pipelines
  hcu_rmw_pipe u_pipe_0 (
    .clk          (clk),
    .op_valid     (op_valid[0]),
    .op_clear     (op_clear[0]),
    .op_row       (op_row[0]),
    .op_half      (op_half[0]),
    .op_delta     (op_delta[0]),
    .read_enable  (read_enable[0]),
    .read_row     (read_row[0]),
    .read_word    (read_word[0]),
    .write_enable (write_enable[0]),
    .write_row    (write_row[0]),
    .write_word   (write_word[0]),
    .write_halves (write_halves[0]),
    .clear_valid  (clear_valid[0]),
    .clear_word   (clear_word[0*WORD_BITS +: WORD_BITS]),
    .clear_busy   (clear_busy[0]),
    .busy         (pipe_busy[0])
  );

  hcu_rmw_pipe u_pipe_1 (
    .clk          (clk),
    .op_valid     (op_valid[1]),
    .op_clear     (op_clear[1]),
    .op_row       (op_row[1]),
    .op_half      (op_half[1]),
    .op_delta     (op_delta[1]),
    .read_enable  (read_enable[1]),
    .read_row     (read_row[1]),
    .read_word    (read_word[1]),
    .write_enable (write_enable[1]),
    .write_row    (write_row[1]),
    .write_word   (write_word[1]),
    .write_halves (write_halves[1]),
    .clear_valid  (clear_valid[1]),
    .clear_word   (clear_word[1*WORD_BITS +: WORD_BITS]),
    .clear_busy   (clear_busy[1]),
    .busy         (pipe_busy[1])
  );

  hcu_rmw_pipe u_pipe_2 (
    .clk          (clk),
    .op_valid     (op_valid[2]),
    .op_clear     (op_clear[2]),
    .op_row       (op_row[2]),
    .op_half      (op_half[2]),
    .op_delta     (op_delta[2]),
    .read_enable  (read_enable[2]),
    .read_row     (read_row[2]),
    .read_word    (read_word[2]),
    .write_enable (write_enable[2]),
    .write_row    (write_row[2]),
    .write_word   (write_word[2]),
    .write_halves (write_halves[2]),
    .clear_valid  (clear_valid[2]),
    .clear_word   (clear_word[2*WORD_BITS +: WORD_BITS]),
    .clear_busy   (clear_busy[2]),
    .busy         (pipe_busy[2])
  );

  hcu_rmw_pipe u_pipe_3 (
    .clk          (clk),
    .op_valid     (op_valid[3]),
    .op_clear     (op_clear[3]),
    .op_row       (op_row[3]),
    .op_half      (op_half[3]),
    .op_delta     (op_delta[3]),
    .read_enable  (read_enable[3]),
    .read_row     (read_row[3]),
    .read_word    (read_word[3]),
    .write_enable (write_enable[3]),
    .write_row    (write_row[3]),
    .write_word   (write_word[3]),
    .write_halves (write_halves[3]),
    .clear_valid  (clear_valid[3]),
    .clear_word   (clear_word[3*WORD_BITS +: WORD_BITS]),
    .clear_busy   (clear_busy[3]),
    .busy         (pipe_busy[3])
  );

  // ---------------------------------------------------------------- banks
  hcu_sram_bank u_bank_0 (
    .clk            (clk),
    .read_enable    (read_enable[0]),
    .read_row       (read_row[0]),
    .read_word      (read_word[0]),
    .write_enable   (write_enable[0]),
    .write_row      (write_row[0]),
    .write_word     (write_word[0]),
    .write_halves   (write_halves[0]),
    .bist_select    (bist_select),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_row       (bist_row),
    .bist_data      (bist_data),
    .compare_enable (compare_enable),
    .compare_expect (compare_expect),
    .fail_clear     (fail_clear),
    .fail           (bank_fail[0])
  );

  hcu_sram_bank u_bank_1 (
    .clk            (clk),
    .read_enable    (read_enable[1]),
    .read_row       (read_row[1]),
    .read_word      (read_word[1]),
    .write_enable   (write_enable[1]),
    .write_row      (write_row[1]),
    .write_word     (write_word[1]),
    .write_halves   (write_halves[1]),
    .bist_select    (bist_select),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_row       (bist_row),
    .bist_data      (bist_data),
    .compare_enable (compare_enable),
    .compare_expect (compare_expect),
    .fail_clear     (fail_clear),
    .fail           (bank_fail[1])
  );

  hcu_sram_bank u_bank_2 (
    .clk            (clk),
    .read_enable    (read_enable[2]),
    .read_row       (read_row[2]),
    .read_word      (read_word[2]),
    .write_enable   (write_enable[2]),
    .write_row      (write_row[2]),
    .write_word     (write_word[2]),
    .write_halves   (write_halves[2]),
    .bist_select    (bist_select),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_row       (bist_row),
    .bist_data      (bist_data),
    .compare_enable (compare_enable),
    .compare_expect (compare_expect),
    .fail_clear     (fail_clear),
    .fail           (bank_fail[2])
  );

  hcu_sram_bank u_bank_3 (
    .clk            (clk),
    .read_enable    (read_enable[3]),
    .read_row       (read_row[3]),
    .read_word      (read_word[3]),
    .write_enable   (write_enable[3]),
    .write_row      (write_row[3]),
    .write_word     (write_word[3]),
    .write_halves   (write_halves[3]),
    .bist_select    (bist_select),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_row       (bist_row),
    .bist_data      (bist_data),
    .compare_enable (compare_enable),
    .compare_expect (compare_expect),
    .fail_clear     (fail_clear),
    .fail           (bank_fail[3])
  );

  // ---------------------------------------------------------------- march
  hcu_bist_march u_march (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (march_start),
    .done           (march_done),
    .select         (bist_select),
    .read_enable    (bist_read),
    .write_enable   (bist_write),
    .row            (bist_row),
    .data           (bist_data),
    .compare_enable (compare_enable),
    .compare_expect (compare_expect),
    .fail_clear     (fail_clear)
  );

  // ---------------------------------------------------------------- readout
  hcu_readout_queue u_readout (
    .clk           (clk),
    .rst_n         (reset_n),
    .clear_valid   (clear_valid),
    .clear_word    (clear_word),
    .issue         (sweep_issue),
    .room          (readout_room),
    .credit_return (credit_return),
    .empty         (queue_empty),
    .rdo_valid     (rdo_valid),
    .rdo_data      (rdo_data)
  );

endmodule
