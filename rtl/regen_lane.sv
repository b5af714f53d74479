// Chip synthesizer lane
module regen_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load_valid,
  input  logic [3:0]  load_slot,
  input  logic [52:0] load_data,
  input  logic [7:0]  load_code_reversed,
  input  logic        load_commit,
  output logic        free,
  output logic        idle,

  output logic        fetch_request,
  output logic [8:0]  fetch_address,
  output logic [2:0]  fetch_channel,
  output logic        fetch_slot,
  output logic        fetch_generation,
  input  logic        fetch_grant,
  input  logic        return_valid,
  input  logic [2:0]  return_channel,
  input  logic        return_slot,
  input  logic        return_generation,
  input  logic [63:0] return_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_first,
  output logic        out_last,
  output logic [12:0] out_chip0_i,
  output logic [12:0] out_chip0_q,
  output logic [12:0] out_chip1_i,
  output logic [12:0] out_chip1_q,
  output logic        out_antenna,
  output logic [7:0]  out_delay,
  output logic [11:0] out_tap_i,
  output logic [11:0] out_tap_q,
  output logic [3:0]  out_shift
);

  localparam int CHANNELS = 8;

  // Next-descriptor store
  logic        next_used;
  logic        next_committed;
  logic        advance_load;
  logic [7:0]  advance_count;
  logic        next_antenna;
  logic [7:0]  next_delay;
  logic [11:0] next_tap_i;
  logic [11:0] next_tap_q;
  logic [3:0]  next_shift;
  logic [24:0] next_x;
  logic [24:0] next_y;
  logic [2:0]  next_channels;
  logic [7:0]  next_gain [CHANNELS];
  logic [7:0]  next_code [CHANNELS];
  logic [2:0]  next_sf_log [CHANNELS];
  logic [7:0]  next_branch;
  logic [8:0]  next_base [CHANNELS];
  logic [10:0] next_total_i;
  logic [10:0] next_total_q;

  // Running stream
  logic        run;
  logic        generation;
  logic        first_pending;
  logic [11:0] position;
  logic [10:0] pairs_left;
  logic [24:0] x_state;
  logic [24:0] y_state;
  logic [7:0]  gain [CHANNELS];
  logic [7:0]  code [CHANNELS];
  logic [2:0]  sf_log [CHANNELS];
  logic [7:0]  active;
  logic [7:1]  active_loaded;  // channels 1 to 7, loaded at each swap
  assign active = {active_loaded, 1'b1};  // channel 0 is always active
  logic [7:0]  branch;
  logic [8:0]  base [CHANNELS];
  logic [5:0]  fetch_half [CHANNELS];
  logic [8:0]  channel_address [CHANNELS];
  logic [1:0]  requested [CHANNELS];
  logic [1:0]  present [CHANNELS];
  logic [63:0] symbols [CHANNELS];
  logic [10:0] total_i;
  logic [10:0] total_q;

  // Pipeline registers
  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic [7:0]  s1_negative0;
  logic [7:0]  s1_negative1;
  logic        s1_c1_even;
  logic        s1_c1_odd;
  logic        s1_c2;
  logic        s2_valid;
  logic        s2_first;
  logic        s2_last;
  logic [9:0]  s2_low [4];
  logic [9:0]  s2_high [4];
  logic        s2_c1_even;
  logic        s2_c1_odd;
  logic        s2_c2;
  logic        s3_valid;
  logic        s3_first;
  logic        s3_last;
  logic [11:0] s3_sum [4];
  logic        s3_c1_even;
  logic        s3_c1_odd;
  logic        s3_c2;

  // Descriptor load decode
  logic       load_path;
  logic       load_header;
  logic       load_channel;
  logic [2:0] load_index;

  assign load_path = load_valid && (load_slot == 4'd0);
  assign load_header = load_valid && (load_slot == 4'd1);
  assign load_channel = load_valid && (load_slot >= 4'd2) && (load_slot <= 4'd9);
  assign load_index = 3'(load_slot - 4'd2);

  // Stream start position and length
  logic [8:0]  start_position;
  logic [7:0]  advance_steps;
  logic        next_ready;

  assign advance_steps = 8'd128 - 8'(next_delay[7:1]) - 8'(next_delay[0]);
  assign start_position = {advance_steps, 1'b0};
  assign next_ready = next_committed && !advance_load && (advance_count == 8'd0);

  // Advance the prepared scrambling state
  logic [24:0] next_x_advanced;
  logic [24:0] next_y_advanced;

  regen_scrambler u_advance (
    .x_state    (next_x),
    .y_state    (next_y),
    .x_advanced (next_x_advanced),
    .y_advanced (next_y_advanced)
  );

  // Running scrambling state
  logic [24:0] x_advanced;
  logic [24:0] y_advanced;
  logic        c1_even;
  logic        c1_odd;
  logic        c2_even;

  regen_scrambler u_running (
    .x_state    (x_state),
    .y_state    (y_state),
    .x_advanced (x_advanced),
    .y_advanced (y_advanced)
  );

  // Take c1 at both positions and c2 at the even one
  assign c1_even = x_state[0] ^ y_state[0];
  assign c1_odd = x_state[1] ^ y_state[1];
  assign c2_even = x_state[4] ^ x_state[7] ^ x_state[18] ^ y_state[4] ^ y_state[6] ^ y_state[17];

  // Pipeline flow
  logic move;
  logic pipeline_empty;
  logic swap;
  logic symbols_ready;
  logic issue;
  logic [7:0] channel_ready;

  assign move = !out_valid || out_ready;
  assign pipeline_empty = !s1_valid && !s2_valid && !s3_valid && !out_valid;
  assign swap = next_ready && !run && pipeline_empty;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_ready[c] = !active[c] || (present[c] != 2'd0);
    end
  end

  assign symbols_ready = &channel_ready;
  assign issue = run && symbols_ready && move;

  // Symbol, OVSF and half-word boundary of each channel
  logic [7:0]  negative0;
  logic [7:0]  negative1;
  logic [7:0]  half_end;
  logic [5:0]  bit_index [CHANNELS];
  logic [12:0] half_mask [CHANNELS];
  logic [7:0]  symbol;
  logic [7:0]  ovsf0;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      bit_index[c] = 6'(position >> (4'(sf_log[c]) + 4'd1));
      symbol[c] = symbols[c][bit_index[c]];
      ovsf0[c] = ^(code[c] & position[7:0]);
      negative0[c] = symbol[c] ^ ovsf0[c];
      negative1[c] = symbol[c] ^ ovsf0[c] ^ code[c][0];
      half_mask[c] = (13'd1 << (4'(sf_log[c]) + 4'd6)) - 13'd2;
      half_end[c] = &({1'b0, position} | ~half_mask[c]);
    end
  end

  // Choose the channel to fetch for, emptiest first
  logic [7:0] want_first;
  logic [7:0] want_second;
  logic       want_any;
  logic [2:0] want_channel;
  logic       request_load;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      want_first[c] = run && active[c] && (requested[c] == 2'd0);
      want_second[c] = run && active[c] && (requested[c] == 2'd1);
    end
  end

  always_comb begin
    want_channel = 3'd0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (want_second[c]) begin
        want_channel = 3'(c);
      end
    end
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (want_first[c]) begin
        want_channel = 3'(c);
      end
    end
  end

  assign want_any = |(want_first | want_second);
  assign request_load = want_any && (!fetch_request || fetch_grant);

  // Fetch request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_request <= 1'b0;
    end else if (swap) begin
      fetch_request <= 1'b0;
    end else if (request_load) begin
      fetch_request <= 1'b1;
    end else if (fetch_grant) begin
      fetch_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      fetch_address <= channel_address[want_channel];
      fetch_channel <= want_channel;
      fetch_slot <= fetch_half[want_channel][0];
      fetch_generation <= generation;
    end
  end

  // Symbol returns
  logic return_hit;

  assign return_hit = return_valid && (return_generation == generation);

  always_ff @(posedge clk) begin
    if (return_hit) begin
      if (return_slot) begin
        symbols[return_channel][63:32] <= return_data[63:32];
      end else begin
        symbols[return_channel][31:0] <= return_data[31:0];
      end
    end
  end

  // Half-word counters of each channel
  logic [5:0] start_half [CHANNELS];
  logic [5:0] following_half [CHANNELS];
  logic [7:0] channel_cross;
  logic [7:0] channel_request;
  logic [7:0] channel_return;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_cross[c] = issue && half_end[c];
      channel_request[c] = request_load && (want_channel == 3'(c));
      channel_return[c] = return_hit && (return_channel == 3'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        requested[c] <= 2'd0;
        present[c] <= 2'd0;
      end
    end else if (swap) begin
      for (int c = 0; c < CHANNELS; c++) begin
        requested[c] <= 2'd0;
        present[c] <= 2'd0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        requested[c] <= requested[c] + 2'(channel_request[c]) - 2'(channel_cross[c]);
        present[c] <= present[c] + 2'(channel_return[c]) - 2'(channel_cross[c]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      start_half[c] = 6'(start_position >> (4'(next_sf_log[c]) + 4'd6));
      following_half[c] = fetch_half[c] + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (swap) begin
        fetch_half[c] <= start_half[c];
      end else if (channel_request[c]) begin
        fetch_half[c] <= following_half[c];
      end
    end
  end

  // Keep each channel's next symbol address ready
  // The sum of base and half-word index is registered per channel and moves
  // with the counter, so the request path only selects it.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (swap) begin
        channel_address[c] <= next_base[c] + 9'(start_half[c][5:1]);
      end else if (channel_request[c]) begin
        channel_address[c] <= base[c] + 9'(following_half[c][5:1]);
      end
    end
  end

  // Next-descriptor store control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_used <= 1'b0;
      next_committed <= 1'b0;
      advance_load <= 1'b0;
      advance_count <= 8'd0;
      next_total_i <= 11'd0;
      next_total_q <= 11'd0;
    end else begin
      if (swap) begin
        next_used <= 1'b0;
      end else if (load_valid || load_commit) begin
        next_used <= 1'b1;
      end

      if (swap) begin
        next_committed <= 1'b0;
      end else if (load_commit) begin
        next_committed <= 1'b1;
      end

      advance_load <= load_commit;

      if (advance_load) begin
        advance_count <= advance_steps;
      end else if (advance_count != 8'd0) begin
        advance_count <= advance_count - 8'd1;
      end

      if (swap) begin
        next_total_i <= 11'd0;
        next_total_q <= 11'd0;
      end else if (load_channel && load_data[19]) begin
        next_total_q <= next_total_q + 11'(load_data[7:0]);
      end else if (load_channel) begin
        next_total_i <= next_total_i + 11'(load_data[7:0]);
      end
    end
  end

  // Next-descriptor store contents
  always_ff @(posedge clk) begin
    if (load_path) begin
      next_antenna <= load_data[8];
      next_delay <= load_data[16:9];
      next_tap_i <= load_data[28:17];
      next_tap_q <= load_data[40:29];
      next_shift <= load_data[44:41];
    end

    if (load_header) begin
      next_x <= load_data[24:0];
      next_y <= load_data[49:25];
      next_channels <= load_data[52:50];
    end else if (!advance_load && (advance_count != 8'd0)) begin
      next_x <= next_x_advanced;
      next_y <= next_y_advanced;
    end

    if (load_channel) begin
      next_gain[load_index] <= load_data[7:0];
      next_code[load_index] <= load_code_reversed;
      next_sf_log[load_index] <= load_data[18:16];
      next_branch[load_index] <= load_data[19];
      next_base[load_index] <= load_data[28:20];
    end
  end

  // Stream control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      generation <= 1'b0;
      first_pending <= 1'b0;
    end else if (swap) begin
      run <= 1'b1;
      generation <= !generation;
      first_pending <= 1'b1;
    end else if (issue) begin
      first_pending <= 1'b0;
      if (pairs_left == 11'd1) begin
        run <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      position <= 12'(start_position);
      pairs_left <= 11'd1024 + 11'(next_delay[0]);
      x_state <= next_x;
      y_state <= next_y;
      total_i <= next_total_i;
      total_q <= next_total_q;
      out_antenna <= next_antenna;
      out_delay <= next_delay;
      out_tap_i <= next_tap_i;
      out_tap_q <= next_tap_q;
      out_shift <= next_shift;
      for (int c = 1; c < CHANNELS; c++)
        active_loaded[c] <= (3'(c) <= next_channels);
      for (int c = 0; c < CHANNELS; c++) begin
        gain[c] <= next_gain[c];
        code[c] <= next_code[c];
        sf_log[c] <= next_sf_log[c];
        branch[c] <= next_branch[c];
        base[c] <= next_base[c];
      end
    end else if (issue) begin
      position <= position + 12'd2;
      pairs_left <= pairs_left - 11'd1;
      x_state <= x_advanced;
      y_state <= y_advanced;
    end
  end

  // Stage 1: symbol and code signs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (move) begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      out_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      s1_first <= first_pending;
      s1_last <= (pairs_left == 11'd1);
      s1_negative0 <= negative0;
      s1_negative1 <= negative1;
      s1_c1_even <= c1_even;
      s1_c1_odd <= c1_odd;
      s1_c2 <= c2_even;
    end
  end

  // Stage 2: gated gains summed in halves
  logic [7:0] branch_mask [4];
  logic [7:0] term [4][CHANNELS];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      branch_mask[k] = active & (k[0] ? branch : ~branch) & (k[1] ? s1_negative1 : s1_negative0);
      for (int c = 0; c < CHANNELS; c++) begin
        term[k][c] = branch_mask[k][c] ? gain[c] : 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_c1_even <= s1_c1_even;
      s2_c1_odd <= s1_c1_odd;
      s2_c2 <= s1_c2;
      for (int k = 0; k < 4; k++) begin
        s2_low[k] <= 10'(term[k][0]) + 10'(term[k][1]) + 10'(term[k][2]) + 10'(term[k][3]);
        s2_high[k] <= 10'(term[k][4]) + 10'(term[k][5]) + 10'(term[k][6]) + 10'(term[k][7]);
      end
    end
  end

  // Stage 3: branch sums, total gain less twice the negated part
  logic [12:0] branch_sum [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      branch_sum[k] = 13'(k[0] ? total_q : total_i) - {1'b0, 11'(s2_low[k]) + 11'(s2_high[k]), 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      s3_first <= s2_first;
      s3_last <= s2_last;
      s3_c1_even <= s2_c1_even;
      s3_c1_odd <= s2_c1_odd;
      s3_c2 <= s2_c2;
      for (int k = 0; k < 4; k++) begin
        s3_sum[k] <= branch_sum[k][11:0];
      end
    end
  end

  // Stage 4: complex scrambling
  function automatic logic [12:0] signed_term(input logic [11:0] value, input logic negative);
    signed_term = negative ? -{value[11], value} : {value[11], value};
  endfunction

  logic c2_negative1;
  logic [12:0] scrambled0_i;
  logic [12:0] scrambled0_q;
  logic [12:0] scrambled1_i;
  logic [12:0] scrambled1_q;

  // The odd chip uses -C2, so its cross terms flip relative to the even chip
  assign c2_negative1 = !s3_c2;
  assign scrambled0_i = signed_term(s3_sum[0], s3_c1_even) + signed_term(s3_sum[1], !(s3_c1_even ^ s3_c2));
  assign scrambled0_q = signed_term(s3_sum[1], s3_c1_even) + signed_term(s3_sum[0], s3_c1_even ^ s3_c2);
  assign scrambled1_i = signed_term(s3_sum[2], s3_c1_odd) + signed_term(s3_sum[3], !(s3_c1_odd ^ c2_negative1));
  assign scrambled1_q = signed_term(s3_sum[3], s3_c1_odd) + signed_term(s3_sum[2], s3_c1_odd ^ c2_negative1);

  always_ff @(posedge clk) begin
    if (move) begin
      out_first <= s3_first;
      out_last <= s3_last;
      out_chip0_i <= scrambled0_i;
      out_chip0_q <= scrambled0_q;
      out_chip1_i <= scrambled1_i;
      out_chip1_q <= scrambled1_q;
    end
  end

  // Lane status
  assign free = !next_used;
  assign idle = !run && !next_used && pipeline_empty && !fetch_request;

endmodule
