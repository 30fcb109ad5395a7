// Comb mapper and output. Each lane's sample goes to one of its own two bins
// (the comb offset's low bit picks which) with zeros elsewhere, into a
// two-entry buffer whose head drives the pins and advances with ifft_ready
// in the same cycle. The freeze registers beside the pin see the buffer fill
// and close the stream's clock gates one cycle after a refusal, so the skid
// entry catches the one beat that is already on its way.
module srstx_mapper
  import srstx_pkg::*;
  import srstx_stream_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                beat_valid,
  input  logic                beat_first,
  input  logic [7:0]          beat_start_bin,
  input  logic                beat_odd,
  input  logic [15:0]         beat_ta,
  input  logic [LANES-1:0]    lane_valid,
  input  logic [LANES*32-1:0] lane_sample,

  output logic                ifft_valid,
  output logic [11:0]         ifft_start_bin,
  output logic [511:0]        ifft_data,
  input  logic                ifft_ready,
  output logic                ta_valid,
  output logic [15:0]         ta_offset,

  output logic [LANES-1:0]    lane_frozen,
  output logic                control_frozen
);

  localparam int BEAT_BITS = 512 + 8 + 1 + 16;

  logic mapper_frozen;

  // Beat information, delayed to meet the lane outputs
  logic [LANE_STAGES:1] line_valid;
  logic [25:0]          line_data [LANE_STAGES+1];
  logic                 line_clk;

  srstx_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (~mapper_frozen),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (reset) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[LANE_STAGES-1:1], beat_valid};
    end
  end

  assign line_data[0] = {beat_first, beat_start_bin, beat_odd, beat_ta};

  for (genvar stage = 1; stage <= LANE_STAGES; stage++) begin : g_line
    logic stage_valid;

    if (stage == 1) begin : g_first
      assign stage_valid = beat_valid;
    end else begin : g_later
      assign stage_valid = line_valid[stage-1];
    end

    srstx_gated_reg #(
      .WIDTH (26)
    ) u_stage (
      .clk     (clk),
      .reset   (reset),
      .scan_en (scan_en),
      .enable  (~mapper_frozen & stage_valid),
      .d       (line_data[stage-1]),
      .q       (line_data[stage])
    );
  end

  // Bins
  logic         in_valid;
  logic         in_first;
  logic [7:0]   in_start_bin;
  logic         in_odd;
  logic [15:0]  in_ta;
  logic [511:0] in_bins;

  assign in_valid = line_valid[LANE_STAGES];
  assign {in_first, in_start_bin, in_odd, in_ta} = line_data[LANE_STAGES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      in_bins[64*lane +: 32] = (lane_valid[lane] && !in_odd) ? lane_sample[32*lane +: 32] : 32'd0;
      in_bins[64*lane+32 +: 32] = (lane_valid[lane] && in_odd) ? lane_sample[32*lane +: 32] : 32'd0;
    end
  end

  // Output buffer
  logic                 head_valid;
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] head;
  logic [BEAT_BITS-1:0] skid;
  logic                 head_first;
  logic [7:0]           head_start_bin;
  logic [15:0]          head_ta;
  logic                 push;
  logic                 head_open;
  logic                 head_load;
  logic                 skid_load;
  logic                 head_valid_next;
  logic                 skid_valid_next;

  assign push = in_valid & ~mapper_frozen;
  assign head_open = ~head_valid | ifft_ready;
  assign head_load = head_open & (skid_valid | push);
  assign skid_load = push & (skid_valid | ~head_open);
  assign head_valid_next = head_open ? (skid_valid | push) : 1'b1;
  assign skid_valid_next = head_open ? (skid_valid & push) : (skid_valid | push);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  srstx_gated_reg #(
    .WIDTH     (BEAT_BITS),
    .GATE_BITS (32)
  ) u_head (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (head_load),
    .d       (skid_valid ? skid : {in_bins, in_start_bin, in_first, in_ta}),
    .q       (head)
  );

  srstx_gated_reg #(
    .WIDTH     (BEAT_BITS),
    .GATE_BITS (32)
  ) u_skid (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .enable  (skid_load),
    .d       ({in_bins, in_start_bin, in_first, in_ta}),
    .q       (skid)
  );

  assign {ifft_data, head_start_bin, head_first, head_ta} = head;
  assign ifft_valid = head_valid;
  assign ifft_start_bin = {head_start_bin, 4'd0};

  // Timing advance of a symbol once its first beat is taken
  always_ff @(posedge clk) begin
    if (reset) begin
      ta_valid <= 1'b0;
      ta_offset <= '0;
    end else begin
      ta_valid <= head_valid & ifft_ready & head_first;
      if (head_valid && ifft_ready && head_first) begin
        ta_offset <= head_ta;
      end
    end
  end

  // Freeze registers, set while both entries are full. The copies are equal
  // and must stay apart in synthesis, each one beside the gates it drives.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_frozen <= '0;
      control_frozen <= 1'b0;
      mapper_frozen <= 1'b0;
    end else begin
      lane_frozen <= {LANES{head_valid_next & skid_valid_next}};
      control_frozen <= head_valid_next & skid_valid_next;
      mapper_frozen <= head_valid_next & skid_valid_next;
    end
  end

  // The skid entry is never written while full
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && skid_valid && !head_open));
    end
  end

endmodule
