// ============================================================================
// hcu_color_station.sv : color bus pipeline station
// ============================================================================

module hcu_color_station (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic [287:0] in_data,
  output logic         out_valid,
  output logic [287:0] out_data
);

  logic data_clk;

  // The station has no reset, so the bus keeps its two-cycle latency through
  // a reset of the unit. It holds nothing older than one cycle.
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  // Data bank gated by valid
  hcu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
