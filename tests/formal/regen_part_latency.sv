// Write latency proof of regen_part
module regen_part_latency
  import regen_pkg::*;
(
  input  logic                          clk,
  input  logic [1:0]                    scan_in,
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
  input  logic                          drn_ready,
  input  logic                          ctl_drain_start,
  input  logic                          ctl_drain_half
);

  localparam int ADDRESS_WIDTH = PAIR_WIDTH + 1;
  localparam int TRACKED_EDGES = 6;

  logic                   rst_n;
  logic [1:0]             scan_out;
  logic [2*SUM_WIDTH-1:0] drn_data;
  logic                   drn_valid;
  logic                   drn_last;
  logic                   ctl_drain_done;
  logic                   ctl_clear_done;
  logic                   ctl_sat;

  // Release the reset after the second edge, as the top's synchronizer does
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_edges[1]) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  assign rst_n = reset_edges[1];

  regen_part dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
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
    .drn_data        (drn_data),
    .drn_valid       (drn_valid),
    .drn_ready       (drn_ready),
    .drn_last        (drn_last),
    .ctl_drain_start (ctl_drain_start),
    .ctl_drain_half  (ctl_drain_half),
    .ctl_drain_done  (ctl_drain_done),
    .ctl_clear_done  (ctl_clear_done),
    .ctl_sat         (ctl_sat)
  );

  // Top obligations
  always_ff @(posedge clk) begin
    // The proof script frees the clear flag, so keep its reset value here
    clear_not_done_in_reset: assume (rst_n || !ctl_clear_done);

    no_update_before_clear: assume (!upd_valid || ctl_clear_done);
    no_drain_before_clear: assume (!ctl_drain_start || ctl_clear_done);
    one_drain_at_a_time: assume (!ctl_drain_start
      || !(dut.port_drain_start || dut.drain_running || ctl_drain_done));
    no_update_to_drained_half: assume (!(upd_valid && dut.drain_running)
      || (upd_half != dut.drain_half));
  end

  // Port B writes seen at the last edge, by half and chip parity
  logic [1:0]               edge_toggle [2];
  logic [1:0]               edge_toggle_before [2];
  logic [1:0]               landed [2];
  logic [ADDRESS_WIDTH-1:0] landed_address [2][2];

  assign edge_toggle[0] = {dut.u_half0.u_odd.u_macro.edge_toggle, dut.u_half0.u_even.u_macro.edge_toggle};
  assign edge_toggle[1] = {dut.u_half1.u_odd.u_macro.edge_toggle, dut.u_half1.u_even.u_macro.edge_toggle};
  assign landed_address[0][0] = dut.u_half0.u_even.u_macro.edge_address;
  assign landed_address[0][1] = dut.u_half0.u_odd.u_macro.edge_address;
  assign landed_address[1][0] = dut.u_half1.u_even.u_macro.edge_address;
  assign landed_address[1][1] = dut.u_half1.u_odd.u_macro.edge_address;
  assign landed[0] = (edge_toggle[0] ^ edge_toggle_before[0])
                   & {dut.u_half0.u_odd.u_macro.edge_write, dut.u_half0.u_even.u_macro.edge_write};
  assign landed[1] = (edge_toggle[1] ^ edge_toggle_before[1])
                   & {dut.u_half1.u_odd.u_macro.edge_write, dut.u_half1.u_even.u_macro.edge_write};

  always_ff @(posedge clk) begin
    edge_toggle_before <= edge_toggle;
  end

  function automatic logic written(input logic half, input logic [ADDRESS_WIDTH-1:0] address);
    written = (&landed[half]) && (landed_address[half][0] == address) && (landed_address[half][1] == address);
  endfunction

  // Follow every update from the pins for six edges
  logic [TRACKED_EDGES-1:0] pending_valid = '0;
  logic [TRACKED_EDGES-1:0] pending_half;
  logic [TRACKED_EDGES-1:0][ADDRESS_WIDTH-1:0] pending_address;
  logic                     written_fifth;

  always_ff @(posedge clk) begin
    pending_valid <= {pending_valid[TRACKED_EDGES-2:0], upd_valid};
    pending_half <= {pending_half[TRACKED_EDGES-2:0], upd_half};
    pending_address[0] <= {upd_antenna, upd_pair};
    for (int k = 1; k < TRACKED_EDGES; k++) begin
      pending_address[k] <= pending_address[k-1];
    end
    written_fifth <= written(pending_half[4], pending_address[4]);
  end

  // Check the write at the edge after it lands
  always_ff @(posedge clk) begin
    write_on_fifth_edge: assert (!pending_valid[4] || written(pending_half[4], pending_address[4]));
    write_within_limit: assert (!pending_valid[5] || written_fifth || written(pending_half[5], pending_address[5]));
  end

endmodule
