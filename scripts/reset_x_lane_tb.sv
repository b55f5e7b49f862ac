// ============================================================================
// reset_x_lane_tb.sv : unknown outputs of rpo_lane after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_lane_tb;

  parameter real CLK_PERIOD = 1.17647;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 1500;

  // ==========================================================================
  // Clock, reset and idle inputs
  // ==========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // Beat and point fields are don't-care while their strobe is low
  logic [127:0] bus_word       = 'x;
  logic [1:0]   bus_kind       = 'x;
  logic [7:0]   bus_addr       = 'x;
  logic         bus_valid      = 1'b0;
  logic         bank_select    = 1'bx;
  logic [25:0]  pt_centre      = 'x;
  logic [25:0]  pt_step        = 'x;
  logic         pt_first       = 1'bx;
  logic         pt_load        = 1'b0;
  logic [2:0]   pt_index       = 3'd0;
  logic         pass_start     = 1'b0;
  logic         pass_search    = 1'b0;
  logic [7:0]   pass_threshold = 8'd0;
  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [3:0]   scan_in        = '0;

  logic [127:0] bank_rdata;
  logic         bank_rvalid;
  logic [31:0]  score_sqerr;
  logic [12:0]  score_lowrel;
  logic         score_valid;
  logic [3:0]   scan_out;

  rpo_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .bus_word       (bus_word),
    .bus_kind       (bus_kind),
    .bus_addr       (bus_addr),
    .bus_valid      (bus_valid),
    .bank_select    (bank_select),
    .bank_rdata     (bank_rdata),
    .bank_rvalid    (bank_rvalid),
    .pt_centre      (pt_centre),
    .pt_step        (pt_step),
    .pt_first       (pt_first),
    .pt_load        (pt_load),
    .pt_index       (pt_index),
    .pass_start     (pass_start),
    .pass_search    (pass_search),
    .pass_threshold (pass_threshold),
    .score_sqerr    (score_sqerr),
    .score_lowrel   (score_lowrel),
    .score_valid    (score_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  logic checked = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checked = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  localparam int OUTPUTS = 5;

  typedef enum int {
    CHECK_BANK_RVALID,
    CHECK_SCORE_VALID,
    CHECK_BANK_RDATA,
    CHECK_SCORE_SQERR,
    CHECK_SCORE_LOWREL
  } check_t;

  string   names [OUTPUTS] = '{"bank_rvalid", "score_valid", "bank_rdata", "score_sqerr", "score_lowrel"};
  int      samples [OUTPUTS];
  int      unknown [OUTPUTS];
  int      nonzero [OUTPUTS];
  realtime first_bad [OUTPUTS];

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      nonzero[index] = 0;
      first_bad[index] = -1.0;
    end
  end

  function automatic void note(check_t index, logic is_unknown, logic is_nonzero);
    samples[index]++;
    if ((is_unknown || is_nonzero) && unknown[index] + nonzero[index] == 0) begin
      first_bad[index] = $realtime;
    end
    if (is_unknown) begin
      unknown[index]++;
    end else if (is_nonzero) begin
      nonzero[index]++;
    end
  endfunction

  // Data outputs must be zero while their valid is low, so unknown is wrong
  always @(negedge clk) begin
    if (checked) begin
      note(CHECK_BANK_RVALID, $isunknown(bank_rvalid), 1'b0);
      note(CHECK_SCORE_VALID, $isunknown(score_valid), 1'b0);
      note(CHECK_BANK_RDATA, $isunknown(bank_rdata), bank_rvalid === 1'b0 && bank_rdata !== '0);
      note(CHECK_SCORE_SQERR, $isunknown(score_sqerr), score_valid === 1'b0 && score_sqerr !== '0);
      note(CHECK_SCORE_LOWREL, $isunknown(score_lowrel), score_valid === 1'b0 && score_lowrel !== '0);
    end
  end

  initial begin
    wait (checked);
    repeat (CHECK_CYCLES) @(posedge clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XCHECK %s samples %0d unknown %0d nonzero %0d first_ns %0.3f",
               names[index], samples[index], unknown[index], nonzero[index], first_bad[index]);
    end
    $display("XCHECK DONE");
    $finish;
  end

endmodule
