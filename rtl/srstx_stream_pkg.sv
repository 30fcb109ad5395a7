// Types and sizes shared by the stream units.
package srstx_stream_pkg;

  import srstx_pkg::*;

  // Lane pipeline from the broadcast register to the lane output
  localparam int LANE_STAGES = 10;

  // CORDIC x and y hold at most 1.647 * (2^18 - 1) plus the truncation of
  // sixteen steps, so 20 bits never overflow and match the 21-bit rule.
  localparam int XY_WIDTH = 20;

  // Everything the stream needs of one symbol
  typedef struct packed {
    logic [9:0]         beats;
    logic [7:0]         start_block;
    logic               odd;
    logic [15:0]        ta_int;
    logic [17:0]        gain;
    logic               short_seq;
    logic [1:0]         e_log2;
    logic [10:0]        n_zc;
    logic [31:0]        recip;
    logic [10:0]        r0;
    logic [10:0]        d0;
    logic [10:0]        s0;
    logic [10:0]        eq;
    logic [10:0]        e2q;
    logic [23:0]        inc2;
    logic [23:0]        step;
    logic [23:0]        ramp0;
    logic [47:0]        short_codes;
    logic [LANES*3-1:0] lane_element;
    logic [LANES-1:0]   lane_active;
  } symbol_param_t;

  // round(atan(2^-i) * 2^24 / 2pi)
  function automatic logic [21:0] cordic_angle(input int i);
    case (i)
      0: return 22'd2097152;
      1: return 22'd1238021;
      2: return 22'd654136;
      3: return 22'd332050;
      4: return 22'd166669;
      5: return 22'd83416;
      6: return 22'd41718;
      7: return 22'd20860;
      8: return 22'd10430;
      9: return 22'd5215;
      10: return 22'd2608;
      11: return 22'd1304;
      12: return 22'd652;
      13: return 22'd326;
      14: return 22'd163;
      default: return 22'd81;
    endcase
  endfunction

  // Width of z before iteration i (i >= 1). After iteration i-1 the angle
  // left is at most cordic_angle(i-1), so the word shrinks by a bit a step.
  function automatic int cordic_z_width(input int i);
    case (i)
      1: return 22;
      2: return 22;
      3: return 21;
      4: return 20;
      5: return 19;
      6: return 18;
      7: return 17;
      8: return 16;
      9: return 15;
      10: return 14;
      11: return 13;
      12: return 12;
      13: return 11;
      14: return 10;
      default: return 9;
    endcase
  endfunction

endpackage
