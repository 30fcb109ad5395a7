// SRSTX top-level testbench, self-checking against the case files in tests/cases
module srstx_tb;

  localparam int IMAGE_WORDS = 1 << 16;
  localparam logic [63:0] MAGIC = 64'h5352_5354_5800_0001;

  localparam int OP_CMD = 1;
  localparam int OP_MEAS = 2;
  localparam int OP_WAIT = 3;
  localparam int OP_READY = 4;
  localparam int OP_RACE = 5;
  localparam int OP_RESET = 6;
  localparam int OP_LABEL = 7;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_DROP = 3;

  localparam int TRIGGER_CYCLES = 0;
  localparam int TRIGGER_BEATS = 1;
  localparam int TRIGGER_AFTER_MEAS = 2;
  localparam int TRIGGER_AFTER_CMD = 3;

  localparam logic [31:0] GAP_RANDOM = 32'hffff_ffff;

  // Limits from the SRSTX interface
  localparam int LATENCY_LIMIT = 36;
  localparam int RESET_CORE_CYCLES = 16;
  localparam int RESET_MEAS_CYCLES = 8;
  localparam int READY_RISE_CYCLES = 8;
  localparam int GAPLESS_BEATS = 24;

  // The interface gives no delay from a reset pin to its logic, so we take the two-flop
  // synchronizer of the architecture: outputs are low from the third edge after the pin falls.
  localparam int SYNC_FLOPS = 2;
  localparam int RESET_TAKES = SYNC_FLOPS + 1;

  // test_mode changes halfway through a reset of both sides, so both
  // synchronized resets are asserted whichever way the bypass selects.
  localparam int MODE_CHANGE_EDGES = 8;

  localparam real MEAS_PERIOD_NS = 2.0345;
  localparam real MEAS_PHASE_NS = 0.3131;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int MAX_ERRORS = 12;

  // Ports

  logic         clk_core;
  logic         rst_core_n;
  logic         cmd_valid;
  logic [63:0]  cmd_data;
  logic         cmd_ready;
  logic         ifft_valid;
  logic [11:0]  ifft_start_bin;
  logic [511:0] ifft_data;
  logic         ifft_ready;
  logic         ta_valid;
  logic [15:0]  ta_offset;
  logic         clk_meas;
  logic         rst_meas_n;
  logic         meas_valid;
  logic [63:0]  meas_data;
  logic         meas_ready;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  srstx dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .ifft_valid     (ifft_valid),
    .ifft_start_bin (ifft_start_bin),
    .ifft_data      (ifft_data),
    .ifft_ready     (ifft_ready),
    .ta_valid       (ta_valid),
    .ta_offset      (ta_offset),
    .clk_meas       (clk_meas),
    .rst_meas_n     (rst_meas_n),
    .meas_valid     (meas_valid),
    .meas_data      (meas_data),
    .meas_ready     (meas_ready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Case image

  logic [63:0] image [IMAGE_WORDS];
  string test_name;
  int seed;
  real period_ns;

  longint op_count;
  longint op_base;
  int symbol_count;
  longint symbol_base;
  longint body_base;
  int min_symbols;
  longint record_at [];

  // Run state

  longint cycle;
  longint meas_cycle;
  int errors;
  bit finished;
  longint last_progress;
  string scenario;
  string labels [$];
  int label_of [];
  logic [63:0] rng_state;

  typedef struct {
    longint     id;
    logic [63:0] word;
    bit         start;
    int         symbol;
    logic [31:0] gap;
  } cmd_entry_t;

  typedef struct {
    longint     id;
    logic [63:0] word;
    logic [31:0] gap;
  } meas_entry_t;

  cmd_entry_t cmd_queue [$];
  meas_entry_t meas_queue [$];
  longint next_id;
  longint cmd_offer_id;
  longint cmd_earliest;
  longint cmd_last_accept;
  longint cmd_accepted;
  longint cmd_sequence;
  longint meas_offer_id;
  longint meas_earliest;
  longint meas_last_accept;
  longint meas_accepted;

  // Per symbol
  int  starts_pushed;
  int  symbols_available;
  int  symbol_next;
  int  symbols_done;
  int  symbols_discarded;
  longint accept_cycle [];
  longint offer_cycle [];
  longint sequence_of [];
  longint first_cycle [];
  longint last_cycle [];
  bit  latency_eligible [];
  bit  measured [];
  logic [3:0] alive [];

  // Stream state
  int  gapless_check;
  longint gapless_cycle;
  int  beat_index;
  int  beats_taken;
  bit  hold_pending;
  logic [11:0]  hold_start_bin;
  logic [511:0] hold_data;
  bit  ta_due;
  int  ta_symbol;
  bit  ta_known;
  logic [15:0] ta_last;

  // Ready driver
  int  ready_mode;
  int  ready_setting;
  longint ready_span;
  int  ready_run;
  bit  ready_state;
  longint ready_reference;
  bit  ready_ever_low;
  longint ready_low_cycle;
  bit  stream_started;

  // Figures
  int  latency_worst;
  int  latency_count;
  int  symbol_cycles_worst;
  int  symbol_cycles_count;

  // Resets
  bit  core_pin_low;
  bit  meas_pin_low;
  longint core_low_core_edges;
  longint core_low_meas_edges;
  longint meas_low_core_edges;
  longint meas_low_meas_edges;
  longint core_assert_cycle;
  longint core_release_cycle;
  realtime core_assert_time;
  longint meas_assert_cycle;
  longint meas_release_cycle;
  bit  meas_request;
  bit  discard_pending;
  int  discard_below;
  bit  core_known;
  bit  meas_known;
  bit  cmd_ready_watch;
  bit  meas_ready_watch;
  longint meas_watch_from;
  bit  meas_after_core;

  // Sequencer
  longint op_pointer;
  int  op_state;
  longint wait_count;
  longint wait_target;
  int  race_delta;
  logic [63:0] race_meas_word;
  logic [63:0] race_cmd_word;
  bit  race_cmd_start;
  int  reset_kind;
  int  reset_mode;
  bit  mode_pending;
  bit  mode_value;
  int  reset_trigger;
  longint reset_param;
  bit  reset_wait;
  bit  ops_done;

  // Helpers

  function automatic logic [63:0] random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int random_below(int bound);
    logic [63:0] value;
    value = random_word();
    return int'(value[62:32] % bound);
  endfunction

  function automatic string label_text(longint at, int words);
    string text;
    text = "";
    for (int index = 0; index < words; index++) begin
      for (int position = 7; position >= 0; position--) begin
        byte character;
        character = byte'(image[at + index][8 * position +: 8]);
        if (character != 0) text = {text, $sformatf("%c", character)};
      end
    end
    return text;
  endfunction

  function automatic string symbol_label(int symbol);
    if (symbol >= 0 && symbol < symbol_count && label_of[symbol] >= 0)
      return labels[label_of[symbol]];
    return scenario;
  endfunction

  task automatic finish_run();
    int first_only;
    int second_only;
    int both_outcomes;
    if (finished) return;
    finished = 1;
    first_only = 0;
    second_only = 0;
    both_outcomes = 0;
    for (int symbol = 0; symbol < symbol_count; symbol++) begin
      if (alternatives_of(symbol) < 2 || last_cycle[symbol] < 0) continue;
      if (alive[symbol] == 4'b0001) first_only++;
      else if (alive[symbol] == 4'b0010) second_only++;
      else both_outcomes++;
    end
    if (first_only + second_only + both_outcomes > 0)
      $display("SUMMARY symbols with two outcomes: %0d matched the first, %0d the second, %0d both", first_only, second_only, both_outcomes);
    $display("SUMMARY test %s: %0d symbols checked, %0d discarded by reset, %0d beats, %0d errors, %0d clk_core cycles",
             test_name, symbols_done, symbols_discarded, beats_taken, errors, cycle);
    if (symbol_cycles_count > 0)
      $display("FIGURE symbol_cycles %0d", symbol_cycles_worst);
    if (latency_count > 0 && !ready_ever_low)
      $display("FIGURE latency_cycles %0d", latency_worst);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic report_error(string where, string message);
    errors++;
    $display("ERROR cycle %0d [%s] %s", cycle, where, message);
    if (errors >= MAX_ERRORS) begin
      $display("ERROR too many errors, stopping");
      finish_run();
    end
  endtask

  function automatic logic [63:0] record_word(int symbol, int alternative);
    return image[record_at[symbol] + 1 + alternative];
  endfunction

  function automatic int alternatives_of(int symbol);
    return int'(image[record_at[symbol]][3:0]);
  endfunction

  function automatic int beats_of(int symbol, int alternative);
    logic [63:0] body;
    body = image[body_base + longint'(record_word(symbol, alternative)[47:16])];
    return int'(body[47:32]);
  endfunction

  function automatic longint beat_at(int symbol, int alternative, int beat);
    logic [63:0] body;
    body = image[body_base + longint'(record_word(symbol, alternative)[47:16])];
    return longint'(body[31:0]) + 9 * beat;
  endfunction

  function automatic logic [511:0] beat_data(longint at);
    logic [511:0] data;
    for (int index = 0; index < 8; index++)
      data[64 * index +: 64] = image[at + 1 + index];
    return data;
  endfunction

  // Clocks

  initial begin
    realtime edge_time;
    clk_core = 1'b0;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + period_ns / 2.0;
      #(edge_time - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    realtime edge_time;
    clk_meas = 1'b0;
    edge_time = MEAS_PHASE_NS;
    forever begin
      #(edge_time - $realtime);
      clk_meas = ~clk_meas;
      edge_time = edge_time + MEAS_PERIOD_NS / 2.0;
    end
  end

  // Loading

  initial begin
    rst_core_n = 1'b0;
    rst_meas_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    ifft_ready = 1'b1;
    meas_valid = 1'b0;
    meas_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    cycle = 0;
    meas_cycle = 0;
    errors = 0;
    finished = 0;
    last_progress = 0;
    scenario = "start";
    next_id = 1;
    cmd_offer_id = 0;
    cmd_earliest = 0;
    cmd_last_accept = -1000;
    cmd_accepted = 0;
    cmd_sequence = 0;
    meas_offer_id = 0;
    meas_earliest = 0;
    meas_last_accept = -1000;
    meas_accepted = 0;
    starts_pushed = 0;
    symbols_available = 0;
    symbol_next = 0;
    symbols_done = 0;
    symbols_discarded = 0;
    gapless_check = -1;
    gapless_cycle = 0;
    beat_index = 0;
    beats_taken = 0;
    hold_pending = 0;
    ta_due = 0;
    ta_symbol = 0;
    ta_known = 0;
    ta_last = '0;
    ready_mode = READY_HIGH;
    ready_setting = 0;
    ready_span = 0;
    ready_run = 0;
    ready_state = 1;
    ready_reference = -1;
    ready_ever_low = 0;
    ready_low_cycle = -1;
    stream_started = 0;
    latency_worst = 0;
    latency_count = 0;
    symbol_cycles_worst = 0;
    symbol_cycles_count = 0;
    core_pin_low = 1;
    meas_pin_low = 1;
    core_low_core_edges = 0;
    core_low_meas_edges = 0;
    meas_low_core_edges = 0;
    meas_low_meas_edges = 0;
    core_assert_cycle = 0;
    core_release_cycle = -1;
    core_assert_time = 0.0;
    meas_assert_cycle = 0;
    meas_release_cycle = -1;
    meas_request = 0;
    discard_pending = 0;
    discard_below = 0;
    core_known = 0;
    meas_known = 0;
    cmd_ready_watch = 0;
    meas_ready_watch = 0;
    meas_watch_from = 0;
    meas_after_core = 0;
    op_pointer = 0;
    op_state = 0;
    wait_count = 0;
    wait_target = 0;
    race_delta = 0;
    race_meas_word = '0;
    race_cmd_word = '0;
    race_cmd_start = 0;
    reset_kind = 3;
    reset_mode = 0;
    mode_pending = 0;
    mode_value = 0;
    reset_trigger = TRIGGER_CYCLES;
    reset_param = 0;
    reset_wait = 0;
    ops_done = 0;

    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    if (rng_state == 0) rng_state = 64'h1;

    image[0] = '0;
    $readmemh({"tests/cases/", test_name, ".hex"}, image);
    if (image[0] !== MAGIC) begin
      $display("ERROR cannot read tests/cases/%s.hex", test_name);
      errors++;
      finish_run();
    end
    op_count = longint'(image[1]);
    op_base = longint'(image[2]);
    symbol_count = int'(image[3]);
    symbol_base = longint'(image[4]);
    body_base = longint'(image[6]);
    min_symbols = int'(image[8]);
    record_at = new[symbol_count];
    accept_cycle = new[symbol_count];
    offer_cycle = new[symbol_count];
    sequence_of = new[symbol_count];
    first_cycle = new[symbol_count];
    last_cycle = new[symbol_count];
    latency_eligible = new[symbol_count];
    measured = new[symbol_count];
    alive = new[symbol_count];
    label_of = new[symbol_count];
    begin
      longint at;
      at = symbol_base;
      for (int symbol = 0; symbol < symbol_count; symbol++) begin
        record_at[symbol] = at;
        alive[symbol] = 4'((1 << alternatives_of(symbol)) - 1);
        accept_cycle[symbol] = -1;
        offer_cycle[symbol] = -1;
        sequence_of[symbol] = -1;
        first_cycle[symbol] = -1;
        last_cycle[symbol] = -1;
        latency_eligible[symbol] = 0;
        measured[symbol] = image[at][8];
        label_of[symbol] = -1;
        at = at + 1 + alternatives_of(symbol);
      end
    end
    $display("INFO test %s seed %0d: %0d operations, %0d symbols, clk_core %0.4f ns, clk_meas %0.4f ns",
             test_name, seed, op_count, symbol_count, period_ns, MEAS_PERIOD_NS);
  end

  // Sequencer

  function automatic bit queues_empty();
    return cmd_queue.size() == 0 && meas_queue.size() == 0;
  endfunction

  function automatic bit drained();
    return queues_empty() && symbol_next >= starts_pushed && !ifft_valid;
  endfunction

  task automatic push_cmd(logic [63:0] word, bit start, logic [31:0] gap);
    cmd_entry_t entry;
    entry.id = next_id++;
    entry.word = word;
    entry.start = start;
    entry.symbol = start ? starts_pushed : -1;
    entry.gap = gap;
    if (start) begin
      if (starts_pushed >= symbol_count) begin
        report_error(scenario, "case file holds fewer symbols than symbol starts");
        finish_run();
        return;
      end
      label_of[starts_pushed] = labels.size() - 1;
      sequence_of[starts_pushed] = cmd_sequence;
      starts_pushed++;
    end
    cmd_sequence++;
    cmd_queue.push_back(entry);
  endtask

  task automatic push_meas(logic [63:0] word, logic [31:0] gap);
    meas_entry_t entry;
    entry.id = next_id++;
    entry.word = word;
    entry.gap = gap;
    meas_queue.push_back(entry);
  endtask

  // Pushes the commands and reports that follow a reset, so that they are offered in its first cycle
  task automatic push_following();
    forever begin
      logic [63:0] op;
      if (op_pointer >= op_count) return;
      op = image[op_base + op_pointer];
      if (op[63:56] == OP_CMD) begin
        push_cmd(image[op_base + op_pointer + 1], op[48], op[31:0]);
        op_pointer += 2;
      end else if (op[63:56] == OP_MEAS) begin
        push_meas(image[op_base + op_pointer + 1], op[31:0]);
        op_pointer += 2;
      end else begin
        return;
      end
    end
  endtask

  task automatic assert_resets();
    if (reset_kind[0]) begin
      rst_core_n = 1'b0;
      core_pin_low = 1;
      core_low_core_edges = 0;
      core_low_meas_edges = 0;
      core_assert_cycle = cycle;
      core_assert_time = $realtime;
      discard_pending = 1;
      discard_below = starts_pushed;
      cmd_queue.delete();
      meas_queue.delete();
      cmd_valid = 1'b0;
      cmd_ready_watch = 0;
    end
    if (reset_kind[1]) begin
      meas_request = 1;
      meas_queue.delete();
    end
    if (reset_mode[1]) begin
      if (reset_kind != 3) begin
        report_error(scenario, "test_mode may change only inside a reset of both sides");
        finish_run();
        return;
      end
      mode_pending = 1;
      mode_value = reset_mode[0];
    end
  endtask

  task automatic step_sequencer();
    forever begin
      logic [63:0] op;
      if (finished) return;
      if (reset_wait) begin
        if (core_pin_low || meas_pin_low || meas_request) return;
        reset_wait = 0;
        last_progress = cycle;
      end
      if (op_pointer >= op_count && op_state == 0) begin
        ops_done = 1;
        return;
      end
      op = image[op_base + op_pointer];
      case (op[63:56])
        OP_LABEL: begin
          scenario = label_text(op_base + op_pointer + 1, int'(op[7:0]));
          labels.push_back(scenario);
          op_pointer += 1 + longint'(op[7:0]);
          last_progress = cycle;
        end
        OP_CMD: begin
          push_cmd(image[op_base + op_pointer + 1], op[48], op[31:0]);
          op_pointer += 2;
        end
        OP_MEAS: begin
          push_meas(image[op_base + op_pointer + 1], op[31:0]);
          op_pointer += 2;
        end
        OP_READY: begin
          ready_mode = int'(op[55:48]);
          ready_setting = int'(op[47:32]);
          ready_span = longint'(op[31:0]);
          ready_run = 0;
          ready_reference = -1;
          op_pointer += 1;
        end
        OP_WAIT: begin
          if (op_state == 0) begin
            if (op[48] && !drained()) return;
            if (op[49] && !queues_empty()) return;
            op_state = 1;
            wait_count = longint'(op[31:0]);
          end
          if (wait_count > 0) begin
            wait_count--;
            last_progress = cycle;
            return;
          end
          op_state = 0;
          op_pointer += 1;
        end
        OP_RACE: begin
          case (op_state)
            0: begin
              if (!queues_empty() || ifft_valid) return;
              race_delta = int'(signed'(op[31:0]));
              race_meas_word = image[op_base + op_pointer + 2];
              race_cmd_word = image[op_base + op_pointer + 4];
              race_cmd_start = image[op_base + op_pointer + 3][48];
              if (race_delta >= 0) begin
                push_meas(race_meas_word, 0);
                wait_target = meas_accepted + 1;
              end else begin
                push_cmd(race_cmd_word, race_cmd_start, 0);
                wait_target = cmd_accepted + 1;
              end
              op_state = 1;
              return;
            end
            1: begin
              if (race_delta >= 0 ? meas_accepted < wait_target : cmd_accepted < wait_target) return;
              wait_count = race_delta >= 0 ? race_delta : -race_delta;
              op_state = 2;
            end
            default: ;
          endcase
          if (wait_count > 0) begin
            wait_count--;
            last_progress = cycle;
            return;
          end
          if (race_delta >= 0)
            push_cmd(race_cmd_word, race_cmd_start, 0);
          else
            push_meas(race_meas_word, 0);
          op_state = 0;
          op_pointer += 5;
        end
        OP_RESET: begin
          case (op_state)
            0: begin
              reset_kind = int'(op[49:48]);
              reset_mode = int'(op[51:50]);
              reset_trigger = int'(op[47:40]);
              reset_param = longint'(op[31:0]);
              wait_count = reset_param;
              wait_target = beats_taken + reset_param;
              op_state = 1;
            end
            default: ;
          endcase
          if (op_state == 1) begin
            case (reset_trigger)
              TRIGGER_BEATS: begin
                if (beats_taken < wait_target) return;
                wait_count = 0;
              end
              TRIGGER_AFTER_MEAS: if (meas_queue.size() != 0) return;
              TRIGGER_AFTER_CMD: if (cmd_queue.size() != 0) return;
              default: ;
            endcase
            op_state = 2;
          end
          if (op_state == 2) begin
            if (wait_count > 0) begin
              wait_count--;
              last_progress = cycle;
              return;
            end
            assert_resets();
            op_pointer += 1;
            push_following();
            op_state = 0;
            reset_wait = 1;
            last_progress = cycle;
            return;
          end
        end
        default: begin
          report_error(scenario, $sformatf("unknown operation %h at %0d", op, op_pointer));
          finish_run();
          return;
        end
      endcase
    end
  endtask

  // Drivers

  task automatic drive_cmd();
    if (core_pin_low || cmd_queue.size() == 0) begin
      cmd_valid = 1'b0;
      cmd_data = random_word();
      return;
    end
    if (cmd_queue[0].id != cmd_offer_id) begin
      longint gap;
      if (cmd_queue[0].gap == GAP_RANDOM)
        gap = random_below(2) == 0 ? 0 : 1 + random_below(3);
      else
        gap = longint'(cmd_queue[0].gap);
      cmd_earliest = cmd_last_accept + 1 + gap;
      cmd_offer_id = cmd_queue[0].id;
    end
    if (cycle >= cmd_earliest) begin
      cmd_valid = 1'b1;
      cmd_data = cmd_queue[0].word;
      if (cmd_queue[0].start && offer_cycle[cmd_queue[0].symbol] < 0)
        offer_cycle[cmd_queue[0].symbol] = cycle;
    end else begin
      cmd_valid = 1'b0;
      cmd_data = random_word();
    end
  endtask

  task automatic drive_ready();
    bit level;
    case (ready_mode)
      READY_LOW: level = 0;
      READY_RANDOM: begin
        if (ready_run == 0) begin
          ready_state = random_below(256) < ready_setting;
          ready_run = 1 + random_below(ready_span > 0 ? int'(ready_span) : 1);
        end
        ready_run--;
        level = ready_state;
      end
      READY_DROP: begin
        level = 1;
        if (ready_reference >= 0 && cycle - ready_reference >= ready_setting && cycle - ready_reference < ready_setting + ready_span)
          level = 0;
      end
      default: level = 1;
    endcase
    ifft_ready = level;
    if (!level && core_release_cycle >= 0) begin
      ready_ever_low = 1;
      ready_low_cycle = cycle;
    end
  endtask

  task automatic drive_core_reset();
    if (mode_pending && core_pin_low && meas_pin_low && core_low_core_edges >= MODE_CHANGE_EDGES) begin
      test_mode = mode_value;
      mode_pending = 0;
      $display("INFO cycle %0d test_mode %b", cycle, test_mode);
    end
    if (core_pin_low && !mode_pending && core_low_core_edges >= RESET_CORE_CYCLES
        && core_low_meas_edges >= RESET_MEAS_CYCLES) begin
      rst_core_n = 1'b1;
      core_pin_low = 0;
      core_release_cycle = cycle;
      cmd_ready_watch = 1;
      meas_after_core = 1;
      last_progress = cycle;
    end
  endtask

  // Core-side checks

  task automatic check_beat();
    int symbol;
    bit first;
    logic [3:0] still;
    string detail;
    symbol = symbol_next;
    if (symbol >= symbols_available || symbol >= symbol_count) begin
      report_error(scenario, $sformatf("beat with no symbol outstanding: start_bin %0d", ifft_start_bin));
      return;
    end
    first = beat_index == 0;
    still = '0;
    detail = "";
    for (int alternative = 0; alternative < alternatives_of(symbol); alternative++) begin
      longint at;
      if (!alive[symbol][alternative]) continue;
      if (beat_index >= beats_of(symbol, alternative)) continue;
      at = beat_at(symbol, alternative, beat_index);
      if (ifft_start_bin === image[at][11:0] && ifft_data === beat_data(at)) begin
        still[alternative] = 1'b1;
      end else if (detail == "") begin
        logic [511:0] expected;
        int differ;
        int bin;
        expected = beat_data(at);
        differ = 0;
        bin = -1;
        for (int index = 0; index < 16; index++) begin
          if (ifft_data[32 * index +: 32] !== expected[32 * index +: 32]) begin
            differ++;
            if (bin < 0) bin = index;
          end
        end
        detail = $sformatf("symbol %0d beat %0d alternative %0d: start_bin expected %0d seen %0d", symbol,
                           beat_index, alternative, image[at][11:0], ifft_start_bin);
        if (bin >= 0)
          detail = {detail, $sformatf(", %0d bins differ, first bin %0d expected I %0d Q %0d seen I %0d Q %0d", differ, bin,
                                      $signed(expected[32 * bin +: 16]), $signed(expected[32 * bin + 16 +: 16]),
                                      $signed(ifft_data[32 * bin +: 16]), $signed(ifft_data[32 * bin + 16 +: 16]))};
      end
    end
    if (still == 0) begin
      report_error(symbol_label(symbol), {"beat mismatch, ", detail});
      still = alive[symbol];
    end
    alive[symbol] = still;

    if (first) begin
      first_cycle[symbol] = cycle;
      ta_due = 1;
      ta_symbol = symbol;
    end else if (last_cycle[symbol] >= 0 && ready_low_cycle < first_cycle[symbol]
                 && cycle != last_cycle[symbol] + 1) begin
      report_error(symbol_label(symbol), $sformatf("symbol %0d beat %0d came %0d cycles after the previous one with ifft_ready high",
                                                   symbol, beat_index, cycle - last_cycle[symbol]));
    end
    last_cycle[symbol] = cycle;
    beat_index++;
    beats_taken++;
    if (beat_index >= beats_of(symbol, 0)) begin
      symbol_done(symbol);
    end
  endtask

  task automatic symbol_done(int symbol);
    longint span;
    span = last_cycle[symbol] - first_cycle[symbol] + 1;
    if (measured[symbol] && ready_low_cycle < first_cycle[symbol]) begin
      symbol_cycles_count++;
      if (span > symbol_cycles_worst) symbol_cycles_worst = int'(span);
    end

    // Gapless streaming of the next symbol
    if (symbol + 1 < starts_pushed && beats_of(symbol, 0) >= GAPLESS_BEATS && beats_of(symbol + 1, 0) >= GAPLESS_BEATS
        && sequence_of[symbol + 1] == sequence_of[symbol] + 1 && offer_cycle[symbol + 1] >= 0
        && offer_cycle[symbol + 1] <= first_cycle[symbol] && ready_low_cycle < first_cycle[symbol]) begin
      gapless_check = symbol + 1;
      gapless_cycle = cycle + 1;
    end

    symbols_done++;
    symbol_next = symbol + 1;
    beat_index = 0;
  endtask

  // A symbol shorter than one beat sends nothing, not even its timing advance
  task automatic skip_empty_symbols();
    while (symbol_next < symbols_available && symbol_next < symbol_count && beat_index == 0
           && beats_of(symbol_next, 0) == 0) begin
      symbols_done++;
      symbol_next++;
    end
  endtask

  task automatic check_core_outputs();
    bit in_reset;
    bit after_reset;
    in_reset = core_pin_low && cycle >= core_assert_cycle + RESET_TAKES;
    after_reset = !core_pin_low && core_release_cycle >= 0 && !test_mode && cycle < core_release_cycle + SYNC_FLOPS;

    // Reset of the core side
    if (discard_pending && cycle >= core_assert_cycle + RESET_TAKES) begin
      discard_pending = 0;
      if (discard_below > symbol_next) begin
        symbols_discarded += discard_below - symbol_next;
        symbol_next = discard_below;
      end
      if (symbols_available < discard_below) symbols_available = discard_below;
      beat_index = 0;
      hold_pending = 0;
      ta_due = 0;
      ta_known = 0;
      gapless_check = -1;
    end
    // In test mode the reset skips the synchronizer, and the interface gives
    // no delay to the ports, so they are not judged until the synchronized
    // reset would have acted. Everything sent before the pulse is discarded.
    if (test_mode && core_pin_low && cycle > core_assert_cycle && !in_reset) return;
    if (in_reset || after_reset) begin
      if (cmd_ready !== 1'b0) report_error(scenario, $sformatf("cmd_ready is %b during core reset", cmd_ready));
      if (ifft_valid !== 1'b0) report_error(scenario, $sformatf("ifft_valid is %b during core reset", ifft_valid));
      if (ta_valid !== 1'b0) report_error(scenario, $sformatf("ta_valid is %b during core reset", ta_valid));
      return;
    end
    if (core_pin_low && !core_known) return;
    if (!core_pin_low && core_release_cycle >= 0) core_known = 1;
    if (!core_known) return;

    if ($isunknown({cmd_ready, ifft_valid, ta_valid})) begin
      report_error(scenario, $sformatf("control output unknown: cmd_ready %b ifft_valid %b ta_valid %b",
                                       cmd_ready, ifft_valid, ta_valid));
      return;
    end

    // cmd_ready after reset
    if (cmd_ready_watch) begin
      if (cmd_ready) begin
        cmd_ready_watch = 0;
      end else if (cycle > core_release_cycle + READY_RISE_CYCLES) begin
        report_error(scenario, $sformatf("cmd_ready still low %0d cycles after rst_core_n rose", cycle - core_release_cycle));
        cmd_ready_watch = 0;
      end
    end

    // Command handshake
    if (cmd_valid && cmd_ready) begin
      cmd_accepted++;
      cmd_last_accept = cycle;
      last_progress = cycle;
      if (cmd_queue.size() > 0 && cmd_queue[0].id == cmd_offer_id) begin
        if (cmd_queue[0].start) begin
          int symbol;
          symbol = cmd_queue[0].symbol;
          accept_cycle[symbol] = cycle;
          symbols_available = symbol + 1;
          latency_eligible[symbol] = symbol_next == symbol && !ifft_valid && !discard_pending;
          ready_reference = cycle;
        end
        cmd_queue.pop_front();
      end
    end

    // Timing advance strobe
    if (ta_valid !== ta_due) begin
      report_error(symbol_label(ta_symbol), $sformatf("ta_valid is %b, expected %b (symbol %0d)", ta_valid, ta_due, ta_symbol));
    end else if (ta_valid) begin
      logic [3:0] still;
      still = '0;
      for (int alternative = 0; alternative < alternatives_of(ta_symbol); alternative++) begin
        if (alive[ta_symbol][alternative] && ta_offset === record_word(ta_symbol, alternative)[15:0])
          still[alternative] = 1'b1;
      end
      if (still == 0) begin
        report_error(symbol_label(ta_symbol), $sformatf("symbol %0d ta_offset expected %0d seen %0d", ta_symbol,
                                                        $signed(record_word(ta_symbol, 0)[15:0]), $signed(ta_offset)));
      end else begin
        alive[ta_symbol] = still;
      end
      ta_known = 1;
      ta_last = ta_offset;
    end else if (ta_known && ta_offset !== ta_last) begin
      report_error(scenario, $sformatf("ta_offset changed from %0d to %0d without ta_valid", $signed(ta_last), $signed(ta_offset)));
      ta_last = ta_offset;
    end
    ta_due = 0;

    // Beats
    if (hold_pending) begin
      if (ifft_valid !== 1'b1 || ifft_start_bin !== hold_start_bin || ifft_data !== hold_data)
        report_error(symbol_label(symbol_next), "a refused beat did not stay on the pins");
    end
    hold_pending = 0;
    skip_empty_symbols();
    if (gapless_check >= 0 && cycle == gapless_cycle) begin
      if (!(ifft_valid && symbol_next == gapless_check))
        report_error(symbol_label(gapless_check), $sformatf("symbol %0d did not follow the previous one without a gap", gapless_check));
      gapless_check = -1;
    end
    if (ifft_valid) begin
      int symbol;
      symbol = symbol_next;
      if (symbol < symbols_available && symbol < symbol_count && beat_index == 0 && first_cycle[symbol] < 0
          && !stream_started) begin
        stream_started = 1;
        if (latency_eligible[symbol] && ready_low_cycle < accept_cycle[symbol]) begin
          int latency;
          latency = int'(cycle - accept_cycle[symbol]);
          latency_count++;
          if (latency > latency_worst) latency_worst = latency;
          if (latency > LATENCY_LIMIT)
            report_error(symbol_label(symbol), $sformatf("symbol %0d first beat %0d cycles after its start, limit %0d",
                                                         symbol, latency, LATENCY_LIMIT));
        end
      end
      if (ifft_ready) begin
        check_beat();
        stream_started = 0;
        last_progress = cycle;
      end else begin
        hold_pending = 1;
        hold_start_bin = ifft_start_bin;
        hold_data = ifft_data;
      end
    end
  endtask

  // Core cycle
  // Inputs change a fifth of a period after the edge and outputs are sampled mid-cycle, so
  // the transfer seen here is the one at the next edge and gated clocks never race the bench.

  initial begin
    @(posedge clk_core);
    forever begin
      @(posedge clk_core);
      cycle++;
      if (core_pin_low) core_low_core_edges++;
      if (meas_pin_low) meas_low_core_edges++;
      #(period_ns * 0.2);
      if (finished) continue;
      drive_core_reset();
      if (core_release_cycle >= 0 && meas_release_cycle >= 0) step_sequencer();
      drive_cmd();
      drive_ready();
      #(period_ns * 0.3);
      check_core_outputs();
      if (cycle - last_progress > WATCHDOG_CYCLES) begin
        report_error(scenario, {$sformatf("watchdog: nothing moved for %0d cycles (operation %0d of %0d, symbol %0d next, %0d accepted, %0d sent, ",
                                          WATCHDOG_CYCLES, op_pointer, op_count, symbol_next, symbols_available, starts_pushed),
                                $sformatf("beat %0d, %0d commands and %0d reports queued, cmd_ready %b ifft_valid %b ifft_ready %b meas_ready %b)",
                                          beat_index, cmd_queue.size(), meas_queue.size(), cmd_ready, ifft_valid, ifft_ready, meas_ready)});
        finish_run();
      end
      if (ops_done && drained() && !finished) begin
        if (wait_count == 0) wait_count = 64;
        else if (--wait_count == 0) end_checks();
      end
    end
  end

  task automatic end_checks();
    if (symbols_done < min_symbols)
      report_error("end", $sformatf("%0d symbols checked, the case needs at least %0d", symbols_done, min_symbols));
    if (symbols_done + symbols_discarded != starts_pushed)
      report_error("end", $sformatf("%0d symbols checked and %0d discarded of %0d started", symbols_done, symbols_discarded,
                                    starts_pushed));
    if (starts_pushed != symbol_count)
      report_error("end", $sformatf("%0d symbol starts sent, the case holds %0d symbols", starts_pushed, symbol_count));
    for (int symbol = 0; symbol < symbol_count; symbol++) begin
      if (first_cycle[symbol] >= 0 && alive[symbol] == 0)
        report_error(symbol_label(symbol), $sformatf("symbol %0d matched no outcome", symbol));
    end
    finish_run();
  endtask

  // Measurement side

  task automatic drive_meas();
    if (meas_pin_low || core_pin_low || meas_queue.size() == 0) begin
      meas_valid = 1'b0;
      meas_data = random_word();
      return;
    end
    if (meas_queue[0].id != meas_offer_id) begin
      longint gap;
      if (meas_queue[0].gap == GAP_RANDOM)
        gap = random_below(2) == 0 ? 0 : 1 + random_below(3);
      else
        gap = longint'(meas_queue[0].gap);
      meas_earliest = meas_last_accept + 1 + gap;
      meas_offer_id = meas_queue[0].id;
    end
    if (meas_cycle >= meas_earliest) begin
      meas_valid = 1'b1;
      meas_data = meas_queue[0].word;
    end else begin
      meas_valid = 1'b0;
      meas_data = random_word();
    end
  endtask

  task automatic drive_meas_reset();
    if (meas_request && !meas_pin_low) begin
      rst_meas_n = 1'b0;
      meas_pin_low = 1;
      meas_request = 0;
      meas_low_core_edges = 0;
      meas_low_meas_edges = 0;
      meas_assert_cycle = meas_cycle;
      meas_valid = 1'b0;
    end else if (meas_pin_low && !mode_pending && meas_low_meas_edges >= RESET_MEAS_CYCLES
                 && meas_low_core_edges >= RESET_CORE_CYCLES) begin
      rst_meas_n = 1'b1;
      meas_pin_low = 0;
      meas_release_cycle = meas_cycle;
      if (!core_pin_low) begin
        meas_ready_watch = 1;
        meas_watch_from = meas_cycle;
      end
      last_progress = cycle;
    end
    if (meas_after_core && !core_pin_low && !meas_pin_low) begin
      meas_after_core = 0;
      meas_ready_watch = 1;
      meas_watch_from = meas_cycle;
    end
  endtask

  task automatic check_meas_outputs();
    bit core_reset_seen;
    core_reset_seen = core_pin_low && $realtime - core_assert_time >= RESET_TAKES * (period_ns + MEAS_PERIOD_NS);
    if ((meas_pin_low && meas_cycle >= meas_assert_cycle + RESET_TAKES) || core_reset_seen) begin
      if (meas_ready !== 1'b0) report_error(scenario, $sformatf("meas_ready is %b during reset", meas_ready));
      return;
    end
    if (meas_pin_low || core_pin_low) return;
    if (meas_release_cycle >= 0 && core_release_cycle >= 0) meas_known = 1;
    if (!meas_known) return;
    if (!test_mode && meas_cycle < meas_release_cycle + SYNC_FLOPS) begin
      if (meas_ready !== 1'b0) report_error(scenario, $sformatf("meas_ready is %b during measurement reset", meas_ready));
      return;
    end
    if ($isunknown(meas_ready)) begin
      report_error(scenario, $sformatf("meas_ready is %b", meas_ready));
      return;
    end
    if (meas_ready_watch) begin
      if (meas_ready) begin
        meas_ready_watch = 0;
      end else if (meas_cycle > meas_watch_from + READY_RISE_CYCLES) begin
        report_error(scenario, $sformatf("meas_ready still low %0d clk_meas cycles after the resets ended",
                                         meas_cycle - meas_watch_from));
        meas_ready_watch = 0;
      end
    end
    if (meas_valid && meas_ready) begin
      meas_accepted++;
      meas_last_accept = meas_cycle;
      last_progress = cycle;
      if (meas_queue.size() > 0 && meas_queue[0].id == meas_offer_id) meas_queue.pop_front();
    end
  endtask

  initial begin
    @(posedge clk_meas);
    forever begin
      @(posedge clk_meas);
      meas_cycle++;
      if (core_pin_low) core_low_meas_edges++;
      if (meas_pin_low) meas_low_meas_edges++;
      #(MEAS_PERIOD_NS * 0.2);
      if (finished) continue;
      drive_meas_reset();
      drive_meas();
      #(MEAS_PERIOD_NS * 0.25);
      check_meas_outputs();
    end
  end

  // Absolute limit on simulated time

  initial begin
    #(5_000_000.0);
    $display("ERROR watchdog: simulated time limit reached");
    errors++;
    finish_run();
  end

endmodule
