// ============================================================================
// hcu_reset_sync.sv : reset synchronizer with test-mode bypass
// ============================================================================

module hcu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] sync_stage;

  // Asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // Scan drives the reset directly in test mode
  assign rst_sync_n = test_mode ? rst_n : sync_stage[1];

endmodule
