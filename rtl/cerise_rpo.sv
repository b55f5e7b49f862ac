// ============================================================================
// cerise_rpo.sv : Cerise-RPO top level with eight detector lanes
// ============================================================================

module cerise_rpo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Sample port
  input  logic [47:0]  smp_data,
  input  logic         smp_valid,
  input  logic         smp_last,
  output logic         smp_ready,

  // Result port
  output logic [127:0] res_data,
  output logic         res_valid,
  input  logic         res_ready,

  // APB port
  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 32 to 34 are the top's own, which the flow stitches after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [34:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [34:0]  scan_out
);

  logic         core_rst_n;
  logic         apb_rst_n;
  logic         core_up_pclk;
  logic         apb_up_clk;

  logic         launch;
  logic         launch_status;
  logic         launch_ctrl;
  logic         launch_config;
  logic         launch_commit;
  logic [5:0]   launch_arg;
  logic         release_req;
  logic         apb_req;
  logic         apb_ack;
  logic         apb_accept;
  logic [10:0]  apb_status;
  logic         cmd_req;
  logic         cmd_ack;
  logic         cmd_status;
  logic         cmd_ctrl;
  logic         cmd_config;
  logic         cmd_commit;
  logic [5:0]   cmd_arg;
  logic         answer;
  logic         answer_accept;
  logic [10:0]  answer_status;

  logic [10:0]  cfg_window;
  logic [25:0]  cfg_centre;
  logic [25:0]  cfg_step;
  logic [7:0]   cfg_passes;
  logic [3:0]   cfg_weight;
  logic         cfg_nostop;
  logic [7:0]   cfg_threshold;
  logic [255:0] tset_staged;

  logic         ready_hold;
  logic         search_hold;
  logic         load_open;
  logic         write_valid;
  logic [127:0] write_word;
  logic [10:0]  write_addr;
  logic         tset_request;
  logic         tset_done;
  logic         replay_begin;
  logic [10:0]  window;

  logic         result_load;
  logic [31:0]  result_score;
  logic [31:0]  result_sqerr;
  logic [12:0]  result_lowrel;
  logic [25:0]  result_point;
  logic [7:0]   result_passes;
  logic         result_converged;

  logic [127:0] bus_word;
  logic [1:0]   bus_kind;
  logic [7:0]   bus_addr;
  logic         bus_valid;
  logic [7:0]   bank_select;
  logic [25:0]  pt_centre;
  logic [25:0]  pt_step;
  logic         pt_first;
  logic         pt_load;
  logic         pass_start;
  logic         pass_search;
  logic [7:0]   pass_threshold;

  // Bits [127:126] of a sample word are written as zero and never gathered
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] lane_rdata [8];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [125:0] gather_rdata [8];
  logic         lane_rvalid [8];
  logic [31:0]  lane_sqerr [8];
  logic [12:0]  lane_lowrel [8];
  logic         lane_score_valid [8];

  // ==========================================================================
  // Resets
  // ==========================================================================

  rpo_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  rpo_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .test_mode   (test_mode),
    .reset_out_n (apb_rst_n)
  );

  rpo_sync u_core_up_sync (
    .clk      (pclk),
    .async_in (core_rst_n),
    .sync_out (core_up_pclk)
  );

  rpo_sync u_apb_up_sync (
    .clk      (clk),
    .async_in (apb_rst_n),
    .sync_out (apb_up_clk)
  );

  // ==========================================================================
  // APB side
  // ==========================================================================

  rpo_apb_regs u_apb_regs (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .scan_en       (scan_en),
    .core_up       (core_up_pclk),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .launch        (launch),
    .launch_status (launch_status),
    .launch_ctrl   (launch_ctrl),
    .launch_config (launch_config),
    .launch_commit (launch_commit),
    .launch_arg    (launch_arg),
    .release_req   (release_req),
    .apb_req       (apb_req),
    .apb_ack       (apb_ack),
    .apb_accept    (apb_accept),
    .apb_status    (apb_status),
    .cfg_window    (cfg_window),
    .cfg_centre    (cfg_centre),
    .cfg_step      (cfg_step),
    .cfg_passes    (cfg_passes),
    .cfg_weight    (cfg_weight),
    .cfg_nostop    (cfg_nostop),
    .cfg_threshold (cfg_threshold),
    .tset_staged   (tset_staged)
  );

  rpo_cdc_handshake u_handshake (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .core_up_pclk  (core_up_pclk),
    .launch        (launch),
    .launch_status (launch_status),
    .launch_ctrl   (launch_ctrl),
    .launch_config (launch_config),
    .launch_commit (launch_commit),
    .launch_arg    (launch_arg),
    .release_req   (release_req),
    .apb_req       (apb_req),
    .apb_ack       (apb_ack),
    .apb_accept    (apb_accept),
    .apb_status    (apb_status),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .apb_up_clk    (apb_up_clk),
    .core_req      (cmd_req),
    .core_ack      (cmd_ack),
    .core_status   (cmd_status),
    .core_ctrl     (cmd_ctrl),
    .core_config   (cmd_config),
    .core_commit   (cmd_commit),
    .core_arg      (cmd_arg),
    .answer        (answer),
    .answer_accept (answer_accept),
    .answer_status (answer_status)
  );

  // ==========================================================================
  // Core
  // ==========================================================================

  assign ready_hold = search_hold || res_valid;

  rpo_frontend u_frontend (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_last    (smp_last),
    .smp_ready   (smp_ready),
    .ready_hold  (ready_hold),
    .load_open   (load_open),
    .write_valid (write_valid),
    .write_word  (write_word),
    .write_addr  (write_addr)
  );

  rpo_search u_search (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cmd_req          (cmd_req),
    .cmd_ack          (cmd_ack),
    .cmd_status       (cmd_status),
    .cmd_ctrl         (cmd_ctrl),
    .cmd_config       (cmd_config),
    .cmd_commit       (cmd_commit),
    .cmd_start        (cmd_arg[0]),
    .answer           (answer),
    .answer_accept    (answer_accept),
    .answer_status    (answer_status),
    .cfg_window       (cfg_window),
    .cfg_centre       (cfg_centre),
    .cfg_step         (cfg_step),
    .cfg_passes       (cfg_passes),
    .cfg_weight       (cfg_weight),
    .cfg_nostop       (cfg_nostop),
    .cfg_threshold    (cfg_threshold),
    .load_open        (load_open),
    .res_valid        (res_valid),
    .ready_hold       (search_hold),
    .tset_request     (tset_request),
    .tset_done        (tset_done),
    .replay_begin     (replay_begin),
    .window           (window),
    .result_load      (result_load),
    .result_score     (result_score),
    .result_sqerr     (result_sqerr),
    .result_lowrel    (result_lowrel),
    .result_point     (result_point),
    .result_passes    (result_passes),
    .result_converged (result_converged),
    .score_sqerr      (lane_sqerr),
    .score_lowrel     (lane_lowrel),
    .score_valid      (lane_score_valid),
    .pt_centre        (pt_centre),
    .pt_step          (pt_step),
    .pt_first         (pt_first),
    .pt_load          (pt_load),
    .pass_start       (pass_start),
    .pass_search      (pass_search),
    .pass_threshold   (pass_threshold)
  );

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      gather_rdata[n] = lane_rdata[n][125:0];
    end
  end

  rpo_replay u_replay (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_word   (write_word),
    .write_addr   (write_addr),
    .tset_request (tset_request),
    .tset_index   (cmd_arg),
    .tset_data    (tset_staged),
    .tset_done    (tset_done),
    .replay_begin (replay_begin),
    .window       (window),
    .pass_start   (pass_start),
    .bank_rdata   (gather_rdata),
    .bank_rvalid  (lane_rvalid),
    .bus_word     (bus_word),
    .bus_kind     (bus_kind),
    .bus_addr     (bus_addr),
    .bus_valid    (bus_valid),
    .bank_select  (bank_select)
  );

  rpo_result u_result (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .load      (result_load),
    .score     (result_score),
    .sqerr     (result_sqerr),
    .lowrel    (result_lowrel),
    .point     (result_point),
    .passes    (result_passes),
    .converged (result_converged),
    .res_data  (res_data),
    .res_valid (res_valid),
    .res_ready (res_ready)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  rpo_lane u_lane0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bus_word       (bus_word),
    .bus_kind       (bus_kind),
    .bus_addr       (bus_addr),
    .bus_valid      (bus_valid),
    .bank_select    (bank_select[0]),
    .bank_rdata     (lane_rdata[0]),
    .bank_rvalid    (lane_rvalid[0]),
    .pt_centre      (pt_centre),
    .pt_step        (pt_step),
    .pt_first       (pt_first),
    .pt_load        (pt_load),
    .pt_index       (3'd0),
    .pass_start     (pass_start),
    .pass_search    (pass_search),
    .pass_threshold (pass_threshold),
    .score_sqerr    (lane_sqerr[0]),
    .score_lowrel   (lane_lowrel[0]),
    .score_valid    (lane_score_valid[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  rpo_lane u_lane1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bus_word       (bus_word),
    .bus_kind       (bus_kind),
    .bus_addr       (bus_addr),
    .bus_valid      (bus_valid),
    .bank_select    (bank_select[1]),
    .bank_rdata     (lane_rdata[1]),
    .bank_rvalid    (lane_rvalid[1]),
    .pt_centre      (pt_centre),
    .pt_step        (pt_step),
    .pt_first       (pt_first),
    .pt_load        (pt_load),
    .pt_index       (3'd1),
    .pass_start     (pass_start),
    .pass_search    (pass_search),
    .pass_threshold (pass_threshold),
    .score_sqerr    (lane_sqerr[1]),
    .score_lowrel   (lane_lowrel[1]),
    .score_valid    (lane_score_valid[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  rpo_lane u_lane2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bus_word       (bus_word),
    .bus_kind       (bus_kind),
    .bus_addr       (bus_addr),
    .bus_valid      (bus_valid),
    .bank_select    (bank_select[2]),
    .bank_rdata     (lane_rdata[2]),
    .bank_rvalid    (lane_rvalid[2]),
    .pt_centre      (pt_centre),
    .pt_step        (pt_step),
    .pt_first       (pt_first),
    .pt_load        (pt_load),
    .pt_index       (3'd2),
    .pass_start     (pass_start),
    .pass_search    (pass_search),
    .pass_threshold (pass_threshold),
    .score_sqerr    (lane_sqerr[2]),
    .score_lowrel   (lane_lowrel[2]),
    .score_valid    (lane_score_valid[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  rpo_lane u_lane3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bus_word       (bus_word),
    .bus_kind       (bus_kind),
    .bus_addr       (bus_addr),
    .bus_valid      (bus_valid),
    .bank_select    (bank_select[3]),
    .bank_rdata     (lane_rdata[3]),
    .bank_rvalid    (lane_rvalid[3]),
    .pt_centre      (pt_centre),
    .pt_step        (pt_step),
    .pt_first       (pt_first),
    .pt_load        (pt_load),
    .pt_index       (3'd3),
    .pass_start     (pass_start),
    .pass_search    (pass_search),
    .pass_threshold (pass_threshold),
    .score_sqerr    (lane_sqerr[3]),
    .score_lowrel   (lane_lowrel[3]),
    .score_valid    (lane_score_valid[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  rpo_lane u_lane4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bus_word       (bus_word),
    .bus_kind       (bus_kind),
    .bus_addr       (bus_addr),
    .bus_valid      (bus_valid),
    .bank_select    (bank_select[4]),
    .bank_rdata     (lane_rdata[4]),
    .bank_rvalid    (lane_rvalid[4]),
    .pt_centre      (pt_centre),
    .pt_step        (pt_step),
    .pt_first       (pt_first),
    .pt_load        (pt_load),
    .pt_index       (3'd4),
    .pass_start     (pass_start),
    .pass_search    (pass_search),
    .pass_threshold (pass_threshold),
    .score_sqerr    (lane_sqerr[4]),
    .score_lowrel   (lane_lowrel[4]),
    .score_valid    (lane_score_valid[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  rpo_lane u_lane5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bus_word       (bus_word),
    .bus_kind       (bus_kind),
    .bus_addr       (bus_addr),
    .bus_valid      (bus_valid),
    .bank_select    (bank_select[5]),
    .bank_rdata     (lane_rdata[5]),
    .bank_rvalid    (lane_rvalid[5]),
    .pt_centre      (pt_centre),
    .pt_step        (pt_step),
    .pt_first       (pt_first),
    .pt_load        (pt_load),
    .pt_index       (3'd5),
    .pass_start     (pass_start),
    .pass_search    (pass_search),
    .pass_threshold (pass_threshold),
    .score_sqerr    (lane_sqerr[5]),
    .score_lowrel   (lane_lowrel[5]),
    .score_valid    (lane_score_valid[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  rpo_lane u_lane6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bus_word       (bus_word),
    .bus_kind       (bus_kind),
    .bus_addr       (bus_addr),
    .bus_valid      (bus_valid),
    .bank_select    (bank_select[6]),
    .bank_rdata     (lane_rdata[6]),
    .bank_rvalid    (lane_rvalid[6]),
    .pt_centre      (pt_centre),
    .pt_step        (pt_step),
    .pt_first       (pt_first),
    .pt_load        (pt_load),
    .pt_index       (3'd6),
    .pass_start     (pass_start),
    .pass_search    (pass_search),
    .pass_threshold (pass_threshold),
    .score_sqerr    (lane_sqerr[6]),
    .score_lowrel   (lane_lowrel[6]),
    .score_valid    (lane_score_valid[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  rpo_lane u_lane7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bus_word       (bus_word),
    .bus_kind       (bus_kind),
    .bus_addr       (bus_addr),
    .bus_valid      (bus_valid),
    .bank_select    (bank_select[7]),
    .bank_rdata     (lane_rdata[7]),
    .bank_rvalid    (lane_rvalid[7]),
    .pt_centre      (pt_centre),
    .pt_step        (pt_step),
    .pt_first       (pt_first),
    .pt_load        (pt_load),
    .pt_index       (3'd7),
    .pass_start     (pass_start),
    .pass_search    (pass_search),
    .pass_threshold (pass_threshold),
    .score_sqerr    (lane_sqerr[7]),
    .score_lowrel   (lane_lowrel[7]),
    .score_valid    (lane_score_valid[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  // Top chains
  assign scan_out[34:32] = 3'b000;

endmodule
