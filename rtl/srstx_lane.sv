// One lane: the phase of its element in the beat, then a gain-scaled vector
// rotated by a 16-step CORDIC and rounded to Q1.15. The phase is
// base + k*inc1 + k(k-1)/2*inc2 plus the short-sequence code, summed over
// two stages. Iteration 0 only picks the quadrant's start vector, so the
// rest run two a stage, and the last one shares a stage with the rounding.
module srstx_lane
  import srstx_stream_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        frozen,

  input  logic        in_valid,
  input  logic [23:0] base,
  input  logic [23:0] inc1,
  input  logic [23:0] inc2,
  input  logic [17:0] gain,
  input  logic [2:0]  element,
  input  logic        active,
  input  logic [2:0]  code,

  output logic        out_valid,
  output logic [31:0] sample
);

  localparam int CORDIC_PAIRS = 7;

  logic [LANE_STAGES:1] valid;
  logic                 valid_clk;

  // Valid chain
  srstx_clock_gate u_valid_gate (
    .clk       (clk),
    .enable    (~frozen),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[LANE_STAGES-1:1], in_valid & active};
    end
  end

  assign out_valid = valid[LANE_STAGES];

  // Phase terms
  logic [4:0]  triangle;
  logic [23:0] linear_sum;
  logic [23:0] square_sum;
  logic [23:0] linear_sum_q;
  logic [23:0] square_sum_q;
  logic [17:0] gain_q;

  always_comb begin
    case (element)
      3'd0: triangle = 5'd0;
      3'd1: triangle = 5'd0;
      3'd2: triangle = 5'd1;
      3'd3: triangle = 5'd3;
      3'd4: triangle = 5'd6;
      3'd5: triangle = 5'd10;
      3'd6: triangle = 5'd15;
      default: triangle = 5'd21;
    endcase
  end

  assign linear_sum = base + 24'(element * inc1);
  assign square_sum = 24'(triangle * inc2) + {code, 21'd0};

  srstx_gated_reg #(
    .WIDTH (66)
  ) u_terms (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (~frozen & in_valid & active),
    .d       ({linear_sum, square_sum, gain}),
    .q       ({linear_sum_q, square_sum_q, gain_q})
  );

  // Phase and both signs of the gain
  logic [23:0]                theta;
  logic signed [XY_WIDTH-1:0] gain_pos;
  logic signed [XY_WIDTH-1:0] gain_neg;

  srstx_gated_reg #(
    .WIDTH (24 + 2 * XY_WIDTH)
  ) u_phase (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (~frozen & valid[1]),
    .d       ({linear_sum_q + square_sum_q, XY_WIDTH'(gain_q), -XY_WIDTH'(gain_q)}),
    .q       ({theta, gain_pos, gain_neg})
  );

  // Quadrant start vector after iteration 0, which always turns by +45 degrees
  logic signed [XY_WIDTH-1:0] x_start;
  logic signed [XY_WIDTH-1:0] y_start;
  logic signed [21:0]         z_start;

  assign x_start = (theta[23] == theta[22]) ? gain_pos : gain_neg;
  assign y_start = theta[23] ? gain_neg : gain_pos;
  assign z_start = {~theta[21], theta[20:0]};

  // Iterations 1 to 14
  logic signed [XY_WIDTH-1:0] x_pair [CORDIC_PAIRS+1];
  logic signed [XY_WIDTH-1:0] y_pair [CORDIC_PAIRS+1];
  logic signed [21:0]         z_pair [CORDIC_PAIRS+1];

  assign x_pair[0] = x_start;
  assign y_pair[0] = y_start;
  assign z_pair[0] = z_start;

  for (genvar pair = 0; pair < CORDIC_PAIRS; pair++) begin : g_pair
    localparam int FIRST = 1 + 2 * pair;
    localparam int Z_IN = cordic_z_width(FIRST);
    localparam int Z_OUT = cordic_z_width(FIRST + 2);

    logic signed [Z_OUT-1:0] z_out;

    srstx_cordic_stage #(
      .FIRST (FIRST),
      .COUNT (2)
    ) u_stage (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .enable  (~frozen & valid[2+pair]),
      .x_in    (x_pair[pair]),
      .y_in    (y_pair[pair]),
      .z_in    (z_pair[pair][Z_IN-1:0]),
      .x_out   (x_pair[pair+1]),
      .y_out   (y_pair[pair+1]),
      .z_out   (z_out)
    );

    assign z_pair[pair+1] = 22'(z_out);
  end

  // Iteration 15, round half to even, saturate
  function automatic logic [15:0] round_saturate(input logic signed [XY_WIDTH-1:0] value);
    logic signed [XY_WIDTH-3:0] truncated;
    logic                       round_up;
    logic signed [XY_WIDTH-3:0] rounded;
    truncated = (XY_WIDTH-2)'(value >>> 3);
    round_up = value[2] & (value[1] | value[0] | value[3]);
    rounded = truncated + signed'((XY_WIDTH-2)'(round_up));
    if (rounded > 32767) begin
      return 16'h7fff;
    end else if (rounded < -32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  logic signed [XY_WIDTH-1:0] x_last;
  logic signed [XY_WIDTH-1:0] y_last;

  always_comb begin
    if (z_pair[CORDIC_PAIRS] >= 0) begin
      x_last = x_pair[CORDIC_PAIRS] - (y_pair[CORDIC_PAIRS] >>> 15);
      y_last = y_pair[CORDIC_PAIRS] + (x_pair[CORDIC_PAIRS] >>> 15);
    end else begin
      x_last = x_pair[CORDIC_PAIRS] + (y_pair[CORDIC_PAIRS] >>> 15);
      y_last = y_pair[CORDIC_PAIRS] - (x_pair[CORDIC_PAIRS] >>> 15);
    end
  end

  srstx_gated_reg #(
    .WIDTH (32)
  ) u_sample (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (~frozen & valid[LANE_STAGES-1]),
    .d       ({round_saturate(y_last), round_saturate(x_last)}),
    .q       (sample)
  );

endmodule
