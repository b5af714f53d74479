// Pieris-REGEN control unit
module regen_ctrl (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        core_reset_n,
  input  logic        core_idle_n,
  input  logic        axi_reset_n,
  input  logic        axi_idle_n,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  input  logic [63:0] sym_data,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic        sym_last,
  input  logic        win_strobe,

  output logic        load_valid,
  output logic [1:0]  load_lane,
  output logic [3:0]  load_slot,
  output logic [63:0] load_data,
  output logic        load_commit,
  input  logic [3:0]  lane_free,
  input  logic        synth_idle,

  input  logic        symbol_read,
  input  logic [8:0]  symbol_address,
  output logic [63:0] symbol_data,

  output logic        window_active,
  output logic        window_start,
  output logic        window_half,

  output logic        drain_start,
  output logic        drain_half,
  input  logic        drain_done,
  input  logic        issuer_idle,
  input  logic        clear_done,
  input  logic        saturation
);

  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;
  logic        core_running;
  logic        core_busy;
  logic        irq_level;

  logic        swap;
  logic        symbols_loaded;
  logic        drain_active;
  logic        clear_done_status;
  logic [3:0]  pending_strobes;
  logic [8:0]  seq_position;
  logic [8:0]  context_guard;
  logic [31:0] busy_cycles;
  logic [31:0] window_count;
  logic        window_done_event;
  logic        drain_done_event;
  logic        overrun_event;
  logic        saturation_event;
  logic [8:0]  path_count;

  logic        sequencer_path_read;
  logic [7:0]  sequencer_path_address;
  logic        sequencer_context_read;
  logic [7:0]  sequencer_context_address;
  logic        table_request;
  logic        table_select;
  logic        table_write;
  logic [7:0]  table_index;
  logic [63:0] table_write_data;
  logic [63:0] path_read_data;
  logic [63:0] context_read_data;

  regen_ctrl_axi u_axi (
    .axi_clk(axi_clk),
    .axi_reset_n(axi_reset_n),
    .axi_idle_n(axi_idle_n),
    .core_idle_n(core_idle_n),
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
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_error(response_error),
    .response_data(response_data),
    .core_running(core_running),
    .core_busy(core_busy),
    .irq_level(irq_level)
  );

  regen_ctrl_regs u_regs (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .core_idle_n(core_idle_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .response_error(response_error),
    .response_data(response_data),
    .core_running(core_running),
    .core_busy(core_busy),
    .irq_level(irq_level),
    .clear_done(clear_done_status),
    .window_active(window_active),
    .drain_active(drain_active),
    .symbols_loaded(symbols_loaded),
    .pending_strobes(pending_strobes),
    .seq_position(seq_position),
    .context_guard(context_guard),
    .busy_cycles(busy_cycles),
    .window_count(window_count),
    .window_done_event(window_done_event),
    .drain_done_event(drain_done_event),
    .overrun_event(overrun_event),
    .saturation_event(saturation_event),
    .path_count(path_count),
    .sequencer_path_read(sequencer_path_read),
    .sequencer_context_read(sequencer_context_read),
    .table_request(table_request),
    .table_select(table_select),
    .table_write(table_write),
    .table_index(table_index),
    .table_write_data(table_write_data),
    .path_read_data(path_read_data),
    .context_read_data(context_read_data)
  );

  regen_ctrl_sequencer u_sequencer (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .win_strobe(win_strobe),
    .path_count(path_count),
    .symbols_loaded(symbols_loaded),
    .clear_done(clear_done),
    .drain_done(drain_done),
    .issuer_idle(issuer_idle),
    .saturation(saturation),
    .synth_idle(synth_idle),
    .lane_free(lane_free),
    .swap(swap),
    .window_active(window_active),
    .window_start(window_start),
    .window_half(window_half),
    .drain_start(drain_start),
    .drain_half(drain_half),
    .drain_active(drain_active),
    .clear_done_status(clear_done_status),
    .pending_strobes(pending_strobes),
    .seq_position(seq_position),
    .context_guard(context_guard),
    .busy_cycles(busy_cycles),
    .window_count(window_count),
    .window_done_event(window_done_event),
    .drain_done_event(drain_done_event),
    .overrun_event(overrun_event),
    .saturation_event(saturation_event),
    .path_read(sequencer_path_read),
    .path_address(sequencer_path_address),
    .context_read(sequencer_context_read),
    .context_address(sequencer_context_address),
    .path_read_data(path_read_data),
    .context_read_data(context_read_data),
    .load_valid(load_valid),
    .load_lane(load_lane),
    .load_slot(load_slot),
    .load_data(load_data),
    .load_commit(load_commit)
  );

  regen_ctrl_tables u_tables (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .sequencer_path_read(sequencer_path_read),
    .sequencer_path_address(sequencer_path_address),
    .sequencer_context_read(sequencer_context_read),
    .sequencer_context_address(sequencer_context_address),
    .table_request(table_request),
    .table_select(table_select),
    .table_write(table_write),
    .table_index(table_index),
    .table_write_data(table_write_data),
    .path_read_data(path_read_data),
    .context_read_data(context_read_data)
  );

  regen_ctrl_symbols u_symbols (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .core_idle_n(core_idle_n),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_last(sym_last),
    .swap(swap),
    .symbols_loaded(symbols_loaded),
    .symbol_read(symbol_read),
    .symbol_address(symbol_address),
    .symbol_data(symbol_data)
  );

endmodule
