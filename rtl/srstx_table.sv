// Sequence table: the 128x64 macro with the group codes and length entries.
// A symbol reads its length entry first, then the one group word that holds
// the codes for its length, and presents both halves of the sequence setup.
module srstx_table
  import srstx_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        write_request,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        entry_valid,
  input  logic [5:0]  len_code,
  input  logic [1:0]  comb,
  input  logic [7:0]  start_block,
  input  logic [3:0]  n_cs,
  input  logic [4:0]  u,
  input  logic        v,
  input  logic [2:0]  comb_offset,

  output logic        setup_seq_valid,
  output setup_seq_t  setup_seq
);

  localparam logic [1:0] CodesLength6 = 2'd0;
  localparam logic [1:0] CodesLength12 = 2'd1;
  localparam logic [1:0] CodesLength18 = 2'd2;
  localparam logic [1:0] CodesLength24 = 2'd3;

  logic [6:0]  step_q;
  logic        length_ready;
  logic        read_request;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic [10:0] m_len;
  logic        odd_word;
  logic [1:0]  code_select;
  logic [1:0]  code_select_q;
  logic [10:0] m_len_q;
  logic [10:0] n_zc_q;
  logic        form30_q;
  logic [31:0] recip_q;
  logic [47:0] short_codes;
  logic        length_clk;
  logic        codes_ready;
  logic        setup_clk;

  // Read steps after entry_valid: length word in step 2, group word in step 5,
  // sequence setup registered in step 6
  always_ff @(posedge clk) begin
    if (reset) begin
      step_q <= '0;
    end else begin
      step_q <= {step_q[5:0], entry_valid};
    end
  end

  assign length_ready = step_q[2];
  assign codes_ready = step_q[5];
  assign setup_seq_valid = step_q[6];

  // Group word for the symbol's length. A length between the four short
  // lengths takes the codes of the next longer one.
  assign m_len = read_data[10:0];

  always_comb begin
    if (m_len <= 11'd6) begin
      code_select = CodesLength6;
    end else if (m_len <= 11'd12) begin
      code_select = CodesLength12;
    end else if (m_len <= 11'd18) begin
      code_select = CodesLength18;
    end else begin
      code_select = CodesLength24;
    end
  end

  assign odd_word = (code_select == CodesLength12) | (code_select == CodesLength18);

  always_comb begin
    read_request = 1'b0;
    read_address = {1'b1, len_code};
    if (entry_valid) begin
      read_request = 1'b1;
    end else if (length_ready) begin
      read_request = 1'b1;
      read_address = {1'b0, u, odd_word};
    end
  end

  // A table write is never issued while a symbol is in setup, because the
  // command unit holds it until the symbol's parameters are taken. The
  // single port therefore never sees a write and a read in one cycle.
  srstx_sram_128x64 u_sram (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .request    (read_request | write_request),
    .write      (write_request),
    .address    (write_request ? write_address : read_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Length entry, held while the group word is read
  srstx_clock_gate u_length_gate (
    .clk       (clk),
    .enable    (length_ready),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (length_clk)
  );

  always_ff @(posedge length_clk) begin
    m_len_q <= m_len;
    n_zc_q <= read_data[21:11];
    form30_q <= read_data[22];
    recip_q <= read_data[63:32];
    code_select_q <= code_select;
  end

  always_comb begin
    case (code_select_q)
      CodesLength6: short_codes = {36'd0, read_data[59:48]};
      CodesLength12: short_codes = {24'd0, read_data[59:36]};
      CodesLength18: short_codes = {12'd0, read_data[35:0]};
      default: short_codes = read_data[47:0];
    endcase
  end

  // Sequence setup, registered here so that the fields from the command
  // unit and the schedule store reach symbol control from nearby flops
  srstx_clock_gate u_setup_gate (
    .clk       (clk),
    .enable    (codes_ready),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    setup_seq.u <= u;
    setup_seq.v <= v;
    setup_seq.comb_offset <= comb_offset;
    setup_seq.comb <= comb;
    setup_seq.start_block <= start_block;
    setup_seq.n_cs <= n_cs;
    setup_seq.m_len <= m_len_q;
    setup_seq.n_zc <= n_zc_q;
    setup_seq.form30 <= form30_q;
    setup_seq.recip <= recip_q;
    setup_seq.short_codes <= short_codes;
  end

endmodule
