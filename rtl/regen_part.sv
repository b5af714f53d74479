// Chip buffer partition
module regen_part
  import regen_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [1:0]                    scan_in,
  output logic [1:0]                    scan_out,
  input  logic                          upd_valid,
  input  logic                          upd_half,
  input  logic                          upd_antenna,
  input  logic [PAIR_WIDTH-1:0]         upd_pair,
  input  logic signed [CHIP_WIDTH-1:0]  upd_chip0_i,
  input  logic signed [CHIP_WIDTH-1:0]  upd_chip0_q,
  input  logic signed [CHIP_WIDTH-1:0]  upd_chip1_i,
  input  logic signed [CHIP_WIDTH-1:0]  upd_chip1_q,
  input  logic signed [TAP_WIDTH-1:0]   upd_tap_i,
  input  logic signed [TAP_WIDTH-1:0]   upd_tap_q,
  input  logic [SHIFT_WIDTH-1:0]        upd_shift,
  output logic [2*SUM_WIDTH-1:0]        drn_data,
  output logic                          drn_valid,
  input  logic                          drn_ready,
  output logic                          drn_last,
  input  logic                          ctl_drain_start,
  input  logic                          ctl_drain_half,
  output logic                          ctl_drain_done,
  output logic                          ctl_clear_done,
  output logic                          ctl_sat
);

  localparam int ADDRESS_WIDTH = PAIR_WIDTH + 1;
  localparam int WRITE_LIMIT_EDGES = 6;

  // The flow stitches the scan chains
  assign scan_out = 2'b00;

  logic                         gated_clk;
  logic                         gate_enable;

  // Port register
  logic                         port_valid;
  logic                         port_half;
  logic [ADDRESS_WIDTH-1:0]     port_address;
  logic signed [CHIP_WIDTH-1:0] port_chip0_i;
  logic signed [CHIP_WIDTH-1:0] port_chip0_q;
  logic signed [CHIP_WIDTH-1:0] port_chip1_i;
  logic signed [CHIP_WIDTH-1:0] port_chip1_q;
  logic signed [TAP_WIDTH-1:0]  port_tap_i;
  logic signed [TAP_WIDTH-1:0]  port_tap_q;
  logic [SHIFT_WIDTH-1:0]       port_shift;
  logic                         port_drain_start;
  logic                         port_drain_half;

  // Clear after reset
  logic                         clearing;
  logic [ADDRESS_WIDTH-1:0]     clear_address;
  logic [2:0]                   clear_tail;

  // Multiplier, halves and drain
  logic [4*SUM_WIDTH-1:0]       product;
  logic [3:0]                   product_above;
  logic [3:0]                   product_below;
  logic [1:0]                   slot_valid;
  logic [1:0]                   slot_update;
  logic [1:0]                   slot_read;
  logic [ADDRESS_WIDTH-1:0]     slot_address [2];
  logic [2*SUM_WIDTH-1:0]       read_data_even [2];
  logic [2*SUM_WIDTH-1:0]       read_data_odd [2];
  logic [1:0]                   half_saturated;
  logic [1:0]                   half_busy;
  logic                         drain_issue;
  logic                         drain_half;
  logic [ADDRESS_WIDTH-1:0]     drain_address;
  logic                         drain_running;
  logic                         busy;

  // Root clock gate
  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Keep the gate open from an update or drain start on the pins until the partition is idle.
  // The output registers are on the gated clock, so the enable also covers their pulses.
  assign busy = port_valid || port_drain_start || clearing || (|clear_tail) || (|half_busy)
             || drain_running || ctl_drain_done || ctl_sat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= upd_valid || ctl_drain_start || busy;
    end
  end

  // Capture the ports on the ungated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_half <= 1'b0;
      port_address <= '0;
      port_chip0_i <= '0;
      port_chip0_q <= '0;
      port_chip1_i <= '0;
      port_chip1_q <= '0;
      port_tap_i <= '0;
      port_tap_q <= '0;
      port_shift <= '0;
      port_drain_start <= 1'b0;
      port_drain_half <= 1'b0;
    end else begin
      port_valid <= upd_valid;
      port_half <= upd_half;
      port_address <= {upd_antenna, upd_pair};
      port_chip0_i <= upd_chip0_i;
      port_chip0_q <= upd_chip0_q;
      port_chip1_i <= upd_chip1_i;
      port_chip1_q <= upd_chip1_q;
      port_tap_i <= upd_tap_i;
      port_tap_q <= upd_tap_q;
      port_shift <= upd_shift;
      port_drain_start <= ctl_drain_start;
      port_drain_half <= ctl_drain_half;
    end
  end

  // Clear every word of both halves after reset
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
      clear_tail <= '0;
      ctl_clear_done <= 1'b0;
    end else begin
      if (clearing) begin
        clear_address <= clear_address + 1'b1;
      end
      if (clearing && (&clear_address)) begin
        clearing <= 1'b0;
      end
      clear_tail <= {clear_tail[1:0], clearing && (&clear_address)};
      if (clear_tail[2]) begin
        ctl_clear_done <= 1'b1;
      end
    end
  end

  regen_part_multiply u_multiply (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .chip0_i           (port_chip0_i),
    .chip0_q           (port_chip0_q),
    .chip1_i           (port_chip1_i),
    .chip1_q           (port_chip1_q),
    .tap_i             (port_tap_i),
    .tap_q             (port_tap_q),
    .shift             (port_shift),
    .product           (product),
    .product_above     (product_above),
    .product_below     (product_below)
  );

  // Slots of each half: an update, a drain read or a clear
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic update_here;
      logic drain_here;
      update_here = port_valid && (port_half == h[0]);
      drain_here = drain_issue && (drain_half == h[0]);
      slot_valid[h] = update_here || drain_here || clearing;
      slot_update[h] = update_here;
      slot_read[h] = update_here || drain_here;
      if (update_here) begin
        slot_address[h] = port_address;
      end else if (clearing) begin
        slot_address[h] = clear_address;
      end else begin
        slot_address[h] = drain_address;
      end
    end
  end

  regen_part_half u_half0 (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .slot_valid        (slot_valid[0]),
    .slot_update       (slot_update[0]),
    .slot_read         (slot_read[0]),
    .slot_address      (slot_address[0]),
    .product           (product),
    .product_above     (product_above),
    .product_below     (product_below),
    .read_data_even    (read_data_even[0]),
    .read_data_odd     (read_data_odd[0]),
    .write_enable      (),
    .write_address     (),
    .saturated         (half_saturated[0]),
    .busy              (half_busy[0])
  );

  regen_part_half u_half1 (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .slot_valid        (slot_valid[1]),
    .slot_update       (slot_update[1]),
    .slot_read         (slot_read[1]),
    .slot_address      (slot_address[1]),
    .product           (product),
    .product_above     (product_above),
    .product_below     (product_below),
    .read_data_even    (read_data_even[1]),
    .read_data_odd     (read_data_odd[1]),
    .write_enable      (),
    .write_address     (),
    .saturated         (half_saturated[1]),
    .busy              (half_busy[1])
  );

  regen_part_drain u_drain (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .start      (port_drain_start),
    .start_half (port_drain_half),
    .half0_even (read_data_even[0]),
    .half0_odd  (read_data_odd[0]),
    .half1_even (read_data_even[1]),
    .half1_odd  (read_data_odd[1]),
    .issue      (drain_issue),
    .half       (drain_half),
    .address    (drain_address),
    .running    (drain_running),
    .drn_data   (drn_data),
    .drn_valid  (drn_valid),
    .drn_ready  (drn_ready),
    .drn_last   (drn_last),
    .done       (ctl_drain_done)
  );

  // Saturation flag, one pulse per update
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_sat <= 1'b0;
    end else begin
      ctl_sat <= |half_saturated;
    end
  end

  // Checks from the end of the first reset on
  // In a gate-level run from a random start the reset from the top's synchronizer is undefined for
  // the first edges, so a check that fails before the first reset has ended is excused by the
  // assertion in its else branch. The flag is a string that an assertion sets when the reset
  // rises, because synthesis reads neither, while a new logic signal, even an unused one,
  // changes the mapped netlist.
  string reset_done = "";

  reset_release : assert property (@(posedge rst_n) 1'b1) reset_done = "yes";

  // Every update is written within the limit from the pins, unless a reset comes in between.
  // The halves' write ports are read by name, as a connection would change the netlist.
  localparam int LOOKBACK = WRITE_LIMIT_EDGES - 1;

  write_latency : assert property (@(posedge clk) disable iff (!rst_n)
    !($past(upd_valid, LOOKBACK) && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4)
      && $past(rst_n, 5))
    || ($past({1'b1, upd_antenna, upd_pair}, LOOKBACK)
        == ($past(upd_half, LOOKBACK) ? {u_half1.write_enable, u_half1.write_address}
                                      : {u_half0.write_enable, u_half0.write_address}))
    || ($past({1'b1, upd_antenna, upd_pair}, LOOKBACK)
        == ($past(upd_half, LOOKBACK) ? $past({u_half1.write_enable, u_half1.write_address}, 1)
                                      : $past({u_half0.write_enable, u_half0.write_address}, 1)))
    || ($past({1'b1, upd_antenna, upd_pair}, LOOKBACK)
        == ($past(upd_half, LOOKBACK) ? $past({u_half1.write_enable, u_half1.write_address}, 2)
                                      : $past({u_half0.write_enable, u_half0.write_address}, 2)))
    || ($past({1'b1, upd_antenna, upd_pair}, LOOKBACK)
        == ($past(upd_half, LOOKBACK) ? $past({u_half1.write_enable, u_half1.write_address}, 3)
                                      : $past({u_half0.write_enable, u_half0.write_address}, 3)))
    || ($past({1'b1, upd_antenna, upd_pair}, LOOKBACK)
        == ($past(upd_half, LOOKBACK) ? $past({u_half1.write_enable, u_half1.write_address}, 4)
                                      : $past({u_half0.write_enable, u_half0.write_address}, 4))))
    else write_latency_early : assert (reset_done == "");

  // The top waits for the clear
  update_after_clear : assert property (@(posedge clk) disable iff (!rst_n)
    !upd_valid || ctl_clear_done)
    else update_after_clear_early : assert (reset_done == "");
  drain_after_clear : assert property (@(posedge clk) disable iff (!rst_n)
    !ctl_drain_start || ctl_clear_done)
    else drain_after_clear_early : assert (reset_done == "");

  // One drain at a time, never on the half that accumulates
  drain_start_alone : assert property (@(posedge clk) disable iff (!rst_n)
    !ctl_drain_start || !(port_drain_start || drain_running || ctl_drain_done))
    else drain_start_alone_early : assert (reset_done == "");
  update_beside_drain : assert property (@(posedge clk) disable iff (!rst_n)
    !(upd_valid && drain_running) || (upd_half != drain_half))
    else update_beside_drain_early : assert (reset_done == "");

endmodule
