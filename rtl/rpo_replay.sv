// ============================================================================
// rpo_replay.sv : window replay, read gather and lane bus
// ============================================================================

module rpo_replay
  import rpo_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Front-end writes
  input  logic         write_valid,
  input  logic [127:0] write_word,
  input  logic [10:0]  write_addr,

  // Target-set commit
  input  logic         tset_request,
  input  logic [5:0]   tset_index,
  input  logic [255:0] tset_data,
  output logic         tset_done,

  // Search timing
  input  logic         replay_begin,
  input  logic [10:0]  window,
  input  logic         pass_start,

  // Lanes
  input  logic [125:0] bank_rdata [8],
  input  logic         bank_rvalid [8],
  output logic [127:0] bus_word,
  output logic [1:0]   bus_kind,
  output logic [7:0]   bus_addr,
  output logic         bus_valid,
  output logic [7:0]   bank_select
);

  localparam logic [7:0] LAST_SLOT  = 8'd194;
  localparam logic [4:0] READ_PHASE = 5'd1;
  localparam logic [4:0] NEXT_FIRST = 5'd14;
  localparam logic [4:0] NEXT_LAST  = 5'd15;
  localparam logic [4:0] LAST_PHASE = 5'd20;

  logic [1:0]   lead;
  logic         running;
  logic [4:0]   phase;
  logic [7:0]   slot;
  logic [10:0]  read_word;
  logic         read_now;
  logic         window_end;
  logic [1:0]   tset_step;
  logic         send_replay;
  logic         send_read;
  logic         send_write;
  logic         send_tset;
  logic         send_any;
  logic         beat_clk;
  logic         word_clk;
  // Packed, because synthesis flattens one-bit unpacked arrays with
  // element 0 on top, which reverses their flop names against the RTL
  logic [3:0]   column_valid;
  logic [125:0] column_data  [4];
  logic [1:0]   half_valid;
  logic [125:0] half_data    [2];
  logic         centre_valid;
  logic [125:0] centre_data;
  logic [127:0] replay_word;
  logic [7:0]   word_replay;
  logic         centre_clk;

  // ==========================================================================
  // Read schedule
  // ==========================================================================

  // Word i (i >= 2) is read at P + 21(i-1) + 3 and reaches the lanes 7 edges
  // later. The next pass's words 0 and 1 reach them at P + 4097 and P + 4098.
  assign read_now = (lead != 2'd0)
                 || (running && phase == READ_PHASE && slot != 8'd0)
                 || (running && slot == LAST_SLOT && (phase == NEXT_FIRST || phase == NEXT_LAST));

  assign window_end = running && slot == LAST_SLOT && phase == READ_PHASE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead    <= '0;
      running <= 1'b0;
      phase   <= '0;
      slot    <= '0;
    end else begin
      if (replay_begin) begin
        lead <= 2'd2;
      end else if (lead != 2'd0) begin
        lead <= lead - 2'd1;
      end

      if (pass_start) begin
        running <= 1'b1;
        phase   <= '0;
        slot    <= '0;
      end else if (running) begin
        if (slot == LAST_SLOT && phase == NEXT_LAST) begin
          running <= 1'b0;
        end
        if (phase == LAST_PHASE) begin
          phase <= '0;
          slot  <= slot + 8'd1;
        end else begin
          phase <= phase + 5'd1;
        end
      end
    end
  end

  // Window word addresses, modulo 2048
  always_ff @(posedge clk) begin
    if (replay_begin || (read_now && window_end)) begin
      read_word <= window;
    end else if (read_now) begin
      read_word <= read_word + 11'd1;
    end
  end

  // ==========================================================================
  // Read gather
  // ==========================================================================

  // Lanes return zero when idle. Each level loads while its input or its own
  // valid is set, so it is cleared one cycle after its last word.
  for (genvar c = 0; c < 4; c++) begin : g_column
    logic         column_clk;
    logic [125:0] word;

    rpo_clock_gate u_column_gate (
      .clk         (clk),
      .enable      (bank_rvalid[c] || bank_rvalid[c+4] || column_valid[c] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      word <= bank_rdata[c] | bank_rdata[c+4];
    end

    assign column_data[c] = word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid[c] <= 1'b0;
      end else begin
        column_valid[c] <= bank_rvalid[c] || bank_rvalid[c+4];
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic         half_clk;
    logic [125:0] word;

    rpo_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (column_valid[2*h] || column_valid[2*h+1] || half_valid[h] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      word <= column_data[2*h] | column_data[2*h+1];
    end

    assign half_data[h] = word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_valid[h] <= 1'b0;
      end else begin
        half_valid[h] <= column_valid[2*h] || column_valid[2*h+1];
      end
    end
  end

  rpo_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (half_valid[0] || half_valid[1] || centre_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre_data <= half_data[0] | half_data[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= half_valid[0] || half_valid[1];
    end
  end

  // The bus word's replay select is copied for each 16-bit slice, so that a
  // copy drives only the muxes of its own slice. A single register drove all
  // 128 along the spine (setup -295.8 ps after routing in run 29).
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_replay[slice] <= 1'b0;
      end else begin
        word_replay[slice] <= half_valid[0] || half_valid[1];
      end
    end
  end

  assign replay_word = {2'b00, centre_data};

  // ==========================================================================
  // Target-set beats
  // ==========================================================================

  // Beats take cycles with no bank write, low half first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tset_step <= '0;
      tset_done <= 1'b0;
    end else begin
      tset_done <= send_tset && tset_step[1];
      if (tset_request) begin
        tset_step <= 2'd1;
      end else if (send_tset) begin
        tset_step <= tset_step[1] ? 2'd0 : 2'd2;
      end
    end
  end

  // ==========================================================================
  // Bus register
  // ==========================================================================

  assign send_replay = centre_valid;
  assign send_read   = read_now && !send_replay;
  assign send_write  = write_valid && !send_replay && !read_now;
  assign send_tset   = tset_step != 2'd0 && !write_valid && !send_replay && !read_now;
  assign send_any    = send_replay || read_now || write_valid || send_tset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= send_any;
    end
  end

  rpo_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (send_any || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    bank_select <= '0;
    if (send_replay) begin
      bus_kind <= BUS_REPLAY;
      bus_addr <= '0;
    end else if (send_read) begin
      bus_kind                    <= BUS_READ;
      bus_addr                    <= read_word[7:0];
      bank_select[read_word[10:8]] <= 1'b1;
    end else if (send_write) begin
      bus_kind                     <= BUS_WRITE;
      bus_addr                     <= write_addr[7:0];
      bank_select[write_addr[10:8]] <= 1'b1;
    end else begin
      bus_kind <= BUS_TSET;
      bus_addr <= {tset_step[1], 1'b0, tset_index};
    end
  end

  // READ beats leave the word as it was
  rpo_clock_gate u_word_gate (
    .clk         (clk),
    .enable      ((send_any && !send_read) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int slice = 0; slice < 8; slice++) begin
      if (word_replay[slice]) begin
        bus_word[16*slice +: 16] <= replay_word[16*slice +: 16];
      end else if (write_valid && !read_now) begin
        bus_word[16*slice +: 16] <= write_word[16*slice +: 16];
      end else if (tset_step[1]) begin
        bus_word[16*slice +: 16] <= tset_data[128 + 16*slice +: 16];
      end else begin
        bus_word[16*slice +: 16] <= tset_data[16*slice +: 16];
      end
    end
  end

endmodule
