// 128x64 single-port SRAM with its input and read data registers.
module srstx_sram_128x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        request_q;
  logic        write_q;
  logic [6:0]  address_q;
  logic [63:0] write_data_q;
  logic        read_pending_q;
  logic [63:0] macro_data;
  logic        input_clk;
  logic        output_clk;

  // Input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= 1'b0;
      write_q <= 1'b0;
      read_pending_q <= 1'b0;
    end else begin
      request_q <= request;
      write_q <= request & write;
      read_pending_q <= request_q & ~write_q;
    end
  end

  srstx_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (request),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  // Macro
  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (request_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
  );

  // Read data register, loaded only in the cycle after a read because the
  // macro output is not held once the enable falls.
  srstx_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (read_pending_q),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    read_data <= macro_data;
  end

endmodule
