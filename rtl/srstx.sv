// SRSTX top: ports, reset synchronizers, setup units and the stream units.
module srstx
  import srstx_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         cmd_valid,
  input  logic [63:0]  cmd_data,
  output logic         cmd_ready,

  output logic         ifft_valid,
  output logic [11:0]  ifft_start_bin,
  output logic [511:0] ifft_data,
  input  logic         ifft_ready,

  output logic         ta_valid,
  output logic [15:0]  ta_offset,

  input  logic         clk_meas,
  input  logic         rst_meas_n,
  input  logic         meas_valid,
  input  logic [63:0]  meas_data,
  output logic         meas_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Scan chains are stitched in the layout, so scan_in has no load here.
  assign scan_out = '0;

  // Resets
  logic core_reset;
  logic meas_reset;

  srstx_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  srstx_reset_sync u_meas_reset_sync (
    .clk       (clk_meas),
    .rst_n     (rst_meas_n),
    .test_mode (test_mode),
    .reset     (meas_reset)
  );

  // Setup to stream
  logic       setup_seq_valid;
  setup_seq_t setup_seq;
  logic       setup_tx_valid;
  setup_tx_t  setup_tx;
  logic       param_taken;

  // Command input
  logic         sched_read;
  logic         sched_read_bank;
  logic [7:0]   sched_read_resource;
  logic         sched_write;
  logic         sched_write_bank;
  logic [7:0]   sched_write_resource;
  logic [127:0] sched_write_entry;
  logic         table_write;
  logic [6:0]   table_write_address;
  logic [63:0]  table_write_data;
  logic [4:0]   symbol_u;
  logic         symbol_v;
  logic [2:0]   symbol_comb_offset;
  logic         slot_swap;
  logic         cell_write;
  logic [3:0]   cell_write_slot;
  logic         cell_write_enable;
  logic [9:0]   cell_write_id;
  logic [8:0]   cell_write_ref;
  logic         cell_write_done;
  logic [8:0]   pcmax;
  logic [17:0]  g_full;
  logic [8:0]   filt_a;

  srstx_cmd u_cmd (
    .clk                  (clk_core),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .cmd_valid            (cmd_valid),
    .cmd_data             (cmd_data),
    .cmd_ready            (cmd_ready),
    .param_taken          (param_taken),
    .sched_read           (sched_read),
    .sched_read_bank      (sched_read_bank),
    .sched_read_resource  (sched_read_resource),
    .sched_write          (sched_write),
    .sched_write_bank     (sched_write_bank),
    .sched_write_resource (sched_write_resource),
    .sched_write_entry    (sched_write_entry),
    .table_write          (table_write),
    .table_write_address  (table_write_address),
    .table_write_data     (table_write_data),
    .symbol_u             (symbol_u),
    .symbol_v             (symbol_v),
    .symbol_comb_offset   (symbol_comb_offset),
    .slot_swap            (slot_swap),
    .cell_write           (cell_write),
    .cell_write_slot      (cell_write_slot),
    .cell_write_enable    (cell_write_enable),
    .cell_write_id        (cell_write_id),
    .cell_write_ref       (cell_write_ref),
    .cell_write_done      (cell_write_done),
    .pcmax                (pcmax),
    .g_full               (g_full),
    .filt_a               (filt_a)
  );

  // Schedule store
  // Bits 11:8, 15:14, 27:26 and 63:59 of an entry are unused.
  logic        entry_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [79:0] entry;
  /* verilator lint_on UNUSEDSIGNAL */

  srstx_sched u_sched (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .read_request   (sched_read),
    .read_bank      (sched_read_bank),
    .read_resource  (sched_read_resource),
    .write_request  (sched_write),
    .write_bank     (sched_write_bank),
    .write_resource (sched_write_resource),
    .write_entry    (sched_write_entry),
    .entry_valid    (entry_valid),
    .entry          (entry)
  );

  // Sequence table
  srstx_table u_table (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .write_request   (table_write),
    .write_address   (table_write_address),
    .write_data      (table_write_data),
    .entry_valid     (entry_valid),
    .len_code        (entry[25:20]),
    .comb            (entry[13:12]),
    .start_block     (entry[7:0]),
    .n_cs            (entry[19:16]),
    .u               (symbol_u),
    .v               (symbol_v),
    .comb_offset     (symbol_comb_offset),
    .setup_seq_valid (setup_seq_valid),
    .setup_seq       (setup_seq)
  );

  // Measurement input
  logic        report_valid;
  logic [9:0]  report_id;
  logic [11:0] report_rsrp;
  logic [19:0] report_timing;
  logic        report_pop;

  srstx_meas u_meas (
    .clk_meas      (clk_meas),
    .meas_reset    (meas_reset),
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .meas_valid    (meas_valid),
    .meas_data     (meas_data),
    .meas_ready    (meas_ready),
    .report_valid  (report_valid),
    .report_id     (report_id),
    .report_rsrp   (report_rsrp),
    .report_timing (report_timing),
    .report_pop    (report_pop)
  );

  // Cell tracker
  logic [12:0] cell_pl;
  logic [19:0] cell_off;
  logic [15:0] cell_drift;
  logic [15:0] cell_last_slot;
  logic [15:0] slot_count;

  srstx_tracker u_tracker (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .report_valid      (report_valid),
    .report_id         (report_id),
    .report_rsrp       (report_rsrp),
    .report_timing     (report_timing),
    .report_pop        (report_pop),
    .cell_write        (cell_write),
    .cell_write_slot   (cell_write_slot),
    .cell_write_enable (cell_write_enable),
    .cell_write_id     (cell_write_id),
    .cell_write_ref    (cell_write_ref),
    .cell_write_done   (cell_write_done),
    .slot_swap         (slot_swap),
    .filt_a            (filt_a),
    .read_valid        (entry_valid),
    .read_slot         (entry[31:28]),
    .cell_pl           (cell_pl),
    .cell_off          (cell_off),
    .cell_drift        (cell_drift),
    .cell_last_slot    (cell_last_slot),
    .slot_count        (slot_count)
  );

  // TX parameters
  srstx_txparam u_txparam (
    .clk            (clk_core),
    .reset          (core_reset),
    .entry_valid    (entry_valid),
    .p0             (entry[40:32]),
    .alpha          (entry[49:41]),
    .f_cl           (entry[58:50]),
    .ta_base        (entry[79:64]),
    .pcmax          (pcmax),
    .g_full         (g_full),
    .cell_pl        (cell_pl),
    .cell_off       (cell_off),
    .cell_drift     (cell_drift),
    .cell_last_slot (cell_last_slot),
    .slot_count     (slot_count),
    .setup_tx_valid (setup_tx_valid),
    .setup_tx       (setup_tx)
  );

  // stream units begin
  srstx_stream_pkg::symbol_param_t  symbol_param_next;
  srstx_stream_pkg::symbol_param_t  symbol_param;
  logic                             symbol_param_load;
  logic                             symbol_param_full;
  logic                             symbol_param_take;
  logic                             beat_load;
  logic                             beat_advance;
  logic                             beat_valid;
  logic                             beat_first;
  logic [7:0]                       beat_start_bin;
  logic [LANES-1:0]                 lane_frozen;
  logic                             control_frozen;
  logic                             bcast_valid;
  logic [23:0]                      bcast_base;
  logic [23:0]                      bcast_inc1;
  logic [23:0]                      bcast_inc2;
  logic [17:0]                      bcast_gain;
  logic [LANES*3-1:0]               bcast_element;
  logic [LANES-1:0]                 bcast_active;
  logic [LANES*3-1:0]               bcast_code;
  logic                             bcast_first;
  logic [7:0]                       bcast_start_bin;
  logic                             bcast_odd;
  logic [15:0]                      bcast_ta;
  logic [LANES-1:0]                 lane_valid;
  logic [LANES*32-1:0]              lane_sample;

  // Symbol control and parameter register
  srstx_symctl u_symctl (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .setup_seq_valid   (setup_seq_valid),
    .setup_seq         (setup_seq),
    .setup_tx_valid    (setup_tx_valid),
    .setup_tx          (setup_tx),
    .param_taken       (param_taken),
    .param_load        (symbol_param_load),
    .param_next        (symbol_param_next),
    .param_full        (symbol_param_full),
    .param_beats       (symbol_param.beats),
    .param_start_block (symbol_param.start_block),
    .param_take        (symbol_param_take),
    .frozen            (control_frozen),
    .beat_load         (beat_load),
    .beat_advance      (beat_advance),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_start_bin    (beat_start_bin)
  );

  srstx_symparam u_symparam (
    .clk        (clk_core),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .load       (symbol_param_load),
    .load_param (symbol_param_next),
    .take       (symbol_param_take),
    .full       (symbol_param_full),
    .param      (symbol_param)
  );

  // Phase generator and lanes
  srstx_phasegen u_phasegen (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .frozen          (control_frozen),
    .param           (symbol_param),
    .beat_load       (beat_load),
    .beat_advance    (beat_advance),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_start_bin  (beat_start_bin),
    .bcast_valid     (bcast_valid),
    .bcast_base      (bcast_base),
    .bcast_inc1      (bcast_inc1),
    .bcast_inc2      (bcast_inc2),
    .bcast_gain      (bcast_gain),
    .bcast_element   (bcast_element),
    .bcast_active    (bcast_active),
    .bcast_code      (bcast_code),
    .bcast_first     (bcast_first),
    .bcast_start_bin (bcast_start_bin),
    .bcast_odd       (bcast_odd),
    .bcast_ta        (bcast_ta)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    srstx_lane u_lane (
      .clk       (clk_core),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .frozen    (lane_frozen[lane]),
      .in_valid  (bcast_valid),
      .base      (bcast_base),
      .inc1      (bcast_inc1),
      .inc2      (bcast_inc2),
      .gain      (bcast_gain),
      .element   (bcast_element[3*lane +: 3]),
      .active    (bcast_active[lane]),
      .code      (bcast_code[3*lane +: 3]),
      .out_valid (lane_valid[lane]),
      .sample    (lane_sample[32*lane +: 32])
    );
  end

  // Comb mapper, output buffer and freeze registers
  srstx_mapper u_mapper (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .beat_valid     (bcast_valid),
    .beat_first     (bcast_first),
    .beat_start_bin (bcast_start_bin),
    .beat_odd       (bcast_odd),
    .beat_ta        (bcast_ta),
    .lane_valid     (lane_valid),
    .lane_sample    (lane_sample),
    .ifft_valid     (ifft_valid),
    .ifft_start_bin (ifft_start_bin),
    .ifft_data      (ifft_data),
    .ifft_ready     (ifft_ready),
    .ta_valid       (ta_valid),
    .ta_offset      (ta_offset),
    .lane_frozen    (lane_frozen),
    .control_frozen (control_frozen)
  );
  // stream units end

endmodule
