// ============================================================================
// rpo_result.sv : result word register and valid/ready port
// ============================================================================

module rpo_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Winner at the end of a search
  input  logic         load,
  input  logic [31:0]  score,
  input  logic [31:0]  sqerr,
  input  logic [12:0]  lowrel,
  input  logic [25:0]  point,
  input  logic [7:0]   passes,
  input  logic         converged,

  // Result port
  output logic [127:0] res_data,
  output logic         res_valid,
  input  logic         res_ready
);

  logic         word_clk;
  logic [127:0] word;

  rpo_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= {7'd0, converged, passes, 6'd0, point, 3'd0, lowrel, sqerr, score};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (load) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  assign res_data = res_valid ? word : '0;

endmodule
