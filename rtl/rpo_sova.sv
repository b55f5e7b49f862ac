// ============================================================================
// rpo_sova.sv : soft-output register exchange and decision flush
// ============================================================================

module rpo_sova (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [7:0]      decision,
  input  logic [7:0][7:0] delta,
  input  logic            decision_valid,
  output logic            decided_bit,
  output logic [7:0]      decided_reliability,
  output logic            decided_valid
);

  localparam int STATES = 8;
  localparam int DEPTH  = 24;
  localparam int KEPT   = DEPTH - 1;

  logic            exchange_clk;
  logic            flush_clk;

  logic [KEPT-1:0] survivor [STATES];
  logic [7:0]      reliability [STATES][KEPT];
  logic [KEPT-1:0] next_survivor [STATES];
  logic [7:0]      next_reliability [STATES][KEPT];
  logic            oldest_bit;
  logic [7:0]      oldest_reliability;
  logic            next_oldest_bit;
  logic [7:0]      next_oldest_reliability;

  logic [4:0]      exchanges;
  logic            exchanged;
  logic            flush_load;
  logic [4:0]      flush_left;
  logic            flushing;
  // Packed, because synthesis flattens a one-bit unpacked array with
  // element 0 on top, which reverses its flop names against the RTL
  logic [KEPT-1:0] flush_bit;
  logic [7:0]      flush_reliability [KEPT];

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  rpo_clock_gate u_exchange_gate (
    .clk         (clk),
    .enable      (decision_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (exchange_clk)
  );

  rpo_clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (flush_load | flushing | reset),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  // ==========================================================================
  // Register exchange
  // ==========================================================================

  for (genvar s = 0; s < STATES; s++) begin : g_state
    localparam int UPPER = 2 * (s % 4);
    localparam int LOWER = UPPER + 1;

    // Newest entry
    assign next_survivor[s][0]    = decision[s];
    assign next_reliability[s][0] = delta[s];

    // Older entries
    for (genvar i = 1; i < KEPT; i++) begin : g_entry
      logic       kept_bit;
      logic [7:0] kept_reliability;
      logic       competing;

      assign kept_bit         = decision[s] ? survivor[LOWER][i-1] : survivor[UPPER][i-1];
      assign kept_reliability = decision[s] ? reliability[LOWER][i-1] : reliability[UPPER][i-1];
      assign competing        = survivor[LOWER][i-1] ^ survivor[UPPER][i-1];

      assign next_survivor[s][i]    = kept_bit;
      assign next_reliability[s][i] = (competing && delta[s] < kept_reliability) ? delta[s]
                                                                                 : kept_reliability;
    end
  end

  // Only state 0 keeps the oldest entry, because nothing else reads it.
  always_comb begin
    logic       kept_bit;
    logic [7:0] kept_reliability;
    logic       competing;

    kept_bit         = decision[0] ? survivor[1][KEPT-1] : survivor[0][KEPT-1];
    kept_reliability = decision[0] ? reliability[1][KEPT-1] : reliability[0][KEPT-1];
    competing        = survivor[1][KEPT-1] ^ survivor[0][KEPT-1];

    next_oldest_bit         = kept_bit;
    next_oldest_reliability = (competing && delta[0] < kept_reliability) ? delta[0]
                                                                         : kept_reliability;
  end

  always_ff @(posedge exchange_clk) begin
    for (int s = 0; s < STATES; s++) begin
      survivor[s] <= next_survivor[s];
      for (int i = 0; i < KEPT; i++) begin
        reliability[s][i] <= next_reliability[s][i];
      end
    end
    oldest_bit         <= next_oldest_bit;
    oldest_reliability <= next_oldest_reliability;
  end

  // ==========================================================================
  // Flush
  // ==========================================================================

  // State 0's survivor is copied out after the last sample and shifted from
  // there, because the next pass can reach the exchange before the flush ends.
  assign flush_load = exchanged & ~decision_valid;
  assign flushing   = (flush_left != 5'd0);

  always_ff @(posedge flush_clk) begin
    if (flush_load) begin
      for (int k = 0; k < KEPT; k++) begin
        flush_bit[k]         <= survivor[0][KEPT-1-k];
        flush_reliability[k] <= reliability[0][KEPT-1-k];
      end
    end else begin
      for (int k = 0; k < KEPT - 1; k++) begin
        flush_bit[k]         <= flush_bit[k+1];
        flush_reliability[k] <= flush_reliability[k+1];
      end
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      exchanges  <= 5'd0;
      exchanged  <= 1'b0;
      flush_left <= 5'd0;
    end else begin
      exchanged <= decision_valid;

      // Exchanges counted up to the decision depth
      if (!decision_valid) begin
        exchanges <= 5'd0;
      end else if (exchanges != 5'(DEPTH)) begin
        exchanges <= exchanges + 5'd1;
      end

      // Flush length
      if (flush_load) begin
        flush_left <= 5'(KEPT);
      end else if (flushing) begin
        flush_left <= flush_left - 5'd1;
      end
    end
  end

  // ==========================================================================
  // Decided stream
  // ==========================================================================

  assign decided_valid       = (exchanges == 5'(DEPTH)) | flushing;
  assign decided_bit         = flushing ? flush_bit[0] : oldest_bit;
  assign decided_reliability = flushing ? flush_reliability[0] : oldest_reliability;

endmodule
