// ============================================================================
// reset_x_top_tb.sv : unknown outputs of cerise_rpo after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_top_tb;

  parameter real CLK_PERIOD  = 1.17647;
  parameter real PCLK_PERIOD = 5.0;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES  = 8;
  localparam int CHECK_CYCLES      = 1500;

  // ==========================================================================
  // Clocks, resets and idle inputs
  // ==========================================================================

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // Fields qualified by a strobe stay unknown while it is low
  logic [47:0]  smp_data   = 'x;
  logic         smp_valid  = 1'b0;
  logic         smp_last   = 1'bx;
  logic         res_ready  = 1'b0;
  logic [11:0]  apb_addr   = 'x;
  logic         apb_sel    = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write  = 1'bx;
  logic [31:0]  apb_wdata  = 'x;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [34:0]  scan_in    = '0;

  logic         smp_ready;
  logic [127:0] res_data;
  logic         res_valid;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [34:0]  scan_out;

  cerise_rpo dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_last   (smp_last),
    .smp_ready  (smp_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  logic core_checked = 1'b0;
  logic apb_checked  = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checked = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_checked = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  localparam int OUTPUTS = 6;

  typedef enum int {
    CHECK_SMP_READY,
    CHECK_RES_VALID,
    CHECK_RES_DATA,
    CHECK_APB_READY,
    CHECK_APB_SLVERR,
    CHECK_APB_RDATA
  } check_t;

  string   names [OUTPUTS] = '{"smp_ready", "res_valid", "res_data", "apb_ready", "apb_slverr", "apb_rdata"};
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
    if (core_checked) begin
      note(CHECK_SMP_READY, $isunknown(smp_ready), 1'b0);
      note(CHECK_RES_VALID, $isunknown(res_valid), 1'b0);
      note(CHECK_RES_DATA, $isunknown(res_data), res_valid === 1'b0 && res_data !== '0);
    end
  end

  always @(negedge pclk) begin
    if (apb_checked) begin
      note(CHECK_APB_READY, $isunknown(apb_ready), 1'b0);
      note(CHECK_APB_SLVERR, $isunknown(apb_slverr), apb_ready === 1'b0 && apb_slverr !== 1'b0);
      note(CHECK_APB_RDATA, $isunknown(apb_rdata), apb_ready === 1'b0 && apb_rdata !== '0);
    end
  end

  initial begin
    wait (core_checked && apb_checked);
    repeat (CHECK_CYCLES) @(posedge clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XCHECK %s samples %0d unknown %0d nonzero %0d first_ns %0.3f",
               names[index], samples[index], unknown[index], nonzero[index], first_bad[index]);
    end
    $display("XCHECK DONE");
    $finish;
  end

endmodule
