// Two-flop reset synchronizer, active-high output, bypassed in test mode.
module srstx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic meta;
  logic synced;

  // The flops have no reset of their own. The pin reaches them through D,
  // so the output asserts two edges after rst_n falls.
  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    synced <= meta;
  end

  assign reset = test_mode ? ~rst_n : synced;

endmodule
