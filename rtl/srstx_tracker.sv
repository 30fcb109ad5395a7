// Cell tracker: 16 cell slots in flops and one sequential engine for the
// measurement reports. The engine copies a slot into staging registers, builds
// the new filtered RSRP and drift there (one multiplier, one iterative divider
// and the oldest timing from the history macro) and commits every field of the
// slot in one cycle, so a symbol never reads a half-updated cell. A cell write
// lands in its slot the cycle after it arrives, whether or not a report is in
// progress, and the engine checks the slot again before it commits.
module srstx_tracker (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        report_valid,
  input  logic [9:0]  report_id,
  input  logic [11:0] report_rsrp,
  input  logic [19:0] report_timing,
  output logic        report_pop,

  input  logic        cell_write,
  input  logic [3:0]  cell_write_slot,
  input  logic        cell_write_enable,
  input  logic [9:0]  cell_write_id,
  input  logic [8:0]  cell_write_ref,
  output logic        cell_write_done,

  input  logic        slot_swap,
  input  logic [8:0]  filt_a,

  input  logic        read_valid,
  input  logic [3:0]  read_slot,
  output logic [12:0] cell_pl,
  output logic [19:0] cell_off,
  output logic [15:0] cell_drift,
  output logic [15:0] cell_last_slot,
  output logic [15:0] slot_count
);

  localparam int Cells = 16;

  // A slot is split by what loads it: the setting by a cell write, the
  // pathloss by a write or a commit, and the measured state by a commit or a
  // clearing write.
  typedef struct packed {
    logic        enable;
    logic [9:0]  id;
    logic [8:0]  ref_power;
  } setting_t;

  typedef struct packed {
    logic        f_valid;
    logic [15:0] f;
    logic [19:0] off;
    logic [15:0] drift;
    logic [15:0] last_slot;
    logic [4:0]  history_count;
    logic [3:0]  history_index;
  } measure_t;

  typedef enum logic [2:0] {
    Idle,
    Match,
    Load,
    Report,
    Commit
  } engine_t;

  // Report steps, counted from the cycle after Load. The filter product is
  // formed in step 2, and the history word read in Load arrives in StepFilter.
  localparam logic [4:0] StepDiff = 5'd1;
  localparam logic [4:0] StepFilter = 5'd3;
  localparam logic [4:0] StepDivideStart = 5'd4;
  localparam logic [4:0] StepDrift = 5'd21;

  setting_t           settings_q [Cells];
  logic [12:0]        pathloss_q [Cells];
  measure_t           measures_q [Cells];
  measure_t           stage_q;
  logic [8:0]         stage_ref_q;
  measure_t           selected;
  engine_t            state_q;
  logic [4:0]         step_q;
  logic [3:0]         slot_q;
  logic [3:0]         engine_slot;
  logic               commit;
  logic               commit_keep;
  logic               history_write;
  logic               stale_q;
  logic               moved_q;
  logic [8:0]         commit_ref;
  logic [12:0]        commit_pl;
  logic               request_q;
  logic [3:0]         request_slot_q;
  logic               request_enable_q;
  logic [9:0]         request_id_q;
  logic [8:0]         request_ref_q;
  logic               request_clk;
  logic               target_enable;
  logic [9:0]         target_id;
  logic               target_f_valid;
  logic [11:0]        target_f_high;
  logic               write_clears;
  logic               write_engine;
  logic               write_ref;
  logic               write_lower;
  logic [12:0]        write_pl;
  logic               report_clk;
  logic [9:0]         id_q;
  logic [11:0]        rsrp_q;
  logic [19:0]        timing_q;
  logic [15:0]        now_q;
  logic [Cells-1:0]   id_match;
  logic               found;
  logic [3:0]         found_slot;
  logic signed [15:0] rsrp_scaled;
  logic signed [16:0] diff_q;
  logic [17:0]        product_low_q;
  logic signed [17:0] product_high_q;
  // The sum always lands in F's range, so 24 bits hold it. Its low byte is
  // the part dropped by the shift.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] filter_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               history_read;
  logic [7:0]         history_address;
  // Bits 63:36 of a history word are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]        history_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [20:0] delta_t;
  logic [15:0]        delta_s;
  logic [19:0]        magnitude_q;
  logic               negative_q;
  logic [15:0]        divisor_q;
  logic               same_slot_q;
  logic               overflow_q;
  logic [15:0]        remainder_q;
  logic [15:0]        quotient_q;
  logic [16:0]        remainder_shift;
  logic               quotient_bit;
  logic [15:0]        drift_next;
  logic               read_clk;
  logic [8:0]         filt_a_q;

  // Slot counter
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= '0;
    end else if (slot_swap) begin
      slot_count <= slot_count + 16'd1;
    end
  end

  // Cell write, registered on arrival from the command unit
  srstx_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (cell_write),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_slot_q <= cell_write_slot;
    request_enable_q <= cell_write_enable;
    request_id_q <= cell_write_id;
    request_ref_q <= cell_write_ref;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= 1'b0;
    end else begin
      request_q <= cell_write;
    end
  end

  // The write lands at the end of the request_q cycle.
  assign cell_write_done = request_q;

  // Engine state
  assign report_pop = (state_q == Idle) & report_valid;
  assign commit = (state_q == Commit);

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= Idle;
      step_q <= '0;
      slot_q <= '0;
    end else begin
      case (state_q)
        Idle: begin
          if (report_valid) begin
            state_q <= Match;
          end
        end
        Match: begin
          if (found) begin
            state_q <= Load;
            slot_q <= found_slot;
          end else begin
            state_q <= Idle;
          end
        end
        Load: begin
          state_q <= Report;
          step_q <= StepDiff;
        end
        Report: begin
          step_q <= step_q + 5'd1;
          if (step_q == StepDrift) begin
            state_q <= Commit;
          end
        end
        Commit: state_q <= moved_q ? Match : Idle;
        default: state_q <= Idle;
      endcase
    end
  end

  // Report registers
  srstx_clock_gate u_report_gate (
    .clk       (clk),
    .enable    (report_pop),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (report_clk)
  );

  always_ff @(posedge report_clk) begin
    id_q <= report_id;
    rsrp_q <= report_rsrp;
    timing_q <= report_timing;
    now_q <= slot_count;
  end

  // Lowest enabled slot that holds the report's cell id
  always_comb begin
    for (int i = 0; i < Cells; i++) begin
      id_match[i] = settings_q[i].enable & (settings_q[i].id == id_q);
    end
  end

  always_comb begin
    found_slot = '0;
    for (int i = Cells - 1; i >= 0; i--) begin
      if (id_match[i]) begin
        found_slot = 4'(i);
      end
    end
  end

  assign found = |id_match;

  assign selected = measures_q[slot_q];

  // Local copy of the coefficient, to keep the wire from the command unit
  // out of the multiplier's cycle. A global write is held while a symbol is
  // in setup and a report takes many cycles to arrive, so one cycle of delay
  // is never seen.
  always_ff @(posedge clk) begin
    filt_a_q <= filt_a;
  end

  // Filter F + ((filt_a * (16 r - F)) >>> 8), pathloss 4 ref - (F >>> 4)
  assign rsrp_scaled = {rsrp_q, 4'd0};
  assign filter_sum = {stage_q.f, 8'd0} + 24'(product_low_q) + 24'({product_high_q, 9'd0});

  always_ff @(posedge clk) begin
    diff_q <= 17'(rsrp_scaled) - 17'(signed'(stage_q.f));
    product_low_q <= 18'(filt_a_q) * 18'(diff_q[8:0]);
    product_high_q <= 18'(signed'({1'b0, filt_a_q})) * 18'(signed'(diff_q[16:9]));
  end

  function automatic logic [12:0] pathloss(logic [8:0] ref_power, logic [11:0] f_high);
    return 13'(signed'({ref_power, 2'd0})) - 13'(signed'(f_high));
  endfunction

  // History macro: one word a report, {slot stamp, timing}, 16 a cell
  assign history_read = (state_q == Load) & (selected.history_count != 5'd0);
  assign history_address = commit ? {slot_q, stage_q.history_index - 4'd1} :
                           {slot_q, selected.history_index - selected.history_count[3:0]};

  srstx_sram_256x64 u_history (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .request    (history_read | history_write),
    .write      (history_write),
    .address    (history_address),
    .write_data ({28'd0, now_q, timing_q}),
    .read_data  (history_data)
  );

  // Drift operands: 16 (t - t_old) over (s - s_old) modulo 2^16
  assign delta_t = 21'(signed'(timing_q)) - 21'(signed'(history_data[19:0]));
  assign delta_s = now_q - history_data[35:20];

  always_ff @(posedge clk) begin
    if ((state_q == Report) && (step_q == StepFilter)) begin
      magnitude_q <= delta_t[20] ? 20'(-delta_t) : delta_t[19:0];
      negative_q <= delta_t[20];
      divisor_q <= delta_s;
      same_slot_q <= (delta_s == 16'd0);
    end
  end

  // Divider on magnitudes, one quotient bit a cycle. The dividend is
  // 16 |dt| < 2^24. Its top 8 bits are compared first, and a quotient of
  // 2^16 or more saturates, so 16 more steps give the rest.
  assign remainder_shift = {remainder_q, quotient_q[15]};
  assign quotient_bit = (remainder_shift >= 17'(divisor_q));

  always_ff @(posedge clk) begin
    if (state_q == Report) begin
      if (step_q == StepDivideStart) begin
        overflow_q <= (17'(magnitude_q[19:12]) >= 17'(divisor_q));
        remainder_q <= 16'(magnitude_q[19:12]);
        quotient_q <= {magnitude_q[11:0], 4'd0};
      end else if (step_q < StepDrift) begin
        remainder_q <= quotient_bit ? 16'(remainder_shift - 17'(divisor_q)) : remainder_shift[15:0];
        quotient_q <= {quotient_q[14:0], quotient_bit};
      end
    end
  end

  // Clamp to 16 signed bits, truncated toward zero
  always_comb begin
    if (stage_q.history_count == 5'd0) begin
      drift_next = '0;
    end else if (same_slot_q) begin
      drift_next = stage_q.drift;
    end else if (negative_q) begin
      drift_next = (overflow_q | quotient_q[15]) ? 16'h8000 : 16'(-quotient_q);
    end else begin
      drift_next = (overflow_q | quotient_q[15]) ? 16'h7fff : quotient_q;
    end
  end

  // Staging registers
  always_ff @(posedge clk) begin
    case (state_q)
      Load: stage_q <= selected;
      Report: begin
        if (step_q == StepFilter) begin
          stage_q.f <= stage_q.f_valid ? filter_sum[23:8] : rsrp_scaled;
          stage_q.f_valid <= 1'b1;
        end
        if (step_q == StepDrift) begin
          stage_q.drift <= drift_next;
          stage_q.off <= timing_q;
          stage_q.last_slot <= now_q;
          stage_q.history_index <= stage_q.history_index + 4'd1;
          if (stage_q.history_count != 5'd16) begin
            stage_q.history_count <= stage_q.history_count + 5'd1;
          end
        end
      end
      default: ;
    endcase
  end

  // Cell write against the slot as it stands
  assign target_enable = settings_q[request_slot_q].enable;
  assign target_id = settings_q[request_slot_q].id;
  assign target_f_valid = measures_q[request_slot_q].f_valid;
  assign target_f_high = measures_q[request_slot_q].f[15:4];

  assign write_clears = ~request_enable_q | ~target_enable | (target_id != request_id_q);
  assign write_pl = (write_clears | ~target_f_valid) ? '0 : pathloss(request_ref_q, target_f_high);

  // Writes that meet the report in progress. The report takes effect at its
  // commit. A write that clears its slot before then drops the commit, as if
  // the report had come just before the write, and a new reference power goes
  // into the committed pathloss. A write that gives the report's cell id to a
  // lower slot sends the report back to Match, since it now belongs there.
  assign engine_slot = (state_q == Match) ? found_slot : slot_q;
  assign write_engine = request_q & (request_slot_q == engine_slot);
  assign write_ref = write_engine & ~write_clears;
  assign write_lower = request_q & request_enable_q & (request_id_q == id_q) & (request_slot_q < engine_slot);

  always_ff @(posedge clk) begin
    if (reset || (state_q == Idle) || (state_q == Commit)) begin
      stale_q <= 1'b0;
      moved_q <= 1'b0;
    end else begin
      if (write_engine & write_clears) begin
        stale_q <= 1'b1;
      end
      if (write_lower) begin
        moved_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_ref) begin
      stage_ref_q <= request_ref_q;
    end else if (state_q == Load) begin
      stage_ref_q <= settings_q[slot_q].ref_power;
    end
  end

  assign commit_keep = commit & ~stale_q & ~moved_q & ~(write_engine & write_clears);
  assign commit_ref = write_ref ? request_ref_q : stage_ref_q;
  assign commit_pl = pathloss(commit_ref, stage_q.f[15:4]);

  // A report sent back to Match must not write its history word, because the
  // slot keeps its history. A clearing write in the Commit cycle is left out of
  // this term, to keep the slot lookup off the macro's request path. That is
  // harmless, since a cleared slot never reads its old words.
  assign history_write = commit & ~stale_q & ~moved_q;

  // Cell slots. A disabled slot keeps the written id and reference power,
  // which nothing reads.
  for (genvar i = 0; i < Cells; i++) begin : g_cell
    logic        write_here;
    logic        commit_here;
    logic        setting_clk;
    logic        pathloss_clk;
    logic        measure_clk;
    setting_t    setting_q;
    logic [12:0] pl_q;
    measure_t    measure_q;

    assign write_here = request_q & (request_slot_q == 4'(i));
    assign commit_here = commit_keep & (slot_q == 4'(i));

    srstx_clock_gate u_setting_gate (
      .clk       (clk),
      .enable    (write_here),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (setting_clk)
    );

    srstx_clock_gate u_pathloss_gate (
      .clk       (clk),
      .enable    (write_here | commit_here),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (pathloss_clk)
    );

    srstx_clock_gate u_measure_gate (
      .clk       (clk),
      .enable    (commit_here | (write_here & write_clears)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (measure_clk)
    );

    always_ff @(posedge setting_clk) begin
      if (reset) begin
        setting_q <= '0;
      end else begin
        setting_q <= {request_enable_q, request_id_q, request_ref_q};
      end
    end

    always_ff @(posedge pathloss_clk) begin
      if (reset) begin
        pl_q <= '0;
      end else if (commit_here) begin
        pl_q <= commit_pl;
      end else begin
        pl_q <= write_pl;
      end
    end

    // A clearing write loads the staged values too, but with F not valid and
    // an empty history, so F, the offset, the drift and the last report slot
    // stay unused or masked until the next commit. They need no clearing and
    // no reset, and every slot shares one set of data inputs.
    always_ff @(posedge measure_clk) begin
      measure_q <= stage_q;
      if (reset || !commit_here) begin
        measure_q.f_valid <= 1'b0;
        measure_q.history_count <= '0;
        measure_q.history_index <= '0;
      end
    end

    assign settings_q[i] = setting_q;
    assign pathloss_q[i] = pl_q;
    assign measures_q[i] = measure_q;
  end

  // Read port for a symbol's setup
  srstx_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // A slot with no report since it was cleared reads as zero.
  always_ff @(posedge read_clk) begin
    cell_pl <= pathloss_q[read_slot];
    if (measures_q[read_slot].history_count == '0) begin
      cell_off <= '0;
      cell_drift <= '0;
      cell_last_slot <= '0;
    end else begin
      cell_off <= measures_q[read_slot].off;
      cell_drift <= measures_q[read_slot].drift;
      cell_last_slot <= measures_q[read_slot].last_slot;
    end
  end

  // Assertion only. A bit variable starts at 0 even from a random start, so
  // the check waits for the first reset. Synthesis drops it with the assertion.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // A symbol start leaves the command queue at least a cycle after a cell
  // write ahead of it and reads here three cycles later, when the write has
  // landed.
  always_ff @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (!(read_valid && (cell_write || request_q)));
    end
  end

endmodule
