// Measurement input: clk_meas pin registers and an 8-word asynchronous FIFO
// into clk_core. Only cell reports are written, as {id, RSRP, timing}. Each
// side is cleared by its own reset and by the other's, synchronized across,
// and the write side waits for the read side's clear to end before it takes
// another word, so either reset alone empties the FIFO.
module srstx_meas (
  input  logic        clk_meas,
  input  logic        meas_reset,
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        meas_valid,
  // Bits 59:58, 47:44 and 31:20 of a report carry nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] meas_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        meas_ready,

  output logic        report_valid,
  output logic [9:0]  report_id,
  output logic [11:0] report_rsrp,
  output logic [19:0] report_timing,
  input  logic        report_pop
);

  localparam int Depth = 8;

  logic        port_valid_q;
  logic [3:0]  port_type_q;
  logic [9:0]  port_id_q;
  logic [11:0] port_rsrp_q;
  logic [19:0] port_timing_q;
  logic        port_ready_q;
  logic        push;
  logic        meas_reset_core;
  logic        core_clear;
  logic [1:0]  core_clear_parts;
  logic        core_clear_meas;
  logic        write_hold;
  logic [3:0]  write_pointer_q;
  logic [3:0]  write_gray_q;
  logic [3:0]  read_gray_meas;
  logic [3:0]  read_binary_meas;
  logic [3:0]  used_next;
  logic [41:0] storage_q [Depth];
  logic [3:0]  read_pointer_q;
  logic [3:0]  read_gray_q;
  logic [3:0]  write_gray_core;
  logic [41:0] head;

  // Reset crossings
  // These synchronizers carry resets and have none of their own. The core
  // side's clear is sent back as its two parts rather than as one OR, so
  // that no gate sits in front of a synchronizer.
  srstx_sync u_meas_reset_sync (
    .clk   (clk_core),
    .reset (1'b0),
    .d     (meas_reset),
    .q     (meas_reset_core)
  );

  assign core_clear = core_reset | meas_reset_core;

  srstx_sync #(.WIDTH(2)) u_core_clear_sync (
    .clk   (clk_meas),
    .reset (1'b0),
    .d     ({core_reset, meas_reset_core}),
    .q     (core_clear_parts)
  );

  assign core_clear_meas = |core_clear_parts;

  assign write_hold = meas_reset | core_clear_meas;

  // Pin registers
  // The data and valid flops take the pins directly with no reset.
  // port_ready_q qualifies them.
  always_ff @(posedge clk_meas) begin
    port_valid_q <= meas_valid;
    port_type_q <= meas_data[63:60];
    port_id_q <= meas_data[57:48];
    port_rsrp_q <= meas_data[43:32];
    port_timing_q <= meas_data[19:0];
  end

  always_ff @(posedge clk_meas) begin
    if (write_hold) begin
      port_ready_q <= 1'b0;
    end else begin
      port_ready_q <= meas_ready;
    end
  end

  // Write side. The pointer is cleared by the echo of the read side's clear
  // rather than by meas_reset itself, so the read side already ignores the
  // pointer when it jumps back to zero.
  assign push = port_valid_q & port_ready_q & (port_type_q == 4'h1) & ~write_hold;

  always_ff @(posedge clk_meas) begin
    if (core_clear_meas) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
    end else if (push) begin
      write_pointer_q <= write_pointer_q + 4'd1;
      write_gray_q <= (write_pointer_q + 4'd1) ^ ((write_pointer_q + 4'd1) >> 1);
    end
  end

  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic        entry_clk;
    logic [41:0] word_q;

    // The storage has no reset, and its gates must stay shut in a
    // measurement reset, because the read side may still be taking a word.
    srstx_clock_gate u_entry_gate (
      .clk       (clk_meas),
      .enable    (push & (write_pointer_q[2:0] == 3'(i))),
      .reset     (1'b0),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= {port_id_q, port_rsrp_q, port_timing_q};
    end

    assign storage_q[i] = word_q;
  end

  // Ready counts the word that may arrive in this cycle as well as the one in
  // the pin register.
  srstx_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk   (clk_meas),
    .reset (core_clear_meas),
    .d     (read_gray_q),
    .q     (read_gray_meas)
  );

  assign read_binary_meas = read_gray_meas ^ (read_gray_meas >> 1) ^
                            (read_gray_meas >> 2) ^ (read_gray_meas >> 3);

  assign used_next = write_pointer_q + 4'(push) - read_binary_meas;

  always_ff @(posedge clk_meas) begin
    if (write_hold) begin
      meas_ready <= 1'b0;
    end else begin
      meas_ready <= (5'(used_next) + 5'(meas_ready)) < 5'(Depth);
    end
  end

  // Read side
  srstx_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk   (clk_core),
    .reset (core_clear),
    .d     (write_gray_q),
    .q     (write_gray_core)
  );

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
    end else if (report_pop) begin
      read_pointer_q <= read_pointer_q + 4'd1;
      read_gray_q <= (read_pointer_q + 4'd1) ^ ((read_pointer_q + 4'd1) >> 1);
    end
  end

  // Storage words are written at least two clk_core edges before the
  // synchronized pointer shows them.
  assign head = storage_q[read_pointer_q[2:0]];
  assign report_valid = ~core_clear & (read_gray_q != write_gray_core);
  assign report_id = head[41:32];
  assign report_rsrp = head[31:20];
  assign report_timing = head[19:0];

endmodule
