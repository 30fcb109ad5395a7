// Command input: pin registers, a two-word queue, the packet parser and the
// global registers. A symbol start sets busy until the stream takes its
// parameters. While busy, any header but a schedule write waits at the head of
// the queue, and cmd_ready falls once the queue is full.
module srstx_cmd (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         cmd_valid,
  input  logic [63:0]  cmd_data,
  output logic         cmd_ready,

  input  logic         param_taken,

  output logic         sched_read,
  output logic         sched_read_bank,
  output logic [7:0]   sched_read_resource,
  output logic         sched_write,
  output logic         sched_write_bank,
  output logic [7:0]   sched_write_resource,
  output logic [127:0] sched_write_entry,

  output logic         table_write,
  output logic [6:0]   table_write_address,
  output logic [63:0]  table_write_data,

  output logic [4:0]   symbol_u,
  output logic         symbol_v,
  output logic [2:0]   symbol_comb_offset,

  output logic         slot_swap,
  output logic         cell_write,
  output logic [3:0]   cell_write_slot,
  output logic         cell_write_enable,
  output logic [9:0]   cell_write_id,
  output logic [8:0]   cell_write_ref,
  input  logic         cell_write_done,

  output logic [8:0]   pcmax,
  output logic [17:0]  g_full,
  output logic [8:0]   filt_a
);

  localparam logic [3:0] OpSymbolStart = 4'h1;
  localparam logic [3:0] OpSlotSwap = 4'h2;
  localparam logic [3:0] OpScheduleWrite = 4'h3;
  localparam logic [3:0] OpTableWrite = 4'h4;
  localparam logic [3:0] OpCellWrite = 4'h5;
  localparam logic [3:0] OpGlobalWrite = 4'h6;

  typedef enum logic [1:0] {
    Header,
    ScheduleLow,
    ScheduleHigh,
    TableData
  } parse_t;

  logic        port_valid_q;
  logic [63:0] port_data_q;
  logic        port_ready_q;
  logic        port_take;
  logic [63:0] queue0_q;
  logic [63:0] queue1_q;
  logic [1:0]  count_q;
  logic [1:0]  count_next;
  logic        queue0_load;
  logic        queue1_load;
  logic [63:0] queue0_next;
  logic        queue0_clk;
  logic        queue1_clk;
  logic        head_valid;
  logic [63:0] head;
  logic [3:0]  opcode;
  logic        header;
  logic        held_kind;
  logic        hold;
  logic        pop;
  parse_t      parse_q;
  logic        busy_q;
  logic        bank_q;
  logic        dispatch;
  logic        symbol_clk;
  logic        write_bank_q;
  logic [7:0]  write_resource_q;
  logic [6:0]  table_address_q;
  logic        low_load;
  logic        low_clk;
  logic [63:0] low_q;
  logic        global_write;
  logic [3:0]  global_register;
  logic        pcmax_clk;
  logic        g_full_clk;
  logic        filt_a_clk;

  // Pin registers
  // The data and valid flops take the pins directly with no reset, because
  // the input budget leaves no room for logic. port_ready_q qualifies them.
  always_ff @(posedge clk) begin
    port_valid_q <= cmd_valid;
    port_data_q <= cmd_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_ready_q <= 1'b0;
    end else begin
      port_ready_q <= cmd_ready;
    end
  end

  assign port_take = port_valid_q & port_ready_q;

  // Queue head, bypassed from the pin register when the queue is empty
  assign head_valid = (count_q != 2'd0) | port_take;
  assign head = (count_q != 2'd0) ? queue0_q : port_data_q;
  assign opcode = head[63:60];
  assign header = (parse_q == Header);

  assign held_kind = (opcode == OpSymbolStart) | (opcode == OpSlotSwap) |
                     (opcode == OpTableWrite) | (opcode == OpCellWrite) |
                     (opcode == OpGlobalWrite);
  assign hold = header & held_kind & busy_q;
  assign pop = head_valid & ~hold;

  // Queue
  always_comb begin
    count_next = count_q;
    queue0_load = 1'b0;
    queue1_load = 1'b0;
    queue0_next = port_data_q;
    case (count_q)
      2'd0: begin
        if (port_take & ~pop) begin
          queue0_load = 1'b1;
          count_next = 2'd1;
        end
      end
      2'd1: begin
        if (pop) begin
          queue0_load = port_take;
          count_next = port_take ? 2'd1 : 2'd0;
        end else if (port_take) begin
          queue1_load = 1'b1;
          count_next = 2'd2;
        end
      end
      default: begin
        if (pop) begin
          queue0_load = 1'b1;
          queue0_next = queue1_q;
          queue1_load = port_take;
          count_next = port_take ? 2'd2 : 2'd1;
        end
      end
    endcase
  end

  srstx_clock_gate u_queue0_gate (
    .clk       (clk),
    .enable    (queue0_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (queue0_clk)
  );

  srstx_clock_gate u_queue1_gate (
    .clk       (clk),
    .enable    (queue1_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (queue1_clk)
  );

  always_ff @(posedge queue0_clk) begin
    queue0_q <= queue0_next;
  end

  always_ff @(posedge queue1_clk) begin
    queue1_q <= port_data_q;
  end

  // Ready counts the word that may arrive in this cycle, so the queue
  // always has room for every word accepted before ready falls.
  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
      cmd_ready <= 1'b0;
    end else begin
      count_q <= count_next;
      cmd_ready <= (count_next == 2'd0) | ((count_next == 2'd1) & ~cmd_ready);
    end
  end

  // Parser state
  always_ff @(posedge clk) begin
    if (reset) begin
      parse_q <= Header;
    end else if (pop) begin
      case (parse_q)
        Header: begin
          if (opcode == OpScheduleWrite) begin
            parse_q <= ScheduleLow;
          end else if (opcode == OpTableWrite) begin
            parse_q <= TableData;
          end
        end
        ScheduleLow: parse_q <= ScheduleHigh;
        default: parse_q <= Header;
      endcase
    end
  end

  // Symbol start and stream order
  assign dispatch = pop & header & (opcode == OpSymbolStart);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      bank_q <= 1'b0;
    end else begin
      if (dispatch) begin
        busy_q <= 1'b1;
      end else if (param_taken) begin
        busy_q <= 1'b0;
      end
      if (pop & header & (opcode == OpSlotSwap)) begin
        bank_q <= ~bank_q;
      end
    end
  end

  assign sched_read = dispatch;
  assign sched_read_bank = bank_q;
  assign sched_read_resource = head[55:48];

  srstx_clock_gate u_symbol_gate (
    .clk       (clk),
    .enable    (dispatch),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    if (reset) begin
      symbol_u <= '0;
      symbol_v <= 1'b0;
      symbol_comb_offset <= '0;
    end else begin
      symbol_u <= head[44:40];
      symbol_v <= head[36];
      symbol_comb_offset <= head[34:32];
    end
  end

  // Schedule and table writes
  always_ff @(posedge clk) begin
    if (reset) begin
      write_bank_q <= 1'b0;
      write_resource_q <= '0;
      table_address_q <= '0;
    end else if (pop & header) begin
      if (opcode == OpScheduleWrite) begin
        write_bank_q <= ~bank_q;
        write_resource_q <= head[55:48];
      end
      if (opcode == OpTableWrite) begin
        table_address_q <= head[54:48];
      end
    end
  end

  // The low half waits here so that a packet cut off by a reset writes nothing.
  assign low_load = pop & (parse_q == ScheduleLow);

  srstx_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (low_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_q <= head;
  end

  assign sched_write = pop & (parse_q == ScheduleHigh);
  assign sched_write_bank = write_bank_q;
  assign sched_write_resource = write_resource_q;
  assign sched_write_entry = {head, low_q};

  assign table_write = pop & (parse_q == TableData);
  assign table_write_address = table_address_q;
  assign table_write_data = head;

  // Tracker commands, registered for the trip across the block
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_swap <= 1'b0;
      cell_write <= 1'b0;
    end else begin
      slot_swap <= pop & header & (opcode == OpSlotSwap);
      cell_write <= pop & header & (opcode == OpCellWrite);
    end
  end

  always_ff @(posedge clk) begin
    if (pop & header & (opcode == OpCellWrite)) begin
      cell_write_slot <= head[51:48];
      cell_write_enable <= head[40];
      cell_write_id <= head[33:24];
      cell_write_ref <= head[8:0];
    end
  end

  // A symbol start is not held for a cell write ahead of it. The tracker lands
  // the write in its slot the cycle after it gets cell_write, two cycles before
  // the tracker read of the earliest symbol start behind it. The check starts
  // at the first reset. reset_seen is a bit, so it starts at 0 even from a
  // random start, and synthesis drops it with the assertion.
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (reset || !reset_seen) cell_write |=> cell_write_done);

  // Global registers
  assign global_write = pop & header & (opcode == OpGlobalWrite);
  assign global_register = head[51:48];

  srstx_clock_gate u_pcmax_gate (
    .clk       (clk),
    .enable    (global_write & (global_register == 4'd0)),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (pcmax_clk)
  );

  srstx_clock_gate u_g_full_gate (
    .clk       (clk),
    .enable    (global_write & (global_register == 4'd1)),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (g_full_clk)
  );

  srstx_clock_gate u_filt_a_gate (
    .clk       (clk),
    .enable    (global_write & (global_register == 4'd2)),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (filt_a_clk)
  );

  always_ff @(posedge pcmax_clk) begin
    if (reset) begin
      pcmax <= 9'd92;
    end else begin
      pcmax <= head[8:0];
    end
  end

  always_ff @(posedge g_full_clk) begin
    if (reset) begin
      g_full <= 18'd159188;
    end else begin
      g_full <= head[17:0];
    end
  end

  // Coefficients above 256 act as 256.
  always_ff @(posedge filt_a_clk) begin
    if (reset) begin
      filt_a <= 9'd128;
    end else if (head[8] & (head[7:0] != 8'd0)) begin
      filt_a <= 9'd256;
    end else begin
      filt_a <= head[8:0];
    end
  end

endmodule
