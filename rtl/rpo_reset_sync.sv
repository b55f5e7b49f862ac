// ============================================================================
// rpo_reset_sync.sv : reset synchronizer with test-mode bypass
// ============================================================================

module rpo_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;

  // No reset pins on the scan flops, so both edges of the reset are sampled
  always_ff @(posedge clk) begin
    stage1 <= reset_in_n;
    stage2 <= stage1;
  end

  // Scan controls the reset from its pin
  assign reset_out_n = test_mode ? reset_in_n : stage2;

endmodule
