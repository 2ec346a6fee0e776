// Control unit testbench

`timescale 1ps / 1ps

module tb_control;

  localparam int MAIN_TAPS = eq_config::MAIN_TAPS;
  localparam int NTAP      = 4 * (MAIN_TAPS + 2);
  localparam int WORDS     = NTAP / 2;
  localparam int HALF      = 470;

  localparam logic [11:0] AddrId         = 12'h000;
  localparam logic [11:0] AddrCtrl       = 12'h004;
  localparam logic [11:0] AddrAlign      = 12'h008;
  localparam logic [11:0] AddrStep       = 12'h00C;
  localparam logic [11:0] AddrBlindThr   = 12'h010;
  localparam logic [11:0] AddrAcqLen     = 12'h014;
  localparam logic [11:0] AddrEstFcw     = 12'h018;
  localparam logic [11:0] AddrEstCfg     = 12'h01C;
  localparam logic [11:0] AddrEstGain    = 12'h020;
  localparam logic [11:0] AddrEstSat     = 12'h024;
  localparam logic [11:0] AddrStatus     = 12'h028;
  localparam logic [11:0] AddrXfer       = 12'h030;
  localparam logic [11:0] AddrXferStatus = 12'h034;
  localparam logic [11:0] AddrBistCtrl   = 12'h040;
  localparam logic [11:0] AddrBistResult = 12'h044;

  localparam logic [1:0] Okay   = 2'b00;
  localparam logic [1:0] SlvErr = 2'b10;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_aclk = 1'b0;
  logic         axi_aresetn = 1'b0;
  logic [255:0] smp_data = '0;
  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [19:0]  tone_data = '0;
  logic         tone_valid = 1'b0;
  logic [159:0] sym_data;
  logic         sym_valid;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = 4'hF;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         scan_clk;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  aarhus_eq dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .tone_data     (tone_data),
    .tone_valid    (tone_valid),
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks: the AXI clock rises 50 ps after every other core edge
  always #HALF core_clk = ~core_clk;

  assign scan_clk = core_clk;

  always @(posedge core_clk) begin
    axi_aclk <= #50 ~axi_aclk;
  end

  int unsigned cycle = 0;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
  end

  // Checks
  int    errors = 0;
  int    checks = 0;
  string wrong_check = "";

  function automatic void check(input string name, input bit ok, input string detail);
    bit result;
    result = (name == wrong_check) ? !ok : ok;
    checks++;
    if (!result) begin
      errors++;
      $display("  FAIL %s: %s", name, detail);
    end
  endfunction

  // Sample point, 200 ps after a core edge
  task automatic core_tick();
    @(posedge core_clk);
    #200;
  endtask

  task automatic core_ticks(input int n);
    repeat (n) core_tick();
  endtask

  task automatic axi_tick();
    @(posedge axi_aclk);
    #150;
  endtask

  // AXI master, driven and sampled at the AXI sample point
  int unsigned last_aw_cycle;
  int unsigned last_b_cycle;
  int unsigned last_r_cycle;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] resp);
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wvalid  = 1'b1;
    do begin
      axi_tick();
    end while (!(s_axi_awready && s_axi_wready));
    last_aw_cycle = cycle + 2;
    axi_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    while (!s_axi_bvalid) begin
      axi_tick();
    end
    resp         = s_axi_bresp;
    last_b_cycle = cycle + 2;
    axi_tick();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    do begin
      axi_tick();
    end while (!s_axi_arready);
    axi_tick();
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    while (!s_axi_rvalid) begin
      axi_tick();
    end
    data         = s_axi_rdata;
    resp         = s_axi_rresp;
    last_r_cycle = cycle + 2;
    axi_tick();
    s_axi_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(address, data, resp);
    check("write_okay", resp == Okay, $sformatf("write 0x%03h resp %0d", address, resp));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    check("read_okay", resp == Okay, $sformatf("read 0x%03h resp %0d", address, resp));
  endtask

  task automatic expect_read(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_ok(address, data);
    check(name, data == expected, $sformatf("0x%03h read 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  // Window addresses
  function automatic logic [11:0] bank_address(input bit bank_c, input int word, input bit high);
    return 12'h400 + (bank_c ? 12'h400 : 12'h000) + 12'(8 * word) + (high ? 12'd4 : 12'd0);
  endfunction

  function automatic logic [11:0] tap_address(input int partition, input int tap);
    return 12'hC00 + 12'(256 * partition) + 12'(4 * tap);
  endfunction

  task automatic bank_write(input bit bank_c, input int word, input logic [63:0] value);
    write_ok(bank_address(bank_c, word, 1'b0), value[31:0]);
    write_ok(bank_address(bank_c, word, 1'b1), value[63:32]);
  endtask

  task automatic bank_read(input bit bank_c, input int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_ok(bank_address(bank_c, word, 1'b0), low);
    read_ok(bank_address(bank_c, word, 1'b1), high);
    value = {high, low};
  endtask

  task automatic core_reset(input int cycles);
    core_rst_n = 1'b0;
    core_ticks(cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_push_done();
    core_ticks(40);
  endtask

  // Ready signals must stay low during a core reset and while the core is busy
  always @(posedge core_clk) begin
    #200;
    if (!dut.core_reset_n) begin
      check("ready_in_core_reset", !(s_axi_awready || s_axi_wready || s_axi_arready),
            $sformatf("ready high in core reset at cycle %0d", cycle));
    end
    if (dut.host_busy) begin
      check("ready_while_core_busy", !(s_axi_awready || s_axi_wready || s_axi_arready),
            $sformatf("ready high while the core serves an access at cycle %0d", cycle));
    end
  end

  // Bank C writes seen at the macro
  int unsigned bank_c_writes;
  int          commit_written;

  always @(posedge core_clk) begin
    if (dut.u_tap_banks.u_bank_c.enable && dut.u_tap_banks.u_bank_c.write) begin
      bank_c_writes = bank_c_writes + 1;
      if (dut.u_tap_banks.u_bank_c.address[3:0] == 4'd15) begin
        commit_written = 1;
      end
    end
  end

  // Partition bus round trip, from the issue register to the merged return
  int unsigned issue_cycle;
  int unsigned round_trip = 0;

  always @(posedge core_clk) begin
    #200;
    if (dut.pbus_issue_sel != 4'd0 && !dut.pbus_issue_write) begin
      issue_cycle = cycle;
    end
    if (dut.pbus_merged_valid) begin
      round_trip = cycle - issue_cycle;
    end
  end

`ifdef STUB_PARTITION
  // Register copies at the partition ports
  int unsigned copy_port_cycle;

  always @(posedge core_clk) begin
    #200;
    if (dut.u_sc3.pbus_sel && dut.u_sc3.pbus_we && dut.u_sc3.pbus_addr[7]) begin
      copy_port_cycle = cycle;
    end
  end

  // Stub partition views
  function automatic logic [31:0] stub_tap(input int partition, input int tap);
    case (partition)
      0:       return dut.u_sc0.taps[tap];
      1:       return dut.u_sc1.taps[tap];
      2:       return dut.u_sc2.taps[tap];
      default: return dut.u_sc3.taps[tap];
    endcase
  endfunction

  function automatic logic [31:0] stub_copy(input int partition, input int index);
    case (partition)
      0:       return dut.u_sc0.copies[index];
      1:       return dut.u_sc1.copies[index];
      2:       return dut.u_sc2.copies[index];
      default: return dut.u_sc3.copies[index];
    endcase
  endfunction

  function automatic bit stub_read_unheld(input int partition);
    case (partition)
      0:       return dut.u_sc0.read_unheld;
      1:       return dut.u_sc1.read_unheld;
      2:       return dut.u_sc2.read_unheld;
      default: return dut.u_sc3.read_unheld;
    endcase
  endfunction

  function automatic int copies_matching(input int index, input logic [31:0] value);
    int count;
    count = 0;
    for (int s = 0; s < 4; s++) begin
      if (stub_copy(s, index) == value) begin
        count++;
      end
    end
    return count;
  endfunction

`endif
  // Transfers
  task automatic transfer(input int operation, input int partition, input int preset);
    logic [31:0] status;
    write_ok(AddrXfer, 32'(operation) | (32'(partition) << 4) | (32'(preset) << 8));
    do begin
      read_ok(AddrXferStatus, status);
    end while (status[0]);
  endtask

  task automatic write_taps(input int partition, input logic [31:0] values [NTAP]);
    for (int k = 0; k < NTAP; k++) begin
      write_ok(tap_address(partition, k), values[k]);
    end
  endtask

  task automatic random_set(output logic [31:0] values [NTAP]);
    for (int k = 0; k < NTAP; k++) begin
      values[k] = $urandom;
    end
  endtask

`ifdef STUB_PARTITION
  function automatic bit taps_equal(input int partition, input logic [31:0] values [NTAP]);
    for (int k = 0; k < NTAP; k++) begin
      if (stub_tap(partition, k) != values[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

`endif
  function automatic logic [31:0] checksum(input logic [31:0] values [NTAP]);
    logic [31:0] sum;
    sum = 32'h5EED_0001;
    for (int k = 0; k < NTAP; k++) begin
      sum = sum + values[k];
    end
    return sum;
  endfunction

  // Tests
  task automatic test_reset_values();
    $display("test reset_values");
    expect_read("reset_values", AddrId, 32'h4145_5130);
    expect_read("reset_values", AddrCtrl, 32'd0);
    expect_read("reset_values", AddrAlign, 32'd31);
    expect_read("reset_values", AddrStep, 32'h7775);
    expect_read("reset_values", AddrBlindThr, 32'd150);
    expect_read("reset_values", AddrAcqLen, 32'h4000);
    expect_read("reset_values", AddrEstFcw, 32'h0CCC_CCCD);
    expect_read("reset_values", AddrEstCfg, 32'h0A07);
    expect_read("reset_values", AddrEstGain, 32'h0500);
    expect_read("reset_values", AddrEstSat, 32'd0);
    expect_read("reset_values", AddrStatus, 32'd0);
    expect_read("reset_values", AddrXfer, 32'd0);
    expect_read("reset_values", AddrXferStatus, 32'd0);
    expect_read("reset_values", AddrBistCtrl, 32'd0);
    expect_read("reset_values", AddrBistResult, 32'd0);
`ifdef STUB_PARTITION
    check("reset_push", copies_matching(0, 32'd0) == 4 && copies_matching(1, 32'h7775) == 4
          && copies_matching(2, 32'd150) == 4 && copies_matching(3, 32'h4000) == 4
          && copies_matching(4, 32'd31) == 4, "partition copies differ from the reset values");
`endif
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  resp;
    $display("test registers");
    write_ok(AddrAlign, 32'd1);
    expect_read("align_clamp", AddrAlign, 32'd2);
    write_ok(AddrAlign, 32'hFFFF_FF3F);
    expect_read("align_clamp", AddrAlign, 32'd63);
    write_ok(AddrCtrl, 32'h0000_001E);
    expect_read("ctrl_restart_reads_zero", AddrCtrl, 32'h0000_001A);
    write_ok(AddrCtrl, 32'h0);
    write_ok(AddrId, 32'h1234_5678);
    expect_read("read_only_ignores_write", AddrId, 32'h4145_5130);
    axi_read(12'h02C, data, resp);
    check("unmapped_slverr", resp == SlvErr && data == 32'd0, $sformatf("read 0x02C resp %0d data 0x%08h", resp, data));
    axi_write(12'h104, 32'h1, resp);
    check("unmapped_slverr", resp == SlvErr, $sformatf("write 0x104 resp %0d", resp));
    write_ok(AddrEstFcw, 32'hDEAD_BEEF);
    expect_read("register_write", AddrEstFcw, 32'hDEAD_BEEF);
    write_ok(AddrEstCfg, 32'hFFFF_FFFF);
    expect_read("register_write", AddrEstCfg, 32'h0000_0F07);
    write_ok(AddrEstGain, 32'hFFFF_8001);
    expect_read("register_write", AddrEstGain, 32'h0000_8001);
  endtask

`ifdef STUB_PARTITION
  // Each broadcast register reaches all four partitions within 8 cycles of the response
  task automatic broadcast_case(input logic [11:0] address, input int index, input logic [31:0] value, input logic [31:0] copy);
    logic [1:0] resp;
    int         landed;
    axi_write(address, value, resp);
    landed = -1;
    for (int n = 0; n <= 12; n++) begin
      if (landed < 0 && copies_matching(index, copy) == 4) begin
        landed = int'(cycle) - int'(last_b_cycle);
      end
      core_tick();
    end
    check("broadcast_delay", landed >= -20 && landed <= 8, $sformatf("copy %0d landed %0d cycles after the response", index, landed));
    check("broadcast_at_ports", copy_port_cycle - last_aw_cycle == 7 && last_b_cycle - copy_port_cycle >= 1,
          $sformatf("copy at the ports %0d cycles after the handshake, %0d before the response",
                    copy_port_cycle - last_aw_cycle, last_b_cycle - copy_port_cycle));
    $display("  LATENCY broadcast_at_ports %0d (response %0d later)", copy_port_cycle - last_aw_cycle, last_b_cycle - copy_port_cycle);
  endtask
`endif

`ifdef STUB_PARTITION
  task automatic test_broadcast();
    $display("test broadcast");
    broadcast_case(AddrCtrl, 0, 32'h0000_001F, 32'h0000_001F);
    broadcast_case(AddrCtrl, 0, 32'h0000_0000, 32'h0000_0000);
    broadcast_case(AddrStep, 1, 32'h0000_ABCD, 32'h0000_ABCD);
    broadcast_case(AddrBlindThr, 2, 32'hFFFF_FFFF, 32'h0000_03FF);
    broadcast_case(AddrAcqLen, 3, 32'h0012_3456, 32'h0002_3456 | 32'h0010_0000);
    broadcast_case(AddrAlign, 4, 32'd0, 32'd2);
    broadcast_case(AddrAlign, 4, 32'd31, 32'd31);
  endtask
`endif

`ifdef STUB_PARTITION
  task automatic test_tap_window();
    int unsigned writes_before;
    logic [31:0] data;
    $display("test tap_window");
    write_ok(tap_address(1, 4), 32'hCAFE_0004);
    write_ok(tap_address(3, NTAP - 1), 32'hCAFE_0013);
    expect_read("tap_window", tap_address(1, 4), 32'hCAFE_0004);
    expect_read("tap_window", tap_address(3, NTAP - 1), 32'hCAFE_0013);
    check("tap_window", stub_tap(1, 4) == 32'hCAFE_0004 && stub_tap(0, 4) != 32'hCAFE_0004, "tap landed in the wrong partition");
    writes_before = dut.u_sc2.tap_writes;
    write_ok(tap_address(2, NTAP), 32'h1111_1111);
    check("tap_window_unused", dut.u_sc2.tap_writes == writes_before, "write beyond the tap set reached the partition");
    read_ok(tap_address(2, 63), data);
    check("tap_window_unused", data == 32'd0, "read beyond the tap set is not 0");
    $display("  LATENCY pbus_round_trip %0d", round_trip);
    check("pbus_round_trip", round_trip == 6, $sformatf("round trip %0d cycles", round_trip));
  endtask
`endif

  task automatic test_bank_halves();
    logic [63:0] word;
    $display("test bank_halves");
    write_ok(bank_address(1'b0, 7, 1'b0), 32'h1111_1111);
    write_ok(bank_address(1'b0, 7, 1'b1), 32'h2222_2222);
    bank_read(1'b0, 7, word);
    check("bank_low_then_high", word == 64'h2222_2222_1111_1111, $sformatf("word 7 reads 0x%016h", word));
    write_ok(bank_address(1'b0, 8, 1'b1), 32'h3333_3333);
    write_ok(bank_address(1'b0, 8, 1'b0), 32'h4444_4444);
    bank_read(1'b0, 8, word);
    check("bank_high_then_low", word == 64'h3333_3333_1111_1111, $sformatf("word 8 reads 0x%016h", word));
    write_ok(bank_address(1'b1, 9, 1'b0), 32'h6666_6666);
    write_ok(bank_address(1'b0, 9, 1'b1), 32'h5555_5555);
    bank_read(1'b0, 9, word);
    check("bank_held_per_bank", word == 64'h5555_5555_4444_4444, $sformatf("bank P word 9 reads 0x%016h", word));
    write_ok(bank_address(1'b1, 9, 1'b1), 32'h7777_7777);
    bank_read(1'b1, 9, word);
    check("bank_held_per_bank", word == 64'h7777_7777_6666_6666, $sformatf("bank C word 9 reads 0x%016h", word));
  endtask

  task automatic test_write_read_tie();
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] data;
    $display("test write_read_tie");
    write_ok(AddrStep, 32'h0000_7777);
    fork
      axi_write(AddrStep, 32'h0000_1234, write_resp);
      axi_read(AddrStep, data, read_resp);
    join
    check("write_first", write_resp == Okay && read_resp == Okay && data == 32'h1234 && last_b_cycle < last_r_cycle,
          $sformatf("read 0x%08h, b at %0d, r at %0d", data, last_b_cycle, last_r_cycle));
  endtask

`ifdef STUB_PARTITION
  task automatic test_transfers();
    logic [31:0] set_a [NTAP];
    logic [31:0] set_b [NTAP];
    logic [31:0] set_c [NTAP];
    logic [31:0] preset [NTAP];
    logic [31:0] data;
    logic [63:0] word;
    $display("test transfers");

    // Load a preset
    random_set(preset);
    for (int i = 0; i < WORDS; i++) begin
      bank_write(1'b0, 16 * 3 + i, {preset[2 * i + 1], preset[2 * i]});
    end
    transfer(0, 1, 3);
    check("load_preset", taps_equal(1, preset), "partition 1 taps differ from preset 3");
    read_ok(tap_address(1, 5), data);
    check("load_preset", data == preset[5], "tap window read after the load");

    // Load from an empty bank C
    bank_write(1'b1, 15, 64'd0);
    bank_write(1'b1, 31, 64'd0);
    transfer(1, 0, 0);
    read_ok(AddrXferStatus, data);
    check("load_commit_empty", data[2:1] == 2'b11, $sformatf("XFER_STATUS 0x%08h", data));

    // Store three sets in turn and load the newest
    random_set(set_a);
    write_taps(2, set_a);
    transfer(2, 2, 0);
    read_ok(AddrXferStatus, data);
    check("store_first", data[19:4] == 16'd1 && data[2:0] == 3'b010, $sformatf("XFER_STATUS 0x%08h", data));
    check("store_hold", !stub_read_unheld(2) && stub_copy(2, 5) == 32'd0, "store read the taps without the transfer hold");
    bank_read(1'b1, 64 + 15, word);
    check("store_commit_word", word == {checksum(set_a), 16'd1, 16'hA5C3}, $sformatf("commit word 0x%016h", word));
    bank_read(1'b1, 64 + 3, word);
    check("store_words", word == {set_a[7], set_a[6]}, $sformatf("word 3 0x%016h", word));

    random_set(set_b);
    write_taps(2, set_b);
    transfer(2, 2, 0);
    bank_read(1'b1, 64 + 16 + 15, word);
    check("store_second_slot", word == {checksum(set_b), 16'd2, 16'hA5C3}, $sformatf("commit word 0x%016h", word));

    random_set(set_c);
    write_taps(2, set_c);
    transfer(2, 2, 0);
    bank_read(1'b1, 64 + 15, word);
    check("store_alternates", word == {checksum(set_c), 16'd3, 16'hA5C3}, $sformatf("commit word 0x%016h", word));

    write_taps(2, set_a);
    transfer(1, 2, 0);
    read_ok(AddrXferStatus, data);
    check("load_newest", taps_equal(2, set_c) && data[19:4] == 16'd3 && data[2:0] == 3'b010,
          $sformatf("XFER_STATUS 0x%08h", data));

    // A torn slot is skipped
    bank_write(1'b1, 64 + 2, 64'h0123_4567_89AB_CDEF);
    transfer(1, 2, 0);
    read_ok(AddrXferStatus, data);
    check("load_skips_torn", taps_equal(2, set_b) && data[19:4] == 16'd2, $sformatf("XFER_STATUS 0x%08h", data));

    // Counts wrap modulo 2^16
    bank_write(1'b1, 64 + 15, {checksum(set_c), 16'hFFFF, 16'hA5C3});
    for (int i = 0; i < WORDS; i++) begin
      bank_write(1'b1, 64 + i, {set_c[2 * i + 1], set_c[2 * i]});
    end
    bank_write(1'b1, 64 + 16 + 15, {checksum(set_b), 16'h0000, 16'hA5C3});
    transfer(1, 2, 0);
    read_ok(AddrXferStatus, data);
    check("count_wraps", taps_equal(2, set_b) && data[19:4] == 16'h0000, $sformatf("XFER_STATUS 0x%08h", data));

    // Reserved operation
    transfer(3, 0, 0);
    read_ok(AddrXferStatus, data);
    check("reserved_operation", data[2:0] == 3'b110, $sformatf("XFER_STATUS 0x%08h", data));
  endtask
`endif

`ifdef STUB_PARTITION
  task automatic test_bank_read_during_transfer();
    logic [31:0] set_d [NTAP];
    logic [31:0] data;
    logic [1:0]  resp;
    int unsigned busy_fell;
    $display("test bank_read_during_transfer");
    random_set(set_d);
    write_taps(1, set_d);
    bank_write(1'b1, 32 + 15, 64'd0);
    bank_write(1'b1, 32 + 16 + 15, 64'd0);
    axi_write(AddrXfer, 32'h0000_0012, resp);
    busy_fell = 0;
    fork
      axi_read(bank_address(1'b1, 32 + 4, 1'b1), data, resp);
      begin
        while (!dut.xfer_busy) core_tick();
        while (dut.xfer_busy) core_tick();
        busy_fell = cycle;
      end
    join
    check("bank_read_waits", resp == Okay && data == set_d[9] && busy_fell != 0 && last_r_cycle > busy_fell,
          $sformatf("read 0x%08h expected 0x%08h, busy fell at %0d, r at %0d", data, set_d[9], busy_fell, last_r_cycle));
  endtask
`endif

`ifdef STUB_PARTITION
  // Core reset during a store: a load must then bring back the newest complete set
  task automatic test_store_reset();
    logic [31:0] newest [NTAP];
    logic [31:0] next [NTAP];
    logic [31:0] data;
    logic [1:0]  resp;
    int          hits [WORDS + 2];
    int          delay;
    int          failures;
    int          iterations;
    $display("test store_reset");
    for (int i = 0; i < WORDS + 2; i++) begin
      hits[i] = 0;
    end
    random_set(newest);
    write_taps(3, newest);
    transfer(2, 3, 0);
    failures   = 0;
    iterations = 0;
    for (delay = 0; delay < 90; delay++) begin
      random_set(next);
      write_taps(3, next);
      axi_write(AddrXfer, 32'h0000_0032, resp);
      bank_c_writes  = 0;
      commit_written = 0;
      core_ticks(delay);
      core_reset(6);
      core_ticks(2);
      if (!commit_written) begin
        hits[bank_c_writes < WORDS ? bank_c_writes : WORDS]++;
      end
      else begin
        hits[WORDS + 1]++;
        newest = next;
      end
      wait_push_done();
      transfer(1, 3, 0);
      iterations++;
      if (!taps_equal(3, newest)) begin
        failures++;
        $display("  reset %0d cycles into the store (%0d words written) lost the newest set", delay, bank_c_writes);
      end
    end
    check("store_reset_restore", failures == 0, $sformatf("%0d of %0d restores differ", failures, iterations));
    for (int i = 0; i <= WORDS + 1; i++) begin
      check("store_reset_every_word", hits[i] > 0, $sformatf("no reset landed after %0d bank writes", i));
    end
    read_ok(AddrXferStatus, data);
    check("store_reset_restore", data[2:0] == 3'b010, $sformatf("XFER_STATUS 0x%08h", data));
  endtask
`endif

  task automatic test_core_reset_access();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  second_resp;
    $display("test core_reset_access");

    // Read in flight on the partition bus
    write_ok(AddrAlign, 32'd40);
    fork
      axi_read(tap_address(2, 1), data, resp);
      begin
        while (!dut.host_busy) core_tick();
        core_ticks(3);
        core_rst_n = 1'b0;
      end
    join
    check("core_reset_read_slverr", resp == SlvErr && data == 32'd0, $sformatf("resp %0d data 0x%08h", resp, data));
    core_ticks(5);
    axi_tick();
    core_rst_n = 1'b1;
    axi_read(AddrAlign, data, second_resp);
    check("core_reset_first_access", second_resp == Okay && data == 32'd31, $sformatf("resp %0d data 0x%08h", second_resp, data));

    // Write in flight to bank P
    wait_push_done();
    fork
      axi_write(bank_address(1'b0, 20, 1'b1), 32'h1234_5678, resp);
      begin
        while (!dut.host_busy) core_tick();
        core_tick();
        core_rst_n = 1'b0;
      end
    join
    check("core_reset_write_slverr", resp == SlvErr, $sformatf("resp %0d", resp));
    core_ticks(5);
    axi_tick();
    core_rst_n = 1'b1;
    axi_write(AddrStep, 32'h0000_4321, second_resp);
    check("core_reset_first_access", second_resp == Okay, $sformatf("resp %0d", second_resp));
    expect_read("core_reset_first_access", AddrStep, 32'h4321);
    wait_push_done();
`ifdef STUB_PARTITION
    check("core_reset_push", copies_matching(1, 32'h4321) == 4, "STEP copy after the first write");
`endif
  endtask

  task automatic test_axi_reset_access();
    logic [31:0] data;
    logic [1:0]  resp;
    $display("test axi_reset_access");
    write_ok(AddrStep, 32'h0000_5A5A);
    write_ok(tap_address(3, 2), 32'hFEED_0002);
    fork
      axi_read(tap_address(3, 2), data, resp);
    join_none
    while (!dut.host_busy) core_tick();
    core_tick();
    axi_aresetn = 1'b0;
    disable fork;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    core_ticks(6);
    axi_tick();
    axi_aresetn = 1'b1;
    axi_read(AddrStep, data, resp);
    check("axi_reset_first_access", resp == Okay && data == 32'h5A5A, $sformatf("resp %0d data 0x%08h", resp, data));
    expect_read("axi_reset_core_intact", AddrAlign, 32'd31);
    expect_read("axi_reset_core_intact", tap_address(3, 2), 32'hFEED_0002);
  endtask

  task automatic test_w_before_aw();
    logic [1:0] resp;
    $display("test w_before_aw");
    core_rst_n = 1'b0;
    core_ticks(3);
    s_axi_wdata  = 32'h0000_0155;
    s_axi_wvalid = 1'b1;
    core_ticks(4);
    s_axi_awaddr  = AddrBlindThr;
    s_axi_awvalid = 1'b1;
    core_ticks(4);
    check("w_before_aw_held", !s_axi_wready && !s_axi_awready, "ready during the core reset");
    axi_tick();
    core_rst_n = 1'b1;
    do begin
      axi_tick();
    end while (!(s_axi_awready && s_axi_wready));
    axi_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    while (!s_axi_bvalid) axi_tick();
    resp = s_axi_bresp;
    axi_tick();
    s_axi_bready = 1'b0;
    check("w_before_aw", resp == Okay, $sformatf("resp %0d", resp));
    expect_read("w_before_aw", AddrBlindThr, 32'h155);
  endtask

`ifdef STUB_PARTITION
  task automatic test_samples();
    int latency;
    logic [63:0] marker;
    $display("test samples");
    write_ok(AddrCtrl, 32'h0);
    core_ticks(3);
    check("smp_ready_run", !smp_ready, "ready with RUN low");
    write_ok(AddrCtrl, 32'h1);
    core_ticks(3);
    check("smp_ready_run", smp_ready, "not ready with RUN high");
    test_mode = 1'b1;
    core_ticks(2);
    check("smp_ready_test_mode", !smp_ready, "ready in test mode");
    test_mode = 1'b0;
    core_ticks(2);
    check("smp_ready_test_mode", smp_ready, "not ready after test mode");

    // Sample path
    marker = 64'hA1B2_C3D4_E5F6_0718;
    smp_data  = {marker ^ 64'd3, marker ^ 64'd2, marker ^ 64'd1, marker};
    smp_valid = 1'b1;
    core_tick();
    smp_valid = 1'b0;
    smp_data  = '0;
    latency = 1;
    while (!(dut.u_sc3.smp_in_valid && dut.u_sc3.smp_in == (marker ^ 64'd3)) && latency < 20) begin
      core_tick();
      latency++;
    end
    $display("  LATENCY sample_path %0d", latency);
    check("sample_path", latency == 2 && dut.u_sc0.smp_in == marker && dut.u_sc0.smp_in_valid, $sformatf("%0d cycles", latency));

    // Symbol path
    latency = 0;
    while (!dut.u_sc1.sym_out_valid && latency < 20) begin
      core_tick();
    end
    marker = {24'd0, dut.u_sc1.sym_out};
    latency = 0;
    while (!(sym_valid && sym_data[79:40] == marker[39:0]) && latency < 20) begin
      core_tick();
      latency++;
    end
    $display("  LATENCY symbol_path %0d", latency);
    check("symbol_path", latency == 2, $sformatf("%0d cycles", latency));

    // Timing estimate path
    tone_data  = 20'h0_0155;
    tone_valid = 1'b1;
    core_tick();
    tone_data  = 20'h0_0000;
    latency = 0;
    while (!(dut.tau_valid && dut.tau[8:1] == 8'hAA) && latency < 20) begin
      core_tick();
      latency++;
    end
    marker  = {54'd0, dut.tau};
    latency = 0;
    while (!(dut.u_sc2.jit_valid && dut.u_sc2.jit_tau == marker[9:0]) && latency < 20) begin
      core_tick();
      latency++;
    end
    tone_valid = 1'b0;
    $display("  LATENCY tau_path %0d", latency);
    check("tau_path", latency == 2, $sformatf("%0d cycles", latency));
  endtask
`endif

`ifdef STUB_PARTITION
  task automatic test_status_and_saturation();
    logic [31:0] data;
    $display("test status_and_saturation");
    write_ok(AddrCtrl, 32'h3);
    core_ticks(8);
    read_ok(AddrStatus, data);
    check("status_converged", data[11:8] == 4'hF && data[7:0] == 8'h00, $sformatf("STATUS 0x%08h", data));
    write_ok(AddrCtrl, 32'h1);
    write_ok(AddrEstSat, 32'h0);
    tone_data  = 20'h8_0000;
    tone_valid = 1'b1;
    core_ticks(5);
    tone_valid = 1'b0;
    core_ticks(4);
    expect_read("est_sat_count", AddrEstSat, 32'd5);
    write_ok(AddrEstSat, 32'h0);
    expect_read("est_sat_clear", AddrEstSat, 32'd0);
  endtask
`endif

  task automatic test_bist(input logic [9:0] expected);
    logic [31:0] data;
    logic [63:0] word;
    int          ready_seen;
    int          waited;
    int unsigned busy_fell;
    $display("test bist");
    write_ok(AddrCtrl, 32'h1);
    core_ticks(3);
    smp_valid = 1'b1;
    write_ok(AddrBistCtrl, 32'h1);
    ready_seen = 0;
    waited     = 0;
    busy_fell  = 0;

    // A bank read waits for the end of BIST and sees the bank as BIST left it
    fork
      begin
        do begin
          core_tick();
          waited++;
          if (smp_ready && dut.bist_busy) begin
            ready_seen = 1;
          end
        end while (dut.bist_busy && waited < 20000);
        busy_fell = cycle;
      end
      bank_read(1'b0, 100, word);
    join
    smp_valid = 1'b0;
    check("bist_bank_waits", word == 64'd0 && busy_fell != 0 && last_r_cycle > busy_fell,
          $sformatf("bank P word 100 0x%016h, busy fell at %0d, read at %0d", word, busy_fell, last_r_cycle));
    read_ok(AddrBistCtrl, data);
    check("bist_done", data == 32'h4, $sformatf("BIST_CTRL 0x%08h after %0d cycles", data, waited));
    check("bist_smp_ready_low", ready_seen == 0, "smp_ready high during BIST");
    read_ok(AddrBistResult, data);
    $display("  BIST_RESULT 0x%03h after %0d cycles", data, waited);
    check("bist_result", data == {22'd0, expected}, $sformatf("BIST_RESULT 0x%03h, expected 0x%03h", data, expected));
  endtask

  // Transfers checked through the tap windows, for any partition RTL
  task automatic test_window_transfers();
    logic [31:0] preset [NTAP];
    logic [31:0] data;
    logic [31:0] sum;
    logic [63:0] word;
    int          mismatches;
    $display("test window_transfers");
    sum = 32'h5EED_0001;
    for (int k = 0; k < NTAP; k++) begin
      preset[k] = $urandom & 32'h3FFF_3FFF;
      sum       = sum + preset[k];
    end
    for (int i = 0; i < WORDS; i++) begin
      bank_write(1'b0, 16 * 5 + i, {preset[2 * i + 1], preset[2 * i]});
    end
    write_ok(AddrCtrl, 32'h10);
    write_ok(AddrXfer, 32'h0000_0520);
    do begin
      read_ok(AddrXferStatus, data);
    end while (data[0]);
    mismatches = 0;
    for (int k = 0; k < NTAP; k++) begin
      read_ok(tap_address(2, k), data);
      if (data != preset[k]) begin
        mismatches++;
      end
    end
    check("window_load_preset", mismatches == 0, $sformatf("%0d taps differ after the preset load", mismatches));
    bank_write(1'b1, 64 + 15, 64'd0);
    bank_write(1'b1, 64 + 31, 64'd0);
    write_ok(AddrXfer, 32'h0000_0022);
    do begin
      read_ok(AddrXferStatus, data);
    end while (data[0]);
    check("window_store", data[19:4] == 16'd1 && data[2:0] == 3'b010, $sformatf("XFER_STATUS 0x%08h", data));
    bank_read(1'b1, 64 + 15, word);
    check("window_store", word == {sum, 16'd1, 16'hA5C3}, $sformatf("commit word 0x%016h", word));
    bank_write(1'b1, 96 + 15, 64'd0);
    bank_write(1'b1, 96 + 31, 64'd0);
    for (int i = 0; i < 16; i++) begin
      bank_read(1'b1, 64 + i, word);
      bank_write(1'b1, 96 + i, word);
    end
    write_ok(AddrXfer, 32'h0000_0031);
    do begin
      read_ok(AddrXferStatus, data);
    end while (data[0]);
    mismatches = 0;
    for (int k = 0; k < NTAP; k++) begin
      read_ok(tap_address(3, k), data);
      if (data != preset[k]) begin
        mismatches++;
      end
    end
    check("window_load_commit", mismatches == 0, $sformatf("%0d taps differ after the bank C load", mismatches));
    write_ok(AddrCtrl, 32'h0);
  endtask

  // Run
  initial begin
    string      test;
    logic [9:0] bist_expect;
    int         bist_expect_int;
    if (!$value$plusargs("wrong=%s", wrong_check)) begin
      wrong_check = "";
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if (!$value$plusargs("bist_expect=%h", bist_expect_int)) begin
      bist_expect_int = 0;
    end
    bist_expect = 10'(bist_expect_int);
    void'($urandom(7));

    $display("control test: %s", test);
    core_ticks(8);
    core_rst_n  = 1'b1;
    axi_aresetn = 1'b1;
    wait_push_done();
    axi_tick();

    if (test == "all") begin
      test_reset_values();
      test_registers();
      test_bank_halves();
      test_write_read_tie();
      test_core_reset_access();
      test_axi_reset_access();
      test_w_before_aw();
`ifdef STUB_PARTITION
      test_broadcast();
      test_tap_window();
      test_transfers();
      test_bank_read_during_transfer();
      test_samples();
      test_status_and_saturation();
      test_store_reset();
`else
      test_window_transfers();
`endif
    end
    test_bist(bist_expect);

    $display("%0d checks, %0d failed, cycle %0d", checks, errors, cycle);
    if (errors == 0) begin
      $display("CONTROL TEST PASS");
    end
    else begin
      $display("CONTROL TEST FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd2_000_000_000);
    $display("watchdog expired at cycle %0d", cycle);
    $display("CONTROL TEST FAIL");
    $finish;
  end

endmodule
