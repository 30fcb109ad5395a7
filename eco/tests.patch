--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1222,9 +1222,204 @@
     return case
 
 
+# Dropped cell reports: RSRP -2048 is the searcher's no-detection code, and no
+# NR cell has an id above 1007. Slots 4 to 6 hold ids at that limit and slot 7
+# a cell with no report yet, so a report that the block applied in error
+# would show in a symbol.
+NOT_DETECTED = -2048
+LIMIT_CELLS = ((4, 1008, 30), (5, 1023, 40), (6, 1007, 50), (7, 500, 20))
+
+
+def drop_setup(case):
+    """Resource r streams a short symbol of cell slot r, with a power that follows the pathloss."""
+    write_table(case)
+    install(case, {slot: entry(start_block=110 + slot, comb=8, n_cs=slot, m=6, cell=slot, p0=-20,
+                               alpha=40, ta_base=350 * slot - 1200)
+                   for slot in range(8)})
+    standard_cells(case)
+    limit_cells(case)
+    case.settle(drain=True)
+
+
+def limit_cells(case, gap=GAP_RANDOM):
+    for slot, pci, ref in LIMIT_CELLS:
+        cell(case, slot, pci, ref, gap=gap)
+
+
+def swaps(case, count):
+    for _ in range(count):
+        case.command(cmds.slot_swap())
+
+
+def build_drop_reports(rng):
+    case = Case("drop_reports", rng.randrange(1 << 30))
+    case.label("drop reports setup")
+    drop_setup(case)
+
+    case.label("not detected on a new cell")
+    case.report(cmds.report_word(500, NOT_DETECTED, 3000))
+    case.start(7, 1, 0, 0)
+    swaps(case, 2)
+    case.report(cmds.report_word(500, -1500, 3100))
+    swaps(case, 3)
+    case.start(7, 2, 0, 1)
+    case.wait(4, drain=True)
+
+    case.label("not detected on a filtered cell")
+    for index in range(3):
+        swaps(case, 1)
+        case.report(cmds.report_word(101, NOT_DETECTED, 900 + 400 * index))
+        case.start(0, 3 + index, 0, index)
+    case.report(cmds.report_word(101, -1390, 820))
+    case.start(0, 6, 1, 0)
+    case.wait(4, drain=True)
+
+    case.label("not detected on a full history")
+    track(case, 202, [(-1200 - 4 * index, -9400 + 37 * index * index) for index in range(14)])
+    swaps(case, 1)
+    case.report(cmds.report_word(202, NOT_DETECTED, 20000))
+    case.start(1, 7, 0, 0)
+    swaps(case, 2)
+    case.report(cmds.report_word(202, -1230, -8000))
+    case.start(1, 8, 0, 2)
+    case.wait(4, drain=True)
+
+    case.label("cell ids 1008 and 1023")
+    for slot, pci in ((4, 1008), (5, 1023)):
+        case.report(cmds.report_word(pci, -1100, 4000 + slot))
+        case.start(slot, 9, 0, 0)
+        case.report(cmds.report_word(pci, NOT_DETECTED, 4100 + slot))
+        case.report(cmds.report_word(pci, 2047, -(1 << 19)))
+        case.start(slot, 10, 1, 1)
+    case.wait(4, drain=True)
+
+    case.label("RSRP -2047 and cell id 1007")
+    case.report(cmds.report_word(1007, -1300, 2500))
+    case.start(6, 11, 0, 0)
+    case.report(cmds.report_word(101, NOT_DETECTED + 1, 700))
+    case.start(0, 12, 0, 1)
+    swaps(case, 1)
+    case.report(cmds.report_word(1007, NOT_DETECTED + 1, 2600))
+    case.start(6, 13, 1, 0)
+    case.report(cmds.report_word(500, NOT_DETECTED + 1, -3000))
+    case.start(7, 14, 0, 0)
+
+    # the largest pathloss that a report can still give
+    cell(case, 6, 1007, 255)
+    case.report(cmds.report_word(1007, NOT_DETECTED + 1, 2700))
+    case.start(6, 15, 0, 1)
+    case.wait(4, drain=True)
+
+    case.label("no-detection code on other types")
+    for kind in (0, 2, 3, 7, 15):
+        case.report(cmds.report_word(303, NOT_DETECTED, 5000 + kind, kind=kind))
+        case.report(cmds.report_word(1007, NOT_DETECTED, 5100 + kind, kind=kind))
+        case.report(cmds.report_word(1023, -1000, 5200 + kind, kind=kind))
+    case.start(2, 16, 0, 0)
+    case.start(6, 17, 0, 1)
+    case.start(5, 18, 0, 2)
+    case.wait(4, drain=True)
+    return case
+
+
+def build_drop_traffic(rng):
+    case = Case("drop_traffic", rng.randrange(1 << 30))
+    case.label("drop traffic setup")
+    drop_setup(case)
+
+    # A dropped report lands in every fill level of the queue, with the
+    # tracker busy on the reports ahead of it and one behind it.
+    case.label("dropped reports as the queue fills")
+    dropped = [(1008, -1000), (1023, -1100), (404, NOT_DETECTED), (500, NOT_DETECTED)]
+    for fill in range(12):
+        for index in range(fill):
+            pci = (101, 202, 303)[index % 3]
+            case.report(cmds.report_word(pci, -1300 - 5 * fill - index, 700 + 31 * index + fill), gap=0)
+        pci, rsrp = dropped[fill % 4]
+        case.report(cmds.report_word(pci, rsrp, 6000 + fill), gap=0)
+        case.report(cmds.report_word(1007, -1250 - fill, 2000 + 10 * fill), gap=0)
+        case.start(fill % 8, fill, 0, 0)
+        case.start(6, fill, 1, 1)
+        case.wait(4, drain=True)
+
+    case.label("dropped and applied reports back to back")
+    for round_index in range(6):
+        for index in range(10):
+            if (index + round_index) % 2:
+                pci, rsrp = dropped[(index + round_index) % 4]
+            else:
+                pci, rsrp = (1007, 500, 404)[index % 3], -1000 - 20 * index - round_index
+            case.report(cmds.report_word(pci, rsrp, 3000 + 100 * index + round_index), gap=0)
+        for slot in (3, 4, 5, 6, 7):
+            case.start(slot, slot + round_index, 0, 0)
+        case.wait(4, drain=True)
+
+    case.label("dropped reports under stream backpressure")
+    case.ready(READY_RANDOM, 100, 4)
+    for index in range(16):
+        pci, rsrp = dropped[index % 4]
+        case.report(cmds.report_word(pci, rsrp, 7000 + index), gap=index % 3)
+        case.report(cmds.report_word(303, -1500 + index, 150000 - 40 * index), gap=index % 2)
+        case.start(index % 8, index, index & 1, 0)
+        case.start(2, index, 0, 1)
+    case.ready(READY_HIGH)
+    case.wait(4, drain=True)
+
+    # Each round moves slot 3 to the id of a report in flight, which no other
+    # slot holds, and puts the no-detection code on slot 2 against a new
+    # reference power.
+    case.label("dropped report meets cell write")
+    for delta in range(0, 48, 4):
+        case.race(delta, cmds.report_word(1012, -1200 - delta, 6000 + delta),
+                  cmds.cell_write(3, 1, 1012, 10 + delta))
+        case.settle()
+        case.start(3, delta % 30, 0, 0)
+        case.start(4, delta % 30, 0, 1)
+        case.wait(4, drain=True)
+        case.race(delta, cmds.report_word(303, NOT_DETECTED, 6100 + delta),
+                  cmds.cell_write(2, 1, 303, 30 + delta))
+        case.settle()
+        case.start(2, delta % 30, 1, 0)
+        case.wait(4, drain=True)
+        cell(case, 3, 404, -20)
+        case.settle()
+    return case
+
+
+def build_drop_resets(rng):
+    case = Case("drop_resets", rng.randrange(1 << 30))
+    case.label("drop resets setup")
+    drop_setup(case)
+
+    # The first report of a round is in the pin register or the queue as the
+    # pins fall, and the second is offered in the first cycle after the resets.
+    # A core reset clears the cells, so they are written again behind it, ahead
+    # of the report.
+    for core, meas, name in ((False, True, "meas"), (True, False, "core"), (True, True, "both")):
+        case.label(f"dropped report at a {name} reset")
+        for delay in range(0, 24, 1 if not core else 3):
+            case.report(cmds.report_word(1008, -1000 - delay, 5000 + delay), gap=0, free=True)
+            case.reset(core, meas, TRIGGER_AFTER_MEAS, delay)
+            if core:
+                cell(case, 5, 1023, 40, gap=0)
+                cell(case, 0, 101, 60, gap=0)
+                limit_cells(case, gap=0)
+            if delay % 2:
+                word = cmds.report_word(1023, NOT_DETECTED if delay % 3 else -1500, 6000 + delay)
+            else:
+                word = cmds.report_word(101, NOT_DETECTED, 6000 + delay)
+            case.report(word, gap=0, free=True)
+            case.report(cmds.report_word(1007, -1200 - delay, 2000 + delay))
+            for slot in (0, 4, 5, 6):
+                case.start(slot, delay % 30, 0, slot % 4)
+            case.wait(4, drain=True)
+    return case
+
+
 BUILDERS = [build_workload, build_comb, build_stall_sweep, build_stall_random, build_writes,
             build_races, build_reset_core, build_reset_meas, build_reset_both,
-            build_reset_transfer, build_sweep]
+            build_reset_transfer, build_sweep, build_drop_reports, build_drop_traffic,
+            build_drop_resets]
 
 
 def main():
--- a/tb/srstx_tb.sv
+++ b/tb/srstx_tb.sv
@@ -94,7 +94,10 @@
   // Case image
 
   logic [63:0] image [IMAGE_WORDS];
+  string case_folder;
   string test_name;
+  string next_test;
+  bit first_case;
   int seed;
   real period_ns;
 
@@ -264,12 +267,10 @@
     return scenario;
   endfunction
 
-  task automatic finish_run();
+  task automatic print_summary();
     int first_only;
     int second_only;
     int both_outcomes;
-    if (finished) return;
-    finished = 1;
     first_only = 0;
     second_only = 0;
     both_outcomes = 0;
@@ -283,10 +284,19 @@
       $display("SUMMARY symbols with two outcomes: %0d matched the first, %0d the second, %0d both", first_only, second_only, both_outcomes);
     $display("SUMMARY test %s: %0d symbols checked, %0d discarded by reset, %0d beats, %0d errors, %0d clk_core cycles",
              test_name, symbols_done, symbols_discarded, beats_taken, errors, cycle);
+
+    // Figures come from the run's first case alone, so a second case leaves them as they were.
+    if (!first_case) return;
     if (symbol_cycles_count > 0)
       $display("FIGURE symbol_cycles %0d", symbol_cycles_worst);
     if (latency_count > 0 && !ready_ever_low)
       $display("FIGURE latency_cycles %0d", latency_worst);
+  endtask
+
+  task automatic finish_run();
+    if (finished) return;
+    finished = 1;
+    print_summary();
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -370,6 +380,20 @@
     test_mode = 1'b0;
     scan_in = '0;
 
+    period_ns = 0.889;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
+    if (!$value$plusargs("next=%s", next_test)) next_test = "";
+    first_case = 1;
+    load_case();
+  end
+
+  task automatic load_case();
+    cmd_queue.delete();
+    meas_queue.delete();
+    labels.delete();
     cycle = 0;
     meas_cycle = 0;
     errors = 0;
@@ -421,7 +445,7 @@
     meas_low_meas_edges = 0;
     core_assert_cycle = 0;
     core_release_cycle = -1;
-    core_assert_time = 0.0;
+    core_assert_time = $realtime;
     meas_assert_cycle = 0;
     meas_release_cycle = -1;
     meas_request = 0;
@@ -450,17 +474,13 @@
     reset_wait = 0;
     ops_done = 0;
 
-    period_ns = 0.889;
-    void'($value$plusargs("period_ns=%f", period_ns));
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed)) seed = 1;
     rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
     if (rng_state == 0) rng_state = 64'h1;
 
     image[0] = '0;
-    $readmemh({"tests/cases/", test_name, ".hex"}, image);
+    $readmemh({case_folder, "/", test_name, ".hex"}, image);
     if (image[0] !== MAGIC) begin
-      $display("ERROR cannot read tests/cases/%s.hex", test_name);
+      $display("ERROR cannot read %s/%s.hex", case_folder, test_name);
       errors++;
       finish_run();
     end
@@ -499,7 +519,28 @@
     end
     $display("INFO test %s seed %0d: %0d operations, %0d symbols, clk_core %0.4f ns, clk_meas %0.4f ns",
              test_name, seed, op_count, symbol_count, period_ns, MEAS_PERIOD_NS);
-  end
+  endtask
+
+  // Second case of a run
+  // Both sides are reset in full. The macros keep their contents, so a second
+  // case writes every table word and schedule entry that it reads. The
+  // measurement pin falls on its own clock, as in a reset pulse.
+  task automatic next_case();
+    print_summary();
+    test_name = next_test;
+    next_test = "";
+    first_case = 0;
+    rst_core_n = 1'b0;
+    cmd_valid = 1'b0;
+    ifft_ready = 1'b1;
+    load_case();
+    meas_pin_low = 0;
+    meas_request = 1;
+    if (test_mode) begin
+      mode_pending = 1;
+      mode_value = 1'b0;
+    end
+  endtask
 
   // Sequencer
 
@@ -1070,7 +1111,10 @@
       if (first_cycle[symbol] >= 0 && alive[symbol] == 0)
         report_error(symbol_label(symbol), $sformatf("symbol %0d matched no outcome", symbol));
     end
-    finish_run();
+    if (errors == 0 && next_test != "")
+      next_case();
+    else
+      finish_run();
   endtask
 
   // Measurement side
