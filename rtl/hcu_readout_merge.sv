// ============================================================================
// hcu_readout_merge.sv : readout queues and beat order merge
// ============================================================================

module hcu_readout_merge
  import hcu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,

  // slice readout links
  input  logic [SLICES-1:0]                    word_valid,
  input  logic [SLICES-1:0][WORD_BITS-1:0]     word_data,
  output logic [SLICES-1:0]                    word_credit,

  // readout port
  output logic                                 out_valid,
  output logic [WORD_BITS-1:0]                 out_data,
  output logic                                 out_last,
  input  logic                                 rdo_ready,
  output logic                                 last_transfer
);

  localparam int DEPTH      = READOUT_QUEUE_WORDS;
  localparam int POINT_BITS = (DEPTH <= 2) ? 1 : (DEPTH <= 4) ? 2 : 3;

  // ---------------------------------------------------------------- slice input registers
  logic [SLICES-1:0]                arrive_valid;
  logic [SLICES-1:0][WORD_BITS-1:0] arrive_data;

  always_ff @(posedge clk) begin
    arrive_valid <= word_valid;
    arrive_data  <= word_data;
  end

  // ---------------------------------------------------------------- queues
  // Pointers carry a lap bit above the entry number
  logic [SLICES-1:0][POINT_BITS:0]  write_point;
  logic [SLICES-1:0][POINT_BITS:0]  read_point;
  logic [SLICES-1:0]                queue_empty;
  logic [SLICES-1:0]                queue_pop;
  logic [SLICES-1:0][WORD_BITS-1:0] head_word;

  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    logic [DEPTH-1:0][WORD_BITS-1:0] entry_data;
    logic [DEPTH-1:0]                entry_clk;

    assign queue_empty[s] = write_point[s] == read_point[s];

    always_comb begin
      head_word[s] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (read_point[s][POINT_BITS-1:0] == POINT_BITS'(e)) begin
          head_word[s] = entry_data[e];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_point[s] <= '0;
        read_point[s]  <= '0;
      end else begin
        write_point[s] <= write_point[s] + (POINT_BITS+1)'(arrive_valid[s]);
        read_point[s]  <= read_point[s] + (POINT_BITS+1)'(queue_pop[s]);
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      hcu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (arrive_valid[s] && (write_point[s][POINT_BITS-1:0] == POINT_BITS'(e))),
        .test_enable (test_enable),
        .gated_clk   (entry_clk[e])
      );

      always_ff @(posedge entry_clk[e]) begin
        entry_data[e] <= arrive_data[s];
      end
    end
  end

  // ---------------------------------------------------------------- merge
  // Beat k comes from the queue of slice slice_of(k)
  logic [10:0]          beat;
  logic [1:0]           beat_slice;
  logic                 push;
  logic                 push_last;
  logic [WORD_BITS-1:0] head_data;
  logic                 skid_valid;

  assign beat_slice = slice_of(beat);
  assign push       = !queue_empty[beat_slice] && !skid_valid;
  assign push_last  = beat == 11'(BEATS - 1);
  assign head_data  = head_word[beat_slice];

  for (genvar s = 0; s < SLICES; s++) begin : g_pop
    assign queue_pop[s] = push && (beat_slice == 2'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (push) begin
      beat <= beat + 11'd1;
    end
  end

  // One credit back to the slice for every word taken from its queue
  always_ff @(posedge clk) begin
    word_credit <= queue_pop;
  end

  // ---------------------------------------------------------------- output stage
  // rdo_ready reaches only the output register, the skid valid bit and the
  // last-beat flag. The merge sees a registered ready (skid empty), so the
  // skid register catches the beat pushed in a cycle in which the port stalls.
  logic                 out_load;
  logic [WORD_BITS-1:0] skid_data;
  logic                 skid_last;

  assign out_load = !out_valid || rdo_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid  <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : head_data;
      out_last <= skid_valid ? skid_last : (push && push_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= head_data;
      skid_last <= push_last;
    end
  end

  // Last beat taken
  always_ff @(posedge clk) begin
    last_transfer <= out_valid && rdo_ready && out_last;
  end

endmodule
