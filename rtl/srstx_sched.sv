// Schedule store: four 256x64 macros as two banks of 128-bit entries.
module srstx_sched (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         read_request,
  input  logic         read_bank,
  input  logic [7:0]   read_resource,

  input  logic         write_request,
  input  logic         write_bank,
  input  logic [7:0]   write_resource,
  input  logic [127:0] write_entry,

  output logic         entry_valid,
  output logic [79:0]  entry
);

  logic [2:0]  read_delay_q;
  logic        bank_q;
  logic [63:0] read_data [2][2];

  // Macros, indexed by bank and half
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic macro_request;
      logic macro_write;

      assign macro_request = (read_request & (read_bank == bank)) |
                             (write_request & (write_bank == bank));
      assign macro_write = write_request & (write_bank == bank);

      srstx_sram_256x64 u_sram (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .request    (macro_request),
        .write      (macro_write),
        .address    (macro_write ? write_resource : read_resource),
        .write_data (write_entry[64*half +: 64]),
        .read_data  (read_data[bank][half])
      );
    end
  end

  // Read timing: input register, macro, read data register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_delay_q <= '0;
      bank_q <= 1'b0;
    end else begin
      read_delay_q <= {read_delay_q[1:0], read_request};
      if (read_request) begin
        bank_q <= read_bank;
      end
    end
  end

  assign entry_valid = read_delay_q[2];

  // The entry stays on the outputs until the next read, which the command
  // unit issues only after the symbol's setup is taken. Bits 127:80 are unused.
  assign entry = {read_data[bank_q][1][15:0], read_data[bank_q][0]};

endmodule
