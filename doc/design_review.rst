Design review
=============

.. role:: absent(literal)

The plan was read against the requirements by reviewers who had no part in it.
They worked each case below step by step through the plan, recomputed its
budgets, and reported only faults that they could show with a failing case.
R1 to R10 were found in the first version of the plan and S1 to S4 in a second
reading. Each case held against the plan as it then stood, and the plan
was then fixed as the table says. In the first reading the outline, the pin
counts, the latency and the macro and port budgets were recomputed and held.

The runs named below are the testbench runs and checks of the verification
plan in the SRSTX specification.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - high
     - 272 RBs at comb 2 with u = v = 0, so N_ZC = 1627 and q = 52. The ZC
       phase had a positive sign, so element 1 came out at +52/1627 turn where
       TS 38.211 gives -52/1627. The output was the conjugate (root 1575), and
       a model written from the same text would have agreed with it.
     - The ZC term is negative. The cyclic-shift ramp and the short-sequence
       codes stay positive.
     - Model tests in ``test_sequence.py`` against the standard's complex
       exponential, computed directly, for several roots and lengths, this
       case included.
   * - R2
     - high
     - Comb 2, M = 48, N_ZC = 47, q = 1. Beat 1 needs R = 36 and D = 9, but one
       modular add of a constant gives 1 and 2. Every beat after the first was
       wrong, at every comb.
     - Three residues R, D and S, each advanced by one modular add of a
       per-symbol constant (R += S, S += E²q, D += Eq).
     - Model tests of the second beat's residues and of every element of long
       symbols, up to N_ZC = 1627, against the direct formula. Run ``comb`` at
       comb 2, 4 and 8.
   * - R3
     - high
     - The unit table added up to 51,200 cells, so the rule "nearest 50,000"
       chose 7 lanes. With lane l fixed on bins 2l and 2l+1, no lane made bins
       14 and 15 (comb 2 offset 0, comb 4 offset 2, comb 8 offset 6). At 4
       lanes, bins 8 to 15 had no lane.
     - Lane l owns bins 16l/LANES to 16(l+1)/LANES - 1, and only 8 or 4 lanes
       were allowed. S4 later fixed LANES at 8, so no second lane count is
       built or tested.
     - Run ``comb``, at every comb and every offset.
   * - R4
     - high
     - ``ifft_ready`` low in cycle t. The pin register loaded at the next edge,
       the freeze register one edge later and the gate one edge after that.
       Three beats had to be held, and the two-beat output stage lost the
       third.
     - The freeze registers sample the pin directly, about ten copies beside
       it. The output buffer's read side follows the pin in the same cycle,
       and the beat counter freezes with the rest.
     - Runs ``stall_sweep`` (ready dropped at every beat position, first and
       last included) and ``stall_random``, with no beat lost or repeated.
   * - R5
     - high
     - A symbol start accepted while ready was low. The stream was frozen when
       N_ZC, the reciprocal, the gain and the TA fraction came from setup,
       which never stalls. They were presented once and lost, and the symbol
       ran with the previous symbol's q and gain.
     - A symbol parameter register with a full flag, on the ungated clock,
       between setup and streaming. Root q moved into setup. The next symbol
       start is dispatched only when the register is empty (tightened by S1).
     - Run ``stall_sweep``: symbol starts while ready is held low, and ready
       dropped where back-to-back symbols join.
   * - R6
     - high
     - ``rst_core_n`` asserted alone in mid-symbol with ready low. The closed
       gates gave the synchronously reset flops no clock edge, so the old
       symbol streamed out after reset. Gates whose enable reset low also left
       flops unknown in a four-state simulation.
     - The clock-gate wrapper ORs the synchronized reset into every enable,
       the freeze registers reset to not frozen, and the minimum reset length
       counts the gates opening.
     - Runs ``reset_core``, ``reset_meas`` and ``reset_both``, in mid-symbol
       with ready low, at the minimum length. The four-state reset check.
   * - R7
     - medium
     - Symbol start S accepted in cycle 0, then a slot swap, table write or
       cell write in cycle 1. The write landed before S's schedule, table or
       tracker read (cycles 3 to 8), or the bank flipped in the middle of S's
       read, and a table write met S's read on the single-port macro.
     - The bank bit travels with each symbol start. Table writes, cell writes,
       global writes and swaps wait until every earlier symbol has finished
       its setup (held until ``param_taken`` since S1).
     - Run ``writes``: every write kind and a swap placed 0 to 10 cycles after
       a symbol start.
   * - R8
     - medium
     - A report for cell 3 wrote the new offset at once and the drift tens of
       cycles later. A symbol that selected cell 3 in between got the new
       offset with the old drift, which matches neither model state.
     - The tracker builds each update in staging registers and commits all of
       a cell's fields in one cycle. A report and a symbol start that meet are
       in free order (SRSTX interface, section Order, timing and
       backpressure), and the testbench accepts either whole state.
     - Run ``races``: reports timed to meet symbol starts, with the output
       equal to the model before or after the report, never a mixture.
   * - R9
     - medium
     - m_SRS = 20 at comb 8 gives length 30, which the standard defines as
       exp(-jπ(u+1)(n+1)(n+2)/31). That is neither a table sequence nor a ZC
       sequence of a prime length below 30.
     - Each length-table entry carries N_ZC and a start element, 31 and 1 for
       length 30 (form30).
     - Model test of length 30 against the direct formula, and run ``comb``
       at length 30.
   * - R10
     - medium
     - A comb-8 positioning resource over 8 symbols uses comb offsets 0, 4, 2,
       6, 1, 5, 3, 7 (TS 38.211 section 6.4.1.4.3). One offset per resource sent
       all eight symbols on offset 0.
     - The symbol start carries the symbol's comb offset, which the scheduler
       resolves, as it does u and v.
     - Run ``comb``: a comb-8 resource over 8 symbols with staggered offsets.
   * - S1
     - high
     - Symbol starts A, B and C accepted in cycles 0, 1 and 2 while the
       parameter register is still empty. Setup runs on the ungated clock and
       has no stall, so they overwrite each other and B is lost.
     - ``srstx_cmd`` sets a busy flag at each dispatch and clears it only when
       the stream takes the parameter register (``param_taken``). While busy it
       holds the next symbol start and the held writes.
     - Run ``stall_sweep``: three symbol starts in consecutive cycles with the
       parameter register empty.
   * - S2
     - medium
     - A cell write arrives while the tracker's engine is updating that cell,
       and the engine's commit undoes it. Pathloss comes from the old
       reference power, or the old cell's state stays under a new cell id.
     - A cell write lands in the slot registers at once, and the engine's
       commit of a report in progress checks the slot again: the report is
       dropped if the slot was cleared or renamed, and takes the new reference
       power into its pathloss otherwise. A first fix that held the write
       behind the report cost up to 56 cycles of latency for a following
       symbol start.
     - Run ``writes``: a cell write meeting a report on the same slot.
   * - S3
     - medium
     - The integer timing advance of the next symbol went to ``ta_`` when its
       setup ended, up to a whole symbol before that symbol's first beat, with
       no ready or tag on the port.
     - The integer advance travels with its symbol through the parameter
       register, and ``ta_valid`` pulses the cycle after that symbol's first
       beat is taken (SRSTX interface, section Order, timing and
       backpressure).
     - Every run checks each ``ta_valid`` strobe. Runs ``stall_sweep`` and
       ``stall_random`` do so under backpressure, and ``workload`` on
       back-to-back symbols.
   * - S4
     - high
     - The rule that set LANES to 8 or 4 by the first cell count could pick 4,
       for example at 4,500 cells a lane. At 4 lanes a 272-RB comb-2 symbol
       takes 408 cycles, so the 204-cycle throughput can never be met.
     - LANES is 8 for the hardened block. The outline is sized from the
       synthesis at 8 lanes.
     - Run ``workload``: the figure ``symbol_cycles``, at most 204.

Release 1.1
-----------

The plan for release 1.1, which keeps the netlist, outline, pins and clock
arrival of 1.0 and changes only the back end, was read the same way before
any layout run. P1 to P5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
   * - P1
     - high
     - Hold repaired on estimates with their pessimism taken out leaves
       endpoints under the +5 ps target at FF once the layout is extracted,
       because the estimate and extraction part by a few ps either way.
     - A last hold repair runs on the layout's own extraction after detailed
       routing (``flow/eco.tcl``), to the target plus the largest gap seen
       between that extraction and sign-off's, and only the nets it touches
       are routed again.
     - Runs r11 and r12: FF hold at sign-off, and the table of the flow's
       estimate against sign-off's slack by endpoint kind.
   * - P2
     - high
     - A shorter clock tree moves every edge of the block against a chip
       whose tree was balanced to the 1.0 views, and every port budget counts
       from the mean arrival.
     - The mean arrival of both clocks is a target of the release, within
       5 ps of 1.0's at SS, TT and FF. A tree with fewer levels is only taken
       with its arrival restored ahead of the root.
     - Run r12: sign-off's mean clock arrival per clock and corner.
   * - P3
     - medium
     - A tree that spends the 80 ps skew allowance breaks the worst setup
       path, which already loses 48.4 ps to the offset between its launch and
       capture clocks.
     - The skew aim stays at 30 ps and the clk_core skew target of the
       release at 40 ps. The launch and capture offsets of the worst setup
       paths are reported with each run.
     - Run r12: own skew check, and the worst setup paths at SS.
   * - P4
     - high
     - A new scan order makes the chip's test patterns of 1.0 wrong, and
       nothing in the hand-off says so.
     - The chain order, with the polarity of each hop, is a committed view
       (``views/srstx_scan.tsv``) under sign-off's rebuilt check. The README
       tells the chip team to generate the patterns again.
     - Run r12: rebuilt check of the scan view, and the scan shift check
       through all 16 chains.
   * - P5
     - medium
     - Cutting levels below the clock gates moves each macro's clock edge
       against the register that drives its address, and no check sees it.
     - The macro clock offsets at FF are read for every run against 1.0's
       range of -6.5 to +15 ps, and the macro clock buffers stay on the net
       of the clock gate of each macro's address register.
     - Run r12: macro clock offsets at FF.

Release 1.2
-----------

The plan for release 1.2, which adds a capture mode with timed test controls
and spare cells to the 1.1 layout as a drop-in, was read the same way before
any layout run. Q1 to Q4 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
   * - Q1
     - high
     - In capture, ``scan_en`` reaches both clocks, and through the bypass
       each reset pin reaches a synchronizer of the other clock. The shift
       mode's crossing bound, written from a clock, also takes these port
       paths with their 3,000 ps input delay and fails by about 2 ns at SS.
       Clock groups would remove the bound and fail the constrained check.
     - No clock groups in capture. The 889 ps bound and the dropped hold
       checks are written from each clock's registers to the other clock.
       ``scan_en`` and the reset pins carry the test budget against each
       clock they reach, so their paths keep the tester's 10 ns, and only
       their hold checks from one clock's edge to the other clock's
       registers are dropped.
     - Run r15: the capture constraints timed on a rebuild of 1.1's database
       by sign-off's timing and crossings checks, with the paths from
       ``scan_en`` to chain 15 and from ``rst_core_n`` through the clear
       synchronizer at SS and FF.
   * - Q2
     - medium
     - Spare flops set dont_touch before the clock tree stop the tree
       builder, so the first run would end at that stage.
     - Spare gates and tie cells are dont_touch. Spare flops are left free,
       with their clock pin tied, and every stage keeps them.
     - Run r16: the tree stage with 1.1's 10,999 and 407 sinks, and the
       spare view read from the final netlist, which fails on a spare that
       is missing or rewired.
   * - Q3
     - medium
     - Spares placed after global placement move cells, so the clock tree and
       the walk that orders the chains change. Patterns made from 1.1's order
       then fail on 1.2, and the rebuilt check cannot see it because the view
       is committed afresh.
     - The chain order is not part of the drop-in. Ports, lengths and the
       ``clk_meas`` chain stay, the order view is renewed, the run record
       compares it with 1.1's, and the integration notes tell the chip team
       to generate the patterns again from it.
     - Run r17: the chain order against 1.1's, and the scan shift check
       through every chain.
   * - Q4
     - medium
     - A register added in metal on a plain spare flop stays off every chain,
       against full scan, and no metal change can mend that. The commonest
       hold case of 1.1, a D pin fed from a register on another clock leaf,
       needs delay that only a spare delay cell can give in metal.
     - Spare flops are the design's scan flop (SDFHx1) with scan enable and
       scan input tied, so a change can join them to ``scan_en`` and a chain.
       HB delay cells are part of the spare mix.
     - Run r17: a trial metal-only change on a scratch copy clocks a spare
       flop from the nearest leaf and stitches it into a chain. Sign-off's
       frozen check with the base layers kept and the scan shift check run
       on it.

Release 1.3
-----------

The plan for release 1.3, which drops measurement reports that carry no
valid measurement and makes that change in metal alone on the spare cells
of 1.2's layout, was read the same way before the change was made. E1 to E5
are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
   * - E1
     - high
     - The base configuration's rebuilt check holds ``views/`` to the views
       built from 1.2's layout. 1.3's views committed there fail the base
       release run, and leaving them out hands 1.2's views off for 1.3. The
       spare view's script also fails on every spare whose inputs have left
       its cluster's tie net, so it cannot describe the ECO's layout.
     - 1.3's views are built from the ECO's database into a folder of their
       own and committed in ``eco/views``, which only the ECO's configuration
       compares. The ECO's spare view comes from a script that reads the
       stage's list of used spares. ``views/`` and its scripts stay 1.2's.
     - Runs r21 and r22: the rebuilt item of both configurations, and the
       read-back of ``eco/views``.
   * - E2
     - medium
     - A list of held layers drawn from the result ("above the highest layer
       that changed") passes whatever the router did. Rerouting the tapped
       port nets in full, old loads included, can change their upper
       segments, so the reuse of the upper masks is never tested.
     - The held layers (V5 and M6 to M9) are fixed in the ECO's
       configuration before the run. The changed nets are routed up to M5
       with every other net held as fixed shapes, in a scratch session of
       their own, and only their wiring is taken into the layout.
     - Run r20: the frozen item with the fixed list, and the count of
       rerouted nets against the 43 planned.
   * - E3
     - medium
     - The measurement inputs' slack ends at the port registers, which the
       change does not touch. The new logic feeds the FIFO write, whose
       loads are the eight entry clock gates' enables, the write pointers
       and ``meas_ready``, and the tapped nets reach 144 entry D pins and
       the scan inputs of the next flops. None of those would be reported.
     - Setup at SS and hold at FF in every mode are reported for those
       endpoints on 1.2 and 1.3 from sign-off's own tables. Hold there may
       be repaired only with spare delay cells.
     - Run r20: the endpoint table (``make eco_reports``), before and after.
   * - E4
     - medium
     - Sign-off draws its mutants from the expressions' text, so mutants of
       the new qualifier (a condition removed, 1008 taken as 1007, another
       code for no detection) never run unless they happen to be drawn, and
       the draw on the edited expression differs from 1.2's.
     - Each of those mutants is a fault of the ECO's configuration that
       plants it in the patched copy and must fail the bench. The drawn
       mutants are held to sign-off's own bars.
     - Runs r20 and r21: the faults item of the ECO's configuration.
   * - E5
     - medium
     - The chain order is unchanged, but the capture response of the FIFO
       write's cone (pointers, Gray pointer, ``meas_ready``, entry clock
       gates) is not. A 1.2 pattern that loads ``port_id_q[9:4]`` with ones
       or ``port_rsrp_q`` with 0x800 fails on a good die.
     - The integration notes tell the chip team to generate the patterns
       again from the 1.3 netlist, though the chain order is 1.2's. The scan
       shift and four-state reset checks run on the ECO's netlist.
     - Runs r20 and r21: both checks on the ECO's netlist within
       ``make signoff``.

New cases come as new builders after the existing ones, because a report
added inside an existing builder shifts its random draws and every later
word of that case. The ECO's configuration cannot include the base one,
because included files cannot override ``[files]``, so its modes,
crossings, allowances, scan insertion and supply sources are copies.

Release 1.4
-----------

The plan for release 1.4, a 1,200 MHz speed grade of release 1.3 laid out
anew in 1.2's place, was read the same way against the records of 1.2 and
1.3 (runs r17 and r20), their constraints, design files, sign-off
configurations and flow settings, before the grade's constraints and
settings were written. G1 to G5 are its findings. The grade's record run
below are r23 (record), r28 (plain run of the final layout, record
compared) and r27 (release).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
   * - G1
     - high
     - The grade's limits bound every maximum delay to 833.3 ps and name no
       mode, so the bound holds in shift too. 1.2's shift constraints keep
       both crossing bounds at 889 ps, and they are live there, since the
       worst shift setup path (a FIFO word into the tracker, +661.8 ps in
       run r17) runs under one. The grade's sdc item would fail. Editing
       1.2's shift file instead changes the shift SDC views of 1.2 and 1.3,
       which their release runs rebuild and compare.
     - The grade has its own constraints in all three modes, written from
       1.2's by ``scripts/grade_sdc.py`` with the core period and every
       crossing and reset bound at 833.3 ps and the port budgets in ps. The
       script fails on a period or bound of 889 ps left anywhere, and CI
       checks the committed files against it. 1.2's files stay as they are.
     - Release run: the grade's sdc item in shift, and the rebuilt items of
       ``srstx`` and ``srstx_eco``.
   * - G2
     - high
     - The chip's clock tree is balanced to the mean arrival of 1.0, and
       the port budgets count from the block's own mean, so sign-off passes
       a grade whose clocks come late while the chip fails. ``clk_core``
       6.9 ps after 1.0's at FF takes the hold of ``cmd_data`` from +6.2 ps
       to about -0.7 ps, and ``clk_meas`` 12 ps late takes the measurement
       inputs from +7.0 ps to about -5 ps (1.2's slacks, run r17).
     - Each clock's mean arrival stays within 5 ps of 1.0's at SS, TT and
       FF (``clk_core`` 262.9, 198.1 and 161.5 ps, ``clk_meas`` 130.4, 93.8
       and 73.5 ps), with no exception.
     - Runs r23 and r28: sign-off's mean arrival per clock and corner against
       1.0's, with the port hold slacks at FF beside them.
   * - G3
     - medium
     - ``eco/design.json`` gives ``clk_core`` 0.889 ns, and sign-off passes
       that period to every bench run. Taken for the grade, the workload
       runs at 889 ps, and the power check, which needs the busiest clock
       within 1% of the SDC's period, fails (6.7% off). Had it passed, power
       would read about 3.7 mW low.
     - The grade has its own design file, ``grade/design.json``, 1.3's with
       ``clk_core`` at 0.8333 ns.
     - Release run: the grade's power item with the period read from its
       log, and the bench and the four faults at 0.8333 ns.
   * - G4
     - medium
     - 1.2's power split scaled by the clock gives about 59.25 mW. An SLVT
       flop draws about 0.97 uW more than an LVT one at 1,200 MHz, so a
       target of 60.0 mW leaves room for only about 770 of them. The
       Vt-recovery stage, common to both products, returns cells to LVT
       only while the worst setup slack stays over 1.2's margin of 26 ps,
       so at a +10 ps setup target it returns none.
     - Power target 60.5 mW, with the power by part read against 1.2's
       scaled by the clock. The grade's Vt-recovery margin is its setup
       target plus 1 ps (11 ps), as 1.2's 26 ps is for +25 ps. SLVT flops
       are counted.
     - Release run: sign-off's power, the power by part, and the SLVT share
       and SLVT flops by unit on the final layout
       (``scripts/check_slvt.py``).
   * - G5
     - medium
     - The plan took 45 ps as the tree builder's skew aim. The aim of 30 ps
       (``CTS_MAX_SKEW``) came out about 10 ps higher after routing in 1.2
       (40.3 ps, run r17), so an aim of 45 ps lands near 55 ps. That fails
       the grade's 45 ps target and adds leaf offset to a worst path that
       already loses 37.6 ps to it.
     - The aim stays at 30 ps and 45 ps is the target. Useful skew is used
       only on named paths, and each is reported.
     - Runs r27 and r28: own skew check at SS, and the launch and capture offsets
       of the worst setup paths.

The locked limits now hold the grade's, so clean checkouts of 1.2 and 1.3
fail sign-off's lock item, as those of 1.0 and 1.1 already do, while their
layouts still rebuild from them. The grade needs its own rows in the run
table, so a ``--record`` run of the grade is committed before its release
run. At 833.3 ps the rule that keeps 30 ps of setup slack on the functional
reset bound takes out the HB1 at the root of ``rst_core_n``, which held most
of its capture hold at FF, so the bound and that hold are both reported. The
netlist of 1.3 starts at 52.24% utilization against 53% +/- 1, which leaves
the grade's synthesis about 480 um² of growth in the fixed outline. No script
reported the SLVT share by unit, and ``scripts/check_slvt.py`` now prints it
with the SLVT flops of each unit.

Release 1.5
-----------

The plan for release 1.5, 1.3's block with each SRAM macro clocked through
a gate of its own and laid out anew in 1.2's place, was read the same way
against the SRAM wrappers, the clock gate, the clock-tree stage and its
settings, the build files, sign-off configurations and records of 1.3 and
1.4, the locked macro models and the macros' Liberty. The reading stopped
after four faults of weight, H1 to H4, and the plan was fixed as the table
says. The runs below are r33 (record, on the final layout) and r34 (the
release run of 1.5).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
   * - H1
     - high
     - The clock-tree stage takes every macro's ``clk`` pin off its net
       before the tree is built, and then hangs it on a BUFx12f fed from
       the clock net of the address register's gate, which is the ungated
       ``clk_core`` tree. With 1.2's flow and settings the six new gates
       drive nothing and every macro is clocked in every cycle again, so
       equivalence and the comparison with the RTL fail on the macros'
       clock, and power stays near 55.6 mW. Changing the stage for every
       product changes 1.2's tree, so run r17's DEF no longer rebuilds, and
       1.3's metal change and 1.4's layout move with it.
     - A setting of 1.5 alone (``CTS_MACRO_OWN_GATE``) hangs each macro's
       buffer on the output of the macro's own gate. With the setting off
       the stage is as it was. Every other flow change of 1.5 is a setting
       that is off unless set, so 1.2, 1.3 and 1.4 rebuild byte for byte.
     - Sign-off's equivalence and RTL checks of ``srstx_lp``, the
       clock-tree stage's log naming each macro below its own gate, and the
       release run's rebuild of the final DEFs of runs r17, r20 and r27.
   * - H2
     - medium
     - 1.3's four faults patch ``build/eco/src/rtl/srstx_meas.sv``. 1.5's
       bench reads its own copy of the sources, so each fault edits a file
       that the bench never reads, the bench passes, and the faults item
       fails with the release bars.
     - 1.5 has its own copies of the four faults against its own source
       path (``lp/faults``), and three faults of the gates: the gate
       enabled a cycle early, a schedule macro's gate enabled from the
       other bank, and the read data loaded a cycle late.
     - The faults item of ``srstx_lp``, every fault caught (7 of 7 in a
       trial run), and the release run.
   * - H3
     - medium
     - An ICGx2 alone on the 25 fF macro clock pin gives about 96 ps of
       rise transition at TT before any wire, where sign-off allows 60 ps
       at a clock pin and the flow aims at 55 ps. Its delay, about 41 ps at
       FF and 84 ps at SS against about 20 and 35 ps for 1.2's BUFx12f,
       makes the macro edge about 21 ps later at FF on all 443 macro
       inputs.
     - A BUFx12f stays below each new gate, at the macro pin and outside
       its halo. The gate is moved beside the address register's gate and
       onto that gate's clock net, so that the macro-to-register offset at
       FF stays within 1.0's range of -6.5 to +15 ps (review item P5).
     - Sign-off's clocks item with the slew of the six macro clock pins at
       TT, and hold at every macro input. The offset table of the six
       macros at FF (``make lp_reports``), -8.2 to +7.1 ps on the final
       layout, where the table macro lies 1.7 ps early of the range, on the
       side that helps its hold (listed).
   * - H4
     - medium
     - With 1.2's 12 ps of hold uncertainty at the macro clock pins, the
       grade's fresh layout read +11.9 ps in the flow and +9.8 ps at
       sign-off, and the grade needed 14 ps. The plan took 1.2's settings
       for a layout whose macro clocks are new, and accepted a gap between
       the flow and sign-off that was explained but not traced, which can
       leave macro inputs under +10 ps.
     - 1.5 takes 16 ps (``MACRO_HOLD_UNCERTAINTY``), since one of its
       write-data pins ended at +9.0 ps with the grade's 14 ps, and keeps
       the +10 ps target at sign-off. The gap was traced to the reroute of the last hold
       repair, which changes the coupling of macro-input wires that the
       repair has already judged (SRSTX specification, section Macro hold
       of release 1.5).
     - Sign-off hold at FF of +10 ps or more at every macro input, beside
       the flow's figure at each pin (``scripts/macro_hold.py``).

The patch of 1.5 must not sit in ``eco/`` as a ``*.patch`` file, because
1.3's build applies every such file to the copy from which 1.3 and the grade
are built, and 1.5's copy needs 1.3's model and test patches too, because
its design file runs the drop cases. A fault that feeds one schedule macro's
gate from another must take the other bank, because the two halves of one
bank share their request. With the macro clock gated, the locked model's
unknown data after an idle edge no longer shows, so the fault that loads the
read data a cycle late must be caught by the bench as it stands or by an
added test. The bench catches it, by beat mismatches in ``comb`` and
``reset_core`` and a stall in ``workload``. The spare grid was planned for
15.1 um and the grade reached 15.02 um, so the 15 um target is met or listed
as a miss. 1.5 reaches 15.33 um, which is listed. CI keeps the requirements'
aim of 20 minutes, which 1.4 went over at 20.9 minutes, and runs its targets
side by side since 1.5's were added.

Release 1.6
-----------

The plan for release 1.6, an at-speed capture mode (launch on capture) on
every product with no change to RTL or layout, was read against the three
constraint files, the reset synchronizer and its test-mode bypass, the SRAM
wrappers and 1.5's patch, the four sign-off configurations and their record
rows, the build and view rules, the documents and the locked limits with the
plan's new entries. Four faults were found, F1 to F4, and the plan was fixed
before the work began. The runs below are r35 to r38 (records, one a
configuration) and r39 (the release run).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
   * - F1
     - high
     - With both clocks pulsing in one at-speed pattern, the launch pulse is
       itself a capture. ``u_meas.u_write_pointer_sync``'s first stage takes
       ``write_gray_q`` while ``clk_meas`` may change it, so it is unknown,
       and at the capture pulse the second stage takes it and is unknown
       too. A list of the flops that capture from the other clock misses
       that second stage, which captures from its own clock, and the same
       holds for the read-pointer and clear synchronizers and for any
       ``clk_core`` register one stage behind a FIFO read. A good die then
       fails its patterns.
     - The chip's clock controller pulses one clock in an at-speed pattern,
       launch and capture on the same clock with the other stopped, so no
       crossing captures an unknown value. No list of cross-clock captures
       is made.
     - SRSTX integration notes, section At-speed test. The at-speed
       constraints keep the functional crossing bounds and their dropped
       hold checks.
   * - F2
     - medium
     - ``test_mode`` drives only the two bypass cells of the reset
       synchronizer. With ``test_mode`` high and both reset pins held high,
       both domain resets are constant and ``scan_en`` is 0 as in func, so
       every at-speed path is a func path with the same required time. The
       plan's at-speed targets (setup at least the func goal, hold at least
       +5 ps) tested nothing, its pending fallback could not fire under
       ``--release``, and eight at-speed Liberty views would repeat func's.
     - The mode and its constraints stay, so that sign-off's sdc,
       constrained and exceptions items judge the file the chip reads. The
       specification says why func timing covers at speed, the functional
       Liberty is named as the at-speed timing view, and no at-speed
       Liberty, comparison row or fallback is made.
     - r39: sign-off of every configuration with the fourth mode, and each
       product's at-speed SDC view held by a rebuilt entry and read back in
       CI (``scripts/read_sdc_views.py``).
   * - F3
     - medium
     - A check that every file named in the README and the documents exists
       fails on every clean clone, because about twenty names are build
       outputs or absent by design (:absent:`signoff/pending` while nothing is
       pending, ``build/views/srstx.gds``, the patched sources under
       ``build/eco/src``, report files of ``make reports``).
     - ``scripts/check_doc_names.py`` reads image directives, and names
       whose first folder is a tracked folder, against the tracked files
       with globs expanded. Build outputs lie under ``build/`` or go by file
       name alone, and a file absent by design is written with the role
       ``:absent:`` and must then be untracked.
     - CI (``make doc_names``). It failed on :absent:`runs/r31_routed.png` and on
       :absent:`signoff/pending` before the README was mended (run record of
       release 1.6).
   * - F4
     - medium
     - Every record holds ``exceptions`` = 23 (8 func, 8 shift, 7 capture).
       The at-speed constraints add their case analyses, crossing bounds and
       hold false paths, far beyond the record's 2%, and the timed
       endpoints grow too, so all four records move. Record runs beside
       another sign-off have already pushed the machine past its 47 GB
       (r26).
     - Four ``--record`` runs on the released layouts with the checks that
       give the moved figures (slack, constrained, exceptions), two at a
       time and none beside ``make signoff``, committed before the release
       run.
     - r35 to r38, and the record item of each configuration in r39.

The locked at-speed entries are not optional, since every configuration
gets the mode and an optional entry would let a misspelt mode pass with no
limit bound. ``scan_en`` must be low at least one tester cycle before the
launch pulse and until at least one tester cycle after the capture pulse.
The grade's mode list in its make include gains the mode, or its constraint
check would leave the grade's file unchecked, and 1.2's at-speed file holds
no 889 in its comments, or the grade's constraint writer stops. The view
reader and the Liberty rules branch only on capture, and a mode they do not
know now fails. The inputs that decide whether the early check runs again
did not name the capture constraints, and now name them with the at-speed
ones. The time and peak memory of ``make signoff`` were measured with four
modes before the number of parallel sign-offs was kept. No constraint file
sets a clock-path slew limit, so no own slew check runs per mode.

Release 1.7
-----------

The plan for release 1.7, which masks the four handshake outputs with the
reset of their domain and counts slots in 44 bits in 1.3, the grade and
1.5, and lays 1.3 out anew in 1.2's place, was read against the reset
synchronizer and its bypass, the command, measurement, mapper, tracker and
TX-parameter units as changed, the model, the amended interface and the
trial builds. Four faults were found, G1 to G4. A random run of the
tracker against the interface's rules (400,000 cycles, 9,515 commits and 40
jumps of the slot counter, up to 2^43) found no mismatch, and the same run
with a 16-bit divisor found 1,589.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covering test or run
   * - G1
     - medium
     - A symbol's first beat waits with ``ifft_ready`` low while
       ``rst_core_n`` falls. ``ifft_ready`` rises and the beat is taken at
       the second edge, at which the core side enters reset. Its strobe
       would come in the next cycle, which is now masked, so the symbol's
       timing advance never reaches the TX controller, where 1.2 strobes it.
     - No change to the RTL. A timing advance strobe is a transfer of the
       ``ta_`` port, which must not act while its logic is in reset, and a
       core reset drops the symbol in progress. The interface (Resets) now
       says that a first beat taken at the edge at which the core side
       enters reset gets no strobe.
     - ``reset_core`` (the frozen bench's case, whose reset window the
       patched bench takes from the second edge) and ``reset_take``.
   * - G2
     - low
     - ``rst_core_n`` falls inside the setup window of the first
       synchronizer flop. That edge still takes 1, the logic enters reset
       at the third edge, and words are taken at the first three edges,
       against "at most two" in the interface.
     - The interface gives at most two transfers after a pin falls, or three
       when it falls within the setup window of the first synchronizer flop.
     - None in simulation, which cannot go metastable. ``reset_take`` counts
       two with the pin changing between edges.
   * - G3
     - low
     - Synthesis times ``rst_core_n`` through the bypass cell's pin input
       to the masked outputs (400 ps of input and 490 ps of output budget
       in one period), so its summary reads a miss of 82 ps, where the
       unmended sources read 6 ps.
     - None needed. Disabling the bypass cells' pin arcs in synthesis left
       the netlist the same byte for byte, since its layout estimate does
       not take the disabled arcs, so the figure is known to be this path.
       The layout and sign-off, which apply the case analysis on
       ``test_mode``, end the pin's path at the bypass cell.
     - Sign-off's slack item of each product (the pin's bound ends at
       ``u_core_reset_sync.u_bypass/A2``).
   * - G4
     - medium
     - The chip sees more than the function. The mended netlists have 52
       fewer registers and chains of 729 or 730 flops in place of 733 or
       734, 1.3 is no longer 1.2's masks with 20 spares joined, and the
       capture Liberty gains arcs from each reset pin to the outputs that
       it now masks.
     - The integration notes (Release 1.7) list per product the new
       layout, masks, netlist, scan view and chain lengths, the new capture
       arcs and the port behaviour in reset.
     - Read-back of every product's views in CI.

The new functional paths, from the synchronized resets to the masked
outputs, must fit the port budgets and are listed with them. Only capture
times the pins' paths to the outputs, since shift holds both reset pins at
1. With ``test_mode`` high no transfer is taken after the pin falls only if
it falls at least the pin-to-output delay before the edge. The masks of
``cmd_ready`` and ``meas_ready``, the 44-bit slot difference and the age's
limit each have a sign-off fault that the bench must catch. The masks of
``ifft_valid`` and ``ta_valid`` have none of their own and are covered by
``reset_take`` and the bench's reset cases. A report
sent back to Match commits 24 cycles later for each further write that
moves it, and the age at a commit saturates only after 255 slot swaps
during one report, which needs many such writes, so a mutant of that
saturation is likely to survive. About 44 more flops run on the free
clock (the slot counter and the wider divider). The grade's starting
utilization is the closest to its bound.
