// ============================================================================
// rpo_score.sv : squared error and low-reliability count of a pass
// ============================================================================

module rpo_score (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [7:0]       equalized,
  input  logic             equalized_valid,
  input  logic [15:0][7:0] level,
  input  logic [7:0]       threshold,
  input  logic             decided_bit,
  input  logic [7:0]       decided_reliability,
  input  logic             decided_valid,
  output logic [31:0]      score_sqerr,
  output logic [12:0]      score_lowrel,
  output logic             score_valid
);

  // Sample delay from the equalizer output to the error stage
  localparam int DELAY    = 30;
  localparam int ACC_BITS = 28;

  logic                   delay_clk;
  logic                   level_clk;
  logic                   pipe_clk;
  logic                   result_clk;

  logic [7:0]             delayed [DELAY];
  logic [15:0][7:0]       held_level;
  logic [2:0]             history;
  logic [1:0]             decided_count;
  logic                   first;
  logic                   error_valid;
  logic signed [8:0]      error;
  logic                   square_valid;
  logic [15:0]            square;
  logic                   accumulated;
  logic [ACC_BITS-1:0]    sqerr;
  logic                   hit;
  logic                   hit_valid;
  logic [12:0]            lowrel;
  logic                   finish;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  rpo_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (equalized_valid | decided_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  rpo_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (first | reset),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  rpo_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (decided_valid | error_valid | square_valid | hit_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  rpo_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish | score_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // ==========================================================================
  // Sample delay
  // ==========================================================================

  // Shifts in every cycle from a pass's first equalizer output to its last
  // decided bit, so the delay is fixed even when two passes overlap.
  always_ff @(posedge delay_clk) begin
    delayed[0] <= equalized;
    for (int k = 1; k < DELAY; k++) begin
      delayed[k] <= delayed[k-1];
    end
  end

  // ==========================================================================
  // Levels
  // ==========================================================================

  // A copy is taken at the first decided bit, because the lane may load the
  // next pass's levels before this pass's error ends.
  assign first = decided_valid & (decided_count == 2'd0);

  always_ff @(posedge level_clk) begin
    held_level <= level;
  end

  // ==========================================================================
  // Error along the decided path
  // ==========================================================================

  always_ff @(posedge pipe_clk) begin
    logic [3:0] branch;

    branch = {decided_bit, history};
    error  <= 9'(signed'(delayed[DELAY-1])) - 9'(signed'(held_level[branch]));
    if (decided_valid) begin
      history <= {decided_bit, history[2:1]};
    end
  end

  always_ff @(posedge pipe_clk) begin
    square <= 16'(error * error);
  end

  always_ff @(posedge pipe_clk) begin
    if (first) begin
      sqerr <= '0;
    end else if (square_valid) begin
      sqerr <= sqerr + ACC_BITS'(square);
    end
  end

  // ==========================================================================
  // Low-reliability count
  // ==========================================================================

  always_ff @(posedge pipe_clk) begin
    hit <= (decided_reliability < threshold);
    if (first) begin
      lowrel <= '0;
    end else if (hit_valid) begin
      lowrel <= lowrel + 13'(hit);
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  assign finish = accumulated & ~square_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      decided_count <= 2'd0;
      error_valid   <= 1'b0;
      square_valid  <= 1'b0;
      accumulated   <= 1'b0;
      hit_valid     <= 1'b0;
      score_valid   <= 1'b0;
    end else begin
      if (!decided_valid) begin
        decided_count <= 2'd0;
      end else if (decided_count != 2'd3) begin
        decided_count <= decided_count + 2'd1;
      end
      error_valid  <= decided_valid & (decided_count == 2'd3);
      square_valid <= error_valid;
      accumulated  <= square_valid;
      hit_valid    <= decided_valid;
      score_valid  <= finish;
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  // The outputs are cleared in every cycle without a score, reset included.
  always_ff @(posedge result_clk) begin
    if (finish && !reset) begin
      score_sqerr  <= 32'(sqerr);
      score_lowrel <= lowrel;
    end else begin
      score_sqerr  <= '0;
      score_lowrel <= '0;
    end
  end

endmodule
