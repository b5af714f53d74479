// Window sequencer
module regen_ctrl_sequencer (
  input  logic        clk,
  input  logic        core_reset_n,

  input  logic        win_strobe,
  input  logic [8:0]  path_count,
  input  logic        symbols_loaded,
  input  logic        clear_done,
  input  logic        drain_done,
  input  logic        issuer_idle,
  input  logic        saturation,
  input  logic        synth_idle,
  input  logic [3:0]  lane_free,

  output logic        swap,
  output logic        window_active,
  output logic        window_start,
  output logic        window_half,
  output logic        drain_start,
  output logic        drain_half,
  output logic        drain_active,
  output logic        clear_done_status,
  output logic [3:0]  pending_strobes,
  output logic [8:0]  seq_position,
  output logic [8:0]  context_guard,
  output logic [31:0] busy_cycles,
  output logic [31:0] window_count,
  output logic        window_done_event,
  output logic        drain_done_event,
  output logic        overrun_event,
  output logic        saturation_event,

  output logic        path_read,
  output logic [7:0]  path_address,
  output logic        context_read,
  output logic [7:0]  context_address,
  input  logic [63:0] path_read_data,
  input  logic [63:0] context_read_data,

  output logic        load_valid,
  output logic [1:0]  load_lane,
  output logic [3:0]  load_slot,
  output logic [63:0] load_data,
  output logic        load_commit
);

  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_PATH,
    LOAD_HEADER,
    LOAD_HEADER_WAIT,
    LOAD_CHANNELS,
    LOAD_TAIL
  } load_state_t;

  load_state_t load_state;
  logic        strobe_captured;
  logic [8:0]  window_paths;
  logic [31:0] busy_counter;
  logic        saturation_seen;
  logic [1:0]  settle;
  logic [1:0]  quiet;
  logic [7:0]  context_pointer;
  logic [2:0]  channel_index;
  logic [2:0]  channel_last;
  logic [1:0]  free_lane;

  // Read tags, one stage for each edge from the request flop to the wrapper's data flop
  logic        tag_valid_a;
  logic        tag_valid_b;
  logic        tag_valid_c;
  logic [3:0]  tag_slot_a;
  logic [3:0]  tag_slot_b;
  logic [3:0]  tag_slot_c;
  logic        tag_last_a;
  logic        tag_last_b;
  logic        tag_last_c;
  logic        tag_path_a;
  logic        tag_path_b;
  logic        tag_path_c;

  logic        swap_ready;
  logic        strobe_counted;
  logic        descriptor_start;
  logic        header_issue;
  logic        channel_issue;
  logic        last_issue;
  logic [3:0]  issue_slot;
  logic        loads_finished;
  logic        quiet_now;
  logic        window_finish;

  // Serve the pending strobes
  assign swap_ready = !window_active && !drain_active && clear_done_status
                   && (path_count == 9'd0 || symbols_loaded);
  assign swap = swap_ready && (pending_strobes != 4'd0 || strobe_captured);
  assign strobe_counted = strobe_captured && pending_strobes != 4'd15;
  assign overrun_event = strobe_captured && !(swap && pending_strobes == 4'd0);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      strobe_captured <= 1'b0;
      clear_done_status <= 1'b0;
      pending_strobes <= '0;
    end else begin
      strobe_captured <= win_strobe;
      clear_done_status <= clear_done;
      pending_strobes <= pending_strobes + {3'd0, strobe_counted} - {3'd0, swap};
    end
  end

  // Swap the halves and start the drain
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      window_paths <= '0;
      window_count <= '0;
      window_half <= 1'b1;
      window_start <= 1'b0;
      drain_start <= 1'b0;
      drain_half <= 1'b0;
      drain_active <= 1'b0;
    end else begin
      window_start <= swap && path_count != 9'd0;
      drain_start <= swap && window_paths != 9'd0;

      if (swap) begin
        window_paths <= path_count;
        window_count <= window_count + 32'd1;
        window_half <= ~window_half;
        drain_half <= window_half;
      end

      if (swap && window_paths != 9'd0) begin
        drain_active <= 1'b1;
      end else if (drain_done) begin
        drain_active <= 1'b0;
      end
    end
  end

  assign drain_done_event = drain_done;

  // Detect window done
  // Both idle flags must hold for four cycles in a row, because they come from different
  // pipelines and one of them may still show idle for a cycle after the other has taken work.
  assign loads_finished = window_active && load_state == LOAD_IDLE && seq_position == window_paths
                       && settle == 2'd0;
  assign quiet_now = loads_finished && synth_idle && issuer_idle;
  assign window_finish = quiet_now && quiet == 2'd3;
  assign window_done_event = window_finish || (swap && path_count == 9'd0);
  assign saturation_event = window_finish && (saturation_seen || saturation);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      window_active <= 1'b0;
      quiet <= '0;
      busy_counter <= '0;
      busy_cycles <= '0;
      saturation_seen <= 1'b0;
    end else begin
      if (swap) begin
        window_active <= path_count != 9'd0;
      end else if (window_finish) begin
        window_active <= 1'b0;
      end

      if (quiet_now && quiet != 2'd3) begin
        quiet <= quiet + 2'd1;
      end else if (!quiet_now) begin
        quiet <= '0;
      end

      if (swap) begin
        busy_counter <= '0;
      end else if (window_active) begin
        busy_counter <= busy_counter + 32'd1;
      end

      if (swap && path_count == 9'd0) begin
        busy_cycles <= '0;
      end else if (window_finish) begin
        busy_cycles <= busy_counter + 32'd1;
      end

      if (swap) begin
        saturation_seen <= 1'b0;
      end else if (window_active && saturation) begin
        saturation_seen <= 1'b1;
      end
    end
  end

  // Pick the lowest free lane
  always_comb begin
    if (lane_free[0]) begin
      free_lane = 2'd0;
    end else if (lane_free[1]) begin
      free_lane = 2'd1;
    end else if (lane_free[2]) begin
      free_lane = 2'd2;
    end else begin
      free_lane = 2'd3;
    end
  end

  // Issue the table reads of a descriptor
  assign descriptor_start = load_state == LOAD_IDLE && window_active && seq_position != window_paths
                         && settle == 2'd0 && lane_free != 4'd0;
  assign header_issue = load_state == LOAD_HEADER;
  assign channel_issue = load_state == LOAD_CHANNELS;
  assign last_issue = channel_issue && channel_index == channel_last;

  assign path_read = descriptor_start;
  assign path_address = seq_position[7:0];
  assign context_read = header_issue | channel_issue;
  assign context_address = context_pointer;

  always_comb begin
    if (descriptor_start) begin
      issue_slot = 4'd0;
    end else if (header_issue) begin
      issue_slot = 4'd1;
    end else begin
      issue_slot = {1'b0, channel_index} + 4'd2;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      load_state <= LOAD_IDLE;
      load_lane <= '0;
      context_pointer <= '0;
      channel_index <= '0;
      channel_last <= '0;
      settle <= '0;
      seq_position <= '0;
      context_guard <= '0;
    end else begin
      // Wait three cycles after a swap or a commit before trusting lane_free and synth_idle,
      // which the chip synthesizer updates two cycles after a commit.
      if (swap || (load_state == LOAD_TAIL && tag_valid_c && tag_last_c)) begin
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      case (load_state)
        LOAD_IDLE: begin
          if (descriptor_start) begin
            load_state <= LOAD_PATH;
            load_lane <= free_lane;
          end
        end
        LOAD_PATH: begin
          if (tag_valid_c) begin
            load_state <= LOAD_HEADER;
            context_pointer <= path_read_data[7:0];
          end
        end
        LOAD_HEADER: begin
          load_state <= LOAD_HEADER_WAIT;
          context_pointer <= context_pointer + 8'd1;
        end
        LOAD_HEADER_WAIT: begin
          if (tag_valid_c) begin
            load_state <= LOAD_CHANNELS;
            channel_last <= context_read_data[52:50];
            channel_index <= '0;
          end
        end
        LOAD_CHANNELS: begin
          context_pointer <= context_pointer + 8'd1;
          channel_index <= channel_index + 3'd1;
          if (last_issue) begin
            load_state <= LOAD_TAIL;
          end
        end
        default: begin
          if (tag_valid_c && tag_last_c) begin
            load_state <= LOAD_IDLE;
          end
        end
      endcase

      // Advance the table position behind the reads
      if (swap) begin
        seq_position <= '0;
        context_guard <= '0;
      end else if (last_issue) begin
        seq_position <= seq_position + 9'd1;
        if (seq_position + 9'd1 == window_paths) begin
          context_guard <= 9'd256;
        end
      end else if (load_state == LOAD_PATH && tag_valid_c) begin
        context_guard <= {1'b0, path_read_data[7:0]};
      end
    end
  end

  // Follow each read to its data
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      tag_valid_a <= 1'b0;
      tag_valid_b <= 1'b0;
      tag_valid_c <= 1'b0;
      tag_slot_a <= '0;
      tag_slot_b <= '0;
      tag_slot_c <= '0;
      tag_last_a <= 1'b0;
      tag_last_b <= 1'b0;
      tag_last_c <= 1'b0;
      tag_path_a <= 1'b0;
      tag_path_b <= 1'b0;
      tag_path_c <= 1'b0;
    end else begin
      tag_valid_a <= path_read | context_read;
      tag_slot_a <= issue_slot;
      tag_last_a <= last_issue;
      tag_valid_b <= tag_valid_a;
      tag_slot_b <= tag_slot_a;
      tag_last_b <= tag_last_a;
      tag_valid_c <= tag_valid_b;
      tag_slot_c <= tag_slot_b;
      tag_last_c <= tag_last_b;
      tag_path_a <= path_read;
      tag_path_b <= tag_path_a;
      tag_path_c <= tag_path_b;
    end
  end

  // Send each word on the load bus
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      load_valid <= 1'b0;
      load_slot <= '0;
      load_data <= '0;
      load_commit <= 1'b0;
    end else begin
      load_valid <= tag_valid_c;
      load_commit <= tag_valid_c && tag_last_c;
      if (tag_valid_c) begin
        load_slot <= tag_slot_c;
        load_data <= tag_path_c ? path_read_data : context_read_data;
      end
    end
  end

endmodule
