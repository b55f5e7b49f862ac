// ============================================================================
// rpo_frontend.sv : sample port, word packing and bank write beats
// ============================================================================

module rpo_frontend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Sample port
  input  logic [47:0]  smp_data,
  input  logic         smp_valid,
  input  logic         smp_last,
  output logic         smp_ready,

  // Core state
  input  logic         ready_hold,
  output logic         load_open,

  // Bank write beats
  output logic         write_valid,
  output logic [127:0] write_word,
  output logic [10:0]  write_addr
);

  localparam int SLOTS = 21;
  localparam int BEAT  = 8;

  logic        accept;
  logic        beat_clk;
  logic        beat_valid;
  logic        beat_last;
  logic [47:0] beat_data;
  logic [4:0]  fill;
  logic [4:0]  position;
  logic [4:0]  fill_after;
  logic        flushing;
  logic        complete;
  logic        final_write;
  logic [5:0]  slot     [SLOTS];
  logic [5:0]  slot_new [SLOTS];
  logic        slot_hit [SLOTS];

  assign accept = smp_valid && smp_ready;

  // ==========================================================================
  // Beat register
  // ==========================================================================

  rpo_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= smp_data;
    beat_last <= smp_last;
  end

  // ==========================================================================
  // Packing
  // ==========================================================================

  // The slots form a ring, so the part of a beat past slot 20 starts the next word.
  assign position   = flushing ? 5'd0 : fill;
  assign complete   = beat_valid && !flushing && fill >= 5'(SLOTS - BEAT);
  assign fill_after = complete ? fill - 5'(SLOTS - BEAT) : position + 5'(BEAT);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_hit[s] = 1'b0;
      slot_new[s] = '0;
      for (int k = 0; k < BEAT; k++) begin
        if (position == 5'((s - k + SLOTS) % SLOTS)) begin
          slot_hit[s] = 1'b1;
          slot_new[s] = beat_data[6*k +: 6];
        end
      end
    end
  end

  // Sample slots
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic       slot_clk;
    logic [5:0] sample;

    rpo_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((beat_valid && slot_hit[s]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      sample <= slot_new[s];
    end

    assign slot[s] = sample;
  end

  // ==========================================================================
  // Word write
  // ==========================================================================

  // A load's last word is written from the slots in the cycle after its last beat.
  assign write_valid = complete || flushing;
  assign final_write = flushing || (complete && beat_last && fill_after == 5'd0);

  always_comb begin
    write_word = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (5'(s) < fill) begin
        write_word[6*s +: 6] = slot[s];
      end else if (!flushing) begin
        write_word[6*s +: 6] = slot_new[s];
      end
    end
  end

  // ==========================================================================
  // Load state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_ready  <= 1'b0;
      beat_valid <= 1'b0;
      fill       <= '0;
      flushing   <= 1'b0;
      write_addr <= '0;
      load_open  <= 1'b0;
    end else begin
      smp_ready  <= !ready_hold;
      beat_valid <= accept;

      if (beat_valid) begin
        fill     <= fill_after;
        flushing <= beat_last && fill_after != 5'd0;
      end else if (flushing) begin
        fill     <= '0;
        flushing <= 1'b0;
      end

      if (write_valid) begin
        write_addr <= final_write ? 11'd0 : write_addr + 11'd1;
      end

      // A beat of the next load may already be waiting behind the last write.
      if (accept) begin
        load_open <= 1'b1;
      end else if (final_write && !(flushing && beat_valid)) begin
        load_open <= 1'b0;
      end
    end
  end

endmodule
