// Subcarrier equalizer partition

module subcarrier_eq #(
  parameter int MAIN_TAPS = eq_config::MAIN_TAPS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] smp_in,
  input  logic        smp_in_valid,
  input  logic [9:0]  jit_tau,
  input  logic        jit_valid,
  input  logic        pbus_sel,
  input  logic        pbus_we,
  input  logic [7:0]  pbus_addr,
  input  logic [31:0] pbus_wdata,
  output logic [31:0] pbus_rdata,
  output logic        pbus_rvalid,
  input  logic        bist_en,
  input  logic        bist_mem,
  input  logic [2:0]  bist_op,
  input  logic [5:0]  bist_addr,
  output logic        bist_fail,
  output logic [1:0]  stat_mode,
  output logic        stat_converged,
  output logic [39:0] sym_out,
  output logic        sym_out_valid,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int NTAP           = 4 * (MAIN_TAPS + 2);
  localparam int STAGES         = 10;
  localparam int TAU_STAGES     = 7;
  localparam int REGRESSOR_READ = 6;
  localparam int IDLE_LIMIT     = 127;

  assign scan_out = '0;

  // Input registers
  logic        reset_n;
  logic [63:0] sample;
  logic        sample_valid;
  logic [9:0]  tau;
  logic        tau_valid;
  logic        bus_select;
  logic        bus_write;
  logic [7:0]  bus_address;
  logic [31:0] bus_write_data;
  logic        bist_enable;
  logic        bist_memory;
  logic [2:0]  bist_operation;
  logic [5:0]  bist_address;

  always_ff @(posedge clk) begin
    reset_n        <= rst_n;
    sample         <= smp_in;
    tau            <= jit_tau;
    bus_write      <= pbus_we;
    bus_address    <= pbus_addr;
    bus_write_data <= pbus_wdata;
    bist_memory    <= bist_mem;
    bist_operation <= bist_op;
    bist_address   <= bist_addr;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      tau_valid    <= 1'b0;
      bus_select   <= 1'b0;
      bist_enable  <= 1'b0;
    end else begin
      sample_valid <= smp_in_valid;
      tau_valid    <= jit_valid;
      bus_select   <= pbus_sel;
      bist_enable  <= bist_en;
    end
  end

  // BIST drops every word in flight, like a reset of the valid bits
  logic clear;
  assign clear = !reset_n || bist_enable;

  // Control and status
  logic [NTAP-1:0][31:0] taps;
  logic [5:0]            align;
  logic [15:0]           step;
  logic [9:0]            blind_threshold;
  logic                  qam16;
  logic                  blind;
  logic                  blind_next;
  logic                  frozen;
  logic                  tap_write;

  sc_control #(
    .MAIN_TAPS (MAIN_TAPS)
  ) u_control (
    .clk             (clk),
    .reset_n         (reset_n),
    .bus_select      (bus_select),
    .bus_write       (bus_write),
    .bus_address     (bus_address),
    .bus_write_data  (bus_write_data),
    .accepted        (sample_valid && !bist_enable),
    .taps            (taps),
    .align           (align),
    .step            (step),
    .blind_threshold (blind_threshold),
    .qam16           (qam16),
    .blind           (blind),
    .blind_next      (blind_next),
    .frozen          (frozen),
    .tap_write       (tap_write),
    .stat_mode       (stat_mode),
    .stat_converged  (stat_converged),
    .read_data       (pbus_rdata),
    .read_valid      (pbus_rvalid)
  );

  // Delay line clock, stopped once every word has left both lines
  logic [6:0] idle_count;
  logic       line_clock_enable;
  logic       line_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle_count <= 7'(IDLE_LIMIT);
    end else if (sample_valid) begin
      idle_count <= '0;
    end else if (idle_count != 7'(IDLE_LIMIT)) begin
      idle_count <= idle_count + 7'd1;
    end
  end

  assign line_clock_enable = sample_valid || idle_count != 7'(IDLE_LIMIT) || bist_enable;

  eq_clock_gate u_line_clock_gate (
    .clk         (clk),
    .enable      (line_clock_enable),
    .test_enable (scan_en),
    .gclk        (line_clock)
  );

  // Alignment line
  logic [5:0]  write_pointer;
  logic [5:0]  align_read_pointer;
  logic [63:0] align_data;
  logic [63:0] word;
  logic        word_valid;
  logic [9:0]  word_tau;
  logic [63:0] previous_word;
  logic        align_write;
  logic [5:0]  align_write_address;
  logic [63:0] align_write_data;
  logic        align_read;
  logic [5:0]  align_read_address;
  logic        align_mismatch;

  sc_align_line u_align_control (
    .clk           (clk),
    .reset_n       (reset_n),
    .clear         (clear),
    .align         (align),
    .sample_valid  (sample_valid),
    .tau_valid     (tau_valid),
    .tau           (tau),
    .line_data     (align_data),
    .write_pointer (write_pointer),
    .read_pointer  (align_read_pointer),
    .word          (word),
    .word_valid    (word_valid),
    .word_tau      (word_tau),
    .previous_word (previous_word)
  );

  sc_bist_collar #(
    .MEMORY (1'b0)
  ) u_align_collar (
    .clk                 (clk),
    .reset_n             (reset_n),
    .bist_enable         (bist_enable),
    .bist_memory         (bist_memory),
    .bist_op             (bist_operation),
    .bist_address        (bist_address),
    .write_address       (write_pointer),
    .write_data          (sample),
    .read_address        (align_read_pointer),
    .read_data           (align_data),
    .macro_write         (align_write),
    .macro_write_address (align_write_address),
    .macro_write_data    (align_write_data),
    .macro_read          (align_read),
    .macro_read_address  (align_read_address),
    .mismatch            (align_mismatch)
  );

  eq_regfile_64x64 u_align_line (
    .write_clk     (line_clock),
    .test_mode     (test_mode),
    .write         (align_write),
    .write_address (align_write_address),
    .write_data    (align_write_data),
    .read_clk      (line_clock),
    .read          (align_read),
    .read_address  (align_read_address),
    .read_data     (align_data)
  );

  // Valid and tau of each stage
  logic [STAGES-1:0]           valid;
  logic [TAU_STAGES-1:0][9:0]  stage_tau;

  assign valid[0]     = word_valid;
  assign stage_tau[0] = word_tau;

  always_ff @(posedge clk) begin
    for (int stage = 1; stage < STAGES; stage++) begin
      if (clear) begin
        valid[stage] <= 1'b0;
      end else begin
        valid[stage] <= valid[stage-1];
      end
    end
    for (int stage = 1; stage < TAU_STAGES; stage++) begin
      stage_tau[stage] <= stage_tau[stage-1];
    end
  end

  // Stages 1 to 7: butterfly, tau scaling, output
  logic [1:0][1:0][21:0] main_sum;
  logic [1:0][1:0][20:0] deriv_sum;
  logic [1:0][1:0][9:0]  symbol;
  logic [1:0][1:0][9:0]  symbol_port;
  logic                  symbol_load;

  sc_fir_butterfly #(
    .MAIN_TAPS (MAIN_TAPS)
  ) u_butterfly (
    .clk           (clk),
    .word          (word),
    .previous_word (previous_word),
    .taps          (taps),
    .main_sum      (main_sum),
    .deriv_sum     (deriv_sum)
  );

  assign symbol_load = valid[6] && !clear;

  sc_tau_scale u_tau_scale (
    .clk         (clk),
    .main_sum    (main_sum),
    .deriv_sum   (deriv_sum),
    .tau         (stage_tau[4]),
    .symbol_load (symbol_load),
    .symbol      (symbol),
    .symbol_port (symbol_port)
  );

  assign sym_out = {symbol_port[1][1], symbol_port[1][0], symbol_port[0][1], symbol_port[0][0]};

  always_ff @(posedge clk) begin
    sym_out_valid <= symbol_load;
  end

  // Stage 8: slicer, error and blind bound
  logic [1:0][3:0] error;
  logic [10:0]     magnitude_sum;
  logic [12:0]     bound;
  logic [9:0]      level;

  sc_slicer u_slicer (
    .clk           (clk),
    .clear         (clear),
    .valid         (valid[7]),
    .blind         (blind),
    .qam16         (qam16),
    .bound         (bound),
    .symbol        (symbol),
    .error         (error),
    .magnitude_sum (magnitude_sum)
  );

  sc_blind_bound u_blind_bound (
    .clk           (clk),
    .reset_n       (reset_n),
    .valid         (valid[8]),
    .magnitude_sum (magnitude_sum),
    .threshold     (blind_threshold),
    .qam16         (qam16),
    .level         (level),
    .bound         (bound)
  );

  // Regressor line and update terms
  logic        regressor_write;
  logic [5:0]  regressor_write_address;
  logic [63:0] regressor_write_data;
  logic        regressor_read;
  logic [5:0]  regressor_read_address;
  logic [5:0]  regressor_read_pointer;
  logic [63:0] regressor_data;
  logic [63:0] regressor_word;
  logic [63:0] regressor_previous;
  logic        regressor_mismatch;

  sc_regressor_line #(
    .DELAY (REGRESSOR_READ - 1)
  ) u_regressor_control (
    .clk           (clk),
    .clear         (clear),
    .write_pointer (write_pointer),
    .line_data     (regressor_data),
    .valid         (valid[REGRESSOR_READ]),
    .read_pointer  (regressor_read_pointer),
    .word          (regressor_word),
    .previous_word (regressor_previous)
  );

  sc_bist_collar #(
    .MEMORY (1'b1)
  ) u_regressor_collar (
    .clk                 (clk),
    .reset_n             (reset_n),
    .bist_enable         (bist_enable),
    .bist_memory         (bist_memory),
    .bist_op             (bist_operation),
    .bist_address        (bist_address),
    .write_address       (write_pointer),
    .write_data          (word),
    .read_address        (regressor_read_pointer),
    .read_data           (regressor_data),
    .macro_write         (regressor_write),
    .macro_write_address (regressor_write_address),
    .macro_write_data    (regressor_write_data),
    .macro_read          (regressor_read),
    .macro_read_address  (regressor_read_address),
    .mismatch            (regressor_mismatch)
  );

  eq_regfile_64x64 u_regressor_line (
    .write_clk     (line_clock),
    .test_mode     (test_mode),
    .write         (regressor_write),
    .write_address (regressor_write_address),
    .write_data    (regressor_write_data),
    .read_clk      (line_clock),
    .read          (regressor_read),
    .read_address  (regressor_read_address),
    .read_data     (regressor_data)
  );

  logic [1:0][MAIN_TAPS+1:0][1:0][13:0] terms;

  sc_step_terms #(
    .MAIN_TAPS (MAIN_TAPS)
  ) u_step_terms (
    .clk           (clk),
    .word          (regressor_word),
    .previous_word (regressor_previous),
    .tau           (stage_tau[REGRESSOR_READ]),
    .blind         (blind),
    .step          (step),
    .terms         (terms)
  );

  // Stages 9 and 10: error fan-out and tap update
  logic renorm_apply;
  logic renorm_grow;

  logic [2*MAIN_TAPS-1:0][31:0] row_taps;

  for (genvar tap = 0; tap < MAIN_TAPS; tap++) begin : g_row_taps
    assign row_taps[tap]           = taps[tap];
    assign row_taps[MAIN_TAPS+tap] = taps[MAIN_TAPS+2+tap];
  end

  sc_renorm #(
    .MAIN_TAPS (MAIN_TAPS)
  ) u_renorm (
    .clk        (clk),
    .reset_n    (reset_n),
    .blind      (blind),
    .blind_next (blind_next),
    .level      (level),
    .row_taps   (row_taps),
    .apply      (renorm_apply),
    .grow       (renorm_grow)
  );

  sc_tap_array #(
    .MAIN_TAPS (MAIN_TAPS)
  ) u_taps (
    .clk          (clk),
    .reset_n      (reset_n),
    .clear        (clear),
    .blind        (blind),
    .blind_next   (blind_next),
    .frozen       (frozen),
    .error        (error),
    .terms        (terms),
    .renorm_apply (renorm_apply),
    .renorm_grow  (renorm_grow),
    .write        (tap_write),
    .write_index  (bus_address),
    .write_data   (bus_write_data),
    .taps         (taps)
  );

  // Sticky BIST result
  always_ff @(posedge clk) begin
    if (!reset_n || !bist_enable) begin
      bist_fail <= 1'b0;
    end else if (align_mismatch || regressor_mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
