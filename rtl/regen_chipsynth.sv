// Chip synthesizer
module regen_chipsynth (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        window_active,
  input  logic        window_start,

  input  logic        load_valid,
  input  logic [1:0]  load_lane,
  input  logic [3:0]  load_slot,
  input  logic [63:0] load_data,
  input  logic        load_commit,
  output logic [3:0]  lane_free,
  output logic        synth_idle,

  output logic        symbol_read,
  output logic [8:0]  symbol_address,
  input  logic [63:0] symbol_data,

  output logic [3:0]  lane_valid,
  input  logic [3:0]  lane_ready,
  output logic [3:0]  lane_first,
  output logic [3:0]  lane_last,
  output logic [51:0] lane_chip0_i,
  output logic [51:0] lane_chip0_q,
  output logic [51:0] lane_chip1_i,
  output logic [51:0] lane_chip1_q,
  output logic [3:0]  lane_antenna,
  output logic [31:0] lane_delay,
  output logic [47:0] lane_tap_i,
  output logic [47:0] lane_tap_q,
  output logic [15:0] lane_shift
);

  localparam int LANES = regen_pkg::LANES;

  // Root clock gate
  logic lane_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (window_active),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  // Reverse the OVSF code index within its log2(SF) bits
  logic [7:0] code_reversed;
  logic [2:0] load_sf_log;

  assign load_sf_log = load_data[18:16];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      code_reversed[i] = (3'(i) <= load_sf_log) ? load_data[8 + 32'(load_sf_log - 3'(i))] : 1'b0;
    end
  end

  // Fetch arbitration among lanes
  logic [LANES-1:0] fetch_request;
  logic [8:0]       fetch_address [LANES];
  logic [2:0]       fetch_channel [LANES];
  logic [LANES-1:0] fetch_slot;
  logic [LANES-1:0] fetch_generation;
  logic [LANES-1:0] fetch_grant;
  logic [1:0]       fetch_pointer;
  logic [1:0]       fetch_winner;
  logic             fetch_any;

  always_comb begin
    fetch_winner = fetch_pointer;
    fetch_any = 1'b0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (fetch_request[2'(fetch_pointer + 2'(k))]) begin
        fetch_winner = 2'(fetch_pointer + 2'(k));
        fetch_any = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      fetch_grant[i] = fetch_any && (fetch_winner == 2'(i));
    end
  end

  // Read request and return tags
  logic       read_valid1;
  logic       read_valid2;
  logic [1:0] read_lane [3];
  logic [2:0] read_channel [3];
  logic       read_slot [3];
  logic       read_generation [3];
  logic       return_valid;
  logic [1:0] return_lane;
  logic [2:0] return_channel;
  logic       return_slot;
  logic       return_generation;
  logic [63:0] return_data;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pointer <= 2'd0;
      symbol_read <= 1'b0;
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      if (window_start) begin
        fetch_pointer <= 2'd0;
      end else if (fetch_any) begin
        fetch_pointer <= fetch_winner + 2'd1;
      end
      symbol_read <= fetch_any;
      read_valid1 <= symbol_read;
      read_valid2 <= read_valid1;
      return_valid <= read_valid2;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (fetch_any) begin
      symbol_address <= fetch_address[fetch_winner];
    end
    read_lane[0] <= fetch_winner;
    read_channel[0] <= fetch_channel[fetch_winner];
    read_slot[0] <= fetch_slot[fetch_winner];
    read_generation[0] <= fetch_generation[fetch_winner];
    for (int s = 1; s < 3; s++) begin
      read_lane[s] <= read_lane[s - 1];
      read_channel[s] <= read_channel[s - 1];
      read_slot[s] <= read_slot[s - 1];
      read_generation[s] <= read_generation[s - 1];
    end
    return_lane <= read_lane[2];
    return_channel <= read_channel[2];
    return_slot <= read_slot[2];
    return_generation <= read_generation[2];
    if (read_valid2) begin
      return_data <= symbol_data;
    end
  end

  // Lanes
  logic [LANES-1:0] lane_idle;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    regen_lane u_lane (
      .clk                (lane_clk),
      .rst_n              (rst_n),
      .load_valid         (load_valid && (load_lane == 2'(i))),
      .load_slot          (load_slot),
      .load_data          (load_data[52:0]),
      .load_code_reversed (code_reversed),
      .load_commit        (load_commit && (load_lane == 2'(i))),
      .free               (lane_free[i]),
      .idle               (lane_idle[i]),
      .fetch_request      (fetch_request[i]),
      .fetch_address      (fetch_address[i]),
      .fetch_channel      (fetch_channel[i]),
      .fetch_slot         (fetch_slot[i]),
      .fetch_generation   (fetch_generation[i]),
      .fetch_grant        (fetch_grant[i]),
      .return_valid       (return_valid && (return_lane == 2'(i))),
      .return_channel     (return_channel),
      .return_slot        (return_slot),
      .return_generation  (return_generation),
      .return_data        (return_data),
      .out_valid          (lane_valid[i]),
      .out_ready          (lane_ready[i]),
      .out_first          (lane_first[i]),
      .out_last           (lane_last[i]),
      .out_chip0_i        (lane_chip0_i[13*i +: 13]),
      .out_chip0_q        (lane_chip0_q[13*i +: 13]),
      .out_chip1_i        (lane_chip1_i[13*i +: 13]),
      .out_chip1_q        (lane_chip1_q[13*i +: 13]),
      .out_antenna        (lane_antenna[i]),
      .out_delay          (lane_delay[8*i +: 8]),
      .out_tap_i          (lane_tap_i[12*i +: 12]),
      .out_tap_q          (lane_tap_q[12*i +: 12]),
      .out_shift          (lane_shift[4*i +: 4])
    );
  end

  // Idle when no lane holds work and no symbol read is in flight
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      synth_idle <= 1'b1;
    end else begin
      synth_idle <= (&lane_idle) && !symbol_read && !read_valid1 && !read_valid2 && !return_valid;
    end
  end

endmodule
