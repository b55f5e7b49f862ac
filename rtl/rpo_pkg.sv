// ============================================================================
// rpo_pkg.sv : shared constants of Cerise-RPO
// ============================================================================

package rpo_pkg;

  // Point fields
  localparam int POINT_BITS  = 26;
  localparam int GAIN_MSB    = 25;
  localparam int GAIN_LSB    = 18;
  localparam int BIAS_MSB    = 17;
  localparam int BIAS_LSB    = 12;
  localparam int TSET_MSB    = 11;
  localparam int TSET_LSB    = 6;
  localparam int SCALE_MSB   = 5;
  localparam int SCALE_LSB   = 0;

  // Window and words
  localparam int SAMPLE_BITS      = 6;
  localparam int SAMPLES_PER_WORD = 21;
  localparam int WORD_BITS        = 128;
  localparam int WINDOW_SAMPLES   = 4096;
  localparam int WINDOW_WORDS     = 196;
  localparam int WORD_ADDR_BITS   = 11;

  // Target sets
  localparam int TSET_BITS   = 256;
  localparam int COEFF_SLOTS = 12;
  localparam int COEFF_BITS  = 10;
  localparam int LEVELS      = 16;
  localparam int LEVEL_BITS  = 8;
  localparam int LEVEL_BASE  = 120;

  // Scores
  localparam int SQERR_BITS  = 32;
  localparam int LOWREL_BITS = 13;
  localparam int SCORE_BITS  = 32;

  // Bus beat kinds
  localparam logic [1:0] BUS_REPLAY = 2'd0;
  localparam logic [1:0] BUS_WRITE  = 2'd1;
  localparam logic [1:0] BUS_READ   = 2'd2;
  localparam logic [1:0] BUS_TSET   = 2'd3;

  // Scan chains
  localparam int LANE_CHAINS  = 4;
  localparam int SCAN_CHAINS  = 35;

endpackage
