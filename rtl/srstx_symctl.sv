// Symbol control. The setup half turns a symbol's setup into the values the
// stream needs (root q, the residue constants, ramp and lane map) in a fixed
// pipeline of five register stages, and loads the symbol parameter register
// once both setup strobes have arrived. The stream half counts the beats of
// the running symbol, takes the next symbol from the register at its last
// beat, and stops with the rest of the stream while it is frozen.
module srstx_symctl
  import srstx_pkg::*;
  import srstx_stream_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          setup_seq_valid,
  input  setup_seq_t    setup_seq,
  input  logic          setup_tx_valid,
  input  setup_tx_t     setup_tx,
  output logic          param_taken,

  output logic          param_load,
  output symbol_param_t param_next,
  input  logic          param_full,
  input  logic [9:0]    param_beats,
  input  logic [7:0]    param_start_block,
  output logic          param_take,

  input  logic          frozen,
  output logic          beat_load,
  output logic          beat_advance,
  output logic          beat_valid,
  output logic          beat_first,
  output logic [7:0]    beat_start_bin
);

  // value mod modulus, for value below multiples * modulus
  function automatic logic [10:0] reduce(input logic [13:0] value, input logic [10:0] modulus, input int multiples);
    logic [10:0] result;
    result = value[10:0];
    for (int k = 1; k < multiples; k++) begin
      if (value >= 14'(k) * 14'(modulus)) begin
        result = 11'(value - 14'(k) * 14'(modulus));
      end
    end
    return result;
  endfunction

  // The form30 root u + 1 can exceed a small N_ZC, so it gets a restoring
  // division of its own.
  function automatic logic [5:0] short_mod(input logic [5:0] value, input logic [10:0] modulus);
    logic [5:0] rest;
    rest = value;
    for (int shift = 5; shift >= 0; shift--) begin
      if ((17'(modulus) << shift) <= 17'(rest)) begin
        rest = rest - 6'(modulus << shift);
      end
    end
    return rest;
  endfunction

  // Setup step valids
  logic [5:1] seq_step;
  logic       tx_step;
  logic       seq_done;
  logic       tx_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      seq_step <= '0;
      tx_step <= 1'b0;
    end else begin
      seq_step <= {seq_step[4:1], setup_seq_valid};
      tx_step <= setup_tx_valid;
    end
  end

  // Sequence and transmit setup hold until the next strobe, which the command
  // unit keeps back until this symbol has been taken.

  // Sequence setup and A = N_ZC * (u + 1)
  setup_seq_t  seq;
  logic [15:0] area;

  srstx_gated_reg #(
    .WIDTH ($bits(setup_seq_t) + 16)
  ) u_seq (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (setup_seq_valid),
    .d       ({setup_seq, 16'(setup_seq.n_zc) * (16'(setup_seq.u) + 16'd1)}),
    .q       ({seq, area})
  );

  logic [1:0] e_log2;
  logic [2:0] offset_mask;
  logic       short_seq;
  logic       start_element;

  always_comb begin
    case (seq.comb)
      2'd0: e_log2 = 2'd3;
      2'd1: e_log2 = 2'd2;
      default: e_log2 = 2'd1;
    endcase
  end

  always_comb begin
    case (seq.comb)
      2'd0: offset_mask = 3'd1;
      2'd1: offset_mask = 3'd3;
      default: offset_mask = 3'd7;
    endcase
  end

  assign short_seq = seq.m_len <= 11'd24;
  assign start_element = seq.form30;

  // floor(2A / 31) from the reciprocal 1057 / 2^15, low by at most one
  logic [11:0] quotient_estimate;

  srstx_gated_reg #(
    .WIDTH (12)
  ) u_quotient (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (seq_step[1]),
    .d       (12'((27'({area, 1'b0}) * 27'd1057) >> 15)),
    .q       (quotient_estimate)
  );

  // Root q. With t = floor(2A / 31), floor((2A + 31) / 62) is (t + 1) >> 1.
  logic [16:0] remainder;
  logic [11:0] quotient;
  logic [11:0] root_zc;
  logic [11:0] root_next;
  logic [11:0] root;

  always_comb begin
    remainder = {area, 1'b0} - 17'(quotient_estimate) * 17'd31;
    quotient = quotient_estimate + 12'(remainder >= 17'd31);
    root_zc = 12'((13'(quotient) + 13'd1) >> 1);
    if (seq.v && !quotient[0]) begin
      root_zc = root_zc + 12'd1;
    end else if (seq.v && quotient[0]) begin
      root_zc = root_zc - 12'd1;
    end
    root_next = seq.form30 ? 12'(short_mod(6'(seq.u) + 6'd1, seq.n_zc)) : root_zc;
  end

  srstx_gated_reg #(
    .WIDTH (12)
  ) u_root (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (seq_step[2]),
    .d       (root_next),
    .q       (root)
  );

  // q mod N_ZC
  logic [10:0] q1;

  srstx_gated_reg #(
    .WIDTH (11)
  ) u_q1 (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (seq_step[3]),
    .d       (reduce(14'(root), seq.n_zc, 4)),
    .q       (q1)
  );

  // 2q, 4q, 8q mod N_ZC and the two halves of q * W
  logic [10:0] q2;
  logic [10:0] q4;
  logic [10:0] q8;
  logic [34:0] pn_low;
  logic [28:0] pn_high;

  srstx_gated_reg #(
    .WIDTH (3 * 11 + 35 + 29)
  ) u_multiples (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (seq_step[4]),
    .d       ({reduce(14'(q1) << 1, seq.n_zc, 2), reduce(14'(q1) << 2, seq.n_zc, 4),
               reduce(14'(q1) << 3, seq.n_zc, 8),
               35'(q1[5:0]) * 35'(seq.recip), 29'(q1[10:6]) * 29'(seq.recip)}),
    .q       ({q2, q4, q8, pn_low, pn_high})
  );

  // Residue constants. S0 = E*D0 + q*E(E-1)/2 is 3q, 10q or 36q for E = 2, 4
  // or 8, and 5q, 14q or 44q when m_s = 1 makes D0 = 2q.
  logic [13:0] s0_sum;
  logic [10:0] eq_next;
  logic [10:0] e2q_next;
  logic [23:0] pn_phase;
  logic [10:0] r0;
  logic [10:0] d0;
  logic [10:0] s0;
  logic [10:0] eq;
  logic [10:0] e2q;
  logic [23:0] inc2;

  always_comb begin
    case ({e_log2, start_element})
      3'b010: s0_sum = 14'(q2) + 14'(q1);
      3'b011: s0_sum = 14'(q4) + 14'(q1);
      3'b100: s0_sum = 14'(q8) + 14'(q2);
      3'b101: s0_sum = 14'(q8) + 14'(q4) + 14'(q2);
      3'b110: s0_sum = (14'(q8) << 2) + 14'(q4);
      default: s0_sum = (14'(q8) << 2) + 14'(q8) + 14'(q4);
    endcase
    case (e_log2)
      2'd1: eq_next = q2;
      2'd2: eq_next = q4;
      default: eq_next = q8;
    endcase
    case (e_log2)
      2'd1: e2q_next = q4;
      2'd2: e2q_next = reduce(14'(q8) << 1, seq.n_zc, 2);
      default: e2q_next = reduce(14'(q8) << 3, seq.n_zc, 8);
    endcase
    pn_phase = 24'((pn_low + {pn_high, 6'd0}) >> 11);
  end

  srstx_gated_reg #(
    .WIDTH (5 * 11 + 24)
  ) u_constants (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (seq_step[5]),
    .d       (short_seq ? '0 : {start_element ? q1 : 11'd0, start_element ? q2 : q1,
                                reduce(s0_sum, seq.n_zc, 6), eq_next, e2q_next,
                                24'd0 - pn_phase}),
    .q       ({r0, d0, s0, eq, e2q, inc2})
  );

  // Transmit setup
  setup_tx_t   tx;
  logic [23:0] cyclic_step;
  logic [3:0]  slope_shift;
  logic [11:0] first_subcarrier;
  logic [23:0] step;
  logic [23:0] ramp0;

  srstx_gated_reg #(
    .WIDTH ($bits(setup_tx_t))
  ) u_tx (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (setup_tx_valid),
    .d       (setup_tx),
    .q       (tx)
  );

  // Linear ramp. round(n_cs * 2^24 / n_cs_max) for n_cs_max of 8, 12 or 6
  // never meets a half, and round(x / 3) is floor((x + 1) / 3).
  always_comb begin
    case (e_log2)
      2'd3: cyclic_step = {seq.n_cs[2:0], 21'd0};
      2'd2: cyclic_step = 24'(((28'(seq.n_cs) << 22) + 28'd1) / 28'd3);
      default: cyclic_step = 24'(((28'(seq.n_cs) << 23) + 28'd1) / 28'd3);
    endcase
  end

  // K * phi * 64 with K = 16 / E
  assign slope_shift = 4'd10 - 4'(e_log2);

  assign first_subcarrier = {seq.start_block, 1'b0, seq.comb_offset & offset_mask};

  srstx_gated_reg #(
    .WIDTH (48)
  ) u_ramp (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (tx_step),
    .d       ({cyclic_step + (24'(tx.ta_frac) << slope_shift),
               (24'(first_subcarrier) * 24'(tx.ta_frac)) << 6}),
    .q       ({step, ramp0})
  );

  // Parameter register load, once both halves are done
  always_ff @(posedge clk) begin
    if (reset) begin
      seq_done <= 1'b0;
      tx_done <= 1'b0;
    end else begin
      if (seq_step[5]) begin
        seq_done <= 1'b1;
      end else if (param_load) begin
        seq_done <= 1'b0;
      end
      if (tx_step) begin
        tx_done <= 1'b1;
      end else if (param_load) begin
        tx_done <= 1'b0;
      end
    end
  end

  assign param_load = seq_done & tx_done & ~param_full;

  always_comb begin
    param_next.beats = 10'(seq.m_len >> e_log2);
    param_next.start_block = seq.start_block;
    param_next.odd = seq.comb_offset[0];
    param_next.ta_int = tx.ta_int;
    param_next.gain = tx.gain;
    param_next.short_seq = short_seq;
    param_next.e_log2 = e_log2;
    param_next.n_zc = seq.n_zc;
    param_next.recip = seq.recip;
    param_next.r0 = r0;
    param_next.d0 = d0;
    param_next.s0 = s0;
    param_next.eq = eq;
    param_next.e2q = e2q;
    param_next.inc2 = inc2;
    param_next.step = step;
    param_next.ramp0 = ramp0;
    param_next.short_codes = seq.short_codes;
    for (int lane = 0; lane < LANES; lane++) begin
      case (e_log2)
        2'd3: begin
          param_next.lane_element[3*lane +: 3] = 3'(lane);
          param_next.lane_active[lane] = 1'b1;
        end
        2'd2: begin
          param_next.lane_element[3*lane +: 3] = 3'(lane >> 1);
          param_next.lane_active[lane] = 1'(lane) == seq.comb_offset[1];
        end
        default: begin
          param_next.lane_element[3*lane +: 3] = 3'(lane >> 2);
          param_next.lane_active[lane] = 2'(lane) == seq.comb_offset[2:1];
        end
      endcase
    end
  end

  // No symbol setup arrives before the last one is loaded. The check waits
  // for the first reset, because a random start state can break the rule
  // before reset has acted. reset_seen is a bit, so it starts at 0 even from
  // a random start, and synthesis drops it with the assertion.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (!(setup_seq_valid && (seq_step != '0 || seq_done)));
    end
  end

  // Beat counter, frozen with the stream
  logic        stream_clk;
  logic [9:0]  remaining;
  logic        take_ready;

  srstx_clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (~frozen),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (stream_clk)
  );

  assign take_ready = param_full & (~beat_valid | remaining == 10'd0);
  assign param_take = take_ready & ~frozen;
  assign beat_load = param_take;
  assign beat_advance = ~frozen & beat_valid & remaining != 10'd0;

  always_ff @(posedge stream_clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      remaining <= '0;
      beat_start_bin <= '0;
    end else if (take_ready) begin
      beat_valid <= param_beats != 10'd0;
      beat_first <= 1'b1;
      remaining <= param_beats - 10'd1;
      beat_start_bin <= param_start_block;
    end else if (beat_valid && remaining != 10'd0) begin
      beat_first <= 1'b0;
      remaining <= remaining - 10'd1;
      beat_start_bin <= beat_start_bin + 8'd1;
    end else begin
      beat_valid <= 1'b0;
    end
  end

  // The pulse runs on the ungated clock so it lasts one cycle while frozen.
  always_ff @(posedge clk) begin
    if (reset) begin
      param_taken <= 1'b0;
    end else begin
      param_taken <= param_take;
    end
  end

endmodule
