// Top scan shift bench
`timescale 1ns / 1ps
module regen_top_scan_tb;

  logic clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Run both clocks at 25 MHz, edge-aligned
  always #20 clk = ~clk;

  // Hold mode shift with both resets released
  // test_mode makes each reset synchronizer follow its pin, so the scanned
  // synchronizer stages shift like any other flop.
  regen_top u_top (
    .clk       (clk),
    .axi_clk   (clk),
    .rst_n     (1'b1),
    .axi_rst_n (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_driver #(.CHAINS(8)) u_driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
