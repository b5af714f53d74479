// Four-state output check after reset
`timescale 1ns / 1ps

`define CHECK_CONTROL(index, signal) check_control(index, `"signal`", $isunknown(signal), $sformatf("%b", signal))
`define CHECK_DATA(index, signal, valid) \
  check_data(index, `"signal`", $isunknown(signal), valid === 1'b1, $sformatf("%h", signal))

module regen_xcheck_tb;

  // Register map
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0004;
  localparam logic [15:0] IRQ_STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE_ADDRESS = 16'h000C;
  localparam logic [15:0] PATH_COUNT_ADDRESS = 16'h0010;
  localparam logic [15:0] WINDOW_COUNT_ADDRESS = 16'h0024;
  localparam logic [15:0] UNLISTED_ADDRESS = 16'h0040;
  localparam logic [15:0] CONTEXT_ADDRESS = 16'h1000;
  localparam logic [15:0] PATH_ADDRESS = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h52470001;
  localparam int CLEAR_DONE = 0;
  localparam int WINDOW_DONE = 0;
  localparam int DRAIN_DONE = 1;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int WINDOW_WORDS = 4096;

  // Run lengths in clk cycles. Each domain is in reset from the third edge of its clock,
  // which is clk edge 5 for the AXI domain, so checking starts at cycle 8.
  localparam int CHECK_START_CYCLES = 8;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int POLL_LIMIT = 2000;
  localparam int TIMEOUT_CYCLES = 30000;
  localparam int REPORT_LIMIT = 3;

  // Clocks from one process, so that axi_clk rises with every other clk edge
  localparam real PERIOD_NS = 8.6805;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // Inputs, every one known from time zero
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;
  logic [63:0] sym_data = '0;
  logic        sym_valid = 1'b0;
  logic        sym_last = 1'b0;
  logic        win_strobe = 1'b0;
  logic        cnc_ready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  // Outputs
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        irq;
  logic        sym_ready;
  logic [31:0] cnc_data;
  logic        cnc_valid;
  logic        cnc_last;
  logic [7:0]  scan_out;

  regen_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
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
    .irq           (irq),
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_last      (sym_last),
    .win_strobe    (win_strobe),
    .cnc_data      (cnc_data),
    .cnc_valid     (cnc_valid),
    .cnc_ready     (cnc_ready),
    .cnc_last      (cnc_last),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bench state
  longint cycle = 0;
  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  int failures = 0;
  bit irq_seen = 1'b0;
  int cnc_words = 0;
  bit cnc_last_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Unknown samples of each output port
  localparam int PORTS = 14;
  string port_name [PORTS];
  int unknown_count [PORTS];
  int idle_data_unknown [PORTS];

  // Report an unknown output, a few times for each port
  task automatic report_unknown(input int index, input string text);
    unknown_samples++;
    unknown_count[index]++;
    if (unknown_count[index] <= REPORT_LIMIT) begin
      $display("xcheck: FAIL cycle %0d %s = %s", cycle, port_name[index], text);
    end
  endtask

  task automatic check_control(input int index, input string name, input bit unknown, input string text);
    port_name[index] = name;
    if (unknown) begin
      report_unknown(index, text);
    end
  endtask

  // A data bus may be unknown only while its valid is low
  task automatic check_data(input int index, input string name, input bit unknown, input bit valid,
                            input string text);
    port_name[index] = name;
    if (unknown && valid) begin
      report_unknown(index, text);
    end else if (unknown) begin
      idle_data_unknown[index]++;
    end
  endtask

  // Sample every output in the middle of each clk cycle, clear of both clock edges
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      `CHECK_CONTROL(0, s_axi_awready);
      `CHECK_CONTROL(1, s_axi_wready);
      `CHECK_CONTROL(2, s_axi_bvalid);
      `CHECK_CONTROL(3, s_axi_bresp);
      `CHECK_CONTROL(4, s_axi_arready);
      `CHECK_CONTROL(5, s_axi_rvalid);
      `CHECK_CONTROL(6, s_axi_rresp);
      `CHECK_CONTROL(7, irq);
      `CHECK_CONTROL(8, sym_ready);
      `CHECK_CONTROL(9, cnc_valid);
      `CHECK_CONTROL(10, cnc_last);
      `CHECK_CONTROL(11, scan_out);
      `CHECK_DATA(12, s_axi_rdata, s_axi_rvalid);
      `CHECK_DATA(13, cnc_data, cnc_valid);
      if (irq === 1'b1) begin
        irq_seen = 1'b1;
      end
    end
  end

  // Count canceller words
  always @(posedge clk) begin
    if (checking && cnc_valid === 1'b1 && cnc_ready === 1'b1) begin
      cnc_words++;
      if (cnc_last === 1'b1) begin
        cnc_last_seen = 1'b1;
      end
    end
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD_NS * TIMEOUT_CYCLES);
    $display("xcheck: FAIL timeout after %0d cycles", TIMEOUT_CYCLES);
    $display("XCHECK FAIL");
    $finish;
  end

  task automatic fail(input string text);
    failures++;
    $display("xcheck: FAIL %s", text);
  endtask

  // AXI4-Lite accesses, driven 1 ns after an axi_clk edge
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_done;
    bit data_done;
    address_done = 1'b0;
    data_done = 1'b0;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
      end
      #1;
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = '0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
      end
    end
    do begin
      @(posedge axi_clk);
    end while (s_axi_bvalid !== 1'b1);
    response = s_axi_bresp;
    #1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (s_axi_arready !== 1'b1);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    do begin
      @(posedge axi_clk);
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    response = s_axi_rresp;
    #1;
    s_axi_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected) begin
      fail($sformatf("write of %h to %h answered %b, expected %b", data, address, response, expected));
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected || data !== expected_data) begin
      fail($sformatf("read of %h gave %h %b, expected %h %b", address, data, response, expected_data, expected));
    end
  endtask

  // Write a 64-bit table entry, low word first
  task automatic write_entry(input logic [15:0] base, input int index, input logic [63:0] entry);
    write_expect(base + 16'(8 * index), entry[31:0], 4'hF, OKAY);
    write_expect(base + 16'(8 * index) + 16'd4, entry[63:32], 4'hF, OKAY);
  endtask

  // Poll a register until one bit reaches a level
  task automatic wait_bit(input logic [15:0] address, input int bit_index, input logic level, input string what);
    logic [31:0] data;
    logic [1:0] response;
    int polls;
    polls = 0;
    do begin
      axi_read(address, data, response);
      polls++;
    end while (data[bit_index] !== level && polls < POLL_LIMIT);
    if (data[bit_index] !== level) begin
      fail($sformatf("%s not seen after %0d reads", what, polls));
    end else begin
      $display("xcheck: %s at cycle %0d", what, cycle);
    end
  endtask

  // Stream inputs, driven 1 ns after a clk edge
  task automatic strobe_window();
    @(posedge clk);
    #1;
    win_strobe = 1'b1;
    @(posedge clk);
    #1;
    win_strobe = 1'b0;
  endtask

  task automatic send_symbol(input logic [63:0] word, input logic last);
    @(posedge clk);
    #1;
    sym_data = word;
    sym_last = last;
    sym_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (sym_ready !== 1'b1);
    #1;
    sym_valid = 1'b0;
    sym_last = 1'b0;
    sym_data = '0;
  endtask

  // Canceller ready, low in every third cycle while traffic runs
  bit cnc_pattern = 1'b0;

  always @(posedge clk) begin
    if (cnc_pattern) begin
      cnc_ready <= #1 (cycle % 3 != 0);
    end else begin
      cnc_ready <= #1 1'b0;
    end
  end

  // Entries of one user with one channel at SF 256 and one path
  localparam logic [24:0] X_STATE = 25'h0000001;
  localparam logic [24:0] Y_STATE = 25'h1FFFFFF;
  localparam logic [63:0] HEADER_ENTRY = {11'd0, 3'd0, Y_STATE, X_STATE};
  localparam logic [63:0] CHANNEL_ENTRY = {35'd0, 9'd0, 1'b0, 3'd7, 8'd3, 8'd100};
  localparam logic [63:0] PATH_ENTRY = {19'd0, 4'd4, -12'sd200, 12'sd300, 8'd5, 1'b0, 8'd0};

  // Sequence
  initial begin
    // Hold both resets, and check from the point where both domains are in reset
    $display("xcheck: resets low for %0d clk cycles", RESET_CYCLES);
    repeat (CHECK_START_CYCLES) begin
      @(posedge clk);
    end
    #1;
    checking = 1'b1;
    $display("xcheck: checking every output from cycle %0d", cycle);
    repeat (RESET_CYCLES - CHECK_START_CYCLES) begin
      @(posedge clk);
    end
    #1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("xcheck: resets released at cycle %0d", cycle);

    repeat (IDLE_CYCLES) begin
      @(posedge clk);
    end
    $display("xcheck: %0d idle cycles done at cycle %0d", IDLE_CYCLES, cycle);

    // Register accesses, one of them refused for its strobes
    @(posedge axi_clk);
    #1;
    read_expect(ID_ADDRESS, ID_VALUE, OKAY);
    write_expect(IRQ_ENABLE_ADDRESS, 32'h0000001F, 4'hF, OKAY);
    read_expect(IRQ_ENABLE_ADDRESS, 32'h0000001F, OKAY);
    write_expect(IRQ_ENABLE_ADDRESS, 32'h00000000, 4'h3, SLVERR);
    read_expect(UNLISTED_ADDRESS, 32'h00000000, SLVERR);
    $display("xcheck: register accesses done at cycle %0d", cycle);
    wait_bit(STATUS_ADDRESS, CLEAR_DONE, 1'b1, "chip buffer clear done");

    // One window with one path, then an empty window that drains it
    send_symbol(64'h0123_4567_89AB_CDEF, 1'b1);
    write_entry(CONTEXT_ADDRESS, 0, HEADER_ENTRY);
    write_entry(CONTEXT_ADDRESS, 1, CHANNEL_ENTRY);
    write_entry(PATH_ADDRESS, 0, PATH_ENTRY);
    write_expect(PATH_COUNT_ADDRESS, 32'd1, 4'hF, OKAY);
    $display("xcheck: tables written, first strobe at cycle %0d", cycle);
    strobe_window();
    wait_bit(IRQ_STATUS_ADDRESS, WINDOW_DONE, 1'b1, "first window done");
    if (!irq_seen) begin
      fail("irq not raised by window done");
    end
    write_expect(IRQ_STATUS_ADDRESS, 32'h0000001F, 4'hF, OKAY);
    write_expect(PATH_COUNT_ADDRESS, 32'd0, 4'hF, OKAY);
    cnc_pattern = 1'b1;
    strobe_window();
    $display("xcheck: second strobe at cycle %0d, draining", cycle);
    wait_bit(IRQ_STATUS_ADDRESS, DRAIN_DONE, 1'b1, "drain done");
    cnc_pattern = 1'b0;
    write_expect(IRQ_STATUS_ADDRESS, 32'h0000001F, 4'hF, OKAY);
    read_expect(WINDOW_COUNT_ADDRESS, 32'd2, OKAY);
    if (cnc_words != WINDOW_WORDS || !cnc_last_seen) begin
      fail($sformatf("canceller sent %0d words, last %0s", cnc_words, cnc_last_seen ? "seen" : "missing"));
    end
    $display("xcheck: %0d canceller words, traffic done at cycle %0d", cnc_words, cycle);

    repeat (IDLE_CYCLES) begin
      @(posedge clk);
    end

    // Summary
    for (int i = 0; i < PORTS; i++) begin
      if (unknown_count[i] > 0) begin
        $display("xcheck: %s unknown in %0d of %0d samples", port_name[i], unknown_count[i], samples);
      end
      if (idle_data_unknown[i] > 0) begin
        $display("xcheck: note %s unknown in %0d samples with its valid low", port_name[i], idle_data_unknown[i]);
      end
    end
    $display("xcheck: end at cycle %0d, %0d samples, %0d unknown, %0d other failures",
             cycle, samples, unknown_samples, failures);
    if (unknown_samples == 0 && failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
