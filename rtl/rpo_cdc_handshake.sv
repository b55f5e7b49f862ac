// ============================================================================
// rpo_cdc_handshake.sv : four-phase command handshake between pclk and clk
// ============================================================================

module rpo_cdc_handshake (
  // APB end
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_up_pclk,
  input  logic        launch,
  input  logic        launch_status,
  input  logic        launch_ctrl,
  input  logic        launch_config,
  input  logic        launch_commit,
  input  logic [5:0]  launch_arg,
  input  logic        release_req,
  output logic        apb_req,
  output logic        apb_ack,
  output logic        apb_accept,
  output logic [10:0] apb_status,

  // Core end
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        apb_up_clk,
  output logic        core_req,
  output logic        core_ack,
  output logic        core_status,
  output logic        core_ctrl,
  output logic        core_config,
  output logic        core_commit,
  output logic [5:0]  core_arg,
  input  logic        answer,
  input  logic        answer_accept,
  input  logic [10:0] answer_status
);

  logic        apb_clear;
  logic        core_clear;
  logic        ack_pclk;
  logic        req_clk;
  logic [3:0]  command;
  logic [5:0]  argument;
  logic        accept;
  logic [10:0] status;

  // ==========================================================================
  // APB end
  // ==========================================================================

  assign apb_clear = !apb_rst_n || !core_up_pclk;

  // Request level
  always_ff @(posedge pclk) begin
    if (apb_clear) begin
      apb_req <= 1'b0;
    end else if (launch) begin
      apb_req <= 1'b1;
    end else if (release_req) begin
      apb_req <= 1'b0;
    end
  end

  // Payload, held while the request is up
  always_ff @(posedge pclk) begin
    if (launch) begin
      command  <= {launch_commit, launch_config, launch_ctrl, launch_status};
      argument <= launch_arg;
    end
  end

  rpo_sync u_ack_sync (
    .clk      (pclk),
    .async_in (core_ack),
    .sync_out (ack_pclk)
  );

  assign apb_ack    = ack_pclk && !apb_clear;
  assign apb_accept = accept;
  assign apb_status = status;

  // ==========================================================================
  // Core end
  // ==========================================================================

  assign core_clear = !core_rst_n || !apb_up_clk;

  rpo_sync u_req_sync (
    .clk      (clk),
    .async_in (apb_req),
    .sync_out (req_clk)
  );

  assign core_req    = req_clk && !core_clear;
  assign core_status = command[0];
  assign core_ctrl   = command[1];
  assign core_config = command[2];
  assign core_commit = command[3];
  assign core_arg    = argument;

  // Acknowledge level
  always_ff @(posedge clk) begin
    if (core_clear) begin
      core_ack <= 1'b0;
    end else if (!core_req) begin
      core_ack <= 1'b0;
    end else if (answer) begin
      core_ack <= 1'b1;
    end
  end

  // Response, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (answer && core_req && !core_ack) begin
      accept <= answer_accept;
      status <= answer_status;
    end
  end

endmodule
