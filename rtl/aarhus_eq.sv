// Aarhus-EQ top level

module aarhus_eq #(
  parameter int CHANNEL_STAGES = 2,
  parameter int SAMPLE_STAGES  = 1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_aclk,
  input  logic         axi_aresetn,

  input  logic [255:0] smp_data,
  input  logic         smp_valid,
  output logic         smp_ready,

  input  logic [19:0]  tone_data,
  input  logic         tone_valid,

  output logic [159:0] sym_data,
  output logic         sym_valid,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int MAIN_TAPS = eq_config::MAIN_TAPS;

  logic         core_root_clk;
  logic         axi_clk;
  logic         axi_phase;
  logic         core_reset_early_n;
  logic [1:0]   core_reset_delay;
  logic         core_reset_n;
  logic         axi_reset_n;
  logic         axi_reset_sync_n;

  logic         host_request;
  logic         host_write;
  logic [11:0]  host_address;
  logic [31:0]  host_write_data;
  logic         host_busy;
  logic         host_ack;
  logic         host_error;
  logic [31:0]  host_read_data;

  logic         host_pbus_valid;
  logic [3:0]   host_pbus_mask;
  logic         host_pbus_write;
  logic [7:0]   host_pbus_address;
  logic [31:0]  host_pbus_write_data;
  logic         engine_pbus_valid;
  logic [1:0]   engine_pbus_partition;
  logic         engine_pbus_write;
  logic [7:0]   engine_pbus_address;
  logic [31:0]  engine_pbus_write_data;
  logic [3:0]   pbus_issue_sel;
  logic         pbus_issue_write;
  logic [7:0]   pbus_issue_address;
  logic [31:0]  pbus_issue_write_data;
  logic [3:0]   pbus_return_valid;
  logic [3:0][31:0] pbus_return_data;
  logic         pbus_merged_valid;
  logic [31:0]  pbus_merged_data;

  logic         bank_request;
  logic         bank_write;
  logic         bank_select;
  logic [6:0]   bank_word;
  logic         bank_high;
  logic [31:0]  bank_write_data;
  logic         bank_done;
  logic [31:0]  bank_read_data;

  logic         xfer_start;
  logic [1:0]   xfer_operation;
  logic [1:0]   xfer_partition;
  logic [2:0]   xfer_preset;
  logic         xfer_busy;
  logic         xfer_done;
  logic         xfer_error;
  logic [15:0]  xfer_sequence;
  logic         engine_p_enable;
  logic [6:0]   engine_p_address;
  logic         engine_c_enable;
  logic         engine_c_write;
  logic [6:0]   engine_c_address;
  logic [63:0]  engine_c_write_data;
  logic [63:0]  bank_p_read_data;
  logic [63:0]  bank_c_read_data;

  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic [9:0]   bist_result;
  logic         bist_bank_en_p;
  logic         bist_bank_en_c;
  logic         bist_bank_fail_p;
  logic         bist_bank_fail_c;
  logic [3:0]   bist_part_en;
  logic         bist_part_mem;
  logic [3:0]   bist_part_fail;
  logic [2:0]   bist_op;
  logic [6:0]   bist_addr;

  logic [31:0]  est_fcw;
  logic [2:0]   est_k1;
  logic [3:0]   est_k2;
  logic [15:0]  est_gain;
  logic         est_sat_pulse;
  logic [19:0]  tone_word;
  logic         tone_word_valid;
  logic [9:0]   tau;
  logic         tau_valid;

  logic         ctrl_run;
  logic [255:0] smp_word;
  logic         smp_word_valid;
  logic [7:0]   part_mode;
  logic [3:0]   part_converged;
  logic [3:0]   sym_valid_lane;

  logic [3:0]        lane_rst_n;
  logic [3:0][63:0]  lane_smp;
  logic [3:0]        lane_smp_valid;
  logic [3:0][9:0]   lane_tau;
  logic [3:0]        lane_tau_valid;
  logic [3:0]        lane_pbus_sel;
  logic [3:0]        lane_pbus_we;
  logic [3:0][7:0]   lane_pbus_addr;
  logic [3:0][31:0]  lane_pbus_wdata;
  logic [3:0][31:0]  lane_pbus_rdata;
  logic [3:0]        lane_pbus_rvalid;
  logic [3:0]        lane_bist_en;
  logic [3:0]        lane_bist_mem;
  logic [3:0][2:0]   lane_bist_op;
  logic [3:0][5:0]   lane_bist_addr;
  logic [3:0]        lane_bist_fail;
  logic [3:0][1:0]   lane_stat_mode;
  logic [3:0]        lane_stat_converged;
  logic [3:0][39:0]  lane_sym;
  logic [3:0]        lane_sym_valid;
  logic [3:0][7:0]   lane_scan_in;
  logic [3:0][7:0]   lane_scan_out;

  // Clock root
  eq_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_root_clk)
  );

  // Sample the AXI clock as data. The gate passes the edge after a high sample.
  always_ff @(posedge core_root_clk) begin
    axi_phase <= axi_aclk;
  end

  eq_clock_gate u_axi_clock_gate (
    .clk         (core_root_clk),
    .enable      (axi_phase),
    .test_enable (scan_en),
    .gclk        (axi_clk)
  );

  // Core reset. The slave sees the synchronized reset two cycles before the
  // core does, so its ready signals are low for the whole core reset.
  eq_reset_sync u_core_reset_sync (
    .clk       (core_root_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_early_n)
  );

  always_ff @(posedge core_root_clk) begin
    core_reset_delay <= {core_reset_delay[0], core_reset_early_n};
  end

  assign core_reset_n = core_reset_delay[1];

  // AXI reset. The slave is reset from the first AXI edge that samples the
  // pin low, so it answers nothing after a reset of the minimum length; only
  // the release goes through the synchronizer.
  eq_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_in_n  (axi_aresetn),
    .rst_out_n (axi_reset_sync_n)
  );

  assign axi_reset_n = axi_reset_sync_n && axi_aresetn;

  // Control port
  eq_axi_slave u_axi_slave (
    .clk             (axi_clk),
    .rst_n           (axi_reset_n),
    .core_reset      (!core_reset_early_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .host_request    (host_request),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_write_data (host_write_data),
    .host_busy       (host_busy),
    .host_ack        (host_ack),
    .host_error      (host_error),
    .host_read_data  (host_read_data)
  );

  eq_register_file #(
    .MAIN_TAPS (MAIN_TAPS)
  ) u_register_file (
    .clk               (core_root_clk),
    .rst_n             (core_reset_n),
    .accept_enable     (core_reset_early_n),
    .host_request      (host_request),
    .host_write        (host_write),
    .host_address      (host_address),
    .host_write_data   (host_write_data),
    .host_busy         (host_busy),
    .host_ack          (host_ack),
    .host_error        (host_error),
    .host_read_data    (host_read_data),
    .pbus_valid        (host_pbus_valid),
    .pbus_mask         (host_pbus_mask),
    .pbus_write        (host_pbus_write),
    .pbus_address      (host_pbus_address),
    .pbus_write_data   (host_pbus_write_data),
    .pbus_return_valid (pbus_merged_valid),
    .pbus_return_data  (pbus_merged_data),
    .bank_request      (bank_request),
    .bank_write        (bank_write),
    .bank_select       (bank_select),
    .bank_word         (bank_word),
    .bank_high         (bank_high),
    .bank_write_data   (bank_write_data),
    .bank_done         (bank_done),
    .bank_read_data    (bank_read_data),
    .xfer_start        (xfer_start),
    .xfer_operation    (xfer_operation),
    .xfer_partition    (xfer_partition),
    .xfer_preset       (xfer_preset),
    .xfer_busy         (xfer_busy),
    .xfer_done         (xfer_done),
    .xfer_error        (xfer_error),
    .xfer_sequence     (xfer_sequence),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_result       (bist_result),
    .est_fcw           (est_fcw),
    .est_k1            (est_k1),
    .est_k2            (est_k2),
    .est_gain          (est_gain),
    .est_sat_pulse     (est_sat_pulse),
    .part_mode         (part_mode),
    .part_converged    (part_converged),
    .ctrl_run          (ctrl_run)
  );

  // Partition bus
  eq_pbus_arbiter u_pbus_arbiter (
    .clk               (core_root_clk),
    .rst_n             (core_reset_n),
    .host_valid        (host_pbus_valid),
    .host_mask         (host_pbus_mask),
    .host_write        (host_pbus_write),
    .host_address      (host_pbus_address),
    .host_write_data   (host_pbus_write_data),
    .engine_valid      (engine_pbus_valid),
    .engine_partition  (engine_pbus_partition),
    .engine_write      (engine_pbus_write),
    .engine_address    (engine_pbus_address),
    .engine_write_data (engine_pbus_write_data),
    .issue_sel         (pbus_issue_sel),
    .issue_write       (pbus_issue_write),
    .issue_address     (pbus_issue_address),
    .issue_write_data  (pbus_issue_write_data),
    .return_valid      (pbus_return_valid),
    .return_data       (pbus_return_data),
    .merged_valid      (pbus_merged_valid),
    .merged_data       (pbus_merged_data)
  );

  // Tap banks and transfers
  eq_transfer_engine #(
    .MAIN_TAPS (MAIN_TAPS)
  ) u_transfer_engine (
    .clk               (core_root_clk),
    .rst_n             (core_reset_n),
    .start             (xfer_start),
    .operation         (xfer_operation),
    .partition         (xfer_partition),
    .preset            (xfer_preset),
    .busy              (xfer_busy),
    .done              (xfer_done),
    .error             (xfer_error),
    .sequence_count    (xfer_sequence),
    .p_enable          (engine_p_enable),
    .p_address         (engine_p_address),
    .p_read_data       (bank_p_read_data),
    .c_enable          (engine_c_enable),
    .c_write           (engine_c_write),
    .c_address         (engine_c_address),
    .c_write_data      (engine_c_write_data),
    .c_read_data       (bank_c_read_data),
    .pbus_valid        (engine_pbus_valid),
    .pbus_write        (engine_pbus_write),
    .pbus_address      (engine_pbus_address),
    .pbus_write_data   (engine_pbus_write_data),
    .pbus_partition    (engine_pbus_partition),
    .pbus_return_valid (pbus_merged_valid),
    .pbus_return_data  (pbus_merged_data)
  );

  eq_tap_banks u_tap_banks (
    .clk                 (core_root_clk),
    .rst_n               (core_reset_n),
    .test_mode           (test_mode),
    .host_request        (bank_request),
    .host_write          (bank_write),
    .host_select         (bank_select),
    .host_word           (bank_word),
    .host_high           (bank_high),
    .host_write_data     (bank_write_data),
    .host_done           (bank_done),
    .host_read_data      (bank_read_data),
    .engine_active       (xfer_busy),
    .engine_p_enable     (engine_p_enable),
    .engine_p_address    (engine_p_address),
    .engine_c_enable     (engine_c_enable),
    .engine_c_write      (engine_c_write),
    .engine_c_address    (engine_c_address),
    .engine_c_write_data (engine_c_write_data),
    .bank_p_read_data    (bank_p_read_data),
    .bank_c_read_data    (bank_c_read_data),
    .bist_en_p           (bist_bank_en_p),
    .bist_en_c           (bist_bank_en_c),
    .bist_op             (bist_op),
    .bist_addr           (bist_addr),
    .bist_fail_p         (bist_bank_fail_p),
    .bist_fail_c         (bist_bank_fail_c)
  );

  // Memory BIST
  eq_mbist u_mbist (
    .clk         (core_root_clk),
    .rst_n       (core_reset_n),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .result      (bist_result),
    .bank_en_p   (bist_bank_en_p),
    .bank_en_c   (bist_bank_en_c),
    .bank_fail_p (bist_bank_fail_p),
    .bank_fail_c (bist_bank_fail_c),
    .part_en     (bist_part_en),
    .part_mem    (bist_part_mem),
    .part_fail   (bist_part_fail),
    .op          (bist_op),
    .addr        (bist_addr)
  );

  // Tone input and jitter estimator
  always_ff @(posedge core_root_clk) begin
    tone_word <= tone_data;
  end

  always_ff @(posedge core_root_clk) begin
    if (!core_reset_n) begin
      tone_word_valid <= 1'b0;
    end
    else begin
      tone_word_valid <= tone_valid;
    end
  end

  eq_jitter_est u_jitter_est (
    .clk        (core_root_clk),
    .rst_n      (core_reset_n),
    .tone_data  (tone_word),
    .tone_valid (tone_word_valid),
    .fcw        (est_fcw),
    .k1         (est_k1),
    .k2         (est_k2),
    .gain       (est_gain),
    .tau        (tau),
    .tau_valid  (tau_valid),
    .sat_pulse  (est_sat_pulse)
  );

  // Sample input
  always_ff @(posedge core_root_clk) begin
    if (!core_reset_n) begin
      smp_ready <= 1'b0;
    end
    else begin
      smp_ready <= ctrl_run && core_reset_early_n && !test_mode && !bist_busy && !bist_start;
    end
  end

  always_ff @(posedge core_root_clk) begin
    smp_word <= smp_data;
  end

  always_ff @(posedge core_root_clk) begin
    if (!core_reset_n) begin
      smp_word_valid <= 1'b0;
    end
    else begin
      smp_word_valid <= smp_valid && smp_ready;
    end
  end

  // Subcarrier 0
  eq_channel #(
    .STAGES        (CHANNEL_STAGES),
    .SAMPLE_STAGES (SAMPLE_STAGES)
  ) u_channel0 (
    .clk                 (core_root_clk),
    .rst_n               (core_reset_n),
    .hub_reset_n         (core_reset_n),
    .hub_smp             (smp_word[64*0 +: 64]),
    .hub_smp_valid       (smp_word_valid),
    .hub_tau             (tau),
    .hub_tau_valid       (tau_valid),
    .hub_pbus_sel        (pbus_issue_sel[0]),
    .hub_pbus_we         (pbus_issue_write),
    .hub_pbus_addr       (pbus_issue_address),
    .hub_pbus_wdata      (pbus_issue_write_data),
    .hub_pbus_rdata      (pbus_return_data[0]),
    .hub_pbus_rvalid     (pbus_return_valid[0]),
    .hub_bist_en         (bist_part_en[0]),
    .hub_bist_mem        (bist_part_mem),
    .hub_bist_op         (bist_op),
    .hub_bist_addr       (bist_addr[5:0]),
    .hub_bist_fail       (bist_part_fail[0]),
    .hub_stat_mode       (part_mode[2*0 +: 2]),
    .hub_stat_converged  (part_converged[0]),
    .hub_sym             (sym_data[40*0 +: 40]),
    .hub_sym_valid       (sym_valid_lane[0]),
    .part_rst_n          (lane_rst_n[0]),
    .part_smp            (lane_smp[0]),
    .part_smp_valid      (lane_smp_valid[0]),
    .part_tau            (lane_tau[0]),
    .part_tau_valid      (lane_tau_valid[0]),
    .part_pbus_sel       (lane_pbus_sel[0]),
    .part_pbus_we        (lane_pbus_we[0]),
    .part_pbus_addr      (lane_pbus_addr[0]),
    .part_pbus_wdata     (lane_pbus_wdata[0]),
    .part_pbus_rdata     (lane_pbus_rdata[0]),
    .part_pbus_rvalid    (lane_pbus_rvalid[0]),
    .part_bist_en        (lane_bist_en[0]),
    .part_bist_mem       (lane_bist_mem[0]),
    .part_bist_op        (lane_bist_op[0]),
    .part_bist_addr      (lane_bist_addr[0]),
    .part_bist_fail      (lane_bist_fail[0]),
    .part_stat_mode      (lane_stat_mode[0]),
    .part_stat_converged (lane_stat_converged[0]),
    .part_sym            (lane_sym[0]),
    .part_sym_valid      (lane_sym_valid[0])
  );

  subcarrier_eq u_sc0 (
    .clk            (core_root_clk),
    .rst_n          (lane_rst_n[0]),
    .smp_in         (lane_smp[0]),
    .smp_in_valid   (lane_smp_valid[0]),
    .jit_tau        (lane_tau[0]),
    .jit_valid      (lane_tau_valid[0]),
    .pbus_sel       (lane_pbus_sel[0]),
    .pbus_we        (lane_pbus_we[0]),
    .pbus_addr      (lane_pbus_addr[0]),
    .pbus_wdata     (lane_pbus_wdata[0]),
    .pbus_rdata     (lane_pbus_rdata[0]),
    .pbus_rvalid    (lane_pbus_rvalid[0]),
    .bist_en        (lane_bist_en[0]),
    .bist_mem       (lane_bist_mem[0]),
    .bist_op        (lane_bist_op[0]),
    .bist_addr      (lane_bist_addr[0]),
    .bist_fail      (lane_bist_fail[0]),
    .stat_mode      (lane_stat_mode[0]),
    .stat_converged (lane_stat_converged[0]),
    .sym_out        (lane_sym[0]),
    .sym_out_valid  (lane_sym_valid[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_in[0]),
    .scan_out       (lane_scan_out[0])
  );

  // Subcarrier 1
  eq_channel #(
    .STAGES        (CHANNEL_STAGES),
    .SAMPLE_STAGES (SAMPLE_STAGES)
  ) u_channel1 (
    .clk                 (core_root_clk),
    .rst_n               (core_reset_n),
    .hub_reset_n         (core_reset_n),
    .hub_smp             (smp_word[64*1 +: 64]),
    .hub_smp_valid       (smp_word_valid),
    .hub_tau             (tau),
    .hub_tau_valid       (tau_valid),
    .hub_pbus_sel        (pbus_issue_sel[1]),
    .hub_pbus_we         (pbus_issue_write),
    .hub_pbus_addr       (pbus_issue_address),
    .hub_pbus_wdata      (pbus_issue_write_data),
    .hub_pbus_rdata      (pbus_return_data[1]),
    .hub_pbus_rvalid     (pbus_return_valid[1]),
    .hub_bist_en         (bist_part_en[1]),
    .hub_bist_mem        (bist_part_mem),
    .hub_bist_op         (bist_op),
    .hub_bist_addr       (bist_addr[5:0]),
    .hub_bist_fail       (bist_part_fail[1]),
    .hub_stat_mode       (part_mode[2*1 +: 2]),
    .hub_stat_converged  (part_converged[1]),
    .hub_sym             (sym_data[40*1 +: 40]),
    .hub_sym_valid       (sym_valid_lane[1]),
    .part_rst_n          (lane_rst_n[1]),
    .part_smp            (lane_smp[1]),
    .part_smp_valid      (lane_smp_valid[1]),
    .part_tau            (lane_tau[1]),
    .part_tau_valid      (lane_tau_valid[1]),
    .part_pbus_sel       (lane_pbus_sel[1]),
    .part_pbus_we        (lane_pbus_we[1]),
    .part_pbus_addr      (lane_pbus_addr[1]),
    .part_pbus_wdata     (lane_pbus_wdata[1]),
    .part_pbus_rdata     (lane_pbus_rdata[1]),
    .part_pbus_rvalid    (lane_pbus_rvalid[1]),
    .part_bist_en        (lane_bist_en[1]),
    .part_bist_mem       (lane_bist_mem[1]),
    .part_bist_op        (lane_bist_op[1]),
    .part_bist_addr      (lane_bist_addr[1]),
    .part_bist_fail      (lane_bist_fail[1]),
    .part_stat_mode      (lane_stat_mode[1]),
    .part_stat_converged (lane_stat_converged[1]),
    .part_sym            (lane_sym[1]),
    .part_sym_valid      (lane_sym_valid[1])
  );

  subcarrier_eq u_sc1 (
    .clk            (core_root_clk),
    .rst_n          (lane_rst_n[1]),
    .smp_in         (lane_smp[1]),
    .smp_in_valid   (lane_smp_valid[1]),
    .jit_tau        (lane_tau[1]),
    .jit_valid      (lane_tau_valid[1]),
    .pbus_sel       (lane_pbus_sel[1]),
    .pbus_we        (lane_pbus_we[1]),
    .pbus_addr      (lane_pbus_addr[1]),
    .pbus_wdata     (lane_pbus_wdata[1]),
    .pbus_rdata     (lane_pbus_rdata[1]),
    .pbus_rvalid    (lane_pbus_rvalid[1]),
    .bist_en        (lane_bist_en[1]),
    .bist_mem       (lane_bist_mem[1]),
    .bist_op        (lane_bist_op[1]),
    .bist_addr      (lane_bist_addr[1]),
    .bist_fail      (lane_bist_fail[1]),
    .stat_mode      (lane_stat_mode[1]),
    .stat_converged (lane_stat_converged[1]),
    .sym_out        (lane_sym[1]),
    .sym_out_valid  (lane_sym_valid[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_in[1]),
    .scan_out       (lane_scan_out[1])
  );

  // Subcarrier 2
  eq_channel #(
    .STAGES        (CHANNEL_STAGES),
    .SAMPLE_STAGES (SAMPLE_STAGES)
  ) u_channel2 (
    .clk                 (core_root_clk),
    .rst_n               (core_reset_n),
    .hub_reset_n         (core_reset_n),
    .hub_smp             (smp_word[64*2 +: 64]),
    .hub_smp_valid       (smp_word_valid),
    .hub_tau             (tau),
    .hub_tau_valid       (tau_valid),
    .hub_pbus_sel        (pbus_issue_sel[2]),
    .hub_pbus_we         (pbus_issue_write),
    .hub_pbus_addr       (pbus_issue_address),
    .hub_pbus_wdata      (pbus_issue_write_data),
    .hub_pbus_rdata      (pbus_return_data[2]),
    .hub_pbus_rvalid     (pbus_return_valid[2]),
    .hub_bist_en         (bist_part_en[2]),
    .hub_bist_mem        (bist_part_mem),
    .hub_bist_op         (bist_op),
    .hub_bist_addr       (bist_addr[5:0]),
    .hub_bist_fail       (bist_part_fail[2]),
    .hub_stat_mode       (part_mode[2*2 +: 2]),
    .hub_stat_converged  (part_converged[2]),
    .hub_sym             (sym_data[40*2 +: 40]),
    .hub_sym_valid       (sym_valid_lane[2]),
    .part_rst_n          (lane_rst_n[2]),
    .part_smp            (lane_smp[2]),
    .part_smp_valid      (lane_smp_valid[2]),
    .part_tau            (lane_tau[2]),
    .part_tau_valid      (lane_tau_valid[2]),
    .part_pbus_sel       (lane_pbus_sel[2]),
    .part_pbus_we        (lane_pbus_we[2]),
    .part_pbus_addr      (lane_pbus_addr[2]),
    .part_pbus_wdata     (lane_pbus_wdata[2]),
    .part_pbus_rdata     (lane_pbus_rdata[2]),
    .part_pbus_rvalid    (lane_pbus_rvalid[2]),
    .part_bist_en        (lane_bist_en[2]),
    .part_bist_mem       (lane_bist_mem[2]),
    .part_bist_op        (lane_bist_op[2]),
    .part_bist_addr      (lane_bist_addr[2]),
    .part_bist_fail      (lane_bist_fail[2]),
    .part_stat_mode      (lane_stat_mode[2]),
    .part_stat_converged (lane_stat_converged[2]),
    .part_sym            (lane_sym[2]),
    .part_sym_valid      (lane_sym_valid[2])
  );

  subcarrier_eq u_sc2 (
    .clk            (core_root_clk),
    .rst_n          (lane_rst_n[2]),
    .smp_in         (lane_smp[2]),
    .smp_in_valid   (lane_smp_valid[2]),
    .jit_tau        (lane_tau[2]),
    .jit_valid      (lane_tau_valid[2]),
    .pbus_sel       (lane_pbus_sel[2]),
    .pbus_we        (lane_pbus_we[2]),
    .pbus_addr      (lane_pbus_addr[2]),
    .pbus_wdata     (lane_pbus_wdata[2]),
    .pbus_rdata     (lane_pbus_rdata[2]),
    .pbus_rvalid    (lane_pbus_rvalid[2]),
    .bist_en        (lane_bist_en[2]),
    .bist_mem       (lane_bist_mem[2]),
    .bist_op        (lane_bist_op[2]),
    .bist_addr      (lane_bist_addr[2]),
    .bist_fail      (lane_bist_fail[2]),
    .stat_mode      (lane_stat_mode[2]),
    .stat_converged (lane_stat_converged[2]),
    .sym_out        (lane_sym[2]),
    .sym_out_valid  (lane_sym_valid[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_in[2]),
    .scan_out       (lane_scan_out[2])
  );

  // Subcarrier 3
  eq_channel #(
    .STAGES        (CHANNEL_STAGES),
    .SAMPLE_STAGES (SAMPLE_STAGES)
  ) u_channel3 (
    .clk                 (core_root_clk),
    .rst_n               (core_reset_n),
    .hub_reset_n         (core_reset_n),
    .hub_smp             (smp_word[64*3 +: 64]),
    .hub_smp_valid       (smp_word_valid),
    .hub_tau             (tau),
    .hub_tau_valid       (tau_valid),
    .hub_pbus_sel        (pbus_issue_sel[3]),
    .hub_pbus_we         (pbus_issue_write),
    .hub_pbus_addr       (pbus_issue_address),
    .hub_pbus_wdata      (pbus_issue_write_data),
    .hub_pbus_rdata      (pbus_return_data[3]),
    .hub_pbus_rvalid     (pbus_return_valid[3]),
    .hub_bist_en         (bist_part_en[3]),
    .hub_bist_mem        (bist_part_mem),
    .hub_bist_op         (bist_op),
    .hub_bist_addr       (bist_addr[5:0]),
    .hub_bist_fail       (bist_part_fail[3]),
    .hub_stat_mode       (part_mode[2*3 +: 2]),
    .hub_stat_converged  (part_converged[3]),
    .hub_sym             (sym_data[40*3 +: 40]),
    .hub_sym_valid       (sym_valid_lane[3]),
    .part_rst_n          (lane_rst_n[3]),
    .part_smp            (lane_smp[3]),
    .part_smp_valid      (lane_smp_valid[3]),
    .part_tau            (lane_tau[3]),
    .part_tau_valid      (lane_tau_valid[3]),
    .part_pbus_sel       (lane_pbus_sel[3]),
    .part_pbus_we        (lane_pbus_we[3]),
    .part_pbus_addr      (lane_pbus_addr[3]),
    .part_pbus_wdata     (lane_pbus_wdata[3]),
    .part_pbus_rdata     (lane_pbus_rdata[3]),
    .part_pbus_rvalid    (lane_pbus_rvalid[3]),
    .part_bist_en        (lane_bist_en[3]),
    .part_bist_mem       (lane_bist_mem[3]),
    .part_bist_op        (lane_bist_op[3]),
    .part_bist_addr      (lane_bist_addr[3]),
    .part_bist_fail      (lane_bist_fail[3]),
    .part_stat_mode      (lane_stat_mode[3]),
    .part_stat_converged (lane_stat_converged[3]),
    .part_sym            (lane_sym[3]),
    .part_sym_valid      (lane_sym_valid[3])
  );

  subcarrier_eq u_sc3 (
    .clk            (core_root_clk),
    .rst_n          (lane_rst_n[3]),
    .smp_in         (lane_smp[3]),
    .smp_in_valid   (lane_smp_valid[3]),
    .jit_tau        (lane_tau[3]),
    .jit_valid      (lane_tau_valid[3]),
    .pbus_sel       (lane_pbus_sel[3]),
    .pbus_we        (lane_pbus_we[3]),
    .pbus_addr      (lane_pbus_addr[3]),
    .pbus_wdata     (lane_pbus_wdata[3]),
    .pbus_rdata     (lane_pbus_rdata[3]),
    .pbus_rvalid    (lane_pbus_rvalid[3]),
    .bist_en        (lane_bist_en[3]),
    .bist_mem       (lane_bist_mem[3]),
    .bist_op        (lane_bist_op[3]),
    .bist_addr      (lane_bist_addr[3]),
    .bist_fail      (lane_bist_fail[3]),
    .stat_mode      (lane_stat_mode[3]),
    .stat_converged (lane_stat_converged[3]),
    .sym_out        (lane_sym[3]),
    .sym_out_valid  (lane_sym_valid[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan_in[3]),
    .scan_out       (lane_scan_out[3])
  );

  // Symbols leave together under the valid of subcarrier 0
  assign sym_valid = sym_valid_lane[0];

  // Scan chains through the partitions
  // Each chain enters u_sc3 and then passes u_sc0, u_sc1 and u_sc2, each
  // behind a lockup latch on the root clock. The last latch drives scan_out
  // here. The layout stitches the top's own flops between that latch and
  // scan_out after placement, so both netlists agree on every partition pin.
  assign lane_scan_in[3] = scan_in;

  eq_scan_lockup u_scan_lockup_sc0 (
    .clk (core_root_clk),
    .d   (lane_scan_out[3]),
    .q   (lane_scan_in[0])
  );

  eq_scan_lockup u_scan_lockup_sc1 (
    .clk (core_root_clk),
    .d   (lane_scan_out[0]),
    .q   (lane_scan_in[1])
  );

  eq_scan_lockup u_scan_lockup_sc2 (
    .clk (core_root_clk),
    .d   (lane_scan_out[1]),
    .q   (lane_scan_in[2])
  );

  eq_scan_lockup u_scan_lockup_top (
    .clk (core_root_clk),
    .d   (lane_scan_out[2]),
    .q   (scan_out)
  );

endmodule
