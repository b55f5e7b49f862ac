// ============================================================================
// rpo_apb_regs.sv : APB register file and core request control
// ============================================================================

module rpo_apb_regs (
  input  logic         pclk,
  input  logic         apb_rst_n,
  input  logic         scan_en,
  input  logic         core_up,

  // APB port
  // Byte address bits [1:0] are ignored by the register map
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // Request handshake, APB end
  output logic         launch,
  output logic         launch_status,
  output logic         launch_ctrl,
  output logic         launch_config,
  output logic         launch_commit,
  output logic [5:0]   launch_arg,
  output logic         release_req,
  input  logic         apb_req,
  input  logic         apb_ack,
  input  logic         apb_accept,
  input  logic [10:0]  apb_status,

  // Configuration and staged target set
  output logic [10:0]  cfg_window,
  output logic [25:0]  cfg_centre,
  output logic [25:0]  cfg_step,
  output logic [7:0]   cfg_passes,
  output logic [3:0]   cfg_weight,
  output logic         cfg_nostop,
  output logic [7:0]   cfg_threshold,
  output logic [255:0] tset_staged
);

  localparam logic [9:0] REG_CTRL   = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_WINDOW = 10'h002;
  localparam logic [9:0] REG_CENTRE = 10'h003;
  localparam logic [9:0] REG_STEP   = 10'h004;
  localparam logic [9:0] REG_SEARCH = 10'h005;
  localparam logic [9:0] REG_COMMIT = 10'h010;

  logic [9:0]  index;
  logic        is_ctrl;
  logic        is_status;
  logic        is_window;
  logic        is_centre;
  logic        is_step;
  logic        is_search;
  logic        is_config;
  logic        is_staging;
  logic        is_commit;
  logic        mapped;
  logic        core_bound;
  logic        access;
  logic        local_answer;
  logic        down_answer;
  logic        core_answer;
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_data;
  logic [31:0] local_data;
  logic        config_write;
  logic        staging_write;
  logic        config_clk;
  logic        staging_clk;
  logic [31:0] staging [8];

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign index = apb_addr[11:2];

  assign is_ctrl    = index == REG_CTRL;
  assign is_status  = index == REG_STATUS;
  assign is_window  = index == REG_WINDOW;
  assign is_centre  = index == REG_CENTRE;
  assign is_step    = index == REG_STEP;
  assign is_search  = index == REG_SEARCH;
  assign is_staging = index[9:3] == 7'd1;
  assign is_commit  = index == REG_COMMIT;
  assign is_config  = is_window || is_centre || is_step || is_search;
  assign mapped     = is_ctrl || is_status || is_config || is_staging || is_commit;
  assign core_bound = apb_write ? (is_ctrl || is_config || is_commit) : is_status;

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  assign access       = apb_sel && apb_enable && !apb_ready;
  assign local_answer = access && !core_bound;
  assign down_answer  = access && core_bound && !core_up;
  assign core_answer  = access && core_bound && core_up && apb_req && apb_ack;
  assign answer       = local_answer || down_answer || core_answer;

  // A new request waits until the previous acknowledge has fallen
  assign launch        = access && core_bound && core_up && !apb_req && !apb_ack;
  assign launch_status = is_status;
  assign launch_ctrl   = is_ctrl;
  assign launch_config = is_config;
  assign launch_commit = is_commit;
  assign launch_arg    = apb_wdata[5:0];
  assign release_req   = core_answer;

  // Local read data
  always_comb begin
    local_data = '0;
    if (!apb_write) begin
      if (is_window) begin
        local_data[10:0] = cfg_window;
      end
      if (is_centre) begin
        local_data[25:0] = cfg_centre;
      end
      if (is_step) begin
        local_data[25:0] = cfg_step;
      end
      if (is_search) begin
        local_data = {8'd0, cfg_threshold, 3'd0, cfg_nostop, cfg_weight, cfg_passes};
      end
      if (is_staging) begin
        local_data = staging[index[2:0]];
      end
    end
  end

  // Answer selection
  always_comb begin
    answer_error = 1'b0;
    answer_data  = '0;
    if (local_answer) begin
      answer_error = !mapped || (apb_write && is_status);
      answer_data  = local_data;
    end else if (down_answer) begin
      answer_error = apb_write;
      if (!apb_write) begin
        answer_data = {28'd0, 1'b1, 3'd0};
      end
    end else if (core_answer) begin
      answer_error = !apb_accept;
      if (!apb_write) begin
        answer_data = {16'd0, apb_status[10:3], 5'd0, apb_status[2:0]};
      end
    end
  end

  // Response registers, zero outside the ready cycle
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= '0;
    end else begin
      apb_ready  <= answer;
      apb_slverr <= answer && answer_error;
      apb_rdata  <= answer ? answer_data : '0;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  // These registers have no reset and must survive presetn. The gate is open
  // during reset, so each register also keeps a hold path on its data.
  assign config_write = core_answer && apb_accept && is_config;

  rpo_clock_gate u_config_gate (
    .clk         (pclk),
    .enable      (config_write || !apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (config_write && is_window) begin
      cfg_window <= apb_wdata[10:0];
    end
    if (config_write && is_centre) begin
      cfg_centre <= apb_wdata[25:0];
    end
    if (config_write && is_step) begin
      cfg_step <= apb_wdata[25:0];
    end
    if (config_write && is_search) begin
      cfg_passes    <= apb_wdata[7:0];
      cfg_weight    <= apb_wdata[11:8];
      cfg_nostop    <= apb_wdata[12];
      cfg_threshold <= apb_wdata[23:16];
    end
  end

  // ==========================================================================
  // Target-set staging
  // ==========================================================================

  assign staging_write = local_answer && apb_write && is_staging;

  rpo_clock_gate u_staging_gate (
    .clk         (pclk),
    .enable      (staging_write || !apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (staging_write) begin
      staging[index[2:0]] <= apb_wdata;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      tset_staged[32*k +: 32] = staging[k];
    end
  end

endmodule
