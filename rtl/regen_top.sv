// Pieris-REGEN engine
module regen_top (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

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

  output logic [31:0] cnc_data,
  output logic        cnc_valid,
  input  logic        cnc_ready,
  output logic        cnc_last,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Reset synchronizers
  logic core_reset_n;
  logic core_idle_n;
  logic axi_reset_n;
  logic axi_idle_n;

  reset_sync u_rst_core (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .test_mode   (test_mode),
    .idle_n      (core_idle_n),
    .reset_n     (core_reset_n)
  );

  reset_sync u_rst_axi (
    .clk         (axi_clk),
    .reset_pin_n (axi_rst_n),
    .test_mode   (test_mode),
    .idle_n      (axi_idle_n),
    .reset_n     (axi_reset_n)
  );

  // Descriptor load, symbol read and window control
  logic        load_valid;
  logic [1:0]  load_lane;
  logic [3:0]  load_slot;
  logic [63:0] load_data;
  logic        load_commit;
  logic [3:0]  lane_free;
  logic        synth_idle;
  logic        symbol_read;
  logic [8:0]  symbol_address;
  logic [63:0] symbol_data;
  logic        window_active;
  logic        window_start;
  logic        window_half;
  logic        drain_start;
  logic        drain_half;
  logic        drain_done;
  logic        issuer_idle;
  logic        clear_done;
  logic        saturation;

  regen_ctrl u_ctrl (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .core_reset_n   (core_reset_n),
    .core_idle_n    (core_idle_n),
    .axi_reset_n    (axi_reset_n),
    .axi_idle_n     (axi_idle_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .irq            (irq),
    .sym_data       (sym_data),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .sym_last       (sym_last),
    .win_strobe     (win_strobe),
    .load_valid     (load_valid),
    .load_lane      (load_lane),
    .load_slot      (load_slot),
    .load_data      (load_data),
    .load_commit    (load_commit),
    .lane_free      (lane_free),
    .synth_idle     (synth_idle),
    .symbol_read    (symbol_read),
    .symbol_address (symbol_address),
    .symbol_data    (symbol_data),
    .window_active  (window_active),
    .window_start   (window_start),
    .window_half    (window_half),
    .drain_start    (drain_start),
    .drain_half     (drain_half),
    .drain_done     (drain_done),
    .issuer_idle    (issuer_idle),
    .clear_done     (clear_done),
    .saturation     (saturation)
  );

  // Chip synthesizer
  logic [3:0]  lane_valid;
  logic [3:0]  lane_ready;
  logic [3:0]  lane_first;
  logic [3:0]  lane_last;
  logic [51:0] lane_chip0_i;
  logic [51:0] lane_chip0_q;
  logic [51:0] lane_chip1_i;
  logic [51:0] lane_chip1_q;
  logic [3:0]  lane_antenna;
  logic [31:0] lane_delay;
  logic [47:0] lane_tap_i;
  logic [47:0] lane_tap_q;
  logic [15:0] lane_shift;

  regen_chipsynth u_chipsynth (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .window_active  (window_active),
    .window_start   (window_start),
    .load_valid     (load_valid),
    .load_lane      (load_lane),
    .load_slot      (load_slot),
    .load_data      (load_data),
    .load_commit    (load_commit),
    .lane_free      (lane_free),
    .synth_idle     (synth_idle),
    .symbol_read    (symbol_read),
    .symbol_address (symbol_address),
    .symbol_data    (symbol_data),
    .lane_valid     (lane_valid),
    .lane_ready     (lane_ready),
    .lane_first     (lane_first),
    .lane_last      (lane_last),
    .lane_chip0_i   (lane_chip0_i),
    .lane_chip0_q   (lane_chip0_q),
    .lane_chip1_i   (lane_chip1_i),
    .lane_chip1_q   (lane_chip1_q),
    .lane_antenna   (lane_antenna),
    .lane_delay     (lane_delay),
    .lane_tap_i     (lane_tap_i),
    .lane_tap_q     (lane_tap_q),
    .lane_shift     (lane_shift)
  );

  // Path issuer
  logic [3:0]   upd_valid;
  logic [3:0]   upd_half;
  logic [3:0]   upd_antenna;
  logic [31:0]  upd_pair;
  logic [51:0]  upd_chip0_i;
  logic [51:0]  upd_chip0_q;
  logic [51:0]  upd_chip1_i;
  logic [51:0]  upd_chip1_q;
  logic [47:0]  upd_tap_i;
  logic [47:0]  upd_tap_q;
  logic [15:0]  upd_shift;
  logic [3:0]   drn_valid;
  logic [3:0]   drn_ready;
  logic [127:0] drn_data;
  logic [3:0]   drn_last;
  logic [3:0]   ctl_drain_start;
  logic [3:0]   ctl_drain_half;
  logic [3:0]   ctl_drain_done;
  logic [3:0]   ctl_clear_done;
  logic [3:0]   ctl_sat;

  regen_issuer u_issuer (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .window_active   (window_active),
    .window_half     (window_half),
    .lane_valid      (lane_valid),
    .lane_ready      (lane_ready),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lane_chip0_i    (lane_chip0_i),
    .lane_chip0_q    (lane_chip0_q),
    .lane_chip1_i    (lane_chip1_i),
    .lane_chip1_q    (lane_chip1_q),
    .lane_antenna    (lane_antenna),
    .lane_delay      (lane_delay),
    .lane_tap_i      (lane_tap_i),
    .lane_tap_q      (lane_tap_q),
    .lane_shift      (lane_shift),
    .drain_start     (drain_start),
    .drain_half      (drain_half),
    .drain_done      (drain_done),
    .issuer_idle     (issuer_idle),
    .clear_done      (clear_done),
    .saturation      (saturation),
    .upd_valid       (upd_valid),
    .upd_half        (upd_half),
    .upd_antenna     (upd_antenna),
    .upd_pair        (upd_pair),
    .upd_chip0_i     (upd_chip0_i),
    .upd_chip0_q     (upd_chip0_q),
    .upd_chip1_i     (upd_chip1_i),
    .upd_chip1_q     (upd_chip1_q),
    .upd_tap_i       (upd_tap_i),
    .upd_tap_q       (upd_tap_q),
    .upd_shift       (upd_shift),
    .drn_valid       (drn_valid),
    .drn_ready       (drn_ready),
    .drn_data        (drn_data),
    .drn_last        (drn_last),
    .ctl_drain_start (ctl_drain_start),
    .ctl_drain_half  (ctl_drain_half),
    .ctl_drain_done  (ctl_drain_done),
    .ctl_clear_done  (ctl_clear_done),
    .ctl_sat         (ctl_sat),
    .cnc_valid       (cnc_valid),
    .cnc_ready       (cnc_ready),
    .cnc_data        (cnc_data),
    .cnc_last        (cnc_last)
  );

  // Partitions, pair k in partition k mod 4

  regen_part u_part0 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .upd_valid       (upd_valid[0]),
    .upd_half        (upd_half[0]),
    .upd_antenna     (upd_antenna[0]),
    .upd_pair        (upd_pair[7:0]),
    .upd_chip0_i     (upd_chip0_i[12:0]),
    .upd_chip0_q     (upd_chip0_q[12:0]),
    .upd_chip1_i     (upd_chip1_i[12:0]),
    .upd_chip1_q     (upd_chip1_q[12:0]),
    .upd_tap_i       (upd_tap_i[11:0]),
    .upd_tap_q       (upd_tap_q[11:0]),
    .upd_shift       (upd_shift[3:0]),
    .drn_data        (drn_data[31:0]),
    .drn_valid       (drn_valid[0]),
    .drn_ready       (drn_ready[0]),
    .drn_last        (drn_last[0]),
    .ctl_drain_start (ctl_drain_start[0]),
    .ctl_drain_half  (ctl_drain_half[0]),
    .ctl_drain_done  (ctl_drain_done[0]),
    .ctl_clear_done  (ctl_clear_done[0]),
    .ctl_sat         (ctl_sat[0])
  );

  regen_part u_part1 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .upd_valid       (upd_valid[1]),
    .upd_half        (upd_half[1]),
    .upd_antenna     (upd_antenna[1]),
    .upd_pair        (upd_pair[15:8]),
    .upd_chip0_i     (upd_chip0_i[25:13]),
    .upd_chip0_q     (upd_chip0_q[25:13]),
    .upd_chip1_i     (upd_chip1_i[25:13]),
    .upd_chip1_q     (upd_chip1_q[25:13]),
    .upd_tap_i       (upd_tap_i[23:12]),
    .upd_tap_q       (upd_tap_q[23:12]),
    .upd_shift       (upd_shift[7:4]),
    .drn_data        (drn_data[63:32]),
    .drn_valid       (drn_valid[1]),
    .drn_ready       (drn_ready[1]),
    .drn_last        (drn_last[1]),
    .ctl_drain_start (ctl_drain_start[1]),
    .ctl_drain_half  (ctl_drain_half[1]),
    .ctl_drain_done  (ctl_drain_done[1]),
    .ctl_clear_done  (ctl_clear_done[1]),
    .ctl_sat         (ctl_sat[1])
  );

  regen_part u_part2 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .upd_valid       (upd_valid[2]),
    .upd_half        (upd_half[2]),
    .upd_antenna     (upd_antenna[2]),
    .upd_pair        (upd_pair[23:16]),
    .upd_chip0_i     (upd_chip0_i[38:26]),
    .upd_chip0_q     (upd_chip0_q[38:26]),
    .upd_chip1_i     (upd_chip1_i[38:26]),
    .upd_chip1_q     (upd_chip1_q[38:26]),
    .upd_tap_i       (upd_tap_i[35:24]),
    .upd_tap_q       (upd_tap_q[35:24]),
    .upd_shift       (upd_shift[11:8]),
    .drn_data        (drn_data[95:64]),
    .drn_valid       (drn_valid[2]),
    .drn_ready       (drn_ready[2]),
    .drn_last        (drn_last[2]),
    .ctl_drain_start (ctl_drain_start[2]),
    .ctl_drain_half  (ctl_drain_half[2]),
    .ctl_drain_done  (ctl_drain_done[2]),
    .ctl_clear_done  (ctl_clear_done[2]),
    .ctl_sat         (ctl_sat[2])
  );

  regen_part u_part3 (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .upd_valid       (upd_valid[3]),
    .upd_half        (upd_half[3]),
    .upd_antenna     (upd_antenna[3]),
    .upd_pair        (upd_pair[31:24]),
    .upd_chip0_i     (upd_chip0_i[51:39]),
    .upd_chip0_q     (upd_chip0_q[51:39]),
    .upd_chip1_i     (upd_chip1_i[51:39]),
    .upd_chip1_q     (upd_chip1_q[51:39]),
    .upd_tap_i       (upd_tap_i[47:36]),
    .upd_tap_q       (upd_tap_q[47:36]),
    .upd_shift       (upd_shift[15:12]),
    .drn_data        (drn_data[127:96]),
    .drn_valid       (drn_valid[3]),
    .drn_ready       (drn_ready[3]),
    .drn_last        (drn_last[3]),
    .ctl_drain_start (ctl_drain_start[3]),
    .ctl_drain_half  (ctl_drain_half[3]),
    .ctl_drain_done  (ctl_drain_done[3]),
    .ctl_clear_done  (ctl_clear_done[3]),
    .ctl_sat         (ctl_sat[3])
  );

endmodule
