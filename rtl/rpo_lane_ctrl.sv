// ============================================================================
// rpo_lane_ctrl.sv : lane port registers, point and target-set load
// ============================================================================

module rpo_lane_ctrl #(
  parameter int FIR_TAPS = 10
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Lane ports
  input  logic [127:0]             bus_word,
  input  logic [1:0]               bus_kind,
  input  logic [7:0]               bus_addr,
  input  logic                     bus_valid,
  input  logic                     bank_select,
  output logic [127:0]             bank_rdata,
  output logic                     bank_rvalid,
  input  logic [25:0]              pt_centre,
  input  logic [25:0]              pt_step,
  input  logic                     pt_first,
  input  logic                     pt_load,
  input  logic [2:0]               pt_index,
  input  logic                     pass_start,
  input  logic                     pass_search,
  input  logic [7:0]               pass_threshold,

  // Sample bank
  output logic                     bank_enable,
  output logic                     bank_write,
  output logic [7:0]               bank_address,
  output logic [127:0]             bank_write_data,
  input  logic [127:0]             bank_read_data,

  // Target-set SRAM
  output logic                     target_enable,
  output logic                     target_write,
  output logic [5:0]               target_address,
  output logic [255:0]             target_write_data,
  input  logic [255:0]             target_read_data,

  // Lane datapath
  output logic                     reset,
  output logic                     search,
  output logic                     start,
  output logic [7:0]               threshold,
  output logic [125:0]             replay_word,
  output logic                     replay_valid,
  output logic [7:0]               gain,
  output logic [5:0]               bias,
  output logic [5:0]               scale,
  output logic [FIR_TAPS-1:0][9:0] coefficient,
  output logic [15:0][7:0]         level
);

  import rpo_pkg::*;

  logic               staging_clk;
  logic               point_clk;
  logic               target_clk;
  logic               read_clk;

  logic [127:0]       word;
  logic [1:0]         kind;
  logic [7:0]         address;
  logic               valid;
  logic               selected;
  logic [25:0]        centre;
  logic [25:0]        step;
  logic               first;
  logic               load;
  logic [2:0]         index;

  logic               staging_load;
  logic               target_store;
  logic               bank_read;
  logic [127:0]       staged;
  logic [5:0]         tset;
  logic               point_loaded;
  logic               target_load;
  logic               read_pending;

  logic [7:0]         moved_gain;
  logic [5:0]         moved_bias;
  logic [5:0]         moved_tset;
  logic [5:0]         moved_scale;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    reset     <= ~rst_n;
    word      <= bus_word;
    kind      <= bus_kind;
    address   <= bus_addr;
    selected  <= bank_select;
    centre    <= pt_centre;
    step      <= pt_step;
    first     <= pt_first;
    index     <= pt_index;
    threshold <= pass_threshold;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid  <= 1'b0;
      load   <= 1'b0;
      start  <= 1'b0;
      search <= 1'b0;
    end else begin
      valid  <= bus_valid;
      load   <= pt_load;
      start  <= pass_start;
      search <= pass_search;
    end
  end

  // ==========================================================================
  // Bus beats
  // ==========================================================================

  assign replay_word  = word[125:0];
  assign replay_valid = valid & (kind == BUS_REPLAY) & search;

  assign staging_load = valid & (kind == BUS_TSET) & ~address[7];
  assign target_store = valid & (kind == BUS_TSET) & address[7];
  assign bank_read    = valid & selected & (kind == BUS_READ);

  // Sample bank access
  assign bank_enable     = valid & selected & ((kind == BUS_WRITE) | (kind == BUS_READ));
  assign bank_write      = (kind == BUS_WRITE);
  assign bank_address    = address;
  assign bank_write_data = word;

  // Low half of a target set
  rpo_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_load | reset),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staged <= word;
  end

  // Target-set SRAM access. A store and a point's read never meet, because
  // the top refuses target-set commits while a search runs.
  assign target_enable     = target_store | point_loaded;
  assign target_write      = target_store;
  assign target_address    = target_store ? address[5:0] : tset;
  assign target_write_data = {word, staged};

  // ==========================================================================
  // Read return
  // ==========================================================================

  rpo_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending | bank_rvalid | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // The output is cleared in every cycle without a read, reset included.
  always_ff @(posedge read_clk) begin
    if (read_pending && !reset) begin
      bank_rdata <= bank_read_data;
    end else begin
      bank_rdata <= '0;
    end
  end

  // ==========================================================================
  // Lane point
  // ==========================================================================

  always_comb begin
    logic [8:0] gain_sum;
    logic [8:0] gain_difference;
    logic [7:0] bias_moved;
    logic [6:0] tset_sum;
    logic [6:0] tset_difference;
    logic [6:0] scale_sum;
    logic [6:0] scale_difference;

    // Gain
    gain_sum        = {1'b0, centre[GAIN_MSB:GAIN_LSB]} + {1'b0, step[GAIN_MSB:GAIN_LSB]};
    gain_difference = {1'b0, centre[GAIN_MSB:GAIN_LSB]} - {1'b0, step[GAIN_MSB:GAIN_LSB]};
    if (index[0]) begin
      moved_gain = gain_difference[8] ? 8'd0 : gain_difference[7:0];
    end else begin
      moved_gain = gain_sum[8] ? 8'd255 : gain_sum[7:0];
    end

    // Bias, signed against an unsigned step
    if (index[0]) begin
      bias_moved = 8'(signed'(centre[BIAS_MSB:BIAS_LSB])) - {2'b00, step[BIAS_MSB:BIAS_LSB]};
    end else begin
      bias_moved = 8'(signed'(centre[BIAS_MSB:BIAS_LSB])) + {2'b00, step[BIAS_MSB:BIAS_LSB]};
    end
    if (signed'(bias_moved) > 8'sd31) begin
      moved_bias = 6'd31;
    end else if (signed'(bias_moved) < -8'sd32) begin
      moved_bias = 6'h20;
    end else begin
      moved_bias = bias_moved[5:0];
    end

    // Target set
    tset_sum        = {1'b0, centre[TSET_MSB:TSET_LSB]} + {1'b0, step[TSET_MSB:TSET_LSB]};
    tset_difference = {1'b0, centre[TSET_MSB:TSET_LSB]} - {1'b0, step[TSET_MSB:TSET_LSB]};
    if (index[0]) begin
      moved_tset = tset_difference[6] ? 6'd0 : tset_difference[5:0];
    end else begin
      moved_tset = tset_sum[6] ? 6'd63 : tset_sum[5:0];
    end

    // Scale
    scale_sum        = {1'b0, centre[SCALE_MSB:SCALE_LSB]} + {1'b0, step[SCALE_MSB:SCALE_LSB]};
    scale_difference = {1'b0, centre[SCALE_MSB:SCALE_LSB]} - {1'b0, step[SCALE_MSB:SCALE_LSB]};
    if (index[0]) begin
      moved_scale = scale_difference[6] ? 6'd0 : scale_difference[5:0];
    end else begin
      moved_scale = scale_sum[6] ? 6'd63 : scale_sum[5:0];
    end
  end

  rpo_clock_gate u_point_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  // Lane 7 measures the centre itself in the first pass
  always_ff @(posedge point_clk) begin
    gain  <= centre[GAIN_MSB:GAIN_LSB];
    bias  <= centre[BIAS_MSB:BIAS_LSB];
    tset  <= centre[TSET_MSB:TSET_LSB];
    scale <= centre[SCALE_MSB:SCALE_LSB];
    if (!(first && index == 3'd7)) begin
      case (index[2:1])
        2'd0:    gain  <= moved_gain;
        2'd1:    bias  <= moved_bias;
        2'd2:    tset  <= moved_tset;
        default: scale <= moved_scale;
      endcase
    end
  end

  // ==========================================================================
  // Target set
  // ==========================================================================

  rpo_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (target_load | reset),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  // Slots from FIR_TAPS on are not loaded
  always_ff @(posedge target_clk) begin
    for (int k = 0; k < FIR_TAPS; k++) begin
      coefficient[k] <= target_read_data[COEFF_BITS*k +: COEFF_BITS];
    end
    for (int j = 0; j < LEVELS; j++) begin
      level[j] <= target_read_data[LEVEL_BASE + LEVEL_BITS*j +: LEVEL_BITS];
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      point_loaded <= 1'b0;
      target_load  <= 1'b0;
      read_pending <= 1'b0;
      bank_rvalid  <= 1'b0;
    end else begin
      point_loaded <= load;
      target_load  <= point_loaded;
      read_pending <= bank_read;
      bank_rvalid  <= read_pending;
    end
  end

endmodule
