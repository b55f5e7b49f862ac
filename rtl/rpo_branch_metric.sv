// ============================================================================
// rpo_branch_metric.sv : sixteen clamped squared branch distances
// ============================================================================

module rpo_branch_metric (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [7:0]       sample,
  input  logic             sample_valid,
  input  logic [15:0][7:0] level,
  output logic [15:0][7:0] metric,
  output logic             metric_valid
);

  localparam int BRANCHES = 16;

  logic                   gated_clk;
  logic                   distance_valid;
  logic [BRANCHES-1:0]    far;
  logic [5:0]             near [BRANCHES];

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  rpo_clock_gate u_gate (
    .clk         (clk),
    .enable      (sample_valid | distance_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Distance
  // ==========================================================================

  // A distance of 64 or more always clamps to 255, which leaves a flag and a
  // six-bit square.
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < BRANCHES; j++) begin
      logic signed [8:0] difference;
      logic        [7:0] magnitude;

      difference = 9'(signed'(sample)) - 9'(signed'(level[j]));
      magnitude  = difference[8] ? 8'(-difference) : difference[7:0];
      far[j]     <= (magnitude[7:6] != 2'b00);
      near[j]    <= magnitude[5:0];
    end
  end

  // ==========================================================================
  // Square and clamp
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < BRANCHES; j++) begin
      metric[j] <= far[j] ? 8'd255 : 8'((12'(near[j]) * 12'(near[j])) >> 4);
    end
  end

  // ==========================================================================
  // Valid
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      distance_valid <= 1'b0;
      metric_valid   <= 1'b0;
    end else begin
      distance_valid <= sample_valid;
      metric_valid   <= distance_valid;
    end
  end

endmodule
