// Chip buffer drain
module regen_part_drain
  import regen_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   start_half,
  input  logic [2*SUM_WIDTH-1:0] half0_even,
  input  logic [2*SUM_WIDTH-1:0] half0_odd,
  input  logic [2*SUM_WIDTH-1:0] half1_even,
  input  logic [2*SUM_WIDTH-1:0] half1_odd,
  output logic                   issue,
  output logic                   half,
  output logic [8:0]             address,
  output logic                   running,
  output logic [2*SUM_WIDTH-1:0] drn_data,
  output logic                   drn_valid,
  input  logic                   drn_ready,
  output logic                   drn_last,
  output logic                   done
);

  localparam int WORD_WIDTH = 2 * SUM_WIDTH;
  localparam logic [8:0] LAST_ADDRESS = 9'd511;

  // Read sequencing
  logic                  reads_done;
  logic                  read_in_flight;
  logic                  flight_last;
  logic                  pair_valid;
  logic                  pair_odd;
  logic                  pair_last;
  logic [2:0]            zero_tail;
  logic                  zero_done;
  logic                  last_sent;
  logic                  finish;

  // Output skid buffer
  logic                  push;
  logic [WORD_WIDTH-1:0] push_data;
  logic                  push_last;
  logic                  main_free;
  logic                  skid_valid;
  logic [WORD_WIDTH-1:0] skid_data;
  logic                  skid_last;

  // Issue the next read once the held pair is sent or its odd word leaves now
  assign issue = running && !reads_done && !read_in_flight && (!pair_valid || (pair_odd && push));

  // Push the held pair from the wrapper flops, even chip first
  assign push = pair_valid && !skid_valid;
  always_comb begin
    if (half) begin
      push_data = pair_odd ? half1_odd : half1_even;
    end else begin
      push_data = pair_odd ? half0_odd : half0_even;
    end
  end
  assign push_last = pair_last && pair_odd;

  assign finish = running && zero_done && last_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      half <= 1'b0;
      address <= '0;
      reads_done <= 1'b0;
      read_in_flight <= 1'b0;
      flight_last <= 1'b0;
      pair_valid <= 1'b0;
      pair_odd <= 1'b0;
      pair_last <= 1'b0;
      zero_tail <= '0;
      zero_done <= 1'b0;
      last_sent <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finish;

      // Start and finish
      if (start) begin
        running <= 1'b1;
        half <= start_half;
        address <= '0;
        reads_done <= 1'b0;
        zero_done <= 1'b0;
        last_sent <= 1'b0;
      end else if (finish) begin
        running <= 1'b0;
      end

      // Read address and last read
      if (issue) begin
        address <= address + 9'd1;
        reads_done <= (address == LAST_ADDRESS);
      end
      read_in_flight <= issue;
      flight_last <= issue && (address == LAST_ADDRESS);

      // Pair held in the wrapper flops
      if (read_in_flight) begin
        pair_valid <= 1'b1;
        pair_odd <= 1'b0;
        pair_last <= flight_last;
      end else if (push) begin
        pair_valid <= pair_odd ? 1'b0 : 1'b1;
        pair_odd <= 1'b1;
      end

      // Zero of the last word lands three edges after its read
      zero_tail <= {zero_tail[1:0], issue && (address == LAST_ADDRESS)};
      if (zero_tail[2]) begin
        zero_done <= 1'b1;
      end

      // Last word taken on the stream
      if (drn_valid && drn_ready && drn_last) begin
        last_sent <= 1'b1;
      end
    end
  end

  // Output register and skid entry
  assign main_free = !drn_valid || drn_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drn_valid <= 1'b0;
      drn_data <= '0;
      drn_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
    end else if (main_free) begin
      if (skid_valid) begin
        drn_valid <= 1'b1;
        drn_data <= skid_data;
        drn_last <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        drn_valid <= push;
        if (push) begin
          drn_data <= push_data;
          drn_last <= push_last;
        end
      end
    end else if (push) begin
      skid_valid <= 1'b1;
      skid_data <= push_data;
      skid_last <= push_last;
    end
  end

endmodule
