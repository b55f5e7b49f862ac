// ============================================================================
// x_top_tb.sv : unknown outputs of cerise_rpo, after reset or through a search
// ============================================================================
//
// Four-state runs for scripts/check_rtl.py. With SEARCH = 0 the bench holds
// every input that no strobe qualifies at unknown and watches the idle
// outputs after reset. With SEARCH = 1 every input is known: after both
// resets it loads the whole sector, commits one target set at all 64
// indices, and runs a search of three passes from a centre whose target-set
// step is 32 (Cerise-RPO specification, section 4.2). Every lane then scores
// the same target set, so no pass improves on the centre: the first pass
// keeps the steps and the second halves them. An unknown output then comes
// from the RTL, for instance from a bit that nothing drives.

`timescale 1ns/1ps

module x_top_tb;

  parameter real CLK_PERIOD  = 1.17647;
  parameter real PCLK_PERIOD = 5.0;
  parameter bit  SEARCH      = 1'b0;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES  = 8;
  localparam int CHECK_CYCLES      = 1500;
  localparam int SECTOR_WORDS      = 2048;
  localparam int WORD_SAMPLES      = 21;
  localparam int BEAT_SAMPLES      = 8;
  localparam int BEATS             = SECTOR_WORDS * WORD_SAMPLES / BEAT_SAMPLES;
  localparam int APB_WAIT_LIMIT    = 64;
  localparam int RESULT_WAIT_LIMIT = 20000;
  localparam int AFTER_CYCLES      = 200;

  // Interface document, register map (section 3.2)
  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_WINDOW      = 12'h008;
  localparam logic [11:0] ADDR_CENTRE      = 12'h00C;
  localparam logic [11:0] ADDR_STEP        = 12'h010;
  localparam logic [11:0] ADDR_SEARCH      = 12'h014;
  localparam logic [11:0] ADDR_TSET_DATA   = 12'h020;
  localparam logic [11:0] ADDR_TSET_COMMIT = 12'h040;

  // Specification, points (section 2.2): gain 16 and scale 32 are unity
  localparam logic [25:0] CENTRE = {8'd16, 6'd0, 6'd31, 6'd32};
  localparam logic [25:0] STEP   = {8'd0, 6'd0, 6'd32, 6'd0};
  // PASSES 3, WEIGHT 1, NOSTOP 0, THRESHOLD 16
  localparam logic [31:0] SEARCH_WORD = 32'h0010_0103;

  // ==========================================================================
  // Clocks, resets and inputs
  // ==========================================================================

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // After reset, fields qualified by a strobe stay unknown while it is low;
  // through a search every input is known
  logic [47:0]  smp_data   = SEARCH ? '0 : 'x;
  logic         smp_valid  = 1'b0;
  logic         smp_last   = SEARCH ? 1'b0 : 1'bx;
  logic         res_ready  = 1'b0;
  logic [11:0]  apb_addr   = SEARCH ? '0 : 'x;
  logic         apb_sel    = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write  = SEARCH ? 1'b0 : 1'bx;
  logic [31:0]  apb_wdata  = SEARCH ? '0 : 'x;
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

  cerise_rpo dut (.*);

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

  // ==========================================================================
  // Search drivers
  // ==========================================================================

  int results    = 0;
  int refused    = 0;
  int mismatched = 0;

  // Inputs change at falling edges; a transfer ends at the rising edge at
  // which apb_ready is 1 (interface document, section 3.1)
  task automatic apb_write_word(input logic [11:0] addr, input logic [31:0] data);
    int waited;

    @(negedge pclk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = 1'b1;
    apb_addr   = addr;
    apb_wdata  = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    waited = 0;
    while (apb_ready !== 1'b1 && waited < APB_WAIT_LIMIT) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_ready !== 1'b1 || apb_slverr !== 1'b0) begin
      refused++;
    end
    @(posedge pclk);
    #(PCLK_PERIOD / 4.0);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  // Sample n of the sector, known and within -20 to 20
  function automatic logic [5:0] sample_of(input int n);
    return 6'((n * 5) % 41 - 20);
  endfunction

  // One load of the whole sector, 8 samples a beat (interface document,
  // section 4)
  task automatic load_sector();
    for (int beat = 0; beat < BEATS; beat++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_last  = beat == BEATS - 1;
      for (int k = 0; k < BEAT_SAMPLES; k++) begin
        smp_data[6 * k +: 6] = sample_of(BEAT_SAMPLES * beat + k);
      end
      while (smp_ready !== 1'b1) begin
        @(negedge clk);
      end
      @(posedge clk);
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_last  = 1'b0;
    smp_data  = '0;
    repeat (8) @(negedge clk);
  endtask

  // c(0) unity, the other slots zero, levels -56 to 64 in steps of 8
  function automatic logic [255:0] target_set();
    logic [255:0] word;

    word        = '0;
    word[9:0]   = 10'd256;
    for (int j = 0; j < 16; j++) begin
      word[120 + 8 * j +: 8] = 8'(8 * j - 56);
    end
    return word;
  endfunction

  // ==========================================================================
  // Sequence and report
  // ==========================================================================

  task automatic run_search();
    logic [255:0] tset;
    int waited;

    repeat (16) @(posedge pclk);
    load_sector();

    tset = target_set();
    for (int k = 0; k < 8; k++) begin
      apb_write_word(ADDR_TSET_DATA + 12'(4 * k), tset[32 * k +: 32]);
    end
    for (int index = 0; index < 64; index++) begin
      apb_write_word(ADDR_TSET_COMMIT, 32'(index));
    end
    apb_write_word(ADDR_WINDOW, 32'd0);
    apb_write_word(ADDR_CENTRE, 32'(CENTRE));
    apb_write_word(ADDR_STEP, 32'(STEP));
    apb_write_word(ADDR_SEARCH, SEARCH_WORD);
    apb_write_word(ADDR_CTRL, 32'h1);

    // The result is held one cycle, then taken
    waited = 0;
    @(negedge clk);
    while (res_valid !== 1'b1 && waited < RESULT_WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (res_valid === 1'b1) begin
      results++;
      // No pass improves, so the winner is the centre after all three
      // passes, and the steps were never all at most 1 (interface document,
      // section 5)
      if (res_data[105:80] !== CENTRE || res_data[119:112] !== 8'd3 || res_data[120] !== 1'b0) begin
        mismatched++;
        $display("result %h: winner %h passes %0d converged %b, expected %h, 3 and 0",
                 res_data, res_data[105:80], res_data[119:112], res_data[120], CENTRE);
      end
      @(negedge clk);
      res_ready = 1'b1;
      @(negedge clk);
      res_ready = 1'b0;
    end
    repeat (AFTER_CYCLES) @(negedge clk);
  endtask

  initial begin
    wait (core_checked && apb_checked);
    if (SEARCH) begin
      run_search();
    end else begin
      repeat (CHECK_CYCLES) @(posedge clk);
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XCHECK %s samples %0d unknown %0d nonzero %0d first_ns %0.3f",
               names[index], samples[index], unknown[index], nonzero[index], first_bad[index]);
    end
    if (SEARCH) begin
      $display("XCHECK results %0d refused %0d mismatched %0d", results, refused, mismatched);
    end
    $display("XCHECK DONE");
    $finish;
  end

endmodule
