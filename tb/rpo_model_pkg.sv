// ============================================================================
// rpo_model_pkg.sv : bit-exact reference model of the search
// ============================================================================

package rpo_model_pkg;

  localparam int FIR_TAPS = 12;

  localparam int WINDOW_SAMPLES   = 4096;
  localparam int WINDOW_WORDS     = 196;
  localparam int SECTOR_WORDS     = 2048;
  localparam int SAMPLES_PER_WORD = 21;
  localparam int SURVIVOR_DEPTH   = 24;
  localparam int STATES           = 8;
  localparam int BRANCHES         = 16;
  localparam int LANES            = 8;

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic int saturate(int value, int bits);
    int high;
    int low;

    high = (1 << (bits - 1)) - 1;
    low  = -(1 << (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic int gain_bias(int sample, int bias, int gain);
    return saturate(((sample + bias) * gain + 8) >>> 4, 8);
  endfunction

  function automatic int equalizer_round(int sum);
    return saturate((sum + 128) >>> 8, 10);
  endfunction

  function automatic int detector_scale(int equalized, int scale);
    return saturate((equalized * scale + 16) >>> 5, 8);
  endfunction

  function automatic int branch_metric(int scaled, int level);
    int difference;
    int metric;

    difference = scaled - level;
    metric     = (difference * difference) >> 4;
    if (metric > 255) begin
      metric = 255;
    end
    return metric;
  endfunction

  // ==========================================================================
  // Point and target-set fields
  // ==========================================================================

  function automatic int point_gain(logic [25:0] point);
    return int'(point[25:18]);
  endfunction

  function automatic int point_bias(logic [25:0] point);
    return int'($signed(point[17:12]));
  endfunction

  function automatic int point_tset(logic [25:0] point);
    return int'(point[11:6]);
  endfunction

  function automatic int point_scale(logic [25:0] point);
    return int'(point[5:0]);
  endfunction

  function automatic logic [25:0] make_point(int gain, int bias, int tset, int scale);
    logic [25:0] point;

    point[25:18] = gain[7:0];
    point[17:12] = bias[5:0];
    point[11:6]  = tset[5:0];
    point[5:0]   = scale[5:0];
    return point;
  endfunction

  function automatic int tset_coefficient(logic [255:0] tset, int slot);
    logic [9:0] field;

    field = tset[10 * slot +: 10];
    return int'($signed(field));
  endfunction

  function automatic int tset_level(logic [255:0] tset, int branch);
    logic [7:0] field;

    field = tset[120 + 8 * branch +: 8];
    return int'($signed(field));
  endfunction

  // ==========================================================================
  // Lane points
  // ==========================================================================

  function automatic logic [25:0] lane_point(logic [25:0] centre, logic [25:0] step, bit first,
                                             int lane);
    int value[4];
    int delta[4];
    int low[4];
    int high[4];
    int dimension;

    if (first && lane == 7) begin
      return centre;
    end

    value[0] = point_gain(centre);
    value[1] = point_bias(centre);
    value[2] = point_tset(centre);
    value[3] = point_scale(centre);

    delta[0] = int'(step[25:18]);
    delta[1] = int'(step[17:12]);
    delta[2] = int'(step[11:6]);
    delta[3] = int'(step[5:0]);

    low[0]  = 0;
    high[0] = 255;
    low[1]  = -32;
    high[1] = 31;
    low[2]  = 0;
    high[2] = 63;
    low[3]  = 0;
    high[3] = 63;

    dimension = lane >> 1;
    if (lane % 2 == 0) begin
      value[dimension] = value[dimension] + delta[dimension];
    end else begin
      value[dimension] = value[dimension] - delta[dimension];
    end
    value[dimension] = clamp(value[dimension], low[dimension], high[dimension]);

    return make_point(value[0], value[1], value[2], value[3]);
  endfunction

  // ==========================================================================
  // Window and load packing
  // ==========================================================================

  function automatic void window_samples(const ref logic [127:0] sector[2048],
                                         input logic [10:0] window,
                                         output logic signed [5:0] samples[4096]);
    int address;
    int slot;

    for (int s = 0; s < WINDOW_SAMPLES; s++) begin
      address    = (int'(window) + s / SAMPLES_PER_WORD) % SECTOR_WORDS;
      slot       = s % SAMPLES_PER_WORD;
      samples[s] = sector[address][6 * slot +: 6];
    end
  endfunction

  function automatic void pack_load(const ref logic signed [5:0] samples[$],
                                    output logic [127:0] words[$]);
    logic [127:0] word;
    int slot;

    words = {};
    word  = '0;
    slot  = 0;
    foreach (samples[s]) begin
      word[6 * slot +: 6] = samples[s];
      slot++;
      if (slot == SAMPLES_PER_WORD) begin
        words.push_back(word);
        word = '0;
        slot = 0;
      end
    end
    if (slot != 0) begin
      words.push_back(word);
    end
  endfunction

  // ==========================================================================
  // Equalizer and soft-output detector
  // ==========================================================================

  function automatic void equalize(const ref logic signed [5:0] samples[4096],
                                   input logic [255:0] tset, input logic [25:0] point,
                                   output int scaled[4096]);
    /* verilator no_inline_task */
    int gain;
    int bias;
    int scale;
    int coefficient[FIR_TAPS];
    int delay[FIR_TAPS];
    int sum;

    gain  = point_gain(point);
    bias  = point_bias(point);
    scale = point_scale(point);
    for (int k = 0; k < FIR_TAPS; k++) begin
      coefficient[k] = tset_coefficient(tset, k);
      delay[k]       = 0;
    end

    for (int n = 0; n < WINDOW_SAMPLES; n++) begin
      for (int k = FIR_TAPS - 1; k > 0; k--) begin
        delay[k] = delay[k - 1];
      end
      delay[0] = gain_bias(int'(samples[n]), bias, gain);

      sum = 0;
      for (int k = 0; k < FIR_TAPS; k++) begin
        sum += coefficient[k] * delay[k];
      end
      scaled[n] = detector_scale(equalizer_round(sum), scale);
    end
  endfunction

  function automatic void detect(const ref int scaled[4096], input logic [255:0] tset,
                                 output bit decided[4096], output int reliability[4096]);
    /* verilator no_inline_task */
    int level[BRANCHES];
    int metric[BRANCHES];
    int path[STATES];
    int path_next[STATES];
    bit survivor[STATES][SURVIVOR_DEPTH];
    bit survivor_next[STATES][SURVIVOR_DEPTH];
    int rel[STATES][SURVIVOR_DEPTH];
    int rel_next[STATES][SURVIVOR_DEPTH];
    int upper;
    int lower;
    int keep;
    int other;
    int candidate0;
    int candidate1;
    int delta;
    bit choice;

    for (int j = 0; j < BRANCHES; j++) begin
      level[j] = tset_level(tset, j);
    end
    for (int s = 0; s < STATES; s++) begin
      path[s] = 0;
      for (int i = 0; i < SURVIVOR_DEPTH; i++) begin
        survivor[s][i] = 1'b0;
        rel[s][i]     = 0;
      end
    end

    for (int n = 0; n < WINDOW_SAMPLES; n++) begin
      for (int j = 0; j < BRANCHES; j++) begin
        metric[j] = branch_metric(scaled[n], level[j]);
      end

      // Add-compare-select and register exchange
      for (int s = 0; s < STATES; s++) begin
        lower      = 2 * (s & 3);
        upper      = lower + 1;
        candidate0 = path[lower] + metric[2 * s];
        candidate1 = path[upper] + metric[2 * s + 1];
        choice     = candidate1 < candidate0;
        keep       = choice ? upper : lower;
        other      = choice ? lower : upper;
        delta      = candidate1 > candidate0 ? candidate1 - candidate0 : candidate0 - candidate1;
        if (delta > 255) begin
          delta = 255;
        end

        path_next[s]        = choice ? candidate1 : candidate0;
        survivor_next[s][0] = choice;
        rel_next[s][0]     = delta;
        for (int i = 1; i < SURVIVOR_DEPTH; i++) begin
          survivor_next[s][i] = survivor[keep][i - 1];
          if (survivor[keep][i - 1] != survivor[other][i - 1] && delta < rel[keep][i - 1]) begin
            rel_next[s][i] = delta;
          end else begin
            rel_next[s][i] = rel[keep][i - 1];
          end
        end
      end

      path     = path_next;
      survivor = survivor_next;
      rel     = rel_next;

      if (n >= SURVIVOR_DEPTH - 1) begin
        decided[n - (SURVIVOR_DEPTH - 1)]     = survivor[0][SURVIVOR_DEPTH - 1];
        reliability[n - (SURVIVOR_DEPTH - 1)] = rel[0][SURVIVOR_DEPTH - 1];
      end
    end

    // Flush of state 0
    for (int i = SURVIVOR_DEPTH - 2; i >= 0; i--) begin
      decided[WINDOW_SAMPLES - 1 - i]     = survivor[0][i];
      reliability[WINDOW_SAMPLES - 1 - i] = rel[0][i];
    end
  endfunction

  // ==========================================================================
  // Lane score
  // ==========================================================================

  function automatic void score_point(const ref logic signed [5:0] samples[4096],
                                      input logic [255:0] tset, input logic [25:0] point,
                                      input logic [7:0] threshold,
                                      output logic [31:0] sqerr, output logic [12:0] lowrel);
    /* verilator no_inline_task */
    int scaled[4096];
    bit decided[4096];
    int reliability[4096];
    int branch;
    int error;
    longint error_sum;
    int low_count;

    equalize(samples, tset, point, scaled);
    detect(scaled, tset, decided, reliability);

    error_sum = 0;
    for (int m = 0; m <= WINDOW_SAMPLES - 4; m++) begin
      branch    = 8 * int'(decided[m + 3]) + 4 * int'(decided[m + 2]) + 2 * int'(decided[m + 1])
                + int'(decided[m]);
      error     = scaled[m] - tset_level(tset, branch);
      error_sum += longint'(error * error);
    end

    low_count = 0;
    for (int i = 0; i < WINDOW_SAMPLES; i++) begin
      if (reliability[i] < int'(threshold)) begin
        low_count++;
      end
    end

    sqerr  = error_sum[31:0];
    lowrel = low_count[12:0];
  endfunction

  function automatic logic [31:0] combine_score(logic [31:0] sqerr, logic [12:0] lowrel,
                                                logic [3:0] weight);
    longint score;

    score = longint'(sqerr) + (longint'(lowrel) << weight);
    return score[31:0];
  endfunction

  // ==========================================================================
  // Compass search
  // ==========================================================================

  function automatic logic [127:0] run_search_count(const ref logic [127:0] sector[2048],
                                                    const ref logic [255:0] tsets[64],
                                                    input logic [10:0] window,
                                                    input logic [25:0] centre,
                                                    input logic [25:0] step,
                                                    input logic [7:0] passes,
                                                    input logic [3:0] weight,
                                                    input bit nostop,
                                                    input logic [7:0] threshold,
                                                    output int passes_run);
    /* verilator no_inline_task */
    logic signed [5:0] samples[4096];
    logic [25:0] point[LANES];
    logic [31:0] lane_sqerr[LANES];
    logic [12:0] lane_lowrel[LANES];
    logic [31:0] lane_score[LANES];
    logic [25:0] best_point;
    logic [31:0] best_score;
    logic [31:0] best_sqerr;
    logic [12:0] best_lowrel;
    logic [25:0] steps;
    logic [127:0] result;
    int limit;
    int best;
    bit first;
    bit converged;
    bit done;

    window_samples(sector, window, samples);
    limit       = passes == 0 ? 1 : int'(passes);
    steps       = step;
    best_point  = centre;
    best_score  = '0;
    best_sqerr  = '0;
    best_lowrel = '0;
    first       = 1'b1;
    converged   = 1'b0;
    done        = 1'b0;
    passes_run  = 0;

    while (!done) begin
      for (int lane = 0; lane < LANES; lane++) begin
        point[lane] = lane_point(best_point, steps, first, lane);
        score_point(samples, tsets[point_tset(point[lane])], point[lane], threshold,
                    lane_sqerr[lane], lane_lowrel[lane]);
        lane_score[lane] = combine_score(lane_sqerr[lane], lane_lowrel[lane], weight);
      end
      passes_run++;

      // Pass best, ties to the lower lane
      best = 0;
      for (int lane = 1; lane < LANES; lane++) begin
        if (lane_score[lane] < lane_score[best]) begin
          best = lane;
        end
      end

      if (first) begin
        best_score  = lane_score[7];
        best_sqerr  = lane_sqerr[7];
        best_lowrel = lane_lowrel[7];
      end

      // Centre update
      if (lane_score[best] < best_score) begin
        best_point  = point[best];
        best_score  = lane_score[best];
        best_sqerr  = lane_sqerr[best];
        best_lowrel = lane_lowrel[best];
      end else if (!first) begin
        if (steps[25:18] <= 1 && steps[17:12] <= 1 && steps[11:6] <= 1 && steps[5:0] <= 1
            && !nostop) begin
          converged = 1'b1;
          done      = 1'b1;
        end else begin
          if (steps[25:18] > 1) begin
            steps[25:18] = steps[25:18] >> 1;
          end
          if (steps[17:12] > 1) begin
            steps[17:12] = steps[17:12] >> 1;
          end
          if (steps[11:6] > 1) begin
            steps[11:6] = steps[11:6] >> 1;
          end
          if (steps[5:0] > 1) begin
            steps[5:0] = steps[5:0] >> 1;
          end
        end
      end

      first = 1'b0;
      if (passes_run >= limit) begin
        done = 1'b1;
      end
    end

    result          = '0;
    result[31:0]    = best_score;
    result[63:32]   = best_sqerr;
    result[76:64]   = best_lowrel;
    result[105:80]  = best_point;
    result[119:112] = passes_run[7:0];
    result[120]     = converged;
    return result;
  endfunction

  function automatic logic [127:0] run_search(const ref logic [127:0] sector[2048],
                                              const ref logic [255:0] tsets[64],
                                              input logic [10:0] window,
                                              input logic [25:0] centre,
                                              input logic [25:0] step,
                                              input logic [7:0] passes,
                                              input logic [3:0] weight,
                                              input bit nostop,
                                              input logic [7:0] threshold);
    int passes_run;

    return run_search_count(sector, tsets, window, centre, step, passes, weight, nostop,
                            threshold, passes_run);
  endfunction

endpackage
