// Pieris-REGEN shared constants
package regen_pkg;

  // Update queue depth per partition (4 to 12)
  localparam int UPD_QUEUE_DEPTH = 4;

  // Lanes and partitions
  localparam int LANES = 4;
  localparam int PARTITIONS = 4;

  // Data widths
  localparam int CHIP_WIDTH = 13;
  localparam int TAP_WIDTH = 12;
  localparam int SHIFT_WIDTH = 4;
  localparam int SUM_WIDTH = 16;
  localparam int PAIR_WIDTH = 8;

endpackage
