// ============================================================================
// hcu_registers.sv : register port, status and event counters
// ============================================================================

module hcu_registers
  import hcu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // register port
  input  logic                             reg_req,
  input  logic                             reg_write,
  input  logic [7:0]                       reg_addr,
  input  logic [31:0]                      reg_wdata,
  output logic                             ack_q,
  output logic [31:0]                      rdata_q,

  // sequencer
  input  logic                             host_open,
  output logic                             control_write,
  output logic                             control_flush,
  output logic                             control_bist,
  input  logic                             busy,
  input  logic                             flush_start,
  input  logic                             flush_finish,
  input  logic                             flush_ignored,
  input  logic                             bist_start,
  input  logic                             bist_finish,
  input  logic                             bist_ignored,
  input  logic [SLICES*BANKS-1:0]          bist_result,

  // events
  input  logic [4:0]                       accept_count,
  input  logic                             stall,
  input  logic [SLICES-1:0][2:0]           evt_hit,
  input  logic [SLICES-1:0][2:0]           evt_miss,
  input  logic [SLICES-1:0][1:0]           evt_evict
);

  // ---------------------------------------------------------------- port registers
  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    request_q <= reg_req;
    write_q   <= reg_write;
    address_q <= reg_addr;
    wdata_q   <= reg_wdata;
  end

  // ---------------------------------------------------------------- handshake
  // A request at the port in cycle c is decided in c+1 from its registered
  // copy and acknowledged in c+2. The two decisions after a take are blocked,
  // so a request still held through its acknowledge is not taken twice.
  logic ack_hold;
  logic take;
  logic write_take;

  assign take       = request_q && !ack_q && !ack_hold && host_open;
  assign write_take = take && write_q;

  always_ff @(posedge clk) begin
    ack_q    <= take;
    ack_hold <= ack_q;
  end

  // ---------------------------------------------------------------- commands
  logic clear_counters;
  logic status_write;

  assign control_write  = write_take && (address_q == REG_CONTROL);
  assign control_flush  = wdata_q[CTRL_FLUSH];
  assign control_bist   = wdata_q[CTRL_BIST_START];
  assign clear_counters = control_write && wdata_q[CTRL_CLEAR_COUNTERS];
  assign status_write   = write_take && (address_q == REG_STATUS);

  // ---------------------------------------------------------------- status
  // A sticky bit set in the cycle of a write-one-to-clear stays set.
  // flush_finish arrives one cycle after the edge it stands for. It is ORed
  // into the read value, and a clear in its own cycle wins, which matches a
  // set on the earlier edge.
  logic                    flush_done;
  logic                    bist_done;
  logic                    flush_ignored_flag;
  logic                    bist_ignored_flag;
  logic [SLICES*BANKS-1:0] fail_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_done         <= 1'b0;
      bist_done          <= 1'b0;
      flush_ignored_flag <= 1'b0;
      bist_ignored_flag  <= 1'b0;
      fail_bits          <= '0;
    end else begin
      if (flush_start || (status_write && wdata_q[STAT_FLUSH_DONE])) begin
        flush_done <= 1'b0;
      end else if (flush_finish) begin
        flush_done <= 1'b1;
      end

      if (bist_finish) begin
        bist_done <= 1'b1;
      end else if (bist_start || (status_write && wdata_q[STAT_BIST_DONE])) begin
        bist_done <= 1'b0;
      end

      if (flush_ignored) begin
        flush_ignored_flag <= 1'b1;
      end else if (status_write && wdata_q[STAT_FLUSH_IGNORED]) begin
        flush_ignored_flag <= 1'b0;
      end

      if (bist_ignored) begin
        bist_ignored_flag <= 1'b1;
      end else if (status_write && wdata_q[STAT_BIST_IGNORED]) begin
        bist_ignored_flag <= 1'b0;
      end

      if (bist_finish) begin
        fail_bits <= bist_result;
      end else if (bist_start) begin
        fail_bits <= '0;
      end
    end
  end

  // ---------------------------------------------------------------- event sums
  logic [4:0] accept_sum;
  logic [4:0] hit_sum;
  logic [4:0] miss_sum;
  logic [3:0] evict_sum;
  logic       stall_sum;
  logic       stall_late;

  logic [SLICES-1:0][2:0] hit_q;
  logic [SLICES-1:0][2:0] miss_q;
  logic [SLICES-1:0][1:0] evict_q;

  always_ff @(posedge clk) begin
    hit_q   <= evt_hit;
    miss_q  <= evt_miss;
    evict_q <= evt_evict;
  end

  always_ff @(posedge clk) begin
    accept_sum <= accept_count;
    stall_sum  <= stall;
    hit_sum    <= {2'b00, hit_q[0]} + {2'b00, hit_q[1]} + {2'b00, hit_q[2]} + {2'b00, hit_q[3]};
    miss_sum   <= {2'b00, miss_q[0]} + {2'b00, miss_q[1]} + {2'b00, miss_q[2]} + {2'b00, miss_q[3]};
    evict_sum  <= {2'b00, evict_q[0]} + {2'b00, evict_q[1]} + {2'b00, evict_q[2]} + {2'b00, evict_q[3]};
  end

  // The counters' reset (the spine reset) rises three cycles after the
  // port's rst_n. A stall reaches stall_sum two cycles after its own cycle,
  // so one more register brings the stall of the first cycle after release
  // to its counter in the cycle in which that reset has risen, and that
  // cycle is counted. No other counter has an event in those cycles, since
  // no beat is accepted during the clear.
  always_ff @(posedge clk) begin
    stall_late <= stall_sum;
  end

  // ---------------------------------------------------------------- counters
  // A step is at most 16, so the low byte carries out at most once in 15
  // cycles. The all-ones flags of bytes 1 and 2 are therefore registered one
  // cycle behind the count, which cuts the 32-bit carry path.
  localparam int COUNT_ACCEPTED  = 0;
  localparam int COUNT_HITS      = 1;
  localparam int COUNT_MISSES    = 2;
  localparam int COUNT_EVICTIONS = 3;
  localparam int COUNT_STALLS    = 4;
  localparam int COUNTERS        = 5;

  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0][4:0]  count_step;

  assign count_step[COUNT_ACCEPTED]  = accept_sum;
  assign count_step[COUNT_HITS]      = hit_sum;
  assign count_step[COUNT_MISSES]    = miss_sum;
  assign count_step[COUNT_EVICTIONS] = {1'b0, evict_sum};
  assign count_step[COUNT_STALLS]    = {4'd0, stall_late};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [8:0]  low_sum;
    logic [2:1]  byte_full;
    logic [3:1]  byte_carry;
    logic [31:0] count_next;

    assign low_sum       = {1'b0, count[c][7:0]} + {4'd0, count_step[c]};
    assign byte_carry[1] = low_sum[8];
    assign byte_carry[2] = low_sum[8] && byte_full[1];
    assign byte_carry[3] = low_sum[8] && byte_full[1] && byte_full[2];

    always_comb begin
      count_next[7:0] = low_sum[7:0];
      for (int k = 1; k < 4; k++) begin
        for (int p = 0; p < 8; p++) begin
          count_next[8*k+p] = count[c][8*k+p] ^ (byte_carry[k] && (&(count[c][8*k +: 8] | (8'hFF << p))));
        end
      end
    end

    always_ff @(posedge clk) begin
      byte_full <= {&count[c][23:16], &count[c][15:8]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear_counters) begin
        count[c] <= '0;
      end else begin
        count[c] <= count_next;
      end
    end

  end

  // ---------------------------------------------------------------- read data
  logic [31:0] status_value;
  logic [31:0] read_value;

  always_comb begin
    status_value                     = '0;
    status_value[STAT_BUSY]          = busy;
    status_value[STAT_FLUSH_DONE]    = flush_done || flush_finish;
    status_value[STAT_BIST_DONE]     = bist_done;
    status_value[STAT_BIST_FAIL]     = fail_bits != '0;
    status_value[STAT_FLUSH_IGNORED] = flush_ignored_flag;
    status_value[STAT_BIST_IGNORED]  = bist_ignored_flag;
  end

  always_comb begin
    case (address_q)
      REG_ID        : read_value = HCU_ID;
      REG_STATUS    : read_value = status_value;
      REG_BIST_FAIL : read_value = {16'd0, fail_bits};
      REG_ACCEPTED  : read_value = count[COUNT_ACCEPTED];
      REG_HITS      : read_value = count[COUNT_HITS];
      REG_MISSES    : read_value = count[COUNT_MISSES];
      REG_EVICTIONS : read_value = count[COUNT_EVICTIONS];
      REG_STALLS    : read_value = count[COUNT_STALLS];
      default       : read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    rdata_q <= (take && !write_q) ? read_value : '0;
  end

endmodule
