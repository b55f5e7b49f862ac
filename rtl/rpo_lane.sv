// ============================================================================
// rpo_lane.sv : detector lane, equalizer to pass score
// ============================================================================

module rpo_lane #(
  parameter int FIR_TAPS = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  // Bus
  input  logic [127:0] bus_word,
  input  logic [1:0]   bus_kind,
  input  logic [7:0]   bus_addr,
  input  logic         bus_valid,
  input  logic         bank_select,
  output logic [127:0] bank_rdata,
  output logic         bank_rvalid,

  // Point
  input  logic [25:0]  pt_centre,
  input  logic [25:0]  pt_step,
  input  logic         pt_first,
  input  logic         pt_load,
  input  logic [2:0]   pt_index,

  // Pass
  input  logic         pass_start,
  input  logic         pass_search,
  input  logic [7:0]   pass_threshold,
  output logic [31:0]  score_sqerr,
  output logic [12:0]  score_lowrel,
  output logic         score_valid,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic                     reset;
  logic                     search;
  logic                     start;
  logic [7:0]               threshold;
  logic [125:0]             replay_word;
  logic                     replay_valid;
  logic [7:0]               gain;
  logic [5:0]               bias;
  logic [5:0]               scale;
  logic [FIR_TAPS-1:0][9:0] coefficient;
  logic [15:0][7:0]         level;

  logic                     bank_enable;
  logic                     bank_write;
  logic [7:0]               bank_address;
  logic [127:0]             bank_write_data;
  logic [127:0]             bank_read_data;
  logic                     target_enable;
  logic                     target_write;
  logic [5:0]               target_address;
  logic [255:0]             target_write_data;
  logic [255:0]             target_read_data;

  logic [5:0]               sample;
  logic                     sample_valid;
  logic [7:0]               gained;
  logic                     gained_valid;
  logic [7:0]               equalized;
  logic                     equalized_valid;
  logic [15:0][7:0]         metric;
  logic                     metric_valid;
  logic [7:0]               decision;
  logic [7:0][7:0]          delta;
  logic                     decision_valid;
  logic                     decided_bit;
  logic [7:0]               decided_reliability;
  logic                     decided_valid;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Control and memories
  // ==========================================================================

  rpo_lane_ctrl #(
    .FIR_TAPS (FIR_TAPS)
  ) u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .bus_word          (bus_word),
    .bus_kind          (bus_kind),
    .bus_addr          (bus_addr),
    .bus_valid         (bus_valid),
    .bank_select       (bank_select),
    .bank_rdata        (bank_rdata),
    .bank_rvalid       (bank_rvalid),
    .pt_centre         (pt_centre),
    .pt_step           (pt_step),
    .pt_first          (pt_first),
    .pt_load           (pt_load),
    .pt_index          (pt_index),
    .pass_start        (pass_start),
    .pass_search       (pass_search),
    .pass_threshold    (pass_threshold),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .bank_read_data    (bank_read_data),
    .target_enable     (target_enable),
    .target_write      (target_write),
    .target_address    (target_address),
    .target_write_data (target_write_data),
    .target_read_data  (target_read_data),
    .reset             (reset),
    .search            (search),
    .start             (start),
    .threshold         (threshold),
    .replay_word       (replay_word),
    .replay_valid      (replay_valid),
    .gain              (gain),
    .bias              (bias),
    .scale             (scale),
    .coefficient       (coefficient),
    .level             (level)
  );

  rpo_sample_bank u_bank (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data),
    .read_data  (bank_read_data)
  );

  rpo_target_ram u_target (
    .clk        (clk),
    .enable     (target_enable),
    .write      (target_write),
    .address    (target_address),
    .write_data (target_write_data),
    .read_data  (target_read_data)
  );

  // ==========================================================================
  // Detector
  // ==========================================================================

  rpo_lane_unpack u_unpack (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .search       (search),
    .start        (start),
    .word         (replay_word),
    .word_valid   (replay_valid),
    .sample       (sample),
    .sample_valid (sample_valid)
  );

  rpo_gain_bias u_gain_bias (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .sample       (sample),
    .sample_valid (sample_valid),
    .gain         (gain),
    .bias         (bias),
    .gained       (gained),
    .gained_valid (gained_valid)
  );

  rpo_fir #(
    .FIR_TAPS (FIR_TAPS)
  ) u_fir (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .clear           (start),
    .sample          (gained),
    .sample_valid    (gained_valid),
    .coefficient     (coefficient),
    .scale           (scale),
    .equalized       (equalized),
    .equalized_valid (equalized_valid)
  );

  rpo_branch_metric u_branch_metric (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .sample       (equalized),
    .sample_valid (equalized_valid),
    .level        (level),
    .metric       (metric),
    .metric_valid (metric_valid)
  );

  rpo_acs u_acs (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .metric         (metric),
    .metric_valid   (metric_valid),
    .decision       (decision),
    .delta          (delta),
    .decision_valid (decision_valid)
  );

  rpo_sova u_sova (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .decision            (decision),
    .delta               (delta),
    .decision_valid      (decision_valid),
    .decided_bit         (decided_bit),
    .decided_reliability (decided_reliability),
    .decided_valid       (decided_valid)
  );

  // ==========================================================================
  // Score
  // ==========================================================================

  rpo_score u_score (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .equalized           (equalized),
    .equalized_valid     (equalized_valid),
    .level               (level),
    .threshold           (threshold),
    .decided_bit         (decided_bit),
    .decided_reliability (decided_reliability),
    .decided_valid       (decided_valid),
    .score_sqerr         (score_sqerr),
    .score_lowrel        (score_lowrel),
    .score_valid         (score_valid)
  );

endmodule
