// Symbol parameter register between setup and the stream, on the ungated clock.
module srstx_symparam
  import srstx_stream_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          load,
  input  symbol_param_t load_param,
  input  logic          take,

  output logic          full,
  output symbol_param_t param
);

  always_ff @(posedge clk) begin
    if (reset) begin
      full <= 1'b0;
    end else if (load) begin
      full <= 1'b1;
    end else if (take) begin
      full <= 1'b0;
    end
  end

  srstx_gated_reg #(
    .WIDTH ($bits(symbol_param_t))
  ) u_param (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (load),
    .d       (load_param),
    .q       (param)
  );

  // Setup loads only an empty register, because the command unit dispatches
  // no symbol start until the last one is taken.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(load && full && !take));
    end
  end

endmodule
