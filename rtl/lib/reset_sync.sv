// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic idle_n,
  output logic reset_n
);

  logic sync_first;
  logic sync_second;
  logic reset_stage;

  // Synchronize the pin, then delay one more edge
  always_ff @(posedge clk) begin
    sync_first <= reset_pin_n;
    sync_second <= sync_first;
    reset_stage <= sync_second;
  end

  // Bypass the stages in test mode so that shifting never resets the chains
  assign idle_n = test_mode ? reset_pin_n : sync_second;
  assign reset_n = test_mode ? reset_pin_n : reset_stage;

endmodule
