// Path issuer
module regen_issuer #(
  parameter int QUEUE_DEPTH = regen_pkg::UPD_QUEUE_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         window_active,
  input  logic         window_half,

  input  logic [3:0]   lane_valid,
  output logic [3:0]   lane_ready,
  input  logic [3:0]   lane_first,
  input  logic [3:0]   lane_last,
  input  logic [51:0]  lane_chip0_i,
  input  logic [51:0]  lane_chip0_q,
  input  logic [51:0]  lane_chip1_i,
  input  logic [51:0]  lane_chip1_q,
  input  logic [3:0]   lane_antenna,
  input  logic [31:0]  lane_delay,
  input  logic [47:0]  lane_tap_i,
  input  logic [47:0]  lane_tap_q,
  input  logic [15:0]  lane_shift,

  input  logic         drain_start,
  input  logic         drain_half,
  output logic         drain_done,
  output logic         issuer_idle,
  output logic         clear_done,
  output logic         saturation,

  output logic [3:0]   upd_valid,
  output logic [3:0]   upd_half,
  output logic [3:0]   upd_antenna,
  output logic [31:0]  upd_pair,
  output logic [51:0]  upd_chip0_i,
  output logic [51:0]  upd_chip0_q,
  output logic [51:0]  upd_chip1_i,
  output logic [51:0]  upd_chip1_q,
  output logic [47:0]  upd_tap_i,
  output logic [47:0]  upd_tap_q,
  output logic [15:0]  upd_shift,

  input  logic [3:0]   drn_valid,
  output logic [3:0]   drn_ready,
  input  logic [127:0] drn_data,
  input  logic [3:0]   drn_last,

  output logic [3:0]   ctl_drain_start,
  output logic [3:0]   ctl_drain_half,
  input  logic [3:0]   ctl_drain_done,
  input  logic [3:0]   ctl_clear_done,
  input  logic [3:0]   ctl_sat,

  output logic         cnc_valid,
  input  logic         cnc_ready,
  output logic [31:0]  cnc_data,
  output logic         cnc_last
);

  localparam int LANES = regen_pkg::LANES;
  localparam int PARTITIONS = regen_pkg::PARTITIONS;

  // Root clock gate of the lane and crossbar side
  logic update_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (window_active),
    .test_enable (test_mode),
    .gated_clk   (update_clk)
  );

  // Re-pairing and update register of each lane
  logic [3:0]   request;
  logic [39:0]  request_pair;
  logic [3:0]   request_generation;
  logic [207:0] request_chips;
  logic [3:0]   grant;
  logic [231:0] stream_fields;
  logic [3:0]   lane_busy;

  for (genvar i = 0; i < LANES; i++) begin : g_repair
    regen_repair u_repair (
      .clk                (update_clk),
      .rst_n              (rst_n),
      .in_valid           (lane_valid[i]),
      .in_ready           (lane_ready[i]),
      .in_first           (lane_first[i]),
      .in_last            (lane_last[i]),
      .in_odd             (lane_delay[8*i]),
      .in_chip0_i         (lane_chip0_i[13*i +: 13]),
      .in_chip0_q         (lane_chip0_q[13*i +: 13]),
      .in_chip1_i         (lane_chip1_i[13*i +: 13]),
      .in_chip1_q         (lane_chip1_q[13*i +: 13]),
      .in_antenna         (lane_antenna[i]),
      .in_tap_i           (lane_tap_i[12*i +: 12]),
      .in_tap_q           (lane_tap_q[12*i +: 12]),
      .in_shift           (lane_shift[4*i +: 4]),
      .request            (request[i]),
      .request_pair       (request_pair[10*i +: 10]),
      .request_generation (request_generation[i]),
      .request_chips      (request_chips[52*i +: 52]),
      .grant              (grant[i]),
      .stream_fields      (stream_fields[58*i +: 58]),
      .busy               (lane_busy[i])
    );
  end

  // Crossbar
  logic [3:0]   room_one;
  logic [3:0]   room_two;
  logic [3:0]   write0_valid;
  logic [251:0] write0_entry;
  logic [3:0]   write1_valid;
  logic [251:0] write1_entry;

  regen_crossbar u_crossbar (
    .clk                (update_clk),
    .rst_n              (rst_n),
    .request            (request),
    .request_pair       (request_pair),
    .request_generation (request_generation),
    .request_chips      (request_chips),
    .grant              (grant),
    .room_one           (room_one),
    .room_two           (room_two),
    .write0_valid       (write0_valid),
    .write0_entry       (write0_entry),
    .write1_valid       (write1_valid),
    .write1_entry       (write1_entry)
  );

  // Update queue and port register of each partition
  logic [3:0] queue_busy;

  for (genvar j = 0; j < PARTITIONS; j++) begin : g_queue
    regen_update_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk           (update_clk),
      .rst_n         (rst_n),
      .write0_valid  (write0_valid[j]),
      .write0_entry  (write0_entry[63*j +: 63]),
      .write1_valid  (write1_valid[j]),
      .write1_entry  (write1_entry[63*j +: 63]),
      .room_one      (room_one[j]),
      .room_two      (room_two[j]),
      .busy          (queue_busy[j]),
      .window_half   (window_half),
      .stream_fields (stream_fields),
      .upd_valid     (upd_valid[j]),
      .upd_half      (upd_half[j]),
      .upd_antenna   (upd_antenna[j]),
      .upd_pair      (upd_pair[8*j +: 8]),
      .upd_chip0_i   (upd_chip0_i[13*j +: 13]),
      .upd_chip0_q   (upd_chip0_q[13*j +: 13]),
      .upd_chip1_i   (upd_chip1_i[13*j +: 13]),
      .upd_chip1_q   (upd_chip1_q[13*j +: 13]),
      .upd_tap_i     (upd_tap_i[12*j +: 12]),
      .upd_tap_q     (upd_tap_q[12*j +: 12]),
      .upd_shift     (upd_shift[4*j +: 4])
    );
  end

  // Idle after eight quiet cycles, so the partitions have written the last update
  logic [3:0] quiet_count;
  logic       active;

  assign active = (|lane_valid) || (|lane_busy) || (|queue_busy);

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 4'd8;
      issuer_idle <= 1'b1;
    end else if (active) begin
      quiet_count <= 4'd0;
      issuer_idle <= 1'b0;
    end else if (quiet_count != 4'd8) begin
      quiet_count <= quiet_count + 4'd1;
      issuer_idle <= (quiet_count == 4'd7);
    end
  end

  // Partition status registers
  logic [3:0] clear_done_seen;
  logic [3:0] saturation_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done_seen <= '0;
      saturation_seen <= '0;
    end else begin
      clear_done_seen <= ctl_clear_done;
      saturation_seen <= ctl_sat;
    end
  end

  assign clear_done = &clear_done_seen;
  assign saturation = |saturation_seen;

  // Drain merge
  regen_drain_merge u_drain (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .drain_start     (drain_start),
    .drain_half      (drain_half),
    .drain_done      (drain_done),
    .ctl_drain_start (ctl_drain_start),
    .ctl_drain_half  (ctl_drain_half),
    .ctl_drain_done  (ctl_drain_done),
    .drn_valid       (drn_valid),
    .drn_ready       (drn_ready),
    .drn_data        (drn_data),
    .drn_last        (drn_last),
    .cnc_valid       (cnc_valid),
    .cnc_ready       (cnc_ready),
    .cnc_data        (cnc_data),
    .cnc_last        (cnc_last)
  );

endmodule
