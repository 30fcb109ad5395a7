// Scan shift of all 16 chains of the srstx netlist at 100 MHz
`timescale 1ns/100fs

module check_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 65536;
  localparam real HALF_PERIOD_NS = 5.0;

  logic         clk_core = 1'b0;
  logic         clk_meas = 1'b0;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [511:0] ifft_data;
  logic [11:0]  ifft_start_bin;
  logic [15:0]  ta_offset;
  logic         cmd_ready;
  logic         ifft_valid;
  logic         ta_valid;
  logic         meas_ready;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] meas_chains;
  int cycles;
  int samples;
  int core_cycle;
  int meas_cycle;
  string stimulus_file;
  string samples_file;

  srstx dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .cmd_valid      (1'b0),
    .cmd_data       (64'b0),
    .cmd_ready      (cmd_ready),
    .ifft_valid     (ifft_valid),
    .ifft_start_bin (ifft_start_bin),
    .ifft_data      (ifft_data),
    .ifft_ready     (1'b0),
    .ta_valid       (ta_valid),
    .ta_offset      (ta_offset),
    .clk_meas       (clk_meas),
    .rst_meas_n     (1'b1),
    .meas_valid     (1'b0),
    .meas_data      (64'b0),
    .meas_ready     (meas_ready),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both tester clocks run at 100 MHz and start low from their
  // declarations, so time 0 has no edge. clk_meas lags by a quarter period,
  // so a chain that crosses into the other domain shows a different length.
  always #(HALF_PERIOD_NS) clk_core = ~clk_core;

  initial begin
    #(HALF_PERIOD_NS / 2);
    forever #(HALF_PERIOD_NS) clk_meas = ~clk_meas;
  end

  // Plusargs, patterns and the first bit
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("samples=%s", samples_file)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("meas_chains=%h", meas_chains)) begin
      $fatal(1, "usage: +stimulus=FILE +samples=FILE +cycles=N +meas_chains=MASK");
    end
    if (cycles < 1 || cycles >= MAX_CYCLES) begin
      $fatal(1, "cycles %0d out of range", cycles);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles);
    samples = $fopen(samples_file, "w");
    if (samples == 0) begin
      $fatal(1, "cannot write %s", samples_file);
    end
    core_cycle = 0;
    meas_cycle = 0;
    scan_in = stimulus[0];
  end

  // After each rising edge the chain outputs are recorded and the next bit
  // is applied, each chain on its own clock's falling edge.
  always @(negedge clk_core) begin
    if (core_cycle < cycles) begin
      $fwrite(samples, "core %0d %b\n", core_cycle, scan_out);
      core_cycle = core_cycle + 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!meas_chains[chain]) begin
          scan_in[chain] = stimulus[core_cycle][chain];
        end
      end
    end
  end

  always @(negedge clk_meas) begin
    if (meas_cycle < cycles) begin
      $fwrite(samples, "meas %0d %b\n", meas_cycle, scan_out);
      meas_cycle = meas_cycle + 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (meas_chains[chain]) begin
          scan_in[chain] = stimulus[meas_cycle][chain];
        end
      end
    end
  end

  initial begin
    wait (cycles > 0 && core_cycle == cycles && meas_cycle == cycles);
    $fclose(samples);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
