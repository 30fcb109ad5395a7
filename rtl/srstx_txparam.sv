// TX parameters: transmit power, lane gain and timing advance of a symbol.
// The power path runs P_raw, the backoff, its split into a whole shift and a
// gain step, and the gain multiply. The timing advance runs beside it. Every
// input is held for the whole setup (the tracker read register, the schedule
// entry and, by the command hold rule, the globals and the slot counter), so
// the stages run free and only the valid strobe travels down the pipeline.
module srstx_txparam
  import srstx_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        entry_valid,
  input  logic [8:0]  p0,
  input  logic [8:0]  alpha,
  input  logic [8:0]  f_cl,
  input  logic [15:0] ta_base,
  input  logic [8:0]  pcmax,
  input  logic [17:0] g_full,

  input  logic [12:0] cell_pl,
  input  logic [19:0] cell_off,
  input  logic [15:0] cell_drift,
  input  logic [15:0] cell_last_slot,
  input  logic [15:0] slot_count,

  output logic        setup_tx_valid,
  output setup_tx_t   setup_tx
);

  logic [8:0]         valid_q;
  logic [8:0]         pcmax_q;
  logic [17:0]        g_full_q;
  logic signed [9:0]  base_q;
  logic [8:0]         alpha_q;
  logic [15:0]        pl_low_q;
  logic signed [15:0] pl_high_q;
  logic [15:0]        slot_age;
  logic [7:0]         age_q;
  // Only the bits that survive the shifts are used from these sums.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0] power_sum;
  logic [21:0]        exponent;
  logic [34:0]        gain_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [13:0] p_raw_q;
  logic signed [14:0] headroom;
  logic [9:0]         backoff_q;
  logic [5:0]         shift_q;
  logic [5:0]         fr_q;
  logic [16:0]        step;
  logic [16:0]        step_q;
  logic [26:0]        gain_low_q;
  logic [25:0]        gain_high_q;
  logic [17:0]        gain_full_q;
  logic [17:0]        gain_q;
  logic signed [20:0] ta_low_q;
  logic signed [20:0] ta_high_q;
  logic signed [24:0] ta_product_q;
  logic signed [21:0] ta_q;

  // Valid strobe, one bit a cycle from the entry to setup_tx
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[7:0], entry_valid};
    end
  end

  assign setup_tx_valid = valid_q[8];

  // Local copies of the globals, which come from across the block. They are
  // steady for many cycles before a symbol uses them.
  always_ff @(posedge clk) begin
    pcmax_q <= pcmax;
    g_full_q <= g_full;
  end

  // Stage 1: nominal power p0 + f_cl
  always_ff @(posedge clk) begin
    base_q <= 10'(signed'(p0)) + 10'(signed'(f_cl));
    alpha_q <= alpha;
  end

  // Stage 2: alpha times PL in two halves, cell age
  assign slot_age = slot_count - cell_last_slot;

  always_ff @(posedge clk) begin
    pl_low_q <= 16'(alpha_q) * 16'(cell_pl[6:0]);
    pl_high_q <= 16'(signed'({1'b0, alpha_q})) * 16'(signed'(cell_pl[12:7]));
    age_q <= (slot_age > 16'd255) ? 8'd255 : slot_age[7:0];
  end

  // Stage 3: P_raw = p0 + ((alpha * PL + 512) >>> 10) + f_cl, drift times age
  assign power_sum = 25'(signed'({base_q, 10'd0})) + 25'(pl_low_q) +
                     25'(signed'({pl_high_q, 7'd0})) + 25'sd512;

  always_ff @(posedge clk) begin
    p_raw_q <= power_sum[23:10];
    ta_low_q <= 21'(signed'(cell_drift)) * 21'(signed'({1'b0, age_q[3:0]}));
    ta_high_q <= 21'(signed'(cell_drift)) * 21'(signed'({1'b0, age_q[7:4]}));
  end

  // Stage 4: backoff b = min(pcmax - min(P_raw, pcmax), 1023)
  assign headroom = 15'(signed'(pcmax_q)) - 15'(p_raw_q);

  always_ff @(posedge clk) begin
    if (headroom < 0) begin
      backoff_q <= '0;
    end else if (headroom > 15'sd1023) begin
      backoff_q <= 10'd1023;
    end else begin
      backoff_q <= headroom[9:0];
    end
    ta_product_q <= 25'(ta_low_q) + 25'(signed'({ta_high_q, 4'd0}));
  end

  // Stage 5: e = 2721 b split into shift and table index, and
  // TA = ta_base + off + ((drift * age) >>> 4)
  assign exponent = 22'(backoff_q) * 22'd2721;

  always_ff @(posedge clk) begin
    shift_q <= exponent[21:16];
    fr_q <= exponent[15:10];
    ta_q <= 22'(signed'(ta_base)) + 22'(signed'(cell_off)) + 22'(ta_product_q >>> 4);
  end

  // Stage 6: gain step T(fr)
  srstx_gain_table u_gain_table (
    .fr   (fr_q),
    .step (step)
  );

  always_ff @(posedge clk) begin
    step_q <= step;
  end

  // Stages 7 and 8: g_full times T(fr) in two halves, then >> 16
  assign gain_product = 35'(gain_low_q) + 35'({gain_high_q, 9'd0});

  always_ff @(posedge clk) begin
    gain_low_q <= 27'(g_full_q) * 27'(step_q[8:0]);
    gain_high_q <= 26'(g_full_q) * 26'(step_q[16:9]);
    gain_full_q <= gain_product[33:16];
  end

  // Stage 9: >> sh, which clears the gain from a shift of 18
  always_ff @(posedge clk) begin
    if (shift_q >= 6'd18) begin
      gain_q <= '0;
    end else begin
      gain_q <= gain_full_q >> shift_q;
    end
  end

  assign setup_tx.gain = gain_q;
  assign setup_tx.ta_int = ta_q[21:6];
  assign setup_tx.ta_frac = ta_q[5:0];

endmodule
