// ============================================================================
// rpo_acs.sv : add-compare-select for the eight-state trellis
// ============================================================================

module rpo_acs (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [15:0][7:0] metric,
  input  logic             metric_valid,
  output logic [7:0]       decision,
  output logic [7:0][7:0]  delta,
  output logic             decision_valid
);

  localparam int STATES      = 8;
  localparam int METRIC_BITS = 12;

  logic                   gated_clk;
  logic [METRIC_BITS-1:0] path_metric [STATES];
  logic [METRIC_BITS-1:0] next_metric [STATES];
  logic                   next_decision [STATES];
  logic [7:0]             next_delta [STATES];

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The cycle after the last sample keeps the gate open, which clears the
  // path metrics for the next pass.
  rpo_clock_gate u_gate (
    .clk         (clk),
    .enable      (metric_valid | decision_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Butterflies
  // ==========================================================================

  for (genvar s = 0; s < STATES; s++) begin : g_state
    localparam int UPPER = 2 * (s % 4);
    localparam int LOWER = UPPER + 1;

    logic [METRIC_BITS-1:0] candidate0;
    logic [METRIC_BITS-1:0] candidate1;
    logic [METRIC_BITS-1:0] difference;
    logic [METRIC_BITS-1:0] magnitude;
    logic                   select;

    // Candidates
    assign candidate0 = path_metric[UPPER] + METRIC_BITS'(metric[2*s]);
    assign candidate1 = path_metric[LOWER] + METRIC_BITS'(metric[2*s+1]);

    // The difference is summed in its own tree to keep the compare off the
    // candidate adders. Modulo 4096 it is exact up to 2047.
    assign difference = path_metric[LOWER] + METRIC_BITS'(metric[2*s+1])
                      - path_metric[UPPER] - METRIC_BITS'(metric[2*s]);
    assign select     = difference[METRIC_BITS-1];

    // Select
    assign next_decision[s] = select;
    assign next_metric[s]   = metric_valid ? (select ? candidate1 : candidate0) : '0;

    // Reliability
    assign magnitude     = select ? -difference : difference;
    assign next_delta[s] = (magnitude > 12'd255) ? 8'd255 : magnitude[7:0];
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < STATES; s++) begin
      path_metric[s] <= next_metric[s];
      decision[s]    <= next_decision[s];
      delta[s]       <= next_delta[s];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= metric_valid;
    end
  end

endmodule
