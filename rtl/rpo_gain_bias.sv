// ============================================================================
// rpo_gain_bias.sv : sample bias, gain and rounding
// ============================================================================

module rpo_gain_bias (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic [5:0] sample,
  input  logic       sample_valid,
  input  logic [7:0] gain,
  input  logic [5:0] bias,
  output logic [7:0] gained,
  output logic       gained_valid
);

  logic               gated_clk;
  logic signed [15:0] product;
  logic               product_valid;
  logic signed [11:0] rounded;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  rpo_clock_gate u_gate (
    .clk         (clk),
    .enable      (sample_valid | product_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Bias and gain
  // ==========================================================================

  always_ff @(posedge gated_clk) begin
    logic signed [6:0] biased;

    biased  = 7'(signed'(sample)) + 7'(signed'(bias));
    product <= 16'(biased) * 16'(signed'({1'b0, gain}));
  end

  // ==========================================================================
  // Round and saturate
  // ==========================================================================

  assign rounded = 12'((product + 16'sd8) >>> 4);

  always_ff @(posedge gated_clk) begin
    if (rounded > 12'sd127) begin
      gained <= 8'h7f;
    end else if (rounded < -12'sd128) begin
      gained <= 8'h80;
    end else begin
      gained <= rounded[7:0];
    end
  end

  // ==========================================================================
  // Valid
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      gained_valid  <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      gained_valid  <= product_valid;
    end
  end

endmodule
