// Drain mutant equivalence miter
module regen_part_drain_miter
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
  input  logic                   drn_ready
);

  localparam int WORD_WIDTH = 2 * SUM_WIDTH;

  logic                  original_issue, mutant_issue;
  logic                  original_half, mutant_half;
  logic [8:0]            original_address, mutant_address;
  logic                  original_running, mutant_running;
  logic [WORD_WIDTH-1:0] original_data, mutant_data;
  logic                  original_valid, mutant_valid;
  logic                  original_last, mutant_last;
  logic                  original_done, mutant_done;

  regen_part_drain original (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .start_half (start_half),
    .half0_even (half0_even),
    .half0_odd  (half0_odd),
    .half1_even (half1_even),
    .half1_odd  (half1_odd),
    .issue      (original_issue),
    .half       (original_half),
    .address    (original_address),
    .running    (original_running),
    .drn_data   (original_data),
    .drn_valid  (original_valid),
    .drn_ready  (drn_ready),
    .drn_last   (original_last),
    .done       (original_done)
  );

  regen_part_drain_mutant mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .start_half (start_half),
    .half0_even (half0_even),
    .half0_odd  (half0_odd),
    .half1_even (half1_even),
    .half1_odd  (half1_odd),
    .issue      (mutant_issue),
    .half       (mutant_half),
    .address    (mutant_address),
    .running    (mutant_running),
    .drn_data   (mutant_data),
    .drn_valid  (mutant_valid),
    .drn_ready  (drn_ready),
    .drn_last   (mutant_last),
    .done       (mutant_done)
  );

  // The flip-flops of both copies start with free values, so hold the reset in the first
  // cycle. After that the reset is free, as the core reset is.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // Assume the top's obligations
  always_comb begin
    reset_first: assume (!first_cycle || !rst_n);

    // The top's start is registered once on its way to the drain, so its rule implies this
    // weaker one, no start while the drain runs or signals done.
    start_when_idle: assume (!start || !(original_running || original_done));
  end

  // Compare every output
  always_comb begin
    same_issue: assert (mutant_issue == original_issue);
    same_half: assert (mutant_half == original_half);
    same_address: assert (mutant_address == original_address);
    same_running: assert (mutant_running == original_running);
    same_drn_data: assert (mutant_data == original_data);
    same_drn_valid: assert (mutant_valid == original_valid);
    same_drn_last: assert (mutant_last == original_last);
    same_done: assert (mutant_done == original_done);
  end

endmodule
