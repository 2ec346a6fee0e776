// Partition stand-in for the control unit test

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

  localparam int NTAP = 4 * (MAIN_TAPS + 2);

  logic        reset_n;
  logic        sel;
  logic        write;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic [31:0] taps [NTAP];
  logic [31:0] copies [6];
  logic        read_unheld;
  logic [15:0] tap_writes;
  logic [63:0] words [3];
  logic [2:0]  word_valid;
  logic [9:0]  tau_seen;
  logic        tau_seen_valid;

  // Input registers
  always_ff @(posedge clk) begin
    reset_n    <= rst_n;
    sel        <= pbus_sel;
    write      <= pbus_we;
    address    <= pbus_addr;
    write_data <= pbus_wdata;
    tau_seen       <= jit_tau;
    tau_seen_valid <= jit_valid;
  end

  // Tap words and register copies, read data two cycles after the ports
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int k = 0; k < NTAP; k++) begin
        taps[k] <= 32'd0;
      end
      taps[1]                     <= 32'h0000_2000;
      taps[3 * (MAIN_TAPS + 2) + 1] <= 32'h0000_2000;
      for (int k = 0; k < 6; k++) begin
        copies[k] <= 32'hDEAD_0000;
      end
      pbus_rvalid <= 1'b0;
      pbus_rdata  <= 32'd0;
      read_unheld <= 1'b0;
      tap_writes  <= 16'd0;
    end
    else begin
      pbus_rvalid <= sel && !write;
      pbus_rdata  <= 32'd0;
      if (sel && !write && address < NTAP) begin
        pbus_rdata <= taps[address];
        if (!copies[5][0]) begin
          read_unheld <= 1'b1;
        end
      end
      if (sel && write && address < NTAP) begin
        taps[address] <= write_data;
        tap_writes    <= tap_writes + 16'd1;
      end
      if (sel && write && address >= 8'h80 && address <= 8'h85) begin
        copies[address - 8'h80] <= write_data;
      end
    end
  end

  // BIST collars on both lines
  logic        test_en;
  logic        test_mem;
  logic [2:0]  test_op;
  logic [5:0]  test_address;
  logic        test_write;
  logic        test_read;
  logic        check;
  logic        check_one;
  logic        check_mem;
  logic [63:0] align_data;
  logic [63:0] regressor_data;

  always_ff @(posedge clk) begin
    test_en      <= bist_en;
    test_mem     <= bist_mem;
    test_op      <= bist_op;
    test_address <= bist_addr;
  end

  assign test_write = test_en && (test_op == 3'd1 || test_op == 3'd2);
  assign test_read  = test_en && (test_op == 3'd3 || test_op == 3'd4);

  stub_line u_align_line (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (test_write && !test_mem),
    .address      (test_address),
    .write_data   ({64{test_op == 3'd2}}),
    .read_enable  (test_read && !test_mem),
    .read_data    (align_data)
  );

  stub_line u_regressor_line (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (test_write && test_mem),
    .address      (test_address),
    .write_data   ({64{test_op == 3'd2}}),
    .read_enable  (test_read && test_mem),
    .read_data    (regressor_data)
  );

  always_ff @(posedge clk) begin
    check     <= test_read;
    check_one <= test_op == 3'd4;
    check_mem <= test_mem;
    if (!reset_n || !test_en) begin
      bist_fail <= 1'b0;
    end
    else if (check && ((check_mem ? regressor_data : align_data) != {64{check_one}})) begin
      bist_fail <= 1'b1;
    end
  end

  // Samples to symbols in three cycles
  always_ff @(posedge clk) begin
    words[0] <= smp_in;
    words[1] <= words[0];
    words[2] <= words[1];
    if (!reset_n) begin
      word_valid <= 3'd0;
    end
    else begin
      word_valid <= {word_valid[1:0], smp_in_valid};
    end
    sym_out        <= words[2][39:0] ^ {30'd0, tau_seen & {10{tau_seen_valid}}};
    sym_out_valid  <= reset_n && word_valid[2];
    stat_mode      <= copies[5][0] ? 2'd2 : 2'd0;
    stat_converged <= copies[0][1];
  end

  assign scan_out = scan_in & {8{scan_en}} & 8'd0;

endmodule
