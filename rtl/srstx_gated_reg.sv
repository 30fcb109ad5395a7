// Data register without reset, split over clock gates of at most GATE_BITS flops.
module srstx_gated_reg #(
  parameter int WIDTH = 32,
  parameter int GATE_BITS = 48
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GATES = (WIDTH + GATE_BITS - 1) / GATE_BITS;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    localparam int LOW = gate * WIDTH / GATES;
    localparam int HIGH = (gate + 1) * WIDTH / GATES - 1;

    logic                gated_clk;
    logic [HIGH-LOW:0]   bits;

    srstx_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (enable),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = bits;
  end

endmodule
