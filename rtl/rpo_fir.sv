// ============================================================================
// rpo_fir.sv : equalizer filter and detector scaling
// ============================================================================

module rpo_fir #(
  parameter int FIR_TAPS = 12
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     clear,
  input  logic [7:0]               sample,
  input  logic                     sample_valid,
  input  logic [FIR_TAPS-1:0][9:0] coefficient,
  input  logic [5:0]               scale,
  output logic [7:0]               equalized,
  output logic                     equalized_valid
);

  localparam int HALF         = (FIR_TAPS + 1) / 2;
  localparam int PRODUCT_BITS = 18;
  localparam int SUM_BITS     = 21;

  logic                           line_clk;
  logic                           pipe_clk;

  logic [7:0]                     line    [FIR_TAPS-1];
  logic [7:0]                     history [FIR_TAPS];
  logic signed [PRODUCT_BITS-1:0] product [FIR_TAPS];
  logic signed [SUM_BITS-1:0]     first_half;
  logic signed [SUM_BITS-1:0]     second_half;
  logic signed [SUM_BITS-1:0]     total;
  logic signed [9:0]              filtered;
  logic signed [12:0]             shifted;
  logic signed [15:0]             scaled;
  logic signed [11:0]             rounded;
  logic                           product_valid;
  logic                           half_valid;
  logic                           filtered_valid;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  rpo_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (sample_valid | clear | reset),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  rpo_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (sample_valid | product_valid | half_valid | filtered_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // ==========================================================================
  // Delay line
  // ==========================================================================

  always_ff @(posedge line_clk) begin
    line[0] <= clear ? 8'd0 : sample;
    for (int k = 1; k < FIR_TAPS - 1; k++) begin
      line[k] <= clear ? 8'd0 : line[k-1];
    end
  end

  // Tap 0 is the incoming sample and has no register of its own
  always_comb begin
    history[0] = sample;
    for (int k = 1; k < FIR_TAPS; k++) begin
      history[k] = line[k-1];
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  always_ff @(posedge pipe_clk) begin
    for (int k = 0; k < FIR_TAPS; k++) begin
      product[k] <= PRODUCT_BITS'(signed'(coefficient[k])) * PRODUCT_BITS'(signed'(history[k]));
    end
  end

  // ==========================================================================
  // Partial sums
  // ==========================================================================

  // The rounding constant of the filter output is added in the first half.
  always_ff @(posedge pipe_clk) begin
    logic signed [SUM_BITS-1:0] sum_first;
    logic signed [SUM_BITS-1:0] sum_second;

    sum_first  = SUM_BITS'(128);
    sum_second = '0;
    for (int k = 0; k < HALF; k++) begin
      sum_first = sum_first + SUM_BITS'(product[k]);
    end
    for (int k = HALF; k < FIR_TAPS; k++) begin
      sum_second = sum_second + SUM_BITS'(product[k]);
    end
    first_half  <= sum_first;
    second_half <= sum_second;
  end

  // ==========================================================================
  // Filter output
  // ==========================================================================

  assign total   = first_half + second_half;
  assign shifted = 13'(total >>> 8);

  always_ff @(posedge pipe_clk) begin
    if (shifted > 13'sd511) begin
      filtered <= 10'sd511;
    end else if (shifted < -13'sd512) begin
      filtered <= -10'sd512;
    end else begin
      filtered <= shifted[9:0];
    end
  end

  // ==========================================================================
  // Detector scaling
  // ==========================================================================

  assign scaled  = 16'(filtered) * 16'(signed'({1'b0, scale}));
  assign rounded = 12'((17'(scaled) + 17'sd16) >>> 5);

  always_ff @(posedge pipe_clk) begin
    if (rounded > 12'sd127) begin
      equalized <= 8'h7f;
    end else if (rounded < -12'sd128) begin
      equalized <= 8'h80;
    end else begin
      equalized <= rounded[7:0];
    end
  end

  // ==========================================================================
  // Valid
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid   <= 1'b0;
      half_valid      <= 1'b0;
      filtered_valid  <= 1'b0;
      equalized_valid <= 1'b0;
    end else begin
      product_valid   <= sample_valid;
      half_valid      <= product_valid;
      filtered_valid  <= half_valid;
      equalized_valid <= filtered_valid;
    end
  end

endmodule
