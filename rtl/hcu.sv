// ============================================================================
// hcu.sv : Chindwin-HCU top level, spine and four slices
// ============================================================================

module hcu
  import hcu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [LANES-1:0]             lane_valid,
  input  logic [LANES*BIN_BITS-1:0]    lane_bin,
  input  logic [LANES*INC_BITS-1:0]    lane_inc,
  output logic                         lane_ready,

  input  logic                         color_in_valid,
  input  logic [287:0]                 color_in_data,
  output logic                         color_out_valid,
  output logic [287:0]                 color_out_data,

  output logic                         rdo_valid,
  output logic [WORD_BITS-1:0]         rdo_data,
  output logic                         rdo_last,
  input  logic                         rdo_ready,

  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [7:0]                   reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata,

  input  logic                         test_mode,
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // ==========================================================================
  // Reset
  // ==========================================================================
  logic              reset_sync_n;
  logic              spine_rst_n;
  logic [SLICES-1:0] slice_rst_n;

  hcu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reset_sync_n)
  );

  // One register stage to the spine and one to each slice port
  always_ff @(posedge clk) begin
    spine_rst_n <= reset_sync_n;
    slice_rst_n <= {SLICES{reset_sync_n}};
  end

  // ==========================================================================
  // Spine
  // ==========================================================================
  logic                                          lane_ready_q;
  logic                                          lane_open;
  logic [LANES-1:0]                              beat_valid;
  logic [LANES-1:0][1:0]                         beat_slice;
  logic [LANES-1:0][INDEX_BITS-1:0]              beat_index;
  logic [LANES-1:0][INC_BITS-1:0]                beat_inc;
  logic [LANES-1:0][3:0]                         beat_rank;
  logic [SLICES-1:0][4:0]                        beat_count;
  logic                                          beat_move;
  logic                                          slot_free_next;
  logic                                          intake_empty;
  logic                                          crossbar_empty;
  logic [4:0]                                    accept_count;
  logic                                          stall_q;

  logic [SLICES-1:0][GROUP_LANES-1:0]            upd_valid;
  logic [SLICES-1:0][GROUP_LANES*INDEX_BITS-1:0] upd_index;
  logic [SLICES-1:0][GROUP_LANES*INC_BITS-1:0]   upd_inc;
  logic [SLICES-1:0]                             upd_credit;
  logic [SLICES-1:0]                             cmd_valid;
  logic [SLICES-1:0]                             cmd_bist;
  logic [SLICES-1:0]                             cmd_done;
  logic [SLICES-1:0][BANKS-1:0]                  bist_fail;
  logic [SLICES-1:0][2:0]                        evt_hit;
  logic [SLICES-1:0][2:0]                        evt_miss;
  logic [SLICES-1:0][1:0]                        evt_evict;
  logic [SLICES-1:0]                             word_valid;
  logic [SLICES-1:0][WORD_BITS-1:0]              word_data;
  logic [SLICES-1:0]                             word_credit;
  logic [SLICES-1:0]                             slice_busy;

  logic                                          out_valid;
  logic                                          last_transfer;
  logic                                          ack_q;
  logic [31:0]                                   rdata_q;
  logic                                          host_open;
  logic                                          control_write;
  logic                                          control_flush;
  logic                                          control_bist;
  logic                                          busy;
  logic                                          flush_start;
  logic                                          flush_finish;
  logic                                          flush_ignored;
  logic                                          bist_start;
  logic                                          bist_finish;
  logic                                          bist_ignored;
  logic [SLICES*BANKS-1:0]                       bist_result;

  hcu_lane_intake u_lane_intake (
    .clk            (clk),
    .rst_n          (spine_rst_n),
    .test_enable    (test_enable),
    .lane_valid     (lane_valid),
    .lane_bin       (lane_bin),
    .lane_inc       (lane_inc),
    .lane_ready_q   (lane_ready_q),
    .lane_open      (lane_open),
    .beat_valid     (beat_valid),
    .beat_slice     (beat_slice),
    .beat_index     (beat_index),
    .beat_inc       (beat_inc),
    .beat_rank      (beat_rank),
    .beat_count     (beat_count),
    .beat_move      (beat_move),
    .slot_free_next (slot_free_next),
    .intake_empty   (intake_empty),
    .accept_count   (accept_count),
    .stall_q        (stall_q)
  );

  hcu_crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (spine_rst_n),
    .test_enable    (test_enable),
    .beat_valid     (beat_valid),
    .beat_slice     (beat_slice),
    .beat_index     (beat_index),
    .beat_inc       (beat_inc),
    .beat_rank      (beat_rank),
    .beat_count     (beat_count),
    .beat_move      (beat_move),
    .slot_free_next (slot_free_next),
    .slice_blocked  (slice_busy),
    .crossbar_empty (crossbar_empty),
    .upd_valid      (upd_valid),
    .upd_index      (upd_index),
    .upd_inc        (upd_inc),
    .upd_credit     (upd_credit)
  );

  hcu_readout_merge u_readout_merge (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .test_enable   (test_enable),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_credit   (word_credit),
    .out_valid     (out_valid),
    .out_data      (rdo_data),
    .out_last      (rdo_last),
    .rdo_ready     (rdo_ready),
    .last_transfer (last_transfer)
  );

  hcu_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .control_write (control_write),
    .control_flush (control_flush),
    .control_bist  (control_bist),
    .spine_empty   (intake_empty && crossbar_empty),
    .last_transfer (last_transfer),
    .cmd_valid     (cmd_valid),
    .cmd_bist      (cmd_bist),
    .cmd_done      (cmd_done),
    .bist_fail     (bist_fail),
    .slice_busy    (slice_busy),
    .lane_open     (lane_open),
    .host_open     (host_open),
    .busy          (busy),
    .flush_start   (flush_start),
    .flush_finish  (flush_finish),
    .flush_ignored (flush_ignored),
    .bist_start    (bist_start),
    .bist_finish   (bist_finish),
    .bist_ignored  (bist_ignored),
    .bist_result   (bist_result)
  );

  hcu_registers u_registers (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .ack_q         (ack_q),
    .rdata_q       (rdata_q),
    .host_open     (host_open),
    .control_write (control_write),
    .control_flush (control_flush),
    .control_bist  (control_bist),
    .busy          (busy),
    .flush_start   (flush_start),
    .flush_finish  (flush_finish),
    .flush_ignored (flush_ignored),
    .bist_start    (bist_start),
    .bist_finish   (bist_finish),
    .bist_ignored  (bist_ignored),
    .bist_result   (bist_result),
    .accept_count  (accept_count),
    .stall         (stall_q),
    .evt_hit       (evt_hit),
    .evt_miss      (evt_miss),
    .evt_evict     (evt_evict)
  );

  // ---------------------------------------------------------------- port outputs
  // The synchronizer output gates these three so that they fall as soon as
  // rst_n is asserted, before the reset reaches the spine registers.
  assign lane_ready = lane_ready_q & reset_sync_n;
  assign rdo_valid  = out_valid & reset_sync_n;
  assign reg_ack    = ack_q & reset_sync_n;
  assign reg_rdata  = rdata_q & {32{reg_ack}};

  // ==========================================================================
  // Color bus stations
  // ==========================================================================
  logic         color_mid_valid;
  logic [287:0] color_mid_data;

  hcu_color_station u_color_a (
    .clk         (clk),
    .test_enable (test_enable),
    .in_valid    (color_in_valid),
    .in_data     (color_in_data),
    .out_valid   (color_mid_valid),
    .out_data    (color_mid_data)
  );

  hcu_color_station u_color_b (
    .clk         (clk),
    .test_enable (test_enable),
    .in_valid    (color_mid_valid),
    .in_data     (color_mid_data),
    .out_valid   (color_out_valid),
    .out_data    (color_out_data)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================
  // Chains of the top are stitched in the layout, so their outputs are tied
  // low here. Slice chains pass through to their own pins.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  hcu_slice u_slice_nw (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .upd_valid  (upd_valid[0]),
    .upd_index  (upd_index[0]),
    .upd_inc    (upd_inc[0]),
    .upd_credit (upd_credit[0]),
    .cmd_valid  (cmd_valid[0]),
    .cmd_bist   (cmd_bist[0]),
    .cmd_done   (cmd_done[0]),
    .bist_fail  (bist_fail[0]),
    .evt_hit    (evt_hit[0]),
    .evt_miss   (evt_miss[0]),
    .evt_evict  (evt_evict[0]),
    .rdo_valid  (word_valid[0]),
    .rdo_data   (word_data[0]),
    .rdo_credit (word_credit[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  hcu_slice u_slice_ne (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .upd_valid  (upd_valid[1]),
    .upd_index  (upd_index[1]),
    .upd_inc    (upd_inc[1]),
    .upd_credit (upd_credit[1]),
    .cmd_valid  (cmd_valid[1]),
    .cmd_bist   (cmd_bist[1]),
    .cmd_done   (cmd_done[1]),
    .bist_fail  (bist_fail[1]),
    .evt_hit    (evt_hit[1]),
    .evt_miss   (evt_miss[1]),
    .evt_evict  (evt_evict[1]),
    .rdo_valid  (word_valid[1]),
    .rdo_data   (word_data[1]),
    .rdo_credit (word_credit[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  hcu_slice u_slice_sw (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .upd_valid  (upd_valid[2]),
    .upd_index  (upd_index[2]),
    .upd_inc    (upd_inc[2]),
    .upd_credit (upd_credit[2]),
    .cmd_valid  (cmd_valid[2]),
    .cmd_bist   (cmd_bist[2]),
    .cmd_done   (cmd_done[2]),
    .bist_fail  (bist_fail[2]),
    .evt_hit    (evt_hit[2]),
    .evt_miss   (evt_miss[2]),
    .evt_evict  (evt_evict[2]),
    .rdo_valid  (word_valid[2]),
    .rdo_data   (word_data[2]),
    .rdo_credit (word_credit[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  hcu_slice u_slice_se (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .upd_valid  (upd_valid[3]),
    .upd_index  (upd_index[3]),
    .upd_inc    (upd_inc[3]),
    .upd_credit (upd_credit[3]),
    .cmd_valid  (cmd_valid[3]),
    .cmd_bist   (cmd_bist[3]),
    .cmd_done   (cmd_done[3]),
    .bist_fail  (bist_fail[3]),
    .evt_hit    (evt_hit[3]),
    .evt_miss   (evt_miss[3]),
    .evt_evict  (evt_evict[3]),
    .rdo_valid  (word_valid[3]),
    .rdo_data   (word_data[3]),
    .rdo_credit (word_credit[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[TOP_SCAN_CHAINS + 3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out   (scan_out[TOP_SCAN_CHAINS + 3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

endmodule
