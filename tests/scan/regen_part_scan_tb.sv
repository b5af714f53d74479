// Partition scan shift bench
`timescale 1ns / 1ps
module regen_part_scan_tb;

  logic clk = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  // Run the shift clock at 25 MHz
  always #20 clk = ~clk;

  // Hold mode shift with the reset released
  regen_part u_part (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_driver #(.CHAINS(2)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
