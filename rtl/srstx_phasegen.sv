// Phase generator. Each beat it advances three exact residues of the
// Zadoff-Chu phase modulo N_ZC (R, D and the step S between beats) and the
// linear ramp, turns R and D into 24-bit phases with the stored reciprocal,
// and broadcasts base, inc1 and inc2 with each lane's element index and code.
// Short sequences load zero residues, so only the ramp and the codes remain.
module srstx_phasegen
  import srstx_pkg::*;
  import srstx_stream_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               frozen,

  // The beat count and start block belong to symbol control.
  /* verilator lint_off UNUSEDSIGNAL */
  input  symbol_param_t      param,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               beat_load,
  input  logic               beat_advance,
  input  logic               beat_valid,
  input  logic               beat_first,
  input  logic [7:0]         beat_start_bin,

  output logic               bcast_valid,
  output logic [23:0]        bcast_base,
  output logic [23:0]        bcast_inc1,
  output logic [23:0]        bcast_inc2,
  output logic [17:0]        bcast_gain,
  output logic [LANES*3-1:0] bcast_element,
  output logic [LANES-1:0]   bcast_active,
  output logic [LANES*3-1:0] bcast_code,
  output logic               bcast_first,
  output logic [7:0]         bcast_start_bin,
  output logic               bcast_odd,
  output logic [15:0]        bcast_ta
);

  // Valid chain
  logic valid_clk;
  logic mult_valid;

  srstx_clock_gate u_valid_gate (
    .clk       (clk),
    .enable    (~frozen),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      mult_valid <= 1'b0;
      bcast_valid <= 1'b0;
    end else begin
      mult_valid <= beat_valid;
      bcast_valid <= mult_valid;
    end
  end

  // Symbol values, loaded with the first beat
  logic [10:0]        n_zc;
  logic [31:0]        recip;
  logic [10:0]        eq;
  logic [10:0]        e2q;
  logic [23:0]        step;
  logic [1:0]         e_log2;
  logic [23:0]        inc2;
  logic               short_seq;
  logic [17:0]        gain;
  logic [LANES*3-1:0] lane_element;
  logic [LANES-1:0]   lane_active;
  logic               odd;
  logic [15:0]        ta_int;

  srstx_gated_reg #(
    .WIDTH (11 + 32 + 11 + 11 + 24 + 2 + 24 + 1 + 18 + LANES * 4 + 1 + 16)
  ) u_symbol (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (~frozen & beat_load),
    .d       ({param.n_zc, param.recip, param.eq, param.e2q, param.step, param.e_log2,
               param.inc2, param.short_seq, param.gain, param.lane_element,
               param.lane_active, param.odd, param.ta_int}),
    .q       ({n_zc, recip, eq, e2q, step, e_log2,
               inc2, short_seq, gain, lane_element,
               lane_active, odd, ta_int})
  );

  // Beat residues and ramp
  function automatic logic [10:0] add_mod(input logic [10:0] a, input logic [10:0] b, input logic [10:0] modulus);
    logic [11:0] sum;
    sum = a + b;
    if (sum >= 12'(modulus)) begin
      return 11'(sum - 12'(modulus));
    end
    return sum[10:0];
  endfunction

  logic [10:0] residue_r;
  logic [10:0] residue_d;
  logic [10:0] residue_s;
  logic [23:0] ramp;
  logic [47:0] codes;
  logic [10:0] next_r;
  logic [10:0] next_d;
  logic [10:0] next_s;
  logic [23:0] next_ramp;
  logic [47:0] next_codes;

  always_comb begin
    if (beat_load) begin
      next_r = param.r0;
      next_d = param.d0;
      next_s = param.s0;
      next_ramp = param.ramp0;
      next_codes = param.short_codes;
    end else begin
      next_r = add_mod(residue_r, residue_s, n_zc);
      next_d = add_mod(residue_d, eq, n_zc);
      next_s = add_mod(residue_s, e2q, n_zc);
      next_ramp = ramp + (step << e_log2);
      next_codes = codes >> (2 << e_log2);
    end
  end

  srstx_gated_reg #(
    .WIDTH (3 * 11 + 24 + 48)
  ) u_beat (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (~frozen & (beat_load | beat_advance)),
    .d       ({next_r, next_d, next_s, next_ramp, next_codes}),
    .q       ({residue_r, residue_d, residue_s, ramp, codes})
  );

  // Products with the reciprocal, in two halves each
  logic [LANES*3-1:0] lane_code;
  logic [34:0]        r_low;
  logic [28:0]        r_high;
  logic [34:0]        d_low;
  logic [28:0]        d_high;
  logic [23:0]        mult_ramp;
  logic [23:0]        mult_step;
  logic [23:0]        mult_inc2;
  logic [17:0]        mult_gain;
  logic [LANES*3-1:0] mult_element;
  logic [LANES-1:0]   mult_active;
  logic [LANES*3-1:0] mult_code;
  logic               mult_first;
  logic [7:0]         mult_start_bin;
  logic               mult_odd;
  logic [15:0]        mult_ta;

  // A code c is the phase (2c - 3)/8 turn, which sets phase bits 23:21.
  logic [2*LANES-1:0] element_code;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      element_code[2*lane +: 2] = codes[2 * lane_element[3*lane +: 3] +: 2];
      lane_code[3*lane +: 3] = short_seq ? {~element_code[2*lane+1], element_code[2*lane], 1'b1} : 3'd0;
    end
  end

  srstx_gated_reg #(
    .WIDTH (35 + 29 + 35 + 29 + 24 * 3 + 18 + LANES * 7 + 1 + 8 + 1 + 16)
  ) u_mult (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (~frozen & beat_valid),
    .d       ({35'(residue_r[5:0]) * 35'(recip), 29'(residue_r[10:6]) * 29'(recip),
               35'(residue_d[5:0]) * 35'(recip), 29'(residue_d[10:6]) * 29'(recip),
               ramp, step, inc2, gain, lane_element, lane_active, lane_code,
               beat_first, beat_start_bin, odd, ta_int}),
    .q       ({r_low, r_high, d_low, d_high,
               mult_ramp, mult_step, mult_inc2, mult_gain, mult_element, mult_active, mult_code,
               mult_first, mult_start_bin, mult_odd, mult_ta})
  );

  // Broadcast, with pn(x) = (x * W) >> 11 from bits 34:11 of the product
  logic [23:0] r_phase;
  logic [23:0] d_phase;

  assign r_phase = 24'((r_low + {r_high, 6'd0}) >> 11);
  assign d_phase = 24'((d_low + {d_high, 6'd0}) >> 11);

  srstx_gated_reg #(
    .WIDTH (24 * 3 + 18 + LANES * 7 + 1 + 8 + 1 + 16)
  ) u_bcast (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (~frozen & mult_valid),
    .d       ({mult_ramp - r_phase, mult_step - d_phase, mult_inc2, mult_gain,
               mult_element, mult_active, mult_code, mult_first, mult_start_bin, mult_odd, mult_ta}),
    .q       ({bcast_base, bcast_inc1, bcast_inc2, bcast_gain,
               bcast_element, bcast_active, bcast_code, bcast_first, bcast_start_bin, bcast_odd, bcast_ta})
  );

endmodule
