package srstx_pkg;

  localparam int LANES = 8;
  localparam int BINS = 16;

  // sequence part of a symbol's setup, valid with setup_seq_valid
  typedef struct packed {
    logic [4:0]  u;
    logic        v;
    logic [2:0]  comb_offset;
    logic [1:0]  comb;
    logic [7:0]  start_block;
    logic [3:0]  n_cs;
    logic [10:0] m_len;
    logic [10:0] n_zc;
    logic        form30;
    logic [31:0] recip;
    logic [47:0] short_codes;
  } setup_seq_t;

  // transmit part, valid with setup_tx_valid, never before the sequence part
  typedef struct packed {
    logic [17:0] gain;
    logic [15:0] ta_int;
    logic [5:0]  ta_frac;
  } setup_tx_t;

endpackage
