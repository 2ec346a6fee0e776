// Aarhus-EQ top-level testbench

module aarhus_eq_tb;

  // Case memory sizes
  localparam int CMD_MAX = 4096;
  localparam int SEG_MAX = 512;
  localparam int ROW_MAX = 40960;
  localparam int SYM_MAX = 40960;

  // Command codes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WAIT_UNTIL = 8'h01;
  localparam logic [7:0] OP_WAIT = 8'h02;
  localparam logic [7:0] OP_MESSAGE = 8'h03;
  localparam logic [7:0] OP_MEASURE = 8'h04;
  localparam logic [7:0] OP_LIMIT = 8'h05;
  localparam logic [7:0] OP_FREE_END = 8'h06;
  localparam logic [7:0] OP_ORDER = 8'h07;
  localparam logic [7:0] OP_POWER_UP = 8'h08;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_POLL = 8'h12;
  localparam logic [7:0] OP_WRITE_READ = 8'h13;
  localparam logic [7:0] OP_WRITE_ASYNC = 8'h18;
  localparam logic [7:0] OP_READ_ASYNC = 8'h19;
  localparam logic [7:0] OP_JOIN = 8'h1A;
  localparam logic [7:0] OP_AXI_RESET = 8'h21;
  localparam logic [7:0] OP_EXPECT_SLVERR = 8'h22;
  localparam logic [7:0] OP_CORE_RESET_ASSERT = 8'h23;
  localparam logic [7:0] OP_CORE_RESET_RELEASE = 8'h24;
  localparam logic [7:0] OP_TEST_MODE = 8'h25;
  localparam logic [7:0] OP_AXI_RESET_IN_ACCESS = 8'h26;

  // Write orders
  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_W_FIRST = 1;
  localparam int ORDER_AW_FIRST = 2;

  // Accesses that an AXI reset meets
  localparam int ACCESS_READ = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_WRITE_BREADY = 2;

  // Register addresses the bench tracks
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h040;

  // Cycles for a register write to reach the ports, and for a reset to act.
  // A reset passes two synchronizer flops and two delay flops before the
  // core sees it, and the AXI slave may wait one more AXI edge.
  localparam int SETTLE_CYCLES = 16;
  localparam int RESET_ACT_CYCLES = 5;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int INITIAL_RESET_CYCLES = 24;
  localparam int JUDGE_AFTER_RESET_FALL = 13;
  localparam int READY_AFTER_RESET_FALL = 7;
  // A reset of the minimum 4 core cycles spans two AXI edges, and the
  // master may present an access at the first edge after it, so the slave's
  // outputs must be low from the second AXI edge of any AXI reset.
  localparam int AXI_RESET_QUIET_CYCLES = 3;
  localparam real SCAN_PERIOD_NS = 10.0;

  // Clocks and resets
  real period_ns;
  logic core_clk;
  logic axi_aclk;
  logic scan_clk;
  logic core_rst_n;
  logic axi_aresetn;
  int cycle;

  // Sample, tone and symbol ports
  logic [255:0] smp_data;
  logic smp_valid;
  logic smp_ready;
  logic [19:0] tone_data;
  logic tone_valid;
  logic [159:0] sym_data;
  logic sym_valid;

  // AXI4-Lite ports
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;

  // Test ports
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  aarhus_eq dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_aclk(axi_aclk),
    .axi_aresetn(axi_aresetn),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .tone_data(tone_data),
    .tone_valid(tone_valid),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case memories, filled by the generator's files
  logic [127:0] cmd_mem [0:CMD_MAX-1];
  logic [127:0] seg_mem [0:SEG_MAX-1];
  logic [279:0] row_mem [0:ROW_MAX-1];
  logic [199:0] sym_mem [0:SYM_MAX-1];
  string test_name;
  int cycle_limit;
  bit finished;
  int reset_cycles;
  bit power_up;
  int core_judged_from;
  int axi_judged_from;

  // Bench random source, independent of the simulator's seed
  logic [31:0] noise_state;

  function automatic logic [31:0] noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  // Stop on the first mismatch
  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, reason);
      $finish;
    end
  endtask

  // Clock, divided AXI clock and cycle count
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Scan clock, free running
  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // Toggle the AXI clock after the core edge has been taken, so that the
  // core samples the phase of the cycle before, as for any data input.
  always @(posedge core_clk) begin
    axi_aclk <= ~axi_aclk;
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeds %0d cycles", cycle_limit));
    end
  end

  // Scan data toggles in every core cycle
  // The functional SDC times scan_in for hold only: with scan_en low no
  // register takes it, which the model comparison shows while it toggles.
  logic [31:0] scan_state = 32'h1F12_3BB5;
  always @(posedge core_clk) begin
    if (!test_mode && scan_en !== 1'b0) begin
      fail($sformatf("scan_en is %b in functional operation", scan_en));
    end
    #(period_ns * 0.25);
    scan_state = scan_state ^ (scan_state << 13);
    scan_state = scan_state ^ (scan_state >> 17);
    scan_state = scan_state ^ (scan_state << 5);
    scan_in = scan_state[7:0];
  end

  // Points in each core cycle where the bench drives and samples
  task automatic to_drive_point();
    @(posedge core_clk);
    #(period_ns * 0.25);
  endtask

  task automatic to_sample_point();
    #(period_ns * 0.5);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      to_drive_point();
    end
  endtask

  // AXI cycles start on the core edges where axi_aclk rises
  task automatic to_axi_drive_point();
    do begin
      to_drive_point();
    end while (axi_aclk !== 1'b1);
  endtask

  task automatic to_axi_sample_point();
    @(posedge core_clk);
    #(period_ns * 0.75);
  endtask

  // State shared by the AXI channels and the monitors
  bit in_core_reset;
  bit in_axi_reset;
  int core_reset_cycle;
  int axi_reset_cycle;
  bit axi_abort;
  int write_busy;
  int read_busy;
  int slverr_count;
  bit run_bit;
  bit bist_active;
  bit bist_ready_rose;
  int ready_free_until;
  int ready_mode;
  bit ready_value;

  localparam int READY_FIXED = 0;
  localparam int READY_BIST = 1;

  task automatic expect_ready_after(input int delay, input bit value);
    ready_free_until = cycle + delay;
    ready_mode = READY_FIXED;
    ready_value = value;
  endtask

  // Expected response of an access that meets a core reset
  function automatic bit reset_answers(input int accepted, input int answered);
    return in_core_reset || (core_reset_cycle > -1000000 && accepted <= core_reset_cycle + RESET_ACT_CYCLES && answered >= core_reset_cycle);
  endfunction

  function automatic bit reset_must_answer(input int accepted, input int answered);
    return core_reset_cycle > -1000000 && accepted <= core_reset_cycle + RESET_ACT_CYCLES && answered >= core_reset_cycle + RESET_ACT_CYCLES + 1;
  endfunction

  // Check a response against the expectation, with the core reset rule
  task automatic check_response(input string kind, input logic [11:0] address, input int accepted, input int answered,
                                input logic [1:0] response, input logic [31:0] data, input logic [1:0] expected_response,
                                input logic [31:0] expected_data, input logic [31:0] mask, input bit is_read);
    bit error_allowed;
    bit error_required;
    error_allowed = reset_answers(accepted, answered);
    error_required = reset_must_answer(accepted, answered);
    if (error_allowed && response === 2'b10 && (!is_read || data === 32'd0)) begin
      slverr_count++;
      $display("  %s 0x%03h accepted at cycle %0d answered SLVERR at cycle %0d after the core reset", kind, address, accepted, answered);
      return;
    end
    if (error_required) begin
      fail($sformatf("%s 0x%03h accepted at cycle %0d before the core reset at %0d: expected SLVERR with data 0, got resp %0d data 0x%08h",
                     kind, address, accepted, core_reset_cycle, response, data));
    end
    if (response !== expected_response) begin
      fail($sformatf("%s 0x%03h: expected resp %0d, got %0d", kind, address, expected_response, response));
    end
    if (is_read && ((data & mask) !== (expected_data & mask))) begin
      fail($sformatf("%s 0x%03h: expected 0x%08h under mask 0x%08h, got 0x%08h", kind, address, expected_data, mask, data));
    end
  endtask

  // Track what a completed write does to smp_ready
  task automatic note_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response);
    if (response !== 2'b00 || in_core_reset) begin
      return;
    end
    if (address == ADDR_CTRL) begin
      run_bit = data[0];
      if (!bist_active) begin
        expect_ready_after(SETTLE_CYCLES, run_bit && !test_mode);
      end
    end
    if (address == ADDR_BIST_CTRL && data[0]) begin
      bist_active = 1'b1;
      bist_ready_rose = 1'b0;
      ready_free_until = cycle + SETTLE_CYCLES;
      ready_mode = READY_BIST;
    end
  endtask

  // Write channel, one access at a time
  logic [1:0] last_bresp;
  bit write_lock;
  bit read_lock;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input int order, input int gap,
                           input logic [1:0] expected_response, input bit start_now);
    bit address_done;
    bit data_done;
    bit response_done;
    int axi_cycles;
    int accepted;
    write_busy++;
    while (write_lock) begin
      to_drive_point();
    end
    write_lock = 1'b1;
    if (address == ADDR_CTRL || address == ADDR_BIST_CTRL) begin
      ready_free_until = 32'h7FFF_FFFF;
    end
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    axi_cycles = 0;
    accepted = 0;
    if (!start_now || axi_aclk !== 1'b1) begin
      to_axi_drive_point();
    end
    while (!response_done) begin
      if (axi_abort) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        write_busy--;
        write_lock = 1'b0;
        $display("  write 0x%03h abandoned by the AXI reset", address);
        return;
      end

      // Drive the address and data beats in the requested order
      s_axi_awvalid = !address_done && (order != ORDER_W_FIRST || axi_cycles >= gap);
      s_axi_wvalid = !data_done && (order != ORDER_AW_FIRST || axi_cycles >= gap);
      s_axi_awaddr = s_axi_awvalid ? address : noise();
      s_axi_wdata = s_axi_wvalid ? data : noise();
      s_axi_wstrb = noise();
      s_axi_bready = (noise() & 32'h3) != 0;

      to_axi_sample_point();
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
      end
      if (address_done && data_done && accepted == 0) begin
        accepted = cycle;
      end
      if (s_axi_bready && s_axi_bvalid === 1'b1) begin
        response_done = 1'b1;
        last_bresp = s_axi_bresp;
        check_response("write", address, accepted == 0 ? cycle : accepted, cycle, s_axi_bresp, 32'd0,
                       expected_response, 32'd0, 32'd0, 1'b0);
        note_write(address, data, s_axi_bresp);
      end
      axi_cycles++;
      if (axi_cycles > ACCESS_TIMEOUT) begin
        fail($sformatf("write 0x%03h hangs (awready, wready or bvalid never came)", address));
      end
      to_axi_drive_point();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_awaddr = noise();
    s_axi_wdata = noise();
    write_busy--;
    write_lock = 1'b0;
  endtask

  // Read channel
  logic [31:0] last_rdata;

  task automatic axi_read(input logic [11:0] address, input logic [31:0] expected_data, input logic [31:0] mask,
                          input logic [1:0] expected_response, input bit check, input bit start_now,
                          input int timeout);
    bit address_done;
    bit response_done;
    int axi_cycles;
    int accepted;
    read_busy++;
    while (read_lock) begin
      to_drive_point();
    end
    read_lock = 1'b1;
    address_done = 1'b0;
    response_done = 1'b0;
    axi_cycles = 0;
    accepted = 0;
    if (!start_now || axi_aclk !== 1'b1) begin
      to_axi_drive_point();
    end
    while (!response_done) begin
      if (axi_abort) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        read_busy--;
        read_lock = 1'b0;
        $display("  read 0x%03h abandoned by the AXI reset", address);
        return;
      end

      s_axi_arvalid = !address_done;
      s_axi_araddr = s_axi_arvalid ? address : noise();
      s_axi_rready = (noise() & 32'h3) != 0;

      to_axi_sample_point();
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_done = 1'b1;
        accepted = cycle;
      end
      if (s_axi_rready && s_axi_rvalid === 1'b1) begin
        response_done = 1'b1;
        last_rdata = s_axi_rdata;
        if (check) begin
          check_response("read", address, accepted == 0 ? cycle : accepted, cycle, s_axi_rresp, s_axi_rdata,
                         expected_response, expected_data, mask, 1'b1);
        end
      end
      axi_cycles++;
      if (axi_cycles > (timeout > 0 ? timeout : ACCESS_TIMEOUT)) begin
        fail($sformatf("read 0x%03h hangs (arready or rvalid never came)", address));
      end
      to_axi_drive_point();
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_araddr = noise();
    read_busy--;
    read_lock = 1'b0;
  endtask

  task automatic join_accesses();
    int waited;
    waited = 0;
    while (write_busy != 0 || read_busy != 0) begin
      to_drive_point();
      waited++;
      if (waited > 40 * ACCESS_TIMEOUT) begin
        fail("outstanding AXI accesses never finished");
      end
    end
  endtask

  // Poll a register until the masked value appears
  task automatic axi_poll(input logic [11:0] address, input logic [31:0] expected_data, input logic [31:0] mask,
                          input int tries);
    int count;
    count = 0;
    forever begin
      axi_read(address, 32'd0, 32'd0, 2'b00, 1'b1, 1'b0, 0);
      if ((last_rdata & mask) == (expected_data & mask)) begin
        break;
      end
      count++;
      if (count >= tries) begin
        fail($sformatf("poll of 0x%03h: 0x%08h under mask 0x%08h never came, last read 0x%08h",
                       address, expected_data, mask, last_rdata));
      end
    end
    if (address == ADDR_BIST_CTRL && bist_active && (expected_data & mask & 32'h4) != 0) begin
      bist_active = 1'b0;
      if (!bist_ready_rose) begin
        expect_ready_after(SETTLE_CYCLES, run_bit && !test_mode);
      end
      else begin
        ready_mode = READY_FIXED;
        ready_value = run_bit && !test_mode;
      end
    end
  endtask

  // Core reset
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    in_core_reset = 1'b1;
    core_reset_cycle = cycle;
    run_bit = 1'b0;
    bist_active = 1'b0;
    expect_ready_after(RESET_ACT_CYCLES, 1'b0);
    $display("  core reset asserted at cycle %0d", cycle);
  endtask

  task automatic core_reset_release();
    if (cycle < core_reset_cycle + 4) begin
      fail("core reset held for less than 4 cycles");
    end
    core_rst_n = 1'b1;
    in_core_reset = 1'b0;
    $display("  core reset released at cycle %0d", cycle);
  endtask

  // Switch test_mode while both clocks are low, so the clock mux makes no
  // partial pulse
  task automatic switch_test_mode(input bit value);
    int settle;
    do begin
      to_drive_point();
      to_sample_point();
    end while (scan_clk !== 1'b0);
    test_mode = value;
    settle = int'(2.0 * SCAN_PERIOD_NS / period_ns) + 2;
    if (!bist_active) begin
      expect_ready_after(settle, value ? 1'b0 : run_bit);
    end
    $display("  test_mode %0d at cycle %0d", value, cycle);
  endtask

  // Test mode with scan_en low for a number of scan_clk cycles: every
  // register captures on scan_clk and the macro writes are blocked
  task automatic test_mode_cycles(input int count);
    switch_test_mode(1'b1);
    repeat (count) begin
      @(posedge scan_clk);
    end
    switch_test_mode(1'b0);
  endtask


  // AXI reset, held for the given number of AXI cycles
  task automatic axi_reset(input int hold);
    to_axi_drive_point();
    axi_aresetn = 1'b0;
    axi_abort = 1'b1;
    in_axi_reset = 1'b1;
    axi_reset_cycle = cycle;
    $display("  AXI reset asserted at cycle %0d for %0d AXI cycles", cycle, hold);
    repeat (hold) begin
      to_axi_drive_point();
    end
    while (write_busy != 0 || read_busy != 0) begin
      to_drive_point();
    end
    axi_abort = 1'b0;
    axi_aresetn = 1'b1;
    in_axi_reset = 1'b0;
    $display("  AXI reset released at cycle %0d", cycle);
  endtask

  // AXI reset of the given core cycles, falling one AXI cycle after the
  // address handshake of an access. The master is reset with the slave, so
  // it drops the access, and a write's BREADY may stay high throughout.
  task automatic axi_reset_in_access(input int kind, input logic [11:0] address, input logic [31:0] data,
                                     input int hold);
    bit taken;
    int axi_cycles;
    while (write_lock || read_lock) begin
      to_drive_point();
    end
    write_lock = 1'b1;
    read_lock = 1'b1;
    taken = 1'b0;
    axi_cycles = 0;
    to_axi_drive_point();

    // Present the access until its address handshake
    while (!taken) begin
      s_axi_arvalid = kind == ACCESS_READ;
      s_axi_araddr = kind == ACCESS_READ ? address : noise();
      s_axi_awvalid = kind != ACCESS_READ;
      s_axi_wvalid = kind != ACCESS_READ;
      s_axi_awaddr = kind != ACCESS_READ ? address : noise();
      s_axi_wdata = kind != ACCESS_READ ? data : noise();
      s_axi_bready = kind == ACCESS_WRITE_BREADY;
      s_axi_rready = 1'b0;
      to_axi_sample_point();
      taken = kind == ACCESS_READ ? s_axi_arready === 1'b1 : (s_axi_awready === 1'b1 && s_axi_wready === 1'b1);
      axi_cycles++;
      if (axi_cycles > ACCESS_TIMEOUT) begin
        fail($sformatf("access 0x%03h before the AXI reset was never taken", address));
      end
      to_axi_drive_point();
    end
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    $display("  %s 0x%03h taken at cycle %0d", kind == ACCESS_READ ? "read" : "write", address, cycle);

    // Reset after the next AXI edge
    to_axi_drive_point();
    axi_aresetn = 1'b0;
    in_axi_reset = 1'b1;
    axi_reset_cycle = cycle;
    $display("  AXI reset asserted at cycle %0d for %0d core cycles", cycle, hold);
    repeat (hold) begin
      to_drive_point();
    end
    axi_aresetn = 1'b1;
    in_axi_reset = 1'b0;
    $display("  AXI reset released at cycle %0d", cycle);

    // No response may follow
    repeat (16) begin
      to_axi_drive_point();
    end
    s_axi_bready = 1'b0;
    write_lock = 1'b0;
    read_lock = 1'b0;
  endtask

  // Stream player: drives samples and tone from the row memory
  int segment_index;
  int measure_start;
  int measure_valid;
  bit measuring;

  always @(posedge core_clk) begin
    #(period_ns * 0.25);
    drive_stream();
    #(period_ns * 0.5);
    check_cycle();
  end

  task automatic drive_stream();
    logic [127:0] segment;
    logic [279:0] row;
    int start;
    int length;
    while (segment_index < SEG_MAX && seg_mem[segment_index][127:96] != 32'hFFFF_FFFF
           && int'(seg_mem[segment_index][95:64]) + int'(seg_mem[segment_index][31:0]) <= cycle) begin
      segment_index++;
    end
    segment = seg_mem[segment_index];
    start = int'(segment[95:64]);
    length = int'(segment[31:0]);
    if (segment[127:96] != 32'hFFFF_FFFF && cycle >= start && cycle < start + length) begin
      row = row_mem[int'(segment[63:32]) + cycle - start];
      smp_data = row[255:0];
      smp_valid = row[256];
      tone_data = row[276:257];
      tone_valid = row[277];
    end
    else begin
      smp_data = {noise(), noise(), noise(), noise(), noise(), noise(), noise(), noise()};
      smp_valid = 1'b0;
      tone_data = noise();
      tone_valid = 1'b0;
    end
  endtask

  function automatic bit stream_requires_ready();
    logic [127:0] segment;
    int start;
    segment = seg_mem[segment_index];
    start = int'(segment[95:64]);
    return segment[127:96] != 32'hFFFF_FFFF && cycle >= start && cycle < start + int'(segment[31:0]) && segment[96];
  endfunction

  // Expected symbols and free windows, in cycle order
  int symbol_index;
  int symbols_checked;
  int free_until;

  task automatic check_symbols();
    logic [199:0] entry;
    logic [7:0] kind;
    int at;
    forever begin
      entry = sym_mem[symbol_index];
      kind = entry[199:192];
      at = int'(entry[191:160]);
      if (kind == 8'h10 && at <= cycle) begin
        free_until = int'(entry[31:0]);
        symbol_index++;
        continue;
      end
      break;
    end
    if (cycle < free_until) begin
      return;
    end
    if (kind != 8'hFF && kind[7:4] == 4'h0 && at == cycle) begin
      if (sym_valid !== 1'b1) begin
        fail($sformatf("sym_valid expected 1, got %b (expected symbol %0d)", sym_valid, symbol_index));
      end
      for (int slice = 0; slice < 4; slice++) begin
        if (kind[slice] && sym_data[40 * slice +: 40] !== entry[40 * slice +: 40]) begin
          fail($sformatf("subcarrier %0d symbol %0d: expected X (%0d, %0d) Y (%0d, %0d) 0x%010h, got X (%0d, %0d) Y (%0d, %0d) 0x%010h",
                         slice, symbol_index,
                         $signed(entry[40 * slice +: 10]), $signed(entry[40 * slice + 10 +: 10]),
                         $signed(entry[40 * slice + 20 +: 10]), $signed(entry[40 * slice + 30 +: 10]),
                         entry[40 * slice +: 40],
                         $signed(sym_data[40 * slice +: 10]), $signed(sym_data[40 * slice + 10 +: 10]),
                         $signed(sym_data[40 * slice + 20 +: 10]), $signed(sym_data[40 * slice + 30 +: 10]),
                         sym_data[40 * slice +: 40]));
        end
      end
      symbols_checked++;
      symbol_index++;
    end
    else if (kind != 8'hFF && kind[7:4] == 4'h0 && at < cycle) begin
      fail($sformatf("expected symbol %0d at cycle %0d was passed over", symbol_index, at));
    end
    else if (sym_valid !== 1'b0) begin
      fail($sformatf("sym_valid expected 0, got %b (next expected symbol %0d at cycle %0d)", sym_valid, symbol_index, at));
    end
  endtask

  // smp_ready in every cycle
  task automatic check_ready();
    if (smp_valid && smp_ready !== 1'b1 && stream_requires_ready()) begin
      fail($sformatf("sample word dropped: smp_ready is %b during a stream that the model takes whole", smp_ready));
    end
    if (cycle < ready_free_until) begin
      return;
    end
    if (ready_mode == READY_FIXED) begin
      if (smp_ready !== ready_value) begin
        fail($sformatf("smp_ready expected %b, got %b (RUN %b, core reset %b, BIST %b, test_mode %b)", ready_value, smp_ready,
                       run_bit, in_core_reset, bist_active, test_mode));
      end
    end
    else if (!bist_ready_rose) begin
      if (smp_ready === 1'b1 && run_bit && !test_mode) begin
        bist_ready_rose = 1'b1;
      end
      else if (smp_ready !== 1'b0) begin
        fail($sformatf("smp_ready expected 0 while memory BIST runs, got %b", smp_ready));
      end
    end
    else if (smp_ready !== 1'b1) begin
      fail($sformatf("smp_ready fell again after memory BIST ended, got %b", smp_ready));
    end
  endtask

  // AXI protocol, judged at the end of each AXI cycle
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  bit b_stalled;
  bit r_stalled;
  logic [1:0] stalled_bresp;
  logic [1:0] stalled_rresp;
  logic [31:0] stalled_rdata;

  task automatic check_axi();
    bit readies_blocked;
    if (axi_aclk !== 1'b0) begin
      return;
    end
    if (in_axi_reset) begin
      if (cycle >= axi_reset_cycle + AXI_RESET_QUIET_CYCLES) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0
            || s_axi_rvalid !== 1'b0) begin
          fail($sformatf("AXI reset: slave outputs expected low, got awready %b wready %b arready %b bvalid %b rvalid %b",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        end
      end
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_stalled = 1'b0;
      r_stalled = 1'b0;
      return;
    end
    readies_blocked = in_core_reset && cycle >= core_reset_cycle + RESET_ACT_CYCLES + 2;
    if (readies_blocked && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)) begin
      fail($sformatf("core reset: ready outputs expected low, got awready %b wready %b arready %b",
                     s_axi_awready, s_axi_wready, s_axi_arready));
    end
    if (!readies_blocked && s_axi_awready !== s_axi_wready) begin
      fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
    end
    if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid)) begin
      fail($sformatf("awready raised without both valids (awvalid %b wvalid %b)", s_axi_awvalid, s_axi_wvalid));
    end
    if (s_axi_arvalid && s_axi_arready === 1'b1 && (s_axi_awvalid || s_axi_wvalid)) begin
      fail("read taken while a write valid is present");
    end
    if (s_axi_bvalid === 1'b1 && !(aw_count > b_count && w_count > b_count)) begin
      fail("BVALID without an accepted write");
    end
    if (s_axi_rvalid === 1'b1 && !(ar_count > r_count)) begin
      fail("RVALID without an accepted read");
    end
    if (s_axi_bvalid !== 1'b1 && s_axi_bvalid !== 1'b0) begin
      fail("BVALID unknown");
    end
    if (s_axi_rvalid !== 1'b1 && s_axi_rvalid !== 1'b0) begin
      fail("RVALID unknown");
    end
    if (b_stalled && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== stalled_bresp)) begin
      fail("write response changed or withdrawn before BREADY");
    end
    if (r_stalled && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== stalled_rresp || s_axi_rdata !== stalled_rdata)) begin
      fail("read response changed or withdrawn before RREADY");
    end
    b_stalled = s_axi_bvalid === 1'b1 && !s_axi_bready;
    r_stalled = s_axi_rvalid === 1'b1 && !s_axi_rready;
    stalled_bresp = s_axi_bresp;
    stalled_rresp = s_axi_rresp;
    stalled_rdata = s_axi_rdata;
    aw_count += int'(s_axi_awvalid && s_axi_awready === 1'b1);
    w_count += int'(s_axi_wvalid && s_axi_wready === 1'b1);
    b_count += int'(s_axi_bready && s_axi_bvalid === 1'b1);
    ar_count += int'(s_axi_arvalid && s_axi_arready === 1'b1);
    r_count += int'(s_axi_rready && s_axi_rvalid === 1'b1);
  endtask

  // Order of numbered words. A word carries its number in the earlier X and
  // Y samples of every subcarrier (I the low byte, Q the high byte), and
  // taps that pass those samples alone return it doubled in the symbols.
  bit order_on;
  int order_first;
  int order_last;
  int order_seen;
  int order_skipped;
  int order_gaps;

  function automatic int symbol_number(input logic [19:0] symbol, output bit valid);
    logic [9:0] re;
    logic [9:0] im;
    re = symbol[9:0];
    im = symbol[19:10];
    valid = re[0] === 1'b0 && im[0] === 1'b0 && re[9] === re[8] && im[9] === im[8];
    return int'({im[8:1], re[8:1]});
  endfunction

  task automatic check_order();
    int number;
    int other;
    bit valid;
    if (!order_on || sym_valid !== 1'b1) begin
      return;
    end
    number = symbol_number(sym_data[19:0], valid);
    for (int slice = 0; slice < 4; slice++) begin
      for (int half = 0; half < 2; half++) begin
        other = symbol_number(sym_data[40 * slice + 20 * half +: 20], valid);
        if (!valid || other != number) begin
          fail($sformatf("subcarrier %0d %s symbol 0x%05h is not word %0d doubled", slice, half ? "Y" : "X",
                         sym_data[40 * slice + 20 * half +: 20], number));
        end
      end
    end
    if (order_seen == 0 && number != order_first) begin
      fail($sformatf("first numbered word out is %0d, expected %0d", number, order_first));
    end
    if (order_seen > 0 && number <= order_last) begin
      fail($sformatf("word %0d left after word %0d", number, order_last));
    end
    if (order_seen > 0 && number > order_last + 1) begin
      order_gaps++;
      order_skipped += number - order_last - 1;
      $display("  words %0d to %0d skipped at cycle %0d", order_last + 1, number - 1, cycle);
    end
    order_last = number;
    order_seen++;
  endtask

  task automatic order_start(input int first);
    order_on = 1'b1;
    order_first = first;
    order_last = first - 1;
    order_seen = 0;
    order_skipped = 0;
    order_gaps = 0;
  endtask

  // Every word up to the last leaves, less one skipped run of the given length
  task automatic order_stop(input int last, input int skipped);
    order_on = 1'b0;
    if (order_seen == 0 || order_last != last) begin
      fail($sformatf("numbered words end at %0d, expected %0d", order_last, last));
    end
    if (order_skipped != skipped || order_gaps != int'(skipped > 0)) begin
      fail($sformatf("%0d words skipped in %0d runs, expected %0d in %0d", order_skipped, order_gaps, skipped,
                     int'(skipped > 0)));
    end
    $display("  %0d numbered words left in order, %0d skipped", order_seen, order_skipped);
  endtask

  // Every check of one core cycle
  task automatic check_cycle();
    // Judge nothing before the initial reset has acted, because gate-level
    // runs start from random states. After a power-up reset of the minimum
    // length the AXI port is judged from the release.
    if (cycle >= axi_judged_from) begin
      check_axi();
    end
    if (cycle < core_judged_from) begin
      return;
    end
    check_ready();
    check_symbols();
    check_order();
    if (measuring) begin
      measure_valid += int'(sym_valid === 1'b1);
    end
  endtask

  // Command interpreter
  task automatic print_message(input logic [95:0] text);
    string line;
    line = "";
    for (int i = 11; i >= 0; i--) begin
      if (text[8 * i +: 8] != 8'd0) begin
        line = $sformatf("%s%c", line, text[8 * i +: 8]);
      end
    end
    $display("[%0d] %s: %s", cycle, test_name, line);
  endtask

  task automatic run_commands();
    logic [127:0] command;
    logic [7:0] op;
    logic [7:0] flags;
    logic [15:0] aux;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    int order;
    for (int index = 0; index < CMD_MAX; index++) begin
      command = cmd_mem[index];
      op = command[127:120];
      flags = command[119:112];
      aux = command[111:96];
      a = command[95:64];
      b = command[63:32];
      c = command[31:0];
      order = flags[5:4];
      case (op)
        OP_END: begin
          return;
        end
        OP_WAIT_UNTIL: begin
          if (cycle > int'(a)) begin
            fail($sformatf("schedule overrun: the case needs cycle %0d here", int'(a)));
          end
          while (cycle < int'(a)) begin
            to_drive_point();
          end
        end
        OP_WAIT: begin
          wait_cycles(int'(a));
        end
        OP_MESSAGE: begin
          print_message({a, b, c});
        end
        OP_MEASURE: begin
          if (flags[0] == 1'b0) begin
            measuring = 1'b1;
            measure_start = cycle;
            measure_valid = 0;
          end
          else begin
            measuring = 1'b0;
            $display("  sym_valid high in %0d of %0d cycles", measure_valid, cycle - measure_start);
            $display("FIGURE symbols_per_cycle %.3f", 8.0 * real'(measure_valid) / real'(cycle - measure_start));
          end
        end
        OP_LIMIT: begin
          cycle_limit = int'(a);
        end
        OP_FREE_END: begin
          free_until = cycle + int'(a);
        end
        OP_ORDER: begin
          if (flags[0] == 1'b0) begin
            order_start(int'(a));
          end
          else begin
            order_stop(int'(a), int'(b));
          end
        end
        OP_POWER_UP: begin
        end
        OP_WRITE: begin
          axi_write(a[11:0], b, order, int'(aux), flags[1:0], 1'b0);
        end
        OP_READ: begin
          axi_read(a[11:0], b, c, flags[1:0], 1'b1, 1'b0, int'(aux));
        end
        OP_POLL: begin
          axi_poll(a[11:0], b, c, int'(aux));
        end
        OP_WRITE_READ: begin
          fork
            axi_write(a[11:0], b, ORDER_TOGETHER, 0, 2'b00, 1'b0);
          join_none
          fork
            axi_read(aux[11:0], c, 32'hFFFF_FFFF, 2'b00, 1'b1, 1'b0, 0);
          join_none
          #(period_ns * 0.1);
          join_accesses();
        end
        OP_WRITE_ASYNC: begin
          fork
            axi_write(a[11:0], b, order, int'(aux), flags[1:0], flags[6]);
          join_none
          #(period_ns * 0.1);
        end
        OP_READ_ASYNC: begin
          fork
            axi_read(a[11:0], b, c, flags[1:0], 1'b1, flags[6], int'(aux));
          join_none
          #(period_ns * 0.1);
        end
        OP_JOIN: begin
          join_accesses();
        end
        OP_AXI_RESET: begin
          axi_reset(int'(a));
        end
        OP_AXI_RESET_IN_ACCESS: begin
          axi_reset_in_access(int'(flags[1:0]), a[11:0], b, int'(aux));
        end
        OP_EXPECT_SLVERR: begin
          if (slverr_count < int'(a) || slverr_count > int'(b)) begin
            fail($sformatf("%0d accesses answered SLVERR by a core reset, expected %0d to %0d", slverr_count, int'(a), int'(b)));
          end
        end
        OP_CORE_RESET_ASSERT: begin
          if (axi_aclk !== 1'b1) begin
            to_axi_drive_point();
          end
          core_reset_assert();
        end
        OP_TEST_MODE: begin
          test_mode_cycles(int'(a));
        end
        OP_CORE_RESET_RELEASE: begin
          if (axi_aclk !== 1'b1) begin
            to_axi_drive_point();
          end
          core_reset_release();
        end
        default: begin
          fail($sformatf("unknown command 0x%02h at index %0d", op, index));
        end
      endcase
    end
    fail("command list has no end");
  endtask

  // Load the case and run it
  initial begin
    finished = 1'b0;
    cycle_limit = 200000;
    noise_state = 32'h2545_F491;
    axi_aclk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;
    core_rst_n = 1'b0;
    axi_aresetn = 1'b0;
    smp_data = '0;
    smp_valid = 1'b0;
    tone_data = '0;
    tone_valid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    in_core_reset = 1'b1;
    in_axi_reset = 1'b1;
    core_reset_cycle = -2000000;
    axi_abort = 1'b0;
    write_busy = 0;
    read_busy = 0;
    write_lock = 1'b0;
    read_lock = 1'b0;
    slverr_count = 0;
    run_bit = 1'b0;
    bist_active = 1'b0;
    bist_ready_rose = 1'b0;
    ready_mode = READY_FIXED;
    ready_value = 1'b0;
    segment_index = 0;
    symbol_index = 0;
    symbols_checked = 0;
    free_until = -1000000;
    measuring = 1'b0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    b_stalled = 1'b0;
    r_stalled = 1'b0;
    order_on = 1'b0;

    // Read the case files
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    for (int i = 0; i < CMD_MAX; i++) begin
      cmd_mem[i] = '0;
    end
    for (int i = 0; i < SEG_MAX; i++) begin
      seg_mem[i] = {32'hFFFF_FFFF, 96'd0};
    end
    for (int i = 0; i < SYM_MAX; i++) begin
      sym_mem[i] = {8'hFF, 192'd0};
    end
    $readmemh({"tests/cases/", test_name, ".cmd.hex"}, cmd_mem);
    $readmemh({"tests/cases/", test_name, ".seg.hex"}, seg_mem);
    $readmemh({"tests/cases/", test_name, ".row.hex"}, row_mem);
    $readmemh({"tests/cases/", test_name, ".sym.hex"}, sym_mem);
    if (cmd_mem[0][127:120] == OP_END) begin
      fail({"no commands in tests/cases/", test_name, ".cmd.hex"});
    end

    // Set the length of the reset from power-up, before the first clock edge
    power_up = 1'b0;
    reset_cycles = INITIAL_RESET_CYCLES + 1;
    for (int i = 0; i < CMD_MAX && cmd_mem[i][127:120] != OP_END; i++) begin
      if (cmd_mem[i][127:120] == OP_POWER_UP) begin
        power_up = 1'b1;
        reset_cycles = int'(cmd_mem[i][95:64]);
      end
    end
    cycle = -reset_cycles;
    axi_reset_cycle = cycle;
    ready_free_until = cycle + READY_AFTER_RESET_FALL;
    core_judged_from = cycle + JUDGE_AFTER_RESET_FALL;
    axi_judged_from = power_up ? 0 : core_judged_from;
    $display("[%0d] %s: period %.3f ns", cycle, test_name, period_ns);
    if (power_up) begin
      $display("[%0d] %s: both resets held from power-up for %0d cycles", cycle, test_name, reset_cycles);
    end

    // Hold both resets, then release them on an AXI edge
    while (cycle < 0) begin
      to_drive_point();
    end
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    in_core_reset = 1'b0;
    in_axi_reset = 1'b0;

    run_commands();
    join_accesses();

    // Every expected symbol must have been seen
    to_drive_point();
    if (sym_mem[symbol_index][199:192] != 8'hFF) begin
      fail($sformatf("run ended before expected symbol %0d at cycle %0d", symbol_index,
                     int'(sym_mem[symbol_index][191:160])));
    end
    $display("[%0d] %s: %0d symbol words matched the model", cycle, test_name, symbols_checked);
    $display("FIGURE cycles %0d", cycle);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
