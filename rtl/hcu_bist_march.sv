// ============================================================================
// hcu_bist_march.sv : March C- and clear controller for four banks
// ============================================================================

module hcu_bist_march
  import hcu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start,
  output logic                done,

  output logic                select,
  output logic                read_enable,
  output logic                write_enable,
  output logic [ROW_BITS-1:0] row,
  output logic                data,
  output logic                compare_enable,
  output logic                compare_expect,
  output logic                fail_clear
);

  // ---------------------------------------------------------------- elements
  localparam logic [2:0] WRITE_ZERO     = 3'd0;
  localparam logic [2:0] UP_ZERO_ONE    = 3'd1;
  localparam logic [2:0] UP_ONE_ZERO    = 3'd2;
  localparam logic [2:0] DOWN_ZERO_ONE  = 3'd3;
  localparam logic [2:0] DOWN_ONE_ZERO  = 3'd4;
  localparam logic [2:0] READ_ZERO      = 3'd5;

  localparam logic [ROW_BITS-1:0] TOP_ROW = ROW_BITS'(ROWS - 1);

  logic                running;
  logic                full;
  logic [2:0]          element;
  logic [ROW_BITS-1:0] address;
  logic                write_phase;

  logic                pair_element;
  logic                down;
  logic                step;
  logic                last_address;
  logic                last_element;
  logic                finish;
  logic                next_down;
  logic                op_read;
  logic                op_write;
  logic                op_data;
  logic                op_expect;

  logic                read_delayed;
  logic                expect_issued;
  logic                expect_delayed;
  logic [3:0]          finish_delay;

  // ---------------------------------------------------------------- decode
  // The read-write elements take two cycles an address, read then write, so a
  // read never meets a write on one edge and every write ends before the next
  // address is read.
  assign pair_element = element != WRITE_ZERO && element != READ_ZERO;
  assign down         = element == DOWN_ZERO_ONE || element == DOWN_ONE_ZERO;
  assign next_down    = element == UP_ONE_ZERO || element == DOWN_ZERO_ONE;
  assign step         = !pair_element || write_phase;
  assign last_address = down ? address == '0 : address == TOP_ROW;
  assign last_element = element == READ_ZERO || (element == WRITE_ZERO && !full);
  assign finish       = running && step && last_address && last_element;

  assign op_read   = running && (element == READ_ZERO || (pair_element && !write_phase));
  assign op_write  = running && (element == WRITE_ZERO || (pair_element && write_phase));
  assign op_data   = element == UP_ZERO_ONE || element == DOWN_ZERO_ONE;
  assign op_expect = element == UP_ONE_ZERO || element == DOWN_ONE_ZERO;

  // ---------------------------------------------------------------- sequence
  // Reset leaves the controller writing zero from row 0 with the march cut
  // short after its first element, so the clear after reset needs no start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b1;
      full    <= 1'b0;
      element <= WRITE_ZERO;
      address <= '0;
    end else if (start) begin
      running <= 1'b1;
      full    <= 1'b1;
      element <= WRITE_ZERO;
      address <= '0;
    end else if (finish) begin
      running <= 1'b0;
    end else if (running && step && !last_address) begin
      address <= down ? address - 1'b1 : address + 1'b1;
    end else if (running && step) begin
      element <= element + 1'b1;
      address <= next_down ? TOP_ROW : '0;
    end
  end

  always_ff @(posedge clk) begin
    write_phase <= running && !step;
  end

  // ---------------------------------------------------------------- collar drive
  always_ff @(posedge clk) begin
    select        <= running;
    read_enable   <= op_read;
    write_enable  <= op_write;
    row           <= address;
    data          <= op_data;
    expect_issued <= op_expect;
    fail_clear    <= start;
  end

  // ---------------------------------------------------------------- compare timing
  // Read data reaches the bank's read-data register one cycle after the read,
  // and is compared in the cycle after that.
  always_ff @(posedge clk) begin
    read_delayed   <= read_enable;
    compare_enable <= read_delayed;
    expect_delayed <= expect_issued;
    compare_expect <= expect_delayed;
    finish_delay   <= {finish_delay[2:0], finish};
  end

  assign done = finish_delay[3];

endmodule
