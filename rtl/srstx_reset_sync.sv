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

  // Test-mode bypass as one kit cell. A mux left to synthesis gained a
  // consensus term that let the pin reach the registers in functional mode.
  logic reset_pin;
  logic functional;

  assign reset_pin = ~rst_n;
  assign functional = ~test_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (reset_pin),
    .B1 (functional),
    .B2 (synced),
    .Y  (reset)
  );

endmodule
