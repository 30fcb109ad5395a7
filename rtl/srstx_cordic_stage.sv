// CORDIC iterations FIRST to FIRST+COUNT-1 and their output register.
module srstx_cordic_stage
  import srstx_stream_pkg::*;
#(
  parameter int FIRST = 1,
  parameter int COUNT = 2
) (
  input  logic                                           clk,
  input  logic                                           reset,
  input  logic                                           scan_en,
  input  logic                                           enable,
  input  logic signed [XY_WIDTH-1:0]                     x_in,
  input  logic signed [XY_WIDTH-1:0]                     y_in,
  input  logic signed [cordic_z_width(FIRST)-1:0]        z_in,
  output logic signed [XY_WIDTH-1:0]                     x_out,
  output logic signed [XY_WIDTH-1:0]                     y_out,
  output logic signed [cordic_z_width(FIRST+COUNT)-1:0]  z_out
);

  localparam int Z_OUT = cordic_z_width(FIRST + COUNT);
  localparam int Z_WORK = 23;

  // Sign-extend from the width that the angle left at a step can need, so
  // each z adder is only as wide as its operand.
  function automatic logic signed [Z_WORK-1:0] narrow(input logic signed [Z_WORK-1:0] value, input int width);
    logic signed [Z_WORK-1:0] shifted;
    shifted = value <<< (Z_WORK - width);
    return shifted >>> (Z_WORK - width);
  endfunction

  logic signed [XY_WIDTH-1:0] x [COUNT+1];
  logic signed [XY_WIDTH-1:0] y [COUNT+1];
  logic signed [Z_WORK-1:0]   z [COUNT+1];
  logic signed [Z_WORK-1:0]   angle [COUNT];

  always_comb begin
    x[0] = x_in;
    y[0] = y_in;
    z[0] = Z_WORK'(z_in);
    for (int step = 0; step < COUNT; step++) begin
      angle[step] = Z_WORK'(cordic_angle(FIRST + step));
      if (z[step] >= 0) begin
        x[step+1] = x[step] - (y[step] >>> (FIRST + step));
        y[step+1] = y[step] + (x[step] >>> (FIRST + step));
        z[step+1] = narrow(z[step] - angle[step], cordic_z_width(FIRST + step + 1));
      end else begin
        x[step+1] = x[step] + (y[step] >>> (FIRST + step));
        y[step+1] = y[step] - (x[step] >>> (FIRST + step));
        z[step+1] = narrow(z[step] + angle[step], cordic_z_width(FIRST + step + 1));
      end
    end
  end

  srstx_gated_reg #(
    .WIDTH (2 * XY_WIDTH + Z_OUT)
  ) u_stage (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (enable),
    .d       ({x[COUNT], y[COUNT], z[COUNT][Z_OUT-1:0]}),
    .q       ({x_out, y_out, z_out})
  );

endmodule
