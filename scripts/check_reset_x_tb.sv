// Four-state reset of srstx from an unknown start, with idle inputs
`timescale 1ns/10fs

module check_reset_x_tb;

  // Minimum reset length of the SRSTX interface, section Resets
  localparam int CORE_RESET_CYCLES = 16;
  localparam int MEAS_RESET_CYCLES = 8;
  localparam real CORE_PERIOD_NS = 0.889;
  localparam real MEAS_PERIOD_NS = 2.0345;
  localparam real RESET_NS = CORE_RESET_CYCLES * CORE_PERIOD_NS > MEAS_RESET_CYCLES * MEAS_PERIOD_NS
                             ? CORE_RESET_CYCLES * CORE_PERIOD_NS : MEAS_RESET_CYCLES * MEAS_PERIOD_NS;
  localparam int CORE_CHECK_CYCLES = 64;
  localparam int MEAS_CHECK_CYCLES = 32;

  logic         clk_core = 1'b0;
  logic         clk_meas = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_meas_n = 1'b0;
  logic         cmd_ready;
  logic         ifft_valid;
  logic [11:0]  ifft_start_bin;
  logic [511:0] ifft_data;
  logic         ta_valid;
  logic [15:0]  ta_offset;
  logic         meas_ready;
  logic [15:0]  scan_out;

  logic released = 1'b0;
  int core_reset_edges = 0;
  int meas_reset_edges = 0;
  int core_checked = 0;
  int meas_checked = 0;
  int unknown = 0;

  srstx dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .cmd_valid      (1'b0),
    .cmd_data       (64'b0),
    .cmd_ready      (cmd_ready),
    .ifft_valid     (ifft_valid),
    .ifft_start_bin (ifft_start_bin),
    .ifft_data      (ifft_data),
    .ifft_ready     (1'b1),
    .ta_valid       (ta_valid),
    .ta_offset      (ta_offset),
    .clk_meas       (clk_meas),
    .rst_meas_n     (rst_meas_n),
    .meas_valid     (1'b0),
    .meas_data      (64'b0),
    .meas_ready     (meas_ready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out)
  );

  // Clocks. clk_meas starts a third of a core period late, so that no
  // edges of the two meet.
  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(CORE_PERIOD_NS / 3);
    forever #(MEAS_PERIOD_NS / 2) clk_meas = ~clk_meas;
  end

  // Both resets low from time 0 for the minimum length in time and in
  // rising edges of each clock, then released together between edges
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges++;
    end
  end

  always @(posedge clk_meas) begin
    if (!rst_meas_n) begin
      meas_reset_edges++;
    end
  end

  initial begin
    wait (core_reset_edges >= CORE_RESET_CYCLES && meas_reset_edges >= MEAS_RESET_CYCLES);
    if ($realtime < RESET_NS) begin
      #(RESET_NS - $realtime);
    end
    #(CORE_PERIOD_NS / 4);
    rst_core_n = 1'b1;
    rst_meas_n = 1'b1;
    released = 1'b1;
    $display("resets released at %0.3f ns after %0d clk_core and %0d clk_meas edges", $realtime, core_reset_edges,
             meas_reset_edges);
  end

  // Control outputs, each in the middle of its own clock's cycle
  task automatic report(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      unknown++;
      $display("UNKNOWN %s = %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk_core) begin
    if (released && core_checked < CORE_CHECK_CYCLES) begin
      report("cmd_ready", {15'b0, cmd_ready});
      report("ifft_valid", {15'b0, ifft_valid});
      report("ta_valid", {15'b0, ta_valid});
      report("scan_out", scan_out);
      core_checked++;
    end
  end

  always @(negedge clk_meas) begin
    if (released && meas_checked < MEAS_CHECK_CYCLES) begin
      report("meas_ready", {15'b0, meas_ready});
      meas_checked++;
    end
  end

  initial begin
    wait (core_checked == CORE_CHECK_CYCLES && meas_checked == MEAS_CHECK_CYCLES);
    $display("RESET CHECK DONE %0d unknown samples", unknown);
    if (unknown > 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
