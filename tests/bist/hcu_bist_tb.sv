// ============================================================================
// hcu_bist_tb.sv : memory BIST of the unit through its register port
// ============================================================================

`timescale 1ns/1ps

module hcu_bist_tb;

  import hcu_pkg::*;

  localparam real PERIOD        = 1.176;
  localparam int  RESET_CYCLES  = 10;
  localparam int  CLEAR_LIMIT   = 200;
  localparam int  ACCESS_LIMIT  = 20;
  localparam int  BIST_LIMIT    = 3000;
  localparam int  CYCLE_LIMIT   = 4000;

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
  // Inputs change on the falling edge and outputs are read there, half a
  // period after the edge that launched them.
  always #(PERIOD / 2) clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(negedge clk) begin
    cycle += 1;
    if (cycle > CYCLE_LIMIT) begin
      error($sformatf("cycle limit of %0d reached", CYCLE_LIMIT));
      $display("BIST SIM FAIL");
      $finish;
    end
  end

  task automatic error(string message);
    errors += 1;
    $display("BIST SIM ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic next_cycle();
    @(negedge clk);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================
  // The request is held until reg_ack and lowered in the cycle after it.
  // ack_cycle returns the cycle in which reg_ack was high.
  task automatic access_register(bit write, bit [7:0] address, bit [31:0] data, int limit,
                                 output logic [31:0] rdata, output int ack_cycle);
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
        $display("BIST SIM FAIL");
        $finish;
      end
    end while (reg_ack !== 1'b1);
    rdata     = reg_rdata;
    ack_cycle = cycle;
    next_cycle();
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] fail_bits;
    int          start_cycle;
    int          done_cycle;
    int          ack_cycle;
    int          reopen_cycle;

    // Reset and the clear that follows it
    next_cycle();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) next_cycle();
    rst_n = 1'b1;
    access_register(1'b0, REG_ID, '0, CLEAR_LIMIT + ACCESS_LIMIT, rdata, ack_cycle);
    if (rdata !== HCU_ID)
      error($sformatf("ID reads %h", rdata));
    $display("clear done, ID read acknowledged in cycle %0d", ack_cycle);

    // Start, then poll STATUS back to back until BIST_DONE
    access_register(1'b1, REG_CONTROL, 32'(1 << CTRL_BIST_START), ACCESS_LIMIT, rdata, start_cycle);
    $display("BIST_START acknowledged in cycle %0d", start_cycle);
    reopen_cycle = -1;
    fork
      begin
        status = '0;
        while (status[STAT_BIST_DONE] !== 1'b1) begin
          access_register(1'b0, REG_STATUS, '0, ACCESS_LIMIT, status, done_cycle);
          if ($isunknown(status))
            error($sformatf("STATUS reads %b", status));
          if (done_cycle - start_cycle > BIST_LIMIT + 100)
            break;
        end
      end
      begin
        while (lane_ready !== 1'b1 && cycle - start_cycle <= BIST_LIMIT + 100)
          next_cycle();
        reopen_cycle = cycle;
      end
    join
    $display("BIST_DONE read in cycle %0d, lane_ready high again in cycle %0d", done_cycle, reopen_cycle);

    // Result
    access_register(1'b0, REG_BIST_FAIL, '0, ACCESS_LIMIT, fail_bits, ack_cycle);
    if ($isunknown(fail_bits))
      error($sformatf("BIST_FAIL reads %b", fail_bits));
    if (fail_bits[31:16] !== '0)
      error($sformatf("BIST_FAIL reads %h, bits 31 to 16 set", fail_bits));
    if (status[STAT_BIST_FAIL] !== (|fail_bits[15:0]))
      error($sformatf("STATUS.BIST_FAIL %b with BIST_FAIL %h", status[STAT_BIST_FAIL], fail_bits));
    if (status[STAT_BUSY] !== 1'b0)
      error("STATUS.BUSY still set with BIST_DONE");
    if (done_cycle - start_cycle > BIST_LIMIT)
      error($sformatf("BIST took %0d cycles, more than %0d", done_cycle - start_cycle, BIST_LIMIT));

    $display("FIGURE bist_cycles %0d", done_cycle - start_cycle);
    $display("FIGURE bist_fail %04h", fail_bits[15:0]);
    $display("FIGURE lane_reopen %0d", reopen_cycle - start_cycle);
    if (errors == 0)
      $display("BIST SIM DONE");
    else
      $display("BIST SIM FAIL");
    $finish;
  end

endmodule
