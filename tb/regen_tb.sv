// Pieris-REGEN top-level testbench
`timescale 1ns / 1ps

module regen_tb;

  // Register map
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0004;
  localparam logic [15:0] IRQ_STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE_ADDRESS = 16'h000C;
  localparam logic [15:0] PATH_COUNT_ADDRESS = 16'h0010;
  localparam logic [15:0] SEQ_POSITION_ADDRESS = 16'h0014;
  localparam logic [15:0] CONTEXT_GUARD_ADDRESS = 16'h0018;
  localparam logic [15:0] BUSY_CYCLES_ADDRESS = 16'h001C;
  localparam logic [15:0] REFUSED_COUNT_ADDRESS = 16'h0020;
  localparam logic [15:0] WINDOW_COUNT_ADDRESS = 16'h0024;
  localparam logic [15:0] CONTEXT_ADDRESS = 16'h1000;
  localparam logic [15:0] PATH_ADDRESS = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h52470001;

  // Register fields
  localparam int CLEAR_DONE = 0;
  localparam int WINDOW_ACTIVE = 1;
  localparam int DRAIN_ACTIVE = 2;
  localparam int SYMBOLS_LOADED = 3;
  localparam int WINDOW_DONE = 0;
  localparam int DRAIN_DONE = 1;
  localparam int OVERRUN = 2;
  localparam int WRITE_REFUSED = 3;
  localparam int SATURATION = 4;

  // Responses
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int LOST = -1;

  // Case files
  localparam int CONTEXT_TABLE = 1;
  localparam int SAT_CLEAR = 0;
  localparam int SAT_SET = 1;
  localparam int WINDOW_WORDS = 4096;
  localparam int AXI_TIMEOUT = 3000;
  localparam int MAX_ERRORS = 20;

  // Core reset 640 cycles after a strobe served at once, when a window of eight streams sends an
  // update to every partition in nearly every cycle
  localparam int MID_WINDOW_CYCLES = 640;

  // Canceller ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;
  localparam int READY_BURSTY = 3;

  // Clocks and resets
  real period_ns = 8.6805;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // AXI4-Lite
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic irq;

  // Streams
  logic [63:0] sym_data = '0;
  logic sym_valid = 1'b0;
  logic sym_ready;
  logic sym_last = 1'b0;
  logic win_strobe = 1'b0;
  logic [31:0] cnc_data;
  logic cnc_valid;
  logic cnc_ready = 1'b0;
  logic cnc_last;
  logic [7:0] scan_out;

  regen_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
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
    .irq(irq),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_last(sym_last),
    .win_strobe(win_strobe),
    .cnc_data(cnc_data),
    .cnc_valid(cnc_valid),
    .cnc_ready(cnc_ready),
    .cnc_last(cnc_last),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Case data
  logic [127:0] window_memory [0:63];
  logic [79:0] table_memory [0:1023];
  logic [63:0] symbol_memory [0:4095];
  logic [31:0] expected_memory [0:24 * WINDOW_WORDS];
  logic [63:0] alternative_memory [0:2047];
  logic [31:0] parameter_memory [0:15];

  // Bench state
  string test_name = "";
  longint cycle = 0;
  int errors = 0;
  bit checks_on = 1'b0;
  bit finished = 1'b0;

  // Drain bookkeeping
  int drain_queue [$];
  int drain_word = 0;
  int drains_checked = 0;
  bit drain_abandon = 1'b0;
  bit slot_deviated [0:23];
  int slot_saturation [0:23];
  bit cnc_held = 1'b0;
  logic [32:0] cnc_held_word = '0;
  int ready_mode = READY_ALWAYS;
  logic [15:0] ready_lfsr = 16'hACE1;
  int stall_left = 0;

  // Symbol bookkeeping
  bit sym_quiet = 1'b0;
  bit hold_quiet = 1'b0;
  bit sym_abort = 1'b0;
  bit sym_busy = 1'b0;
  int sym_sent = 0;

  // AXI bookkeeping
  bit axi_abort = 1'b0;
  int write_busy = 0;
  int read_busy = 0;
  longint aw_fire_cycle = -1;
  bit b_held = 1'b0;
  logic [1:0] b_held_resp = '0;
  bit r_held = 1'b0;
  logic [33:0] r_held_word = '0;
  int flight_write_response = 0;
  int flight_read_response = 0;
  logic [31:0] flight_read_data = '0;

  // Reset and strobe bookkeeping
  int core_low_edges = 0;
  int core_high_edges = 0;
  int axi_low_edges = 0;
  int axi_high_edges = 0;
  bit mid_reset = 1'b0;
  longint strobe_cycle = 0;
  longint window_strobe_cycle [0:63];
  int strobes_sent = 0;
  longint reset_release_cycle = 0;
  logic irq_seen = 1'b0;
  longint irq_rise_cycle = -1;
  int windows_swapped = 0;

  // Generate both clocks from one process so that axi_clk rises with every other clk edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    core_high_edges <= rst_n ? core_high_edges + 1 : 0;
  end

  always @(posedge axi_clk) begin
    axi_low_edges <= axi_rst_n ? 0 : axi_low_edges + 1;
    axi_high_edges <= axi_rst_n ? axi_high_edges + 1 : 0;
  end

  // Reset windows as the specification places them, three edges after each pin change
  function automatic bit core_in_reset();
    return (!rst_n && core_low_edges >= 3) || (rst_n && core_high_edges < 3);
  endfunction

  // An address can still be taken on the first axi_clk edge at or after the edge where the core
  // enters reset, which is the fourth edge after the pin falls when the third is not an axi_clk edge
  function automatic bit core_accepting_blocked();
    return (!rst_n && core_low_edges >= 4) || (rst_n && core_high_edges < 2);
  endfunction

  function automatic bit axi_in_reset();
    return (!axi_rst_n && axi_low_edges >= 3) || (axi_rst_n && axi_high_edges < 3);
  endfunction

  // Report and stop
  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  initial begin
    wait (errors >= MAX_ERRORS);
    $display("too many errors, stopping");
    end_run();
  end

  task automatic end_run();
    if (finished) return;
    finished = 1'b1;
    $display("[%s] %0d errors, %0d drains checked, %0d clk cycles", test_name, errors, drains_checked, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%s] cycle %0d: %s", test_name, cycle, message);
  endtask

  // Clock phases: drive on the falling edge of clk, sample a quarter period later
  task automatic clk_drive();
    @(negedge clk);
  endtask

  task automatic clk_settle();
    #(period_ns / 4.0);
  endtask

  task automatic clk_wait(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic axi_drive();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  task automatic axi_settle();
    do @(negedge clk); while (axi_clk !== 1'b0);
    #(period_ns / 4.0);
  endtask

  // Case file fields
  function automatic int window_count(input int w);
    return int'(window_memory[w][127:112]);
  endfunction

  function automatic int window_table_first(input int w);
    return int'(window_memory[w][111:96]);
  endfunction

  function automatic int window_table_count(input int w);
    return int'(window_memory[w][95:80]);
  endfunction

  function automatic int window_symbol_first(input int w);
    return int'(window_memory[w][79:64]);
  endfunction

  function automatic int window_symbol_count(input int w);
    return int'(window_memory[w][63:48]);
  endfunction

  function automatic int window_slot(input int w);
    return int'(window_memory[w][47:32]);
  endfunction

  function automatic int window_saturation(input int w);
    return int'(window_memory[w][31:16]);
  endfunction

  function automatic bit window_sym_last(input int w);
    return window_memory[w][0];
  endfunction

  function automatic bit window_end(input int w);
    return window_memory[w][127:112] == 16'hFFFF;
  endfunction

  function automatic logic [15:0] table_address(input int kind, input int index);
    return (kind == CONTEXT_TABLE ? CONTEXT_ADDRESS : PATH_ADDRESS) + 16'(8 * index);
  endfunction

  // Latest value of a table entry that the case files write up to window last_window
  function automatic logic [63:0] case_entry(input int kind, input int index, input int last_window);
    logic [63:0] value;
    value = '0;
    for (int w = 0; w <= last_window; w++) begin
      for (int t = window_table_first(w); t < window_table_first(w) + window_table_count(w); t++) begin
        if (int'(table_memory[t][79:72]) == kind && int'(table_memory[t][71:64]) == index) value = table_memory[t][63:0];
      end
    end
    return value;
  endfunction

  //------------------------------------------------------------------
  // AXI4-Lite master
  //------------------------------------------------------------------

  // Write and read servers hold the handshakes; callers queue one access each
  logic [15:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  int write_delays [3] = '{0, 0, 0};
  bit write_pending = 1'b0;
  int write_response = 0;
  int write_expected = -2;
  logic [15:0] read_address = '0;
  int read_delay = 0;
  bit read_pending = 1'b0;
  int read_response = 0;
  int read_expected = -2;
  logic [31:0] read_data = '0;

  initial begin
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    int cycles;
    forever begin
      axi_drive();
      if (write_pending) begin
        write_busy = 1;
        write_response = LOST;
        aw_done = 1'b0;
        w_done = 1'b0;
        cycles = 0;
        s_axi_awaddr = write_address;
        s_axi_wdata = write_data;
        s_axi_wstrb = write_strobe;
        forever begin
          if (!aw_done) s_axi_awvalid = cycles >= write_delays[0];
          if (!w_done) s_axi_wvalid = cycles >= write_delays[1];
          s_axi_bready = cycles >= write_delays[2];
          axi_settle();
          if (axi_abort) break;
          if (s_axi_bvalid && !(aw_done && w_done)) fail($sformatf("write 0x%04h: BVALID before address and data", write_address));
          aw_fire = s_axi_awvalid && s_axi_awready;
          w_fire = s_axi_wvalid && s_axi_wready;
          b_fire = s_axi_bvalid && s_axi_bready && aw_done && w_done;
          if (aw_fire) aw_fire_cycle = cycle + 1;
          if (b_fire) write_response = int'(s_axi_bresp);
          axi_drive();
          if (aw_fire) begin
            aw_done = 1'b1;
            s_axi_awvalid = 1'b0;
          end
          if (w_fire) begin
            w_done = 1'b1;
            s_axi_wvalid = 1'b0;
          end
          if (b_fire) break;
          cycles++;
          if (cycles > AXI_TIMEOUT) begin
            fail($sformatf("write 0x%04h: no response after %0d axi_clk cycles", write_address, AXI_TIMEOUT));
            break;
          end
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        if (write_expected != -2 && write_response != write_expected)
          fail($sformatf("write 0x%04h = 0x%08h strobe %h: response %0d, expected %0d", write_address, write_data,
                         write_strobe, write_response, write_expected));
        write_expected = -2;
        write_busy = 0;
        write_pending = 1'b0;
      end
    end
  end

  initial begin
    bit ar_done;
    bit ar_fire;
    bit r_fire;
    int cycles;
    forever begin
      axi_drive();
      if (read_pending) begin
        read_busy = 1;
        read_response = LOST;
        read_data = '0;
        ar_done = 1'b0;
        cycles = 0;
        s_axi_araddr = read_address;
        s_axi_arvalid = 1'b1;
        forever begin
          s_axi_rready = cycles >= read_delay;
          axi_settle();
          if (axi_abort) break;
          if (s_axi_rvalid && !ar_done) fail($sformatf("read 0x%04h: RVALID before the address", read_address));
          ar_fire = s_axi_arvalid && s_axi_arready;
          r_fire = s_axi_rvalid && s_axi_rready && ar_done;
          if (r_fire) begin
            read_data = s_axi_rdata;
            read_response = int'(s_axi_rresp);
          end
          axi_drive();
          if (ar_fire) begin
            ar_done = 1'b1;
            s_axi_arvalid = 1'b0;
          end
          if (r_fire) break;
          cycles++;
          if (cycles > AXI_TIMEOUT) begin
            fail($sformatf("read 0x%04h: no response after %0d axi_clk cycles", read_address, AXI_TIMEOUT));
            break;
          end
        end
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        if (read_expected != -2 && read_response != read_expected)
          fail($sformatf("read 0x%04h: response %0d, expected %0d", read_address, read_response, read_expected));
        if (read_expected != -2 && read_response == SLVERR && read_data != 0)
          fail($sformatf("read 0x%04h: SLVERR with data 0x%08h", read_address, read_data));
        read_expected = -2;
        read_busy = 0;
        read_pending = 1'b0;
      end
    end
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe_bits,
                           output int response, input int aw_delay = 0, input int w_delay = 0,
                           input int b_delay = 0, input int expected = -2);
    while (write_pending) @(negedge clk);
    write_expected = expected;
    write_address = address;
    write_data = data;
    write_strobe = strobe_bits;
    write_delays = '{aw_delay, w_delay, b_delay};
    write_pending = 1'b1;
    while (write_pending) @(negedge clk);
    response = write_response;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response,
                          input int r_delay = 0, input int expected = -2);
    while (read_pending) @(negedge clk);
    read_expected = expected;
    read_address = address;
    read_delay = r_delay;
    read_pending = 1'b1;
    while (read_pending) @(negedge clk);
    data = read_data;
    response = read_response;
  endtask

  // Response checks sit in the servers, so that each call site stays small
  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input int expected,
                              input logic [3:0] strobe_bits = 4'hF);
    int response;
    axi_write(address, data, strobe_bits, response, 0, 0, 0, expected);
  endtask

  task automatic expect_read(input logic [15:0] address, output logic [31:0] data, input int expected = OKAY);
    int response;
    axi_read(address, data, response, 0, expected);
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    expect_read(address, data);
    if (data !== expected) fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic write_entry(input int kind, input int index, input logic [63:0] value, input int expected = OKAY);
    expect_write(table_address(kind, index), value[31:0], OKAY);
    expect_write(table_address(kind, index) + 16'd4, value[63:32], expected);
  endtask

  task automatic read_entry(input int kind, input int index, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    expect_read(table_address(kind, index), low);
    expect_read(table_address(kind, index) + 16'd4, high);
    value = {high, low};
  endtask

  // Poll a register until masked bits match, within a number of clk cycles
  task automatic poll(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                      input int timeout, input string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      expect_read(address, data);
      if ((data & mask) == value) break;
      if (cycle - start > longint'(timeout)) begin
        fail($sformatf("%s: 0x%04h still 0x%08h after %0d cycles", what, address, data, timeout));
        break;
      end
      clk_wait(8);
    end
  endtask

  //------------------------------------------------------------------
  // Accesses on chosen edges
  //------------------------------------------------------------------

  // These drive the pins themselves, so that each handshake lands on a planned axi_clk edge
  // whatever a reset does around it. An edge is named by the value of cycle after it, and a valid
  // rises half a clk cycle after the axi_clk edge before the one it is meant for.
  task automatic timed_write(input logic [15:0] address, input logic [31:0] data, input longint address_edge,
                             input longint data_edge, output int response, output longint address_taken,
                             output longint data_taken);
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit aw_done;
    bit w_done;
    int cycles;
    write_busy = 1;
    response = LOST;
    address_taken = -1;
    data_taken = -1;
    aw_fire = 1'b0;
    w_fire = 1'b0;
    b_fire = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    cycles = 0;
    forever begin
      axi_drive();
      if (aw_fire) begin
        aw_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (b_fire || axi_abort) break;
      if (!aw_done && cycle + 2 >= address_edge) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
      end
      if (!w_done && cycle + 2 >= data_edge) begin
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
      end
      s_axi_bready = 1'b1;
      axi_settle();
      if (axi_abort) break;
      if (s_axi_bvalid && !(aw_done && w_done))
        fail($sformatf("write 0x%04h: BVALID before address and data", address));
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      b_fire = s_axi_bvalid && aw_done && w_done;
      if (aw_fire) address_taken = cycle + 1;
      if (w_fire) data_taken = cycle + 1;
      if (b_fire) response = int'(s_axi_bresp);
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("write 0x%04h: no response after %0d axi_clk cycles", address, AXI_TIMEOUT));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    write_busy = 0;
  endtask

  task automatic timed_read(input logic [15:0] address, input longint address_edge, output logic [31:0] data,
                            output int response, output longint address_taken);
    bit ar_fire;
    bit r_fire;
    bit ar_done;
    int cycles;
    read_busy = 1;
    response = LOST;
    data = '0;
    address_taken = -1;
    ar_fire = 1'b0;
    r_fire = 1'b0;
    ar_done = 1'b0;
    cycles = 0;
    forever begin
      axi_drive();
      if (ar_fire) begin
        ar_done = 1'b1;
        s_axi_arvalid = 1'b0;
      end
      if (r_fire || axi_abort) break;
      if (!ar_done && cycle + 2 >= address_edge) begin
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
      end
      s_axi_rready = 1'b1;
      axi_settle();
      if (axi_abort) break;
      if (s_axi_rvalid && !ar_done) fail($sformatf("read 0x%04h: RVALID before the address", address));
      ar_fire = s_axi_arvalid && s_axi_arready;
      r_fire = s_axi_rvalid && ar_done;
      if (ar_fire) address_taken = cycle + 1;
      if (r_fire) begin
        data = s_axi_rdata;
        response = int'(s_axi_rresp);
      end
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("read 0x%04h: no response after %0d axi_clk cycles", address, AXI_TIMEOUT));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    read_busy = 0;
  endtask

  // Wait for the falling edge of clk after a given edge
  task automatic wait_edge(input longint target, input string what);
    while (cycle < target) @(negedge clk);
    if (cycle != target)
      fail($sformatf("%s planned after edge %0d, bench late by %0d edges", what, target, cycle - target));
  endtask

  // Hold rst_n low from after fall_edge for a number of clk cycles
  task automatic core_reset_pulse(input longint fall_edge, input int low_cycles);
    wait_edge(fall_edge, "rst_n fall");
    drain_abandon = 1'b1;
    rst_n = 1'b0;
    clk_wait(low_cycles);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    windows_swapped = 0;
    strobes_sent = 0;
    sym_quiet = 1'b0;
  endtask

  // Hold axi_rst_n low from after fall_edge for a number of axi_clk cycles
  task automatic axi_reset_pulse(input longint fall_edge, input int low_cycles);
    wait_edge(fall_edge, "axi_rst_n fall");
    axi_abort = 1'b1;
    axi_rst_n = 1'b0;
    clk_wait(2 * low_cycles);
    axi_rst_n = 1'b1;
    axi_abort = 1'b0;
  endtask

  //------------------------------------------------------------------
  // Monitors
  //------------------------------------------------------------------

  // AXI outputs: held responses, stale responses and reset behaviour
  initial begin
    forever begin
      axi_settle();
      if (checks_on) begin
        if (axi_in_reset()) begin
          if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid || irq)
            fail("AXI port or irq not idle while axi_rst_n holds the AXI domain in reset");
          b_held = 1'b0;
          r_held = 1'b0;
        end else begin
          if (b_held && !(s_axi_bvalid && s_axi_bresp == b_held_resp)) fail("BVALID or BRESP changed before BREADY");
          if (r_held && !(s_axi_rvalid && {s_axi_rresp, s_axi_rdata} == r_held_word))
            fail("RVALID, RRESP or RDATA changed before RREADY");
          if (axi_rst_n && s_axi_bvalid && write_busy == 0) fail("write response with no write outstanding");
          if (axi_rst_n && s_axi_rvalid && read_busy == 0) fail("read response with no read outstanding");
          if (core_accepting_blocked() && ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready)))
            fail("AXI address accepted while the core is in reset");
          b_held = s_axi_bvalid && !s_axi_bready;
          b_held_resp = s_axi_bresp;
          r_held = s_axi_rvalid && !s_axi_rready;
          r_held_word = {s_axi_rresp, s_axi_rdata};
        end
      end
    end
  end

  // Core streams in reset, symbol ready after a complete load, irq edges
  initial begin
    forever begin
      clk_drive();
      clk_settle();
      if (checks_on) begin
        if (core_in_reset() && (sym_ready || cnc_valid)) fail("sym_ready or cnc_valid high while the core is in reset");
        if (sym_quiet && sym_ready && !core_in_reset()) fail("sym_ready high after a complete symbol load, before the swap");
        if (irq && !irq_seen) irq_rise_cycle = cycle;
      end
      irq_seen = irq;
    end
  end

  // Canceller stream: ready pattern, word checks against the expected drains
  function automatic bit next_ready();
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_STALL: return 1'b0;
      READY_RANDOM: return ready_lfsr[1:0] != 2'b00;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (ready_lfsr[15:7] == 9'h0) stall_left = 200 + int'(ready_lfsr[6:0]);
        return ready_lfsr[0];
      end
    endcase
  endfunction

  function automatic bit alternative_allowed(input int slot, input int index, input logic [31:0] value);
    for (int a = 0; a < 2048; a++) begin
      if (alternative_memory[a] === 64'hFFFF_FFFF_FFFF_FFFF) break;
      if (int'(alternative_memory[a][63:48]) == slot && int'(alternative_memory[a][47:32]) == index &&
          alternative_memory[a][31:0] == value) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic check_word(input logic [31:0] value, input bit last);
    int slot;
    logic [31:0] expected;
    if (drain_queue.size() == 0) begin
      fail($sformatf("canceller word 0x%08h with no drain expected", value));
      return;
    end
    slot = drain_queue[0];
    expected = expected_memory[slot * WINDOW_WORDS + drain_word];
    if (value !== expected) begin
      if (alternative_allowed(slot, drain_word, value)) slot_deviated[slot] = 1'b1;
      else
        fail($sformatf("drain %0d antenna %0d chip %0d: got I %0d Q %0d, expected I %0d Q %0d", slot,
                       drain_word / 2048, drain_word % 2048, $signed(value[15:0]), $signed(value[31:16]),
                       $signed(expected[15:0]), $signed(expected[31:16])));
    end
    if (last != (drain_word == WINDOW_WORDS - 1))
      fail($sformatf("drain %0d word %0d: cnc_last is %0b", slot, drain_word, last));
    drain_word++;
    if (drain_word == WINDOW_WORDS) begin
      if (slot_saturation[slot] == 0 && slot_deviated[slot])
        fail($sformatf("drain %0d left an exact sum on a saturation, and SATURATION was not set", slot));
      void'(drain_queue.pop_front());
      drain_word = 0;
      drains_checked++;
      note($sformatf("drain %0d: 4096 words checked", slot));
    end
  endtask

  initial begin
    forever begin
      clk_drive();
      cnc_ready = next_ready();
      clk_settle();
      if (checks_on) begin
        if (core_in_reset()) begin
          if (drain_abandon) begin
            drain_queue.delete();
            drain_word = 0;
            drain_abandon = 1'b0;
          end
          cnc_held = 1'b0;
        end else begin
          if (cnc_held && !(cnc_valid && {cnc_last, cnc_data} == cnc_held_word))
            fail("cnc_valid, cnc_data or cnc_last changed before the transfer");
          if (cnc_valid && cnc_ready) check_word(cnc_data, cnc_last);
          cnc_held = cnc_valid && !cnc_ready;
          cnc_held_word = {cnc_last, cnc_data};
        end
      end
    end
  end

  //------------------------------------------------------------------
  // Stream drivers
  //------------------------------------------------------------------

  // Send a window's symbol words, with gap idle cycles ahead of each word
  task automatic send_symbols(input int w, input int gap);
    int first;
    int count;
    first = window_symbol_first(w);
    count = window_symbol_count(w);
    sym_busy = 1'b1;
    sym_sent = 0;
    for (int i = 0; i < count; i++) begin
      repeat (gap) begin
        clk_drive();
        sym_valid = 1'b0;
      end
      clk_drive();
      sym_valid = 1'b1;
      sym_data = symbol_memory[first + i];
      sym_last = window_sym_last(w) && i == count - 1;
      forever begin
        clk_settle();
        if (sym_abort || sym_ready) break;
        clk_drive();
      end
      if (sym_abort) break;
      sym_sent++;
    end
    clk_drive();
    sym_valid = 1'b0;
    sym_last = 1'b0;

    // Hold sym_ready low from here only when no strobe waits, since a pending strobe may swap at once
    if (!sym_abort && strobes_sent == windows_swapped) sym_quiet = 1'b1;
    sym_busy = 1'b0;
  endtask

  task automatic pulse_strobe();
    clk_drive();
    win_strobe = 1'b1;
    strobe_cycle = cycle + 1;
    strobes_sent++;
    clk_drive();
    win_strobe = 1'b0;
    if (!hold_quiet) sym_quiet = 1'b0;
  endtask

  //------------------------------------------------------------------
  // Window steps
  //------------------------------------------------------------------

  task automatic load_tables(input int w);
    int first;
    first = window_table_first(w);
    for (int t = first; t < first + window_table_count(w); t++)
      write_entry(int'(table_memory[t][79:72]), int'(table_memory[t][71:64]), table_memory[t][63:0]);
  endtask

  task automatic load_window(input int w);
    load_tables(w);
    expect_write(PATH_COUNT_ADDRESS, 32'(window_count(w)), OKAY);
  endtask

  task automatic start_window(input int w);
    pulse_strobe();
    window_strobe_cycle[w] = strobe_cycle;
    if (window_count(w) > 0) begin
      drain_queue.push_back(window_slot(w));
      slot_deviated[window_slot(w)] = 1'b0;
      slot_saturation[window_slot(w)] = window_saturation(w);
    end
  endtask

  task automatic wait_swap(input int count, input int timeout = 100000);
    poll(WINDOW_COUNT_ADDRESS, 32'hFFFF_FFFF, 32'(count), timeout, $sformatf("swap %0d", count));
    windows_swapped = count;
  endtask

  // Wait for window done, then check its flags and busy cycles
  task automatic finish_window(input int w, input int timeout = 200000);
    poll(STATUS_ADDRESS, 32'h2, 32'h0, timeout, $sformatf("window %0d done", w));
    check_window_done(w);
  endtask

  task automatic check_window_done(input int w);
    logic [31:0] status;
    logic [31:0] busy;
    int expected_saturation;
    expect_read(IRQ_STATUS_ADDRESS, status);
    if (!status[WINDOW_DONE]) fail($sformatf("window %0d: WINDOW_ACTIVE fell without WINDOW_DONE", w));
    expected_saturation = window_saturation(w);
    if (expected_saturation == SAT_SET && !status[SATURATION]) fail($sformatf("window %0d: SATURATION not set", w));
    if (expected_saturation == SAT_CLEAR && status[SATURATION]) fail($sformatf("window %0d: SATURATION set", w));
    if (window_count(w) > 0) slot_saturation[window_slot(w)] = status[SATURATION] ? SAT_SET : SAT_CLEAR;
    expect_write(IRQ_STATUS_ADDRESS, 32'h11, OKAY);
    expect_read(BUSY_CYCLES_ADDRESS, busy);
    if (busy < 32'(window_count(w) * 256) || longint'(busy) > cycle - window_strobe_cycle[w])
      fail($sformatf("window %0d: BUSY_CYCLES %0d outside %0d to %0d", w, busy, window_count(w) * 256,
                     cycle - window_strobe_cycle[w]));
    note($sformatf("window %0d done, %0d streams, BUSY_CYCLES %0d, SATURATION %0b", w, window_count(w), busy,
                   status[SATURATION]));
  endtask

  // Play one window from its tables to window done
  task automatic play_window(input int w, input int gap = 0);
    load_window(w);
    if (window_count(w) > 0) send_symbols(w, gap);
    start_window(w);
    wait_swap(windows_swapped + 1);
    if (window_count(w) > 0) finish_window(w);
    else check_read(BUSY_CYCLES_ADDRESS, 0, "BUSY_CYCLES after an empty window");
  endtask

  task automatic wait_drains(input int timeout = 200000, input int left = 0);
    longint start;
    start = cycle;
    while (drain_queue.size() > left) begin
      clk_wait(16);
      if (cycle - start > longint'(timeout)) begin
        fail($sformatf("%0d drains still expected after %0d cycles (word %0d)", drain_queue.size(), timeout,
                       drain_word));
        break;
      end
    end
  endtask

  task automatic wait_drain_word(input int word, input int timeout = 50000);
    longint start;
    start = cycle;
    while (drain_word < word) begin
      clk_wait(1);
      if (cycle - start > longint'(timeout)) begin
        fail($sformatf("drain did not reach word %0d", word));
        break;
      end
    end
  endtask

  // Apply both resets at time zero, then wait for the chip buffer clear
  task automatic start_engine();
    logic [31:0] status;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) axi_drive();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    reset_release_cycle = cycle;
    repeat (4) axi_drive();
    checks_on = 1'b1;
    expect_read(STATUS_ADDRESS, status);
    if (status[CLEAR_DONE]) fail("CLEAR_DONE set right after reset");
    wait_clear_done();
  endtask

  task automatic wait_clear_done();
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      expect_read(STATUS_ADDRESS, status);
      if (status[CLEAR_DONE]) break;
      if (cycle - start > 5000) begin
        fail("CLEAR_DONE not set 5000 cycles after reset");
        break;
      end
    end
    if (cycle - reset_release_cycle < 512)
      fail($sformatf("CLEAR_DONE set %0d cycles after reset, before a 512-cycle clear", cycle - reset_release_cycle));
    note($sformatf("chip buffer clear done, %0d cycles after reset", cycle - reset_release_cycle));
  endtask

  // Wait for forked senders, which start only once this process blocks
  task automatic wait_senders();
    clk_wait(2);
    while (sym_busy || write_busy != 0 || read_busy != 0) clk_wait(1);
  endtask

  task automatic finish_test();
    wait_drains();
    clk_wait(300);
    if (drain_queue.size() != 0) fail("drains left over");
    end_run();
  endtask

  function automatic logic [31:0] status_pending(input logic [31:0] status);
    return 32'(status[11:8]);
  endfunction

  //------------------------------------------------------------------
  // Runs
  //------------------------------------------------------------------

  // Sustained rate over one window of 60 streams
  task automatic run_workload();
    logic [31:0] busy;
    logic [31:0] status;
    longint workload_cycles;
    longint updates;
    start_engine();
    expect_write(IRQ_ENABLE_ADDRESS, 32'h1, OKAY);
    expect_write(IRQ_STATUS_ADDRESS, 32'h1F, OKAY);
    load_window(0);
    send_symbols(0, 0);
    clk_wait(8);
    if (irq) fail("irq high before the window");
    note("window strobe, measuring to the rise of irq with only WINDOW_DONE enabled");
    irq_rise_cycle = -1;
    start_window(0);
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    while (irq_rise_cycle < 0 && cycle - strobe_cycle < 200000) clk_wait(1);
    if (irq_rise_cycle < 0) fail("irq did not rise within 200000 cycles of the strobe");
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    workload_cycles = irq_rise_cycle - strobe_cycle;
    updates = longint'(window_count(0)) * 2048;
    $display("FIGURE workload_chip_updates %0d", updates);
    $display("FIGURE workload_cycles %0d", workload_cycles);
    note($sformatf("%0d chip updates in %0d cycles, %0.3f per cycle", updates, workload_cycles,
                   real'(updates) / real'(workload_cycles)));
    expect_read(BUSY_CYCLES_ADDRESS, busy);
    note($sformatf("BUSY_CYCLES %0d", busy));
    if (busy < 32'(window_count(0) * 256) || longint'(busy) > workload_cycles)
      fail($sformatf("BUSY_CYCLES %0d is not between %0d and the port measurement", busy, window_count(0) * 256));
    expect_read(IRQ_STATUS_ADDRESS, status);
    if (status[4:0] != 5'b00001) fail($sformatf("IRQ_STATUS 0x%02h after the workload window, expected 0x01", status));
    expect_write(IRQ_STATUS_ADDRESS, 32'h1F, OKAY);
    windows_swapped = 1;
    play_window(1);
    wait_drains();
    expect_read(IRQ_STATUS_ADDRESS, status);
    if (!status[DRAIN_DONE]) fail("DRAIN_DONE not set after the drain");
    finish_test();
  endtask

  // Same-word hits at several distances and four lanes on the same pairs
  task automatic run_forwarding();
    start_engine();
    ready_mode = READY_RANDOM;
    for (int w = 0; !window_end(w); w++) begin
      note($sformatf("window %0d, %0d streams", w, window_count(w)));
      play_window(w);
    end
    finish_test();
  endtask

  // Drains of a full, a one-stream and an empty window under backpressure
  task automatic run_drain();
    logic [31:0] status;
    start_engine();
    ready_mode = READY_BURSTY;
    for (int w = 0; !window_end(w); w++) begin
      note($sformatf("window %0d, %0d streams", w, window_count(w)));
      play_window(w);
      if (w == 1 || w == 2) begin
        expect_read(STATUS_ADDRESS, status);
        if (!status[DRAIN_ACTIVE]) fail($sformatf("DRAIN_ACTIVE clear during the drain after window %0d", w));
      end
    end
    wait_drains();
    if (drains_checked != 4) fail($sformatf("%0d drains, expected 4", drains_checked));
    expect_read(STATUS_ADDRESS, status);
    if (status[DRAIN_ACTIVE]) fail("DRAIN_ACTIVE set with no drain left");
    finish_test();
  endtask

  // Core reset in mid-traffic, then a window from the first cycle allowed
  task automatic run_core_reset();
    logic [31:0] status;
    logic [63:0] entry;
    int entry_index;
    logic [63:0] new_entry;
    logic [63:0] staged_entry;
    start_engine();
    entry_index = int'(parameter_memory[0]);
    new_entry = {parameter_memory[2], parameter_memory[1]};

    // Nothing is staged after the reset at power-up
    read_entry(2, entry_index, entry);
    expect_write(table_address(2, entry_index) + 16'd4, new_entry[63:32], SLVERR);
    read_entry(2, entry_index, staged_entry);
    if (staged_entry != entry)
      fail($sformatf("high word before any low word changed the entry to 0x%016h", staged_entry));
    write_entry(2, entry_index, 64'h0);
    ready_mode = READY_RANDOM;
    play_window(0);
    load_window(1);
    send_symbols(1, 0);
    start_window(1);
    wait_swap(2);
    wait_drain_word(300);
    expect_read(STATUS_ADDRESS, status);
    if (!status[WINDOW_ACTIVE] || !status[DRAIN_ACTIVE]) fail("window 1 and the drain should both be running");

    // Start the next symbol load and a table write, then reset the core with the write in flight
    fork
      send_symbols(2, 3);
    join_none
    expect_write(table_address(2, entry_index), new_entry[31:0], OKAY);
    aw_fire_cycle = -1;
    fork
      axi_write(table_address(2, entry_index) + 16'd4, new_entry[63:32], 4'hF, flight_write_response);
    join_none
    while (aw_fire_cycle < 0) clk_wait(1);
    clk_drive();
    note("rst_n low with a table write in flight, mid-window, mid-drain and mid-load");
    drain_abandon = 1'b1;
    sym_abort = 1'b1;
    rst_n = 1'b0;

    // Present a read while the core is in reset; it must wait for the reset to end
    clk_wait(4);
    fork
      axi_read(ID_ADDRESS, flight_read_data, flight_read_response);
    join_none
    clk_wait(12);
    if (sym_busy) fail("symbol sender still busy in reset");
    if (write_busy != 0) fail("write accepted before the core reset was not answered within 16 cycles of reset");
    axi_drive();
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    sym_abort = 1'b0;
    sym_quiet = 1'b0;
    windows_swapped = 0;
    strobes_sent = 0;

    // First cycle after the core leaves reset: symbols, strobe and an AXI write
    repeat (3) @(posedge clk);
    note("core out of reset: symbols, strobe and PATH_COUNT write from the first cycle");
    fork
      send_symbols(2, 0);
      pulse_strobe();
      expect_write(PATH_COUNT_ADDRESS, 32'(window_count(2)), OKAY);
    join_none
    drain_queue.push_back(window_slot(2));
    slot_deviated[window_slot(2)] = 1'b0;
    slot_saturation[window_slot(2)] = window_saturation(2);
    wait_senders();

    // Accesses across the reset
    if (flight_read_response != OKAY || flight_read_data != ID_VALUE)
      fail($sformatf("read of ID presented during the core reset: response %0d data 0x%08h", flight_read_response,
                     flight_read_data));
    if (flight_write_response != OKAY && flight_write_response != SLVERR)
      fail($sformatf("in-flight table write: response %0d", flight_write_response));
    note($sformatf("in-flight write answered %s", flight_write_response == OKAY ? "OKAY" : "SLVERR"));

    expect_read(STATUS_ADDRESS, status);
    if (status[CLEAR_DONE]) fail("CLEAR_DONE set right after the core reset");
    if (status_pending(status) != 1) fail($sformatf("PENDING_STROBES %0d after the first-cycle strobe", status_pending(status)));
    check_read(WINDOW_COUNT_ADDRESS, 0, "WINDOW_COUNT after the core reset");
    check_read(REFUSED_COUNT_ADDRESS, 0, "REFUSED_COUNT after the core reset");
    check_read(IRQ_ENABLE_ADDRESS, 0, "IRQ_ENABLE after the core reset");
    wait_clear_done();
    wait_swap(1, 2000);
    finish_window(2);
    expect_read(IRQ_STATUS_ADDRESS, status);
    if (!status[OVERRUN]) fail("OVERRUN not set by the strobe held over the clear");

    // Table write in flight: either applied with OKAY or not at all with SLVERR
    read_entry(2, entry_index, entry);
    if (flight_write_response == OKAY && entry != new_entry)
      fail($sformatf("write answered OKAY but the entry reads 0x%016h", entry));
    if (flight_write_response == SLVERR && entry != {32'h0, 32'h0})
      fail($sformatf("write answered SLVERR but the entry reads 0x%016h", entry));
    play_window(3);

    // Reset while updates stream into chip buffer half 0, then check the next window in that half
    wait_drains();
    load_window(4);
    send_symbols(4, 0);
    start_window(4);
    wait_swap(3);
    expect_read(STATUS_ADDRESS, status);
    if (!status[WINDOW_ACTIVE]) fail("window 4 done before its reset");
    while (cycle < strobe_cycle + MID_WINDOW_CYCLES) clk_wait(1);
    reset_core("rst_n low in mid-window on chip buffer half 0");
    play_window(5);
    play_window(6);

    // Reset as the drain start of the previous window reaches the partitions, then check the drain
    // of the next window. The lag sets the cycles from the rise of win_strobe to the fall of rst_n.
    for (int lag = 0; lag < 3; lag++) begin
      wait_drains(200000, 1);
      poll(STATUS_ADDRESS, 32'hF06, 32'h0, 20000, "window, drain and strobes done before the drain start");
      load_window(7 + 3 * lag);
      strobe_into_reset(lag);
      reset_core($sformatf("rst_n low %0d cycles after a strobe that starts a drain", lag));
      play_window(8 + 3 * lag);
      play_window(9 + 3 * lag);
    end
    play_window(16);
    wait_drains();

    // Writes whose address is accepted up to the fall of AWREADY and whose data comes later
    note("writes across core resets, address before the reset, data during, right after and long after");
    write_across_reset(CONTEXT_TABLE, 89, 1, 4, 3, 9);
    write_across_reset(CONTEXT_TABLE, 90, 1, 4, -1, 79);
    write_across_reset(2, 201, 1, 5, 3, 5);
    write_across_reset(CONTEXT_TABLE, 91, 1, 7, 3, 81);
    write_across_reset(2, 202, 1, 6, -5, 3);
    write_across_reset(CONTEXT_TABLE, 92, 0, 4, 4, 8);
    write_across_reset(2, 203, 0, 6, 2, 4);
    write_across_reset(CONTEXT_TABLE, 93, 0, 5, -2, 60);
    write_across_reset(2, 204, 0, 4, 0, 2);
    write_across_reset(CONTEXT_TABLE, 94, 1, 4, -3, -1);

    // Reads accepted up to the fall of ARREADY
    note("reads across core resets");
    for (int offset = -1; offset <= 3; offset += 2) read_across_reset(1, offset);
    for (int offset = 0; offset <= 4; offset += 2) read_across_reset(0, offset);

    // Staged low word lost to a core reset of 4 to 7 cycles
    note("high-word writes after a core reset emptied the staging register");
    for (int low_cycles = 4; low_cycles <= 7; low_cycles++)
      staging_across_reset(low_cycles % 2 == 0 ? CONTEXT_TABLE : 2, 210 + low_cycles, low_cycles);
    finish_test();
  endtask

  // Table entry values with the reserved bits of both tables clear
  function automatic logic [63:0] test_entry(input int seed);
    logic [63:0] mixed;
    mixed = 64'(seed + 1) * 64'h9E37_79B9_7F4A_7C15;
    return {19'd0, mixed[44:0]};
  endfunction

  function automatic string response_text(input int response);
    if (response == OKAY) return "OKAY";
    if (response == SLVERR) return "SLVERR";
    if (response == LOST) return "no response";
    return $sformatf("response %0d", response);
  endfunction

  // Edge named from the fall of rst_n
  function automatic string from_fall(input longint target, input longint fall);
    if (target < 0) return "no edge";
    if (target >= fall) return $sformatf("R+%0d", target - fall);
    return $sformatf("R-%0d", fall - target);
  endfunction

  // Write a high word across a core reset, with rst_n falling after edge R = E + 8 + phase for an
  // axi_clk edge E, so phase 1 puts the fall of AWREADY on R + 3 and phase 0 on R + 4. The address
  // and data handshakes are planned at R + address_offset and R + data_offset. A write that the
  // core cannot have carried out by R + 2 must be answered SLVERR and leave the entry as it was.
  task automatic write_across_reset(input int kind, input int index, input int phase, input int low_cycles,
                                    input int address_offset, input int data_offset);
    logic [63:0] old_value;
    logic [63:0] value;
    logic [63:0] entry;
    longint fall;
    longint address_taken;
    longint data_taken;
    int response;
    bit late;
    old_value = test_entry(4 * index);
    value = index == 89 ? 64'h0000_0383_48DE_2DC8 : test_entry(4 * index + 1);
    write_entry(kind, index, old_value);
    expect_write(table_address(kind, index), value[31:0], OKAY);
    axi_drive();
    fall = cycle + 8 + phase;
    fork
      core_reset_pulse(fall, low_cycles);
      timed_write(table_address(kind, index) + 16'd4, value[63:32], fall + address_offset, fall + data_offset,
                  response, address_taken, data_taken);
    join
    late = address_offset >= 2 || data_offset >= 2 || data_taken - fall >= 2;
    note($sformatf("high word 0x%04h: rst_n low %0d cycles after edge R, address on %s, data on %s, %s",
                   table_address(kind, index) + 16'd4, low_cycles, from_fall(address_taken, fall),
                   from_fall(data_taken, fall), response_text(response)));
    if (address_taken != fall + address_offset)
      fail($sformatf("write address planned on edge %s accepted on %s", from_fall(fall + address_offset, fall),
                     from_fall(address_taken, fall)));
    if (response != OKAY && response != SLVERR) fail($sformatf("write across the core reset: response %0d", response));
    if (late && response != SLVERR)
      fail($sformatf("write with its address on %s and data on %s answered OKAY, expected SLVERR",
                     from_fall(address_taken, fall), from_fall(data_taken, fall)));

    // Read back once the core is out of reset, then write both words again
    read_entry(kind, index, entry);
    if (response == SLVERR && entry != old_value)
      fail($sformatf("write answered SLVERR, but entry %0d reads 0x%016h, expected 0x%016h", index, entry, old_value));
    if (response == OKAY && entry != value)
      fail($sformatf("write answered OKAY, but entry %0d reads 0x%016h, expected 0x%016h", index, entry, value));
    write_entry(kind, index, value);
    read_entry(kind, index, entry);
    if (entry != value) fail($sformatf("entry %0d written again reads 0x%016h, expected 0x%016h", index, entry, value));
  endtask

  // Read IRQ_ENABLE across a core reset, placed as in write_across_reset. A read answered OKAY
  // must return the value from before the reset, and one accepted from R + 2 on must get SLVERR.
  task automatic read_across_reset(input int phase, input int address_offset);
    logic [31:0] data;
    longint fall;
    longint address_taken;
    int response;
    expect_write(IRQ_ENABLE_ADDRESS, 32'h15, OKAY);
    axi_drive();
    fall = cycle + 8 + phase;
    fork
      core_reset_pulse(fall, 4);
      timed_read(IRQ_ENABLE_ADDRESS, fall + address_offset, data, response, address_taken);
    join
    note($sformatf("read of IRQ_ENABLE: address on %s, %s, data 0x%08h", from_fall(address_taken, fall),
                   response_text(response), data));
    if (address_taken != fall + address_offset)
      fail($sformatf("read address planned on edge %s accepted on %s", from_fall(fall + address_offset, fall),
                     from_fall(address_taken, fall)));
    if (response == SLVERR && data != 0) fail($sformatf("read answered SLVERR with data 0x%08h", data));
    else if (response == OKAY && address_offset >= 2)
      fail($sformatf("read with its address on %s answered OKAY, expected SLVERR", from_fall(address_taken, fall)));
    else if (response == OKAY && data != 32'h15)
      fail($sformatf("read answered OKAY with 0x%08h, not the value from before the reset", data));
    else if (response != OKAY && response != SLVERR)
      fail($sformatf("read across the core reset: response %0d", response));
    check_read(IRQ_ENABLE_ADDRESS, 0, "IRQ_ENABLE after the core reset");
  endtask

  // Low word staged, core reset, then the high word alone
  task automatic staging_across_reset(input int kind, input int index, input int low_cycles);
    logic [63:0] old_value;
    logic [63:0] value;
    logic [63:0] entry;
    logic [31:0] later;
    logic [31:0] refused;
    logic [31:0] status;
    logic [31:0] again;
    old_value = test_entry(4 * index + 2);
    value = test_entry(4 * index + 3);
    later = value[63:32] ^ 32'h0000_5A5A;
    write_entry(kind, index, old_value);
    expect_write(table_address(kind, index), value[31:0], OKAY);
    clk_drive();
    drain_abandon = 1'b1;
    rst_n = 1'b0;
    clk_wait(low_cycles);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    windows_swapped = 0;
    strobes_sent = 0;
    note($sformatf("rst_n low %0d cycles after a low-word write to 0x%04h", low_cycles, table_address(kind, index)));
    expect_read(REFUSED_COUNT_ADDRESS, refused);
    expect_read(IRQ_STATUS_ADDRESS, status);
    expect_write(table_address(kind, index) + 16'd4, value[63:32], SLVERR);
    read_entry(kind, index, entry);
    if (entry != old_value)
      fail($sformatf("high word with the staging register empty: entry %0d reads 0x%016h, expected 0x%016h", index,
                     entry, old_value));
    check_read(REFUSED_COUNT_ADDRESS, refused, "REFUSED_COUNT after a high word with the staging register empty");
    expect_read(IRQ_STATUS_ADDRESS, again);
    if (again[WRITE_REFUSED] != status[WRITE_REFUSED])
      fail("WRITE_REFUSED changed by a high word with the staging register empty");

    // Both words again, then a second high word on the same staged low word
    write_entry(kind, index, value);
    read_entry(kind, index, entry);
    if (entry != value) fail($sformatf("entry %0d written again reads 0x%016h, expected 0x%016h", index, entry, value));
    expect_write(table_address(kind, index) + 16'd4, later, OKAY);
    read_entry(kind, index, entry);
    if (entry != {later, value[31:0]})
      fail($sformatf("second high word: entry %0d reads 0x%016h, expected 0x%016h", index, entry,
                     {later, value[31:0]}));
  endtask

  // Strobe with rst_n falling lag cycles after win_strobe rises, abandoning the drain that it starts
  task automatic strobe_into_reset(input int lag);
    clk_drive();
    win_strobe = 1'b1;
    strobe_cycle = cycle + 1;
    strobes_sent++;
    drain_abandon = 1'b1;
    if (lag == 0) rst_n = 1'b0;
    clk_drive();
    win_strobe = 1'b0;
    if (lag == 1) rst_n = 1'b0;
    clk_drive();
    rst_n = 1'b0;
  endtask

  // Hold rst_n low for 16 cycles, abandoning every window and drain, and wait for the clear
  task automatic reset_core(input string what);
    note(what);
    drain_abandon = 1'b1;
    rst_n = 1'b0;
    clk_wait(16);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    windows_swapped = 0;
    strobes_sent = 0;
    sym_quiet = 1'b0;
    wait_clear_done();
  endtask

  // AXI reset in mid-traffic while the core runs on
  localparam logic [63:0] OWN_ENTRY = 64'h0000_0ABC_1234_5678;

  // The sequencer starts the sweep window's streams 22 cycles apart, so the old accesses take
  // every offset over one such period
  localparam int SEQUENCER_PERIOD = 22;

  task automatic run_axi_reset();
    logic [31:0] status;
    logic [63:0] entry;
    logic [63:0] new_entry;
    int sweep_window;
    start_engine();
    expect_write(IRQ_ENABLE_ADDRESS, 32'h3, OKAY);
    write_entry(2, 200, 64'h0);
    new_entry = 64'h0000_0123_4567_89AB;
    ready_mode = READY_RANDOM;
    play_window(0);
    load_window(1);
    send_symbols(1, 0);
    start_window(1);
    wait_swap(2);
    load_window(2);
    wait_drain_word(300);

    // Reset the AXI domain with a write and a read in flight
    expect_write(table_address(2, 200), new_entry[31:0], OKAY);
    aw_fire_cycle = -1;
    fork
      axi_write(table_address(2, 200) + 16'd4, new_entry[63:32], 4'hF, flight_write_response);
      axi_read(ID_ADDRESS, flight_read_data, flight_read_response);
    join_none
    while (aw_fire_cycle < 0) clk_wait(1);
    axi_drive();
    note("axi_rst_n low with a write and a read in flight, mid-window and mid-drain");
    axi_abort = 1'b1;
    axi_rst_n = 1'b0;
    wait_senders();
    repeat (2) axi_drive();
    note("strobe while the AXI domain is in reset");
    start_window(2);
    repeat (4) axi_drive();
    axi_rst_n = 1'b1;
    axi_abort = 1'b0;
    if (flight_write_response != LOST || flight_read_response != LOST) fail("in-flight access answered across axi_rst_n");

    // First AXI cycle after the domain leaves reset
    repeat (3) @(posedge axi_clk);
    note("AXI domain out of reset: read in the first cycle");
    expect_read(STATUS_ADDRESS, status);
    check_read(IRQ_ENABLE_ADDRESS, 32'h3, "IRQ_ENABLE across axi_rst_n");
    poll(STATUS_ADDRESS, 32'h2, 32'h0, 100000, "window 1 done");
    repeat (6) axi_drive();
    if (!irq) fail("irq low after window done with WINDOW_DONE enabled");
    finish_window(1);
    wait_swap(3);
    wait_drains();
    check_read(WINDOW_COUNT_ADDRESS, 3, "WINDOW_COUNT");
    read_entry(2, 200, entry);
    if (entry != 64'h0 && entry != new_entry) fail($sformatf("entry written across axi_rst_n reads 0x%016h", entry));
    note($sformatf("write that crossed axi_rst_n %s the core", entry == new_entry ? "reached" : "did not reach"));

    // Four-cycle AXI resets placed against the sequencer's context reads
    sweep_window = int'(parameter_memory[0]);
    load_tables(sweep_window);
    write_entry(CONTEXT_TABLE, 254, OWN_ENTRY);
    for (int offset = 0; offset < SEQUENCER_PERIOD; offset++) begin
      for (int lag = 2; lag <= 6; lag += 2) axi_reset_try(sweep_window, offset, lag, 1'b0, 1'b0);
      axi_reset_try(sweep_window, offset, 4, 1'b1, offset == SEQUENCER_PERIOD - 1);
    end
    finish_window(sweep_window);
    play_window(sweep_window + 1);
    finish_test();
  endtask

  // One try: a window of four users with eight channels each swaps in, a write of IRQ_ENABLE and a
  // read of context entry 1 are handshaken offset edges after the edge that samples win_strobe,
  // and axi_rst_n falls lag edges later for exactly 4 axi_clk cycles. An access presented in the
  // first axi_clk cycle after the domain leaves reset must be carried out and answered with its
  // own response. The core is reset before each try, which also ends the window of the last one.
  task automatic axi_reset_try(input int w, input int offset, input int lag, input bit new_write, input bit keep);
    logic [31:0] data;
    longint strobe_edge;
    longint old_edge;
    longint first_edge;
    longint write_taken;
    longint data_taken;
    longint read_taken;
    longint new_taken;
    int write_response;
    int read_response;
    int response;
    reset_core($sformatf("try with the old accesses %0d edges after the strobe, axi_rst_n %0d edges after them",
                         offset, lag));
    expect_write(PATH_COUNT_ADDRESS, 32'(window_count(w)), OKAY);
    send_symbols(w, 0);

    // Read last, so that the slave's turns pass the write of the pair first and the read
    // reaches the core only on the second axi_clk edge after axi_rst_n falls
    expect_read(STATUS_ADDRESS, data);

    // Place the strobe so that the old accesses fall on an axi_clk edge
    axi_drive();
    strobe_edge = cycle + 4 + (offset % 2);
    old_edge = strobe_edge + offset;
    first_edge = old_edge + lag + 16;
    if (keep) begin
      window_strobe_cycle[w] = strobe_edge;
      drain_queue.push_back(window_slot(w));
      slot_deviated[window_slot(w)] = 1'b0;
      slot_saturation[window_slot(w)] = window_saturation(w);
    end
    fork
      begin
        wait_edge(strobe_edge - 1, "win_strobe");
        win_strobe = 1'b1;
        strobe_cycle = strobe_edge;
        strobes_sent++;
        clk_drive();
        win_strobe = 1'b0;
        sym_quiet = 1'b0;
      end
      timed_write(IRQ_ENABLE_ADDRESS, 32'h0A, old_edge, old_edge, write_response, write_taken, data_taken);
      timed_read(CONTEXT_ADDRESS + 16'd8, old_edge, data, read_response, read_taken);
      axi_reset_pulse(old_edge + lag, 4);
    join
    if (write_taken != old_edge || read_taken != old_edge)
      fail($sformatf("old accesses planned on edge %0d handshaken on %0d and %0d", old_edge, write_taken, read_taken));

    // First axi_clk cycle after the AXI domain leaves reset
    if (new_write) begin
      timed_write(IRQ_ENABLE_ADDRESS, 32'h05, first_edge, first_edge, response, new_taken, data_taken);
      note($sformatf("write presented on edge %0d, address taken on %0d, %s", first_edge, new_taken,
                     response_text(response)));
      if (response != OKAY) fail($sformatf("write in the first cycle after the AXI reset: %s", response_text(response)));
      check_read(IRQ_ENABLE_ADDRESS, 32'h05, "IRQ_ENABLE written in the first cycle after the AXI reset");
    end else begin
      timed_read(CONTEXT_ADDRESS + 16'(8 * 254), first_edge, data, response, new_taken);
      note($sformatf("read presented on edge %0d, address taken on %0d, %s, data 0x%08h", first_edge, new_taken,
                     response_text(response), data));
      if (response != OKAY || data != OWN_ENTRY[31:0])
        fail($sformatf("read of context entry 254 in the first cycle after the AXI reset: %s with 0x%08h, expected 0x%08h",
                       response_text(response), data, OWN_ENTRY[31:0]));
    end
    wait_swap(1, 20000);
  endtask

  // Overruns: strobe before window done, during a canceller stall, pending strobes, during the symbol load
  task automatic run_overrun();
    logic [31:0] status;
    logic [31:0] count;
    start_engine();
    expect_write(IRQ_ENABLE_ADDRESS, 32'h4, OKAY);

    // Strobe before window done
    load_window(0);
    send_symbols(0, 0);
    start_window(0);
    wait_swap(1);
    send_symbols(1, 0);
    ready_mode = READY_STALL;
    expect_read(STATUS_ADDRESS, status);
    if (!status[WINDOW_ACTIVE]) fail("window 0 finished before the early strobe");
    note("strobe before window done");
    start_window(1);
    expect_read(IRQ_STATUS_ADDRESS, status);
    if (!status[OVERRUN]) fail("OVERRUN not set by a strobe before window done");
    expect_read(STATUS_ADDRESS, status);
    if (status_pending(status) != 1) fail($sformatf("PENDING_STROBES %0d, expected 1", status_pending(status)));
    check_read(WINDOW_COUNT_ADDRESS, 1, "WINDOW_COUNT before window done");
    repeat (4) axi_drive();
    if (!irq) fail("irq low with OVERRUN set and enabled");
    expect_write(IRQ_STATUS_ADDRESS, 32'h4, OKAY);
    repeat (4) axi_drive();
    if (irq) fail("irq high after OVERRUN was cleared");

    // The pending strobe swaps as soon as window 0 is done
    wait_swap(2, 100000);
    check_window_done(0);

    // Strobes during a long canceller stall
    send_symbols(2, 0);
    hold_quiet = 1'b1;
    finish_window(1);
    note("canceller stalled, sixteen strobes while the drain waits");
    start_window(2);
    for (int s = 0; s < 15; s++) begin
      clk_wait(2);
      pulse_strobe();
    end
    strobes_sent--;
    expect_read(STATUS_ADDRESS, status);
    if (status_pending(status) != 15) fail($sformatf("PENDING_STROBES %0d after 16 strobes, expected 15", status_pending(status)));
    if (!status[DRAIN_ACTIVE] || status[WINDOW_ACTIVE] || !status[SYMBOLS_LOADED])
      fail($sformatf("STATUS 0x%08h during the stall, expected drain active, no window, symbols loaded", status));
    expect_read(IRQ_STATUS_ADDRESS, status);
    if (!status[OVERRUN]) fail("OVERRUN not set by strobes during the stall");
    clk_wait(3000);
    check_read(WINDOW_COUNT_ADDRESS, 2, "WINDOW_COUNT while the drain is stalled");
    if (drain_word != 0) fail("canceller words transferred while cnc_ready was low");
    hold_quiet = 1'b0;
    sym_quiet = 1'b0;
    ready_mode = READY_RANDOM;
    note("stall released");
    wait_swap(3, 20000);
    expect_write(PATH_COUNT_ADDRESS, 0, OKAY);
    finish_window(2);
    wait_swap(17, 50000);
    expect_read(STATUS_ADDRESS, status);
    if (status_pending(status) != 0) fail($sformatf("PENDING_STROBES %0d after every swap", status_pending(status)));
    windows_swapped = 17;
    wait_drains();

    // Strobe during the symbol load
    expect_write(IRQ_STATUS_ADDRESS, 32'h1F, OKAY);
    load_window(4);
    fork
      send_symbols(4, 3);
    join_none
    while (sym_sent < 40) clk_wait(1);
    note("strobe during the symbol load");
    start_window(4);
    expect_read(STATUS_ADDRESS, status);
    if (status_pending(status) != 1 || status[SYMBOLS_LOADED])
      fail($sformatf("STATUS 0x%08h during the symbol load, expected one pending strobe", status));
    check_read(WINDOW_COUNT_ADDRESS, 17, "WINDOW_COUNT during the symbol load");
    expect_read(IRQ_STATUS_ADDRESS, status);
    if (!status[OVERRUN]) fail("OVERRUN not set by a strobe during the symbol load");
    wait_senders();
    wait_swap(18, 2000);
    finish_window(4);
    play_window(5);
    finish_test();
  endtask

  // Table rule: writes ahead of and behind the sequencer
  task automatic run_table_rule();
    logic [31:0] status;
    logic [31:0] position;
    logic [31:0] guard;
    logic [31:0] again;
    logic [63:0] original;
    logic [63:0] entry;
    int user_first;
    int user_last;
    int user_base;
    int user_entries;
    int last_path;
    int last_base;
    start_engine();
    user_first = int'(parameter_memory[0]);
    user_last = int'(parameter_memory[1]);
    user_base = int'(parameter_memory[2]);
    user_entries = int'(parameter_memory[3]);
    last_path = int'(parameter_memory[4]);
    last_base = int'(parameter_memory[5]);
    expect_write(IRQ_ENABLE_ADDRESS, 32'h8, OKAY);
    ready_mode = READY_RANDOM;
    load_window(0);
    send_symbols(0, 0);
    start_window(0);
    wait_swap(1);

    // Wait until the sequencer is inside the guarded user
    do begin
      expect_read(SEQ_POSITION_ADDRESS, position);
    end while (position <= 32'(user_first) && cycle - strobe_cycle < 100000);
    expect_read(CONTEXT_GUARD_ADDRESS, guard);
    if (position > 32'(user_last)) fail($sformatf("sequencer at %0d, already past the guarded user", position));
    if (guard != 32'(user_base)) fail($sformatf("CONTEXT_GUARD %0d at position %0d, expected %0d", guard, position, user_base));
    note($sformatf("sequencer at %0d, CONTEXT_GUARD %0d", position, guard));

    // Refused: the user's header and last channel, and a path entry ahead
    original = case_entry(CONTEXT_TABLE, user_base, 0);
    write_entry(CONTEXT_TABLE, user_base, original ^ 64'h1, SLVERR);
    original = case_entry(CONTEXT_TABLE, user_base + user_entries - 1, 0);
    write_entry(CONTEXT_TABLE, user_base + user_entries - 1, original ^ 64'hFF, SLVERR);
    original = case_entry(2, last_path, 0);
    write_entry(2, last_path, original ^ 64'h1FFE0000, SLVERR);
    expect_read(SEQ_POSITION_ADDRESS, again);
    if (again > 32'(user_last)) fail($sformatf("sequencer moved past the guarded user (%0d) before the writes were judged", again));
    check_read(REFUSED_COUNT_ADDRESS, 3, "REFUSED_COUNT");
    expect_read(IRQ_STATUS_ADDRESS, status);
    if (!status[WRITE_REFUSED]) fail("WRITE_REFUSED not set");
    repeat (4) axi_drive();
    if (!irq) fail("irq low with WRITE_REFUSED set and enabled");
    read_entry(CONTEXT_TABLE, user_base, entry);
    if (entry != case_entry(CONTEXT_TABLE, user_base, 0)) fail("refused context write changed the entry");
    read_entry(2, last_path, entry);
    if (entry != case_entry(2, last_path, 0)) fail("refused path write changed the entry");

    // Accepted: the next window's entries behind the sequencer, low word staged
    begin
      int first;
      first = window_table_first(1);
      for (int t = first; t < first + window_table_count(1); t++) begin
        if (int'(table_memory[t][79:72]) == 2 && int'(table_memory[t][71:64]) == 0) begin
          original = case_entry(2, 0, 0);
          expect_write(table_address(2, 0), table_memory[t][31:0], OKAY);
          check_read(table_address(2, 0), original[31:0], "low word with a new low word staged");
        end
        write_entry(int'(table_memory[t][79:72]), int'(table_memory[t][71:64]), table_memory[t][63:0], OKAY);
      end
    end
    check_read(REFUSED_COUNT_ADDRESS, 3, "REFUSED_COUNT after accepted writes");

    // Guard follows the sequencer
    for (int k = 0; k < 4; k++) begin
      expect_read(SEQ_POSITION_ADDRESS, position);
      expect_read(CONTEXT_GUARD_ADDRESS, guard);
      expect_read(SEQ_POSITION_ADDRESS, again);
      if (position == again && position < 32'(window_count(0))) begin
        entry = case_entry(2, int'(position), 0);
        if (guard != 32'(entry[7:0])) fail($sformatf("CONTEXT_GUARD %0d at position %0d", guard, position));
      end
      clk_wait(200);
    end
    finish_window(0);
    check_read(SEQ_POSITION_ADDRESS, 32'(window_count(0)), "SEQ_POSITION after window done");
    check_read(CONTEXT_GUARD_ADDRESS, 256, "CONTEXT_GUARD after window done");

    // Outside a running window every write is accepted
    write_entry(2, last_path, case_entry(2, last_path, 0), OKAY);
    write_entry(CONTEXT_TABLE, user_base, case_entry(CONTEXT_TABLE, user_base, 0), OKAY);
    expect_write(IRQ_STATUS_ADDRESS, 32'h8, OKAY);
    send_symbols(1, 0);
    start_window(1);
    wait_swap(2);
    finish_window(1);
    check_read(REFUSED_COUNT_ADDRESS, 3, "REFUSED_COUNT at the end");
    play_window(2);
    finish_test();
  endtask

  // Product and sum saturation
  task automatic run_saturation();
    start_engine();
    for (int w = 0; !window_end(w); w++) begin
      note($sformatf("window %0d, %0d streams", w, window_count(w)));
      play_window(w);
    end
    finish_test();
  endtask

  // Delays, SFs, codes, shifts and table edges, a full symbol half without sym_last
  task automatic run_edges();
    logic [31:0] status;
    start_engine();
    ready_mode = READY_RANDOM;
    play_window(0);
    note("window 1: 256 path entries, 512 symbol words without sym_last");
    load_window(1);
    send_symbols(1, 0);
    clk_wait(4);
    if (sym_ready) fail("sym_ready high after the 512th symbol word");
    expect_read(STATUS_ADDRESS, status);
    if (!status[SYMBOLS_LOADED]) fail("SYMBOLS_LOADED not set after 512 words");
    start_window(1);
    wait_swap(2);
    finish_window(1);
    check_read(SEQ_POSITION_ADDRESS, 256, "SEQ_POSITION after 256 entries");
    check_read(CONTEXT_GUARD_ADDRESS, 256, "CONTEXT_GUARD after 256 entries");
    windows_swapped = 2;
    play_window(2);
    finish_test();
  endtask

  // Register access rules, W1C and irq
  task automatic run_registers();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] previous;
    logic [63:0] entry;
    int written;
    int answered;
    logic [15:0] read_only [7];
    logic [15:0] unmapped [11];
    logic [3:0] bad_strobes [7];
    read_only = '{ID_ADDRESS, STATUS_ADDRESS, SEQ_POSITION_ADDRESS, CONTEXT_GUARD_ADDRESS, BUSY_CYCLES_ADDRESS,
                  REFUSED_COUNT_ADDRESS, WINDOW_COUNT_ADDRESS};
    unmapped = '{16'h0028, 16'h002C, 16'h0100, 16'h0FFC, 16'h0002, 16'h1800, 16'h1FFC, 16'h2800, 16'h3000,
                 16'h8000, 16'hFFFC};
    bad_strobes = '{4'h0, 4'h1, 4'h3, 4'h7, 4'h8, 4'hC, 4'hE};

    // Reset values
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (8) axi_drive();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    reset_release_cycle = cycle;
    repeat (4) axi_drive();
    checks_on = 1'b1;
    note("reset values");
    check_read(ID_ADDRESS, ID_VALUE, "ID");
    check_read(STATUS_ADDRESS, 0, "STATUS during the clear");
    check_read(IRQ_STATUS_ADDRESS, 0, "IRQ_STATUS");
    check_read(IRQ_ENABLE_ADDRESS, 0, "IRQ_ENABLE");
    check_read(PATH_COUNT_ADDRESS, 0, "PATH_COUNT");
    check_read(SEQ_POSITION_ADDRESS, 0, "SEQ_POSITION");
    check_read(CONTEXT_GUARD_ADDRESS, 0, "CONTEXT_GUARD");
    check_read(BUSY_CYCLES_ADDRESS, 0, "BUSY_CYCLES");
    check_read(REFUSED_COUNT_ADDRESS, 0, "REFUSED_COUNT");
    check_read(WINDOW_COUNT_ADDRESS, 0, "WINDOW_COUNT");
    if (irq) fail("irq high after reset");
    wait_clear_done();

    // Reserved bits and read-write registers
    note("reserved bits, byte strobes, read-only and unmapped addresses");
    expect_write(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFF, OKAY);
    check_read(IRQ_ENABLE_ADDRESS, 32'h1F, "IRQ_ENABLE after writing all ones");
    expect_write(IRQ_ENABLE_ADDRESS, 0, OKAY);
    expect_write(PATH_COUNT_ADDRESS, 32'hABCD_E100, OKAY);
    check_read(PATH_COUNT_ADDRESS, 32'h100, "PATH_COUNT after writing 0xABCDE100");
    expect_write(PATH_COUNT_ADDRESS, 0, OKAY);
    check_read(PATH_COUNT_ADDRESS, 0, "PATH_COUNT");

    // Byte strobes other than 0xF
    foreach (bad_strobes[i]) expect_write(IRQ_ENABLE_ADDRESS, 32'h5, SLVERR, bad_strobes[i]);
    check_read(IRQ_ENABLE_ADDRESS, 0, "IRQ_ENABLE after writes with bad byte strobes");
    write_entry(2, 100, 64'h0000_1111_2222_3333);
    expect_write(table_address(2, 100), 32'h4444_5555, OKAY);
    expect_write(table_address(2, 100), 32'h6666_7777, SLVERR, 4'h3);
    expect_write(table_address(2, 100) + 16'd4, 32'h0000_0888, SLVERR, 4'h7);
    read_entry(2, 100, entry);
    if (entry != 64'h0000_1111_2222_3333) fail($sformatf("table entry changed by bad byte strobes: 0x%016h", entry));
    check_read(table_address(2, 100), 32'h2222_3333, "table low word with a low word staged");
    expect_write(table_address(2, 100) + 16'd4, 32'h0000_0999, OKAY);
    read_entry(2, 100, entry);
    if (entry != 64'h0000_0999_4444_5555) fail($sformatf("table entry 0x%016h, expected the staged low word", entry));

    // Read-only registers
    foreach (read_only[i]) begin
      expect_read(read_only[i], previous);
      expect_write(read_only[i], 32'hFFFF_FFFF, SLVERR);
      if (read_only[i] != STATUS_ADDRESS) check_read(read_only[i], previous, "read-only register after a write");
    end

    // Unmapped addresses
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], data, SLVERR);
      expect_write(unmapped[i], 32'h1234_5678, SLVERR);
    end
    check_read(IRQ_STATUS_ADDRESS, 0, "IRQ_STATUS after refused register writes");
    check_read(REFUSED_COUNT_ADDRESS, 0, "REFUSED_COUNT after register errors");

    // Handshake orders and delayed ready
    note("handshake orders, delayed ready, read and write together");
    axi_write(IRQ_ENABLE_ADDRESS, 32'h2, 4'hF, written, 3, 0, 2);
    if (written != OKAY) fail("write with data ahead of address");
    axi_write(PATH_COUNT_ADDRESS, 32'h2, 4'hF, written, 0, 4, 5);
    if (written != OKAY) fail("write with address ahead of data");
    axi_read(IRQ_ENABLE_ADDRESS, data, answered, 4);
    if (answered != OKAY || data != 32'h2) fail("read with delayed RREADY");
    fork
      axi_write(IRQ_ENABLE_ADDRESS, 32'h0, 4'hF, written, 1, 1, 1);
      axi_read(PATH_COUNT_ADDRESS, data, answered, 1);
    join
    if (written != OKAY || answered != OKAY || data != 32'h2) fail("read and write together");
    check_read(IRQ_ENABLE_ADDRESS, 0, "IRQ_ENABLE after the parallel write");

    // Raise every event: window done, overrun, refused write, saturation, drain done
    note("events, W1C and irq");
    load_window(0);
    send_symbols(0, 0);
    expect_read(STATUS_ADDRESS, status);
    if (!status[SYMBOLS_LOADED]) fail("SYMBOLS_LOADED not set after the load");
    start_window(0);
    wait_swap(1);
    expect_read(STATUS_ADDRESS, status);
    if (status[SYMBOLS_LOADED] || !status[WINDOW_ACTIVE]) fail($sformatf("STATUS 0x%08h after the swap", status));
    write_entry(2, 100, 64'h0, SLVERR);
    expect_write(PATH_COUNT_ADDRESS, 0, OKAY);
    pulse_strobe();
    poll(WINDOW_COUNT_ADDRESS, 32'hFFFF_FFFF, 2, 100000, "second swap");
    wait_drains();
    clk_wait(20);
    expect_read(IRQ_STATUS_ADDRESS, status);
    if (status != 32'h1F) fail($sformatf("IRQ_STATUS 0x%08h, expected all five events", status));
    if (irq) fail("irq high with IRQ_ENABLE zero");
    for (int b = 0; b < 5; b++) begin
      expect_write(IRQ_ENABLE_ADDRESS, 32'(1 << b), OKAY);
      repeat (4) axi_drive();
      if (!irq) fail($sformatf("irq low with IRQ_STATUS bit %0d set and enabled", b));
    end
    expect_write(IRQ_STATUS_ADDRESS, 32'h0, OKAY);
    check_read(IRQ_STATUS_ADDRESS, 32'h1F, "IRQ_STATUS after writing zero");
    expect_write(IRQ_STATUS_ADDRESS, 32'h10, OKAY);
    check_read(IRQ_STATUS_ADDRESS, 32'h0F, "IRQ_STATUS after clearing SATURATION");
    repeat (4) axi_drive();
    if (irq) fail("irq high after the enabled bit was cleared");
    expect_write(IRQ_ENABLE_ADDRESS, 32'h1F, OKAY);
    repeat (4) axi_drive();
    if (!irq) fail("irq low with four bits set and enabled");
    expect_write(IRQ_STATUS_ADDRESS, 32'hFFFF_FFFF, OKAY);
    check_read(IRQ_STATUS_ADDRESS, 0, "IRQ_STATUS after clearing all");
    repeat (4) axi_drive();
    if (irq) fail("irq high with IRQ_STATUS clear");
    check_read(REFUSED_COUNT_ADDRESS, 1, "REFUSED_COUNT after one refused write");
    check_read(WINDOW_COUNT_ADDRESS, 2, "WINDOW_COUNT");
    read_entry(2, 100, entry);
    if (entry != 64'h0000_0999_4444_5555) fail("refused write changed the entry");
    finish_test();
  endtask

  // Idle engine: strobes with no work scheduled
  task automatic run_idle();
    logic [31:0] status;
    start_engine();
    clk_wait(200);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    note("eight strobes, 2000 cycles apart, no work scheduled");
    for (int s = 0; s < 8; s++) begin
      pulse_strobe();
      clk_wait(2000);
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    check_read(WINDOW_COUNT_ADDRESS, 8, "WINDOW_COUNT after eight idle strobes");
    check_read(BUSY_CYCLES_ADDRESS, 0, "BUSY_CYCLES of an empty window");
    expect_read(STATUS_ADDRESS, status);
    if (status[11:0] != 12'h001) fail($sformatf("STATUS 0x%08h while idle, expected only CLEAR_DONE", status));
    expect_read(IRQ_STATUS_ADDRESS, status);
    if (status != 32'h01) fail($sformatf("IRQ_STATUS 0x%08h, expected WINDOW_DONE alone from empty windows", status));
    finish_test();
  endtask

  // Read back every entry that window w uses while the sequencer reads them
  task automatic read_back_entries(input int w, output int reads);
    logic [63:0] entry;
    logic [63:0] path;
    logic [63:0] header;
    int last_context;
    reads = 0;
    last_context = -1;
    for (int k = 0; k < window_count(w); k++) begin
      path = case_entry(2, k, w);
      read_entry(2, k, entry);
      if (entry != path)
        fail($sformatf("window %0d: path entry %0d reads 0x%016h, expected 0x%016h", w, k, entry, path));
      reads++;
      if (int'(path[7:0]) != last_context) begin
        last_context = int'(path[7:0]);
        header = case_entry(CONTEXT_TABLE, last_context, w);
        for (int c = last_context; c <= last_context + 1 + int'(header[52:50]); c++) begin
          read_entry(CONTEXT_TABLE, c, entry);
          if (entry != case_entry(CONTEXT_TABLE, c, w))
            fail($sformatf("window %0d: context entry %0d reads 0x%016h, expected 0x%016h", w, c, entry,
                           case_entry(CONTEXT_TABLE, c, w)));
          reads++;
        end
      end
    end
  endtask

  // Stream changes at half-word boundaries under full symbol read load, table reads racing the sequencer
  task automatic run_stream_change();
    logic [31:0] status;
    int reads;
    int passes;
    start_engine();
    ready_mode = READY_RANDOM;
    for (int w = 0; !window_end(w); w++) begin
      note($sformatf("window %0d, %0d streams", w, window_count(w)));
      if (window_count(w) == 0) begin
        play_window(w);
        continue;
      end
      load_window(w);
      send_symbols(w, 0);
      start_window(w);
      wait_swap(windows_swapped + 1);
      passes = 0;
      do begin
        read_back_entries(w, reads);
        passes++;
        expect_read(STATUS_ADDRESS, status);
      end while (status[WINDOW_ACTIVE] && cycle - strobe_cycle < 100000);
      note($sformatf("window %0d: %0d passes of %0d table entries read during the window", w, passes, reads));
      finish_window(w);
    end
    finish_test();
  endtask

  //------------------------------------------------------------------
  // Main
  //------------------------------------------------------------------

  // Check that every case file was read to its end pattern, because a missing file only warns
  task automatic check_case_files();
    int last;
    last = -1;
    for (int w = 0; w < 64; w++) begin
      if (window_end(w)) begin
        last = w;
        break;
      end
    end
    if (last < 0 ||
        table_memory[window_memory[last][111:96]] !== {20{4'hC}} ||
        symbol_memory[window_memory[last][95:80]] !== {16{4'hC}} ||
        expected_memory[int'(window_memory[last][79:64]) * WINDOW_WORDS] !== {8{4'hC}} ||
        alternative_memory[window_memory[last][63:48]] !== {16{4'hF}} ||
        parameter_memory[window_memory[last][47:32]] !== {8{4'hC}}) begin
      $display("case files for %s are missing or incomplete in tests/cases", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh($sformatf("tests/cases/%s_windows.hex", test_name), window_memory);
    $readmemh($sformatf("tests/cases/%s_tables.hex", test_name), table_memory);
    $readmemh($sformatf("tests/cases/%s_symbols.hex", test_name), symbol_memory);
    $readmemh($sformatf("tests/cases/%s_expected.hex", test_name), expected_memory);
    $readmemh($sformatf("tests/cases/%s_alternatives.hex", test_name), alternative_memory);
    $readmemh($sformatf("tests/cases/%s_params.hex", test_name), parameter_memory);
    check_case_files();
    $display("[%s] clk period %0.4f ns, axi_clk period %0.4f ns", test_name, period_ns, 2.0 * period_ns);
    case (test_name)
      "workload": run_workload();
      "forwarding": run_forwarding();
      "drain": run_drain();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "overrun": run_overrun();
      "table_rule": run_table_rule();
      "saturation": run_saturation();
      "edges": run_edges();
      "registers": run_registers();
      "idle": run_idle();
      "stream_change": run_stream_change();
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

  // Watchdog
  initial begin
    int limit;
    limit = 400000;
    if ($test$plusargs("test=edges")) limit = 600000;
    repeat (limit) @(posedge clk);
    $display("watchdog: %0d clk cycles without an end", limit);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
