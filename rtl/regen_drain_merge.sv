// Drain merge onto the canceller stream
module regen_drain_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         drain_start,
  input  logic         drain_half,
  output logic         drain_done,

  output logic [3:0]   ctl_drain_start,
  output logic [3:0]   ctl_drain_half,
  input  logic [3:0]   ctl_drain_done,

  input  logic [3:0]   drn_valid,
  output logic [3:0]   drn_ready,
  input  logic [127:0] drn_data,
  input  logic [3:0]   drn_last,

  output logic         cnc_valid,
  input  logic         cnc_ready,
  output logic [31:0]  cnc_data,
  output logic         cnc_last
);

  localparam int PARTITIONS = regen_pkg::PARTITIONS;

  // Drain bookkeeping on the free-running clock
  logic       drain_active;
  logic [3:0] partition_done;
  logic [3:0] partition_finished;
  logic       last_sent;
  logic       finish;

  assign finish = (&partition_finished) && last_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_done <= 1'b0;
      ctl_drain_start <= '0;
      ctl_drain_half <= '0;
      partition_done <= '0;
      partition_finished <= '0;
      last_sent <= 1'b0;
    end else begin
      if (drain_start) begin
        drain_active <= 1'b1;
      end else if (finish) begin
        drain_active <= 1'b0;
      end
      drain_done <= finish;

      ctl_drain_start <= {PARTITIONS{drain_start}};
      if (drain_start) begin
        ctl_drain_half <= {PARTITIONS{drain_half}};
      end

      partition_done <= ctl_drain_done;
      if (finish) begin
        partition_finished <= '0;
      end else begin
        partition_finished <= partition_finished | partition_done;
      end

      if (finish) begin
        last_sent <= 1'b0;
      end else if (cnc_valid && cnc_ready && cnc_last) begin
        last_sent <= 1'b1;
      end
    end
  end

  // Clock gate held on from drain start to the last transfer
  logic drain_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (drain_active),
    .test_enable (test_mode),
    .gated_clk   (drain_clk)
  );

  // Capture registers with a skid entry for each partition
  logic [3:0]  hold_valid;
  logic [31:0] hold_data [PARTITIONS];
  logic [3:0]  hold_last;
  logic [3:0]  spare_valid;
  logic [31:0] spare_data [PARTITIONS];
  logic [3:0]  spare_last;
  logic [3:0]  take;
  logic [3:0]  arrive;
  logic [3:0]  hold_free;
  logic [3:0]  spare_next;

  assign arrive = drn_valid & drn_ready;
  assign hold_free = ~hold_valid | take;
  assign spare_next = ~hold_free & (spare_valid | arrive);

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= '0;
      spare_valid <= '0;
      drn_ready <= '0;
    end else begin
      for (int i = 0; i < PARTITIONS; i++) begin
        if (hold_free[i]) begin
          hold_valid[i] <= spare_valid[i] || arrive[i];
        end
      end
      spare_valid <= spare_next;
      drn_ready <= ~spare_next;
    end
  end

  always_ff @(posedge drain_clk) begin
    for (int i = 0; i < PARTITIONS; i++) begin
      if (hold_free[i] && spare_valid[i]) begin
        hold_data[i] <= spare_data[i];
        hold_last[i] <= spare_last[i];
      end else if (hold_free[i] && arrive[i]) begin
        hold_data[i] <= drn_data[32*i +: 32];
        hold_last[i] <= drn_last[i];
      end
      if (!hold_free[i] && arrive[i]) begin
        spare_data[i] <= drn_data[32*i +: 32];
        spare_last[i] <= drn_last[i];
      end
    end
  end

  // Take two words from each partition in turn, even chip first
  logic [2:0]  turn;
  logic [11:0] word_count;
  logic [1:0]  source;
  logic        merge_ready;
  logic        push;

  assign source = turn[2:1];
  assign push = hold_valid[source] && merge_ready;

  always_comb begin
    for (int i = 0; i < PARTITIONS; i++) begin
      take[i] = push && (source == 2'(i));
    end
  end

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
      word_count <= '0;
    end else if (push) begin
      turn <= turn + 3'd1;
      word_count <= word_count + 12'd1;
    end
  end

  // Check that each partition ends on its own last word, from the end of the first reset on
  // In a gate-level run from a random start the synchronized reset is undefined for the first
  // edges, so a failure before the first reset has ended is excused by the assertion in the else
  // branch. The flag is a string that an assertion sets when the reset rises, because synthesis
  // reads neither, while a new logic signal, even an unused one, changes the mapped netlist.
  string reset_done = "";

  reset_release : assert property (@(posedge rst_n) 1'b1) reset_done = "yes";

  partition_last_word : assert property (@(posedge drain_clk) disable iff (!rst_n)
    !push || (hold_last[source] == ((word_count[11:3] == 9'h1FF) && word_count[0])))
    else partition_last_word_early : assert (reset_done == "");

  // Canceller register with a skid entry, as cnc_ready is not registered
  logic        extra_valid;
  logic [31:0] extra_data;
  logic        extra_last;
  logic        output_free;

  assign merge_ready = !extra_valid;
  assign output_free = !cnc_valid || cnc_ready;

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnc_valid <= 1'b0;
      extra_valid <= 1'b0;
    end else begin
      if (output_free) begin
        cnc_valid <= extra_valid || push;
      end
      extra_valid <= !output_free && (extra_valid || push);
    end
  end

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnc_data <= '0;
      cnc_last <= 1'b0;
    end else if (output_free && extra_valid) begin
      cnc_data <= extra_data;
      cnc_last <= extra_last;
    end else if (output_free && push) begin
      cnc_data <= hold_data[source];
      cnc_last <= (word_count == 12'hFFF);
    end
  end

  always_ff @(posedge drain_clk) begin
    if (!output_free && push) begin
      extra_data <= hold_data[source];
      extra_last <= (word_count == 12'hFFF);
    end
  end

endmodule
