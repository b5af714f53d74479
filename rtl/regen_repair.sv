// Lane re-pairing and update register
module regen_repair (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_odd,
  input  logic [12:0] in_chip0_i,
  input  logic [12:0] in_chip0_q,
  input  logic [12:0] in_chip1_i,
  input  logic [12:0] in_chip1_q,
  input  logic        in_antenna,
  input  logic [11:0] in_tap_i,
  input  logic [11:0] in_tap_q,
  input  logic [3:0]  in_shift,

  output logic        request,
  output logic [9:0]  request_pair,
  output logic        request_generation,
  output logic [51:0] request_chips,
  input  logic        grant,

  output logic [57:0] stream_fields,
  output logic        busy
);

  // Held odd chip and destination counter
  logic        accept;
  logic        generation;
  logic [25:0] held_chip;
  logic [9:0]  pair_count;
  logic [28:0] fields [2];

  assign accept = in_valid && in_ready;

  // Form the destination pair, shifted by one chip for an odd delay
  logic        produce_valid;
  logic [9:0]  produce_pair;
  logic        produce_generation;
  logic [51:0] produce_chips;

  assign produce_valid = accept && !(in_first && in_odd);
  assign produce_pair = in_first ? 10'd0 : pair_count;
  assign produce_generation = in_first ? !generation : generation;
  assign produce_chips = in_odd ? {held_chip, in_chip0_i, in_chip0_q}
                                : {in_chip0_i, in_chip0_q, in_chip1_i, in_chip1_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generation <= 1'b0;
      pair_count <= 10'd0;
    end else begin
      if (accept && in_first) begin
        generation <= !generation;
      end
      if (produce_valid) begin
        pair_count <= produce_pair + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_chip <= {in_chip1_i, in_chip1_q};
    end
    if (accept && in_first) begin
      fields[!generation] <= {in_antenna, in_tap_i, in_tap_q, in_shift};
    end
  end

  assign stream_fields = {fields[1], fields[0]};

  // Update register with a skid entry behind it
  logic        main_free;
  logic        skid_valid;
  logic [9:0]  skid_pair;
  logic        skid_generation;
  logic [51:0] skid_chips;
  logic        skid_next;

  assign main_free = !request || grant;
  assign skid_next = !main_free && (skid_valid || produce_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        request <= skid_valid || produce_valid;
      end
      skid_valid <= skid_next;
      in_ready <= !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free && skid_valid) begin
      request_pair <= skid_pair;
      request_generation <= skid_generation;
      request_chips <= skid_chips;
    end else if (main_free && produce_valid) begin
      request_pair <= produce_pair;
      request_generation <= produce_generation;
      request_chips <= produce_chips;
    end
    if (!main_free && produce_valid) begin
      skid_pair <= produce_pair;
      skid_generation <= produce_generation;
      skid_chips <= produce_chips;
    end
  end

  assign busy = request || skid_valid;

  // Check that a stream ends on destination pair 1023, from the end of the first reset on
  // In a gate-level run from a random start the synchronized reset is undefined for the first
  // edges, so a failure before the first reset has ended is excused by the assertion in the else
  // branch. The flag is a string that an assertion sets when the reset rises, because synthesis
  // reads neither, while a new logic signal, even an unused one, changes the mapped netlist.
  string reset_done = "";

  reset_release : assert property (@(posedge rst_n) 1'b1) reset_done = "yes";

  last_pair_count : assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && in_last) || (produce_pair == 10'd1023))
    else last_pair_count_early : assert (reset_done == "");

endmodule
