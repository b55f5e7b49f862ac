// ============================================================================
// rpo_lane_unpack.sv : two-word replay buffer, one sample a cycle
// ============================================================================

module rpo_lane_unpack (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         search,
  input  logic         start,
  input  logic [125:0] word,
  input  logic         word_valid,
  output logic [5:0]   sample,
  output logic         sample_valid
);

  localparam int SAMPLES = rpo_pkg::SAMPLES_PER_WORD;

  logic                    slot0_clk;
  logic                    slot1_clk;
  logic [125:0]            slot0;
  logic [125:0]            slot1;
  logic [SAMPLES-1:0][5:0] read_word;

  logic                    write_slot;
  logic                    read_slot;
  logic [4:0]              read_index;
  logic [11:0]             read_count;
  logic                    reading;
  logic                    advance;
  logic                    finished;

  // ==========================================================================
  // Buffer slots
  // ==========================================================================

  rpo_clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      ((word_valid & ~write_slot) | reset),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  rpo_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      ((word_valid & write_slot) | reset),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0 <= word;
  end

  always_ff @(posedge slot1_clk) begin
    slot1 <= word;
  end

  // ==========================================================================
  // Sample select
  // ==========================================================================

  assign read_word = read_slot ? slot1 : slot0;

  always_ff @(posedge clk) begin
    sample <= read_word[read_index];
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  assign advance  = start | reading;
  assign finished = advance & (read_count == 12'd4095);

  // The buffer is emptied after the last sample of the window, which drops
  // the rest of the last word, and stays empty while no search runs.
  always_ff @(posedge clk) begin
    if (reset || !search || finished) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      read_index <= 5'd0;
      read_count <= 12'd0;
      reading    <= 1'b0;
    end else begin
      if (word_valid) begin
        write_slot <= ~write_slot;
      end

      if (advance) begin
        reading    <= 1'b1;
        read_count <= read_count + 12'd1;
        if (read_index == 5'(SAMPLES - 1)) begin
          read_index <= 5'd0;
          read_slot  <= ~read_slot;
        end else begin
          read_index <= read_index + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= advance & search;
    end
  end

endmodule
