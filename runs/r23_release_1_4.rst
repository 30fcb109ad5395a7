Runs r23 to r28: release 1.4, the 1,200 MHz grade
=================================================

Release 1.4 is release 1.3's function with ``clk_core`` at 1,200 MHz
(833.3 ps), laid out anew in 1.2's outline with 1.2's pins, pin order and
supply grid (specification, section Release 1.4, the 1,200 MHz grade). The
grade builds in ``build/grade`` from the patched sources of 1.3, with its
own design file, constraints, flow settings and sign-off configuration
``signoff/srstx_1200.toml``. Every figure below is from sign-off unless a
script is named, in ps at SS for setup and FF for hold.

.. image:: r23_routed.png
   :width: 420
   :alt: routed layout of the grade, macros in three pairs along the north edge as in 1.2

The picture is the final layout of the grade (``make grade_picture``), with
1.2's macro places, channels and grid.

Trials before the record
------------------------

The first layouts of the grade were built in the working build from the
sources of the grade's first commits, with 4 threads, and read with the
flow's own extraction unless sign-off is named. Each took about 8 minutes
from synthesis to the final DEF.

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 25

   * - Run
     - Change
     - Result
     - Next step
   * - t1
     - 1.2's flow and settings, the grade's constraints, Vt-recovery margin
       11 ps
     - register paths +41.5 ps before the Vt recovery; ``rst_core_n``
       bound -14.2 ps through an HB2 that the hold repair made of the
       port's buffer
     - the synchronizer's clock
   * - t2
     - first stage of the core reset synchronizer one level above its leaf
     - bound +4.6 ps, still through an HB1; capture hold 0.0 ps at FF
       before the repair
     - one more level
   * - t3
     - two levels above its leaf
     - sign-off (``--only slack,clocks``): setup +11.2 ps, hold +6.7 ps,
       bound +48.9 ps; ``clk_meas`` mean +7.2, +6.2 and +5.6 ps against
       1.0 at SS, TT and FF
     - the ``clk_meas`` tree
   * - t4
     - ``clk_meas`` gated branches without their top buffer
     - ``clk_meas`` +12.5 and +6.3 ps at SS and FF, since each clock gate
       then drives five leaves
     - dropped
   * - t5
     - ``clk_meas`` root a third of the way to its loads (60% before)
     - +0.0 and +4.9 ps
     - dropped, FF at the edge
   * - t6
     - ``clk_meas`` entries without leaf buffers
     - -1.7 and -0.0 ps
     - kept
   * - t7
     - a BUFx12f at the ``clk_meas`` pin
     - +5.3 and +9.3 ps
     - dropped

Trials t5 to t7 ran side by side from the same sources, each in a build
folder of its own. The record run r23 then ran on t6's settings.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 9 85

   * - Run
     - Commit
     - What ran and what came of it
   * - r23
     - 79ae48c
     - ``signoff run signoff/srstx_1200.toml --record`` on the first closed
       layout (t6's settings): SIGNOFF PASS, 31 checks, record written. Hold
       at FF on a macro write-data pin read +9.8 ps, 2.1 ps under the
       flow's extraction and under the +10 ps target.
   * - r24
     - 9cc0760
     - rehearsal of ``make signoff`` with the release bars on a clean
       checkout, stopped. Its three sign-off runs side by side, with r26
       beside them, took more than the machine's 47 GB, and two runs were
       killed. ``make signoff`` now runs two configurations at a time.
   * - r25
     - 9cc0760
     - plain run of the grade on r23's layout, stopped once the macro hold
       was read; it left no figure.
   * - r26
     - ee65196
     - ``--record`` run on the final layout (the macros' clock pins at
       14 ps of hold uncertainty in the flow), killed with r24.
   * - r27
     - bbdf248
     - release run, ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` on a
       clean checkout and an empty build folder (section Release run).
   * - r28
     - bbdf248
     - plain ``signoff run signoff/srstx_1200.toml`` on the working build of
       the final layout: SIGNOFF PASS, 32 checks, ``record`` 17 of 17
       compared with r23's rows.

The record rows of the grade come from r23. The final layout differs from r23's from the global route on
(the hold repair), and its main figures lie within the record's
tolerance: setup +11.1 against +11.2, hold +6.1 against +6.5, power
60.399 against 60.397 mW, cell area 11,325 against 11,324 um2 (r28)::

  PASS  rebuilt      11 of 11 items passed, 6 s
  PASS  frozen       3 of 3 items passed, 371 s
  PASS  slack        54 of 54 items passed
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       4 of 4 items passed, 164 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS srstx_1200: 32 passed; not applicable: antenna, levels

Release run
-----------

The release run r27 (``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` on
commit bbdf248, clean checkout, empty build folder, 123 minutes) rebuilt
r17's final DEF (sha256 0d802743...cb08b) and r20's ECO DEF
(a190439c...5aac) byte for byte,
and built the grade, whose final DEF (cca70f42...0a56) and committed views
equal those of the working build that r28 read. The three configurations
ran two at a time with the release bars, and all compared their records.
Every own check passed on the three layouts::

  SIGNOFF PASS srstx: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS srstx_eco: 32 passed; not applicable: antenna, levels
  PASS  rebuilt      11 of 11 items passed, 5 s
  PASS  frozen       3 of 3 items passed, 269 s
  PASS  slack        54 of 54 items passed, 865 s
  PASS  faults       4 of 4 items passed, 160 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS srstx_1200: 32 passed; not applicable: antenna, levels
  check_scan_shift: 16 chains of 407 to 734 flops, 848 shift cycles, build/grade/layout/final.v PASS
  check_clock_skew: clk_core skew up to 72.7 ps, limit 80; extracted, build/grade/layout/9_finish.odb PASS
  check_slvt: SLVT 2410 of 78257 cells, 3.1%, limit 32%, build/grade/layout/final.def PASS
  check_utilization: starting utilization 53.84%, target 53% +/- 1.0, build/grade/synth/srstx.v on build/grade/layout/final.def PASS

Sign-off's figures of the grade in r27 equal r28's but for the mutant
draw, which left one survivor of 30 in r27 and two in r28.

Timing of the final layout
--------------------------

Slack by clock and mode (r28, ``make grade_reports``, ``timing_figures.rst``):

======= ========== ======== ======== ======= ======= =======
Mode    Clock      Setup SS Setup TT Hold SS Hold TT Hold FF
======= ========== ======== ======== ======= ======= =======
func    clk_core   +11.1    +143.5   +16.2   +11.9   +6.1
func    clk_meas   +162.8   +242.5   +25.5   +14.8   +7.7
shift   clk_core   +588.4   +667.4   +16.2   +11.9   +6.1
shift   clk_meas   +652.4   +708.9   +25.5   +14.8   +7.7
capture both       +6,298.0 +6,499.5 +220.7  +150.0  +109.5
======= ========== ======== ======== ======= ======= =======

The worst functional setup path at SS runs inside the symbol control, from
``u_symctl.u_seq.g_gate[2].bits[38]`` to
``u_symctl.u_constants.g_gate[1].bits[17]`` through 22 cells. Its launch
clock arrives at 284.5 ps, 18.6 ps after the mean of 266.0 ps, and its
capture clock at 249.1 ps, 16.9 ps before it, so the path loses 35.5 ps to
the two leaves' offsets. The Vt recovery leaves every path with at least
its 11 ps margin, so the lanes' CORDIC stages, the worst paths of 1.2, sit
just above it too. The worst setup path of shift and capture is a FIFO word
into the tracker under the 833.3 ps crossing bound (+588.4 ps). The worst
hold at FF is a symbol parameter into the phase generator (+6.1 ps), and
in every mode the same.

Ports and reset pins in the functional mode, worst slack of each interface
against its budget:

========================= ========= ====== ======== ========
Ports                     Clock     Budget Setup SS Hold FF
========================= ========= ====== ======== ========
``cmd_`` inputs           clk_core  490    +93.1    +7.0
``cmd_ready``             clk_core  490    +177.9   +55.6
``ifft_ready``            clk_core  400    +38.2    +16.5
``ifft_`` outputs         clk_core  400    +252.8   +26.4
``ta_`` outputs           clk_core  445    +226.4   +40.7
``meas_`` inputs          clk_meas  815    +1,040.3 +7.7
``meas_ready``            clk_meas  815    +1,034.1 +62.6
``rst_core_n`` bound      clk_core  833.3  +53.9    false path
``rst_meas_n`` bound      clk_meas  833.3  +162.8   false path
========================= ========= ====== ======== ========

In capture, ``scan_en`` has +6,375.4 / +71.5 ps, the reset pins +6,264.0 /
+8.5 ps (``rst_meas_n``; ``rst_core_n``'s tree holds +21.8 ps at FF, from
``test_trees.rst``), the scan inputs +6,756.2 / +10.8 ps and the command
inputs +6,749.8 / +7.0 ps.

The three tight spots of the plan read as follows. The worst CORDIC stage
meets the period, as every path does once synthesis aims at 833.3 ps:
synthesis took 73,844 cells and 13,718.9 um2 against 1.3's 69,502 and
13,283.7 um2 (435 um2 more), and sign-off read the worst register path
+41.8 ps before the Vt recovery took it back to the margin. ``ifft_ready``
meets with +38.2 ps (+78.4 at 889 ps). ``rst_core_n`` to its synchronizer
meets with +53.9 ps: the synchronizer's first stage hangs two levels above
its leaf, so no delay cell sits on the pin's path, and the HB1 that 1.2 put
at the root of the reset tree is gone (``Root of rst_core_n: 0 delay
cells``). Its capture hold at FF is +21.8 ps over the tree, and the flow
read +20.3 ps at the root before the last repair.

Clocks
------

Mean clock arrival at the registers (sign-off's ``clocks`` check, r28)
against 1.0's, and the port holds at FF beside them:

========== ====== ======= ========= ============== ==================
Clock      Corner 1.0     Grade     Grade minus    Port hold at FF
                                    1.0
========== ====== ======= ========= ============== ==================
clk_core   SS     262.9   265.95    +3.05
clk_core   TT     198.1   197.90    -0.20
clk_core   FF     161.5   160.12    -1.38          ``cmd_`` in +7.0
clk_meas   SS     130.4   129.83    -0.57
clk_meas   TT     93.8    93.93     +0.13
clk_meas   FF     73.5    73.94     +0.44          ``meas_`` in +7.7
========== ====== ======= ========= ============== ==================

The port registers lie within 14.6 ps of the mean on ``clk_core`` and
14.4 ps on ``clk_meas`` at SS. The own skew check at SS reads 72.7 ps over
every ``clk_core`` register and 38.6 ps without the one named early sink
(limit 80 ps, target 45 ps). The early sink is the only useful skew of the
grade:

===================================== ====== ================== ============================
Register                              Corner Offset from mean   Path it serves
===================================== ====== ================== ============================
``u_core_reset_sync.meta``            SS     -55.3              capture hold from
                                                                ``rst_core_n``
``u_core_reset_sync.meta``            TT     -38.3
``u_core_reset_sync.meta``            FF     -28.4
===================================== ====== ================== ============================

The tree builder's skew aim stays 30 ps. The ``clk_core`` tree has 1,160
buffers and 317 clock gates, the ``clk_meas`` tree 18 buffers and 8 gates,
with no leaf buffers under the eight FIFO entries' gates
(``clock_tree.rst``).

Threshold voltage, power and drop
---------------------------------

Synthesis at 833.3 ps mapped 28.1% of its cells to SLVT (1.3: 23.8%).
Repairs after placement took more, and the finishing stage returned 7,449
of 9,859 SLVT cells with over 11 ps of setup slack to LVT. The final layout
holds 2,410 SLVT cells of 78,257 (3.1%) and 334 SLVT flops
(``scripts/check_slvt.py``)::

  =================  =====  ====  =====  =========  ==============
  Unit               Cells  SLVT  Share  Registers  SLVT registers
  =================  =====  ====  =====  =========  ==============
  g_lane[0]          6014   261   4.3%   549        37
  g_lane[1]          6036   249   4.1%   549        37
  g_lane[2]          6028   258   4.3%   549        34
  g_lane[3]          6040   234   3.9%   549        40
  g_lane[4]          6036   224   3.7%   549        36
  g_lane[5]          6052   252   4.2%   549        32
  g_lane[6]          6033   262   4.3%   549        46
  g_lane[7]          6042   255   4.2%   549        33
  srstx              7181   204   2.8%   159        0
  u_cmd              592    0     0.0%   352        0
  u_core_reset_sync  4      0     0.0%   2          0
  u_mapper           3386   0     0.0%   1373       0
  u_meas             572    0     0.0%   423        0
  u_meas_reset_sync  6      0     0.0%   2          0
  u_phasegen         3547   23    0.6%   750        10
  u_sched            843    1     0.1%   438        1
  u_symctl           3823   92    2.4%   464        18
  u_symparam         559    0     0.0%   307        0
  u_table            648    0     0.0%   328        0
  u_tracker          6482   52    0.8%   2274       6
  u_txparam          2333   43    1.8%   301        4
  total              78257  2410  3.1%   11565      334
  =================  =====  ====  =====  =========  ==============

Power at the workload is 60.399 mW at TT against the 60.5 mW target
(``power_parts.rst``):

======================= ========== =========== ========
Part (mW)               1.2 (r21)  1.2 times   Grade
                                   1,200/1,125
======================= ========== =========== ========
Clock tree              4.955      5.285       5.250
Registers               10.026     10.694      10.825
Hold buffers and logic  13.290     14.176      15.218
Macros, stated power    27.332     29.154      29.106
included
All                     55.603     59.310      60.399
======================= ========== =========== ========

Logic takes 1.04 mW more than 1.2's scaled, from the 4,342 cells that
synthesis added for the shorter period and from the repairs, and registers
0.13 mW more, most of it from the 334 SLVT flops. Static drop is 2.845% on VDD and 2.782%
on VSS (limit 3%), the largest at the history and table macros.

Hold buffers, spares, scan and views
------------------------------------

The final netlist has 825 hold buffers (``hold_buffers.rst``), 296 of them
on macro inputs. Hold at FF on the macro inputs is at least +12.8 ps
(``u_sched.g_bank[0].g_half[1].u_sram.u_macro/wd_in[43]``,
``hold_estimate.rst``). The 1,378 spares stand in 53 clusters on 1.2's
grid, all unused, and every point of the core logic lies within 15.02 um
of a cluster centre (``spares.rst``), against 15 um in the plan and 14.9 um
in 1.2. The chains keep their ports and lengths, and their order follows
the grade's own tree: 11,100 of 11,390 hops and every flop's place but two
differ from 1.2's (``scan_order_diff.rst``). The LEF is 1.2's byte for byte
(own check ``same_abstract``), and sign-off's frozen check reads 0 changes
of pins, pin order and outline against 1.2's final DEF.

DRC of release 1.3's changed nets
---------------------------------

Sign-off's drc check draws 59 of the die's 294 windows. The draws of r20
and r21 held none of 1.3's 41 changed nets, and a draw with ``--seed 5``
held 18. The check was run alone again on r21's build of 1.3, ``signoff run
signoff/srstx_eco.toml -D build=<r21> --only drc --seed N``, each draw with
its own output folder and two at a time. A draw writes its window files
about 2.5 minutes in, before the deck runs, and a seed always draws the
same windows, so each draw was read then and stopped if its windows held
no changed net that was still uncovered. Seeds 7 to 17, 19 to 22 and 24 to
38 were stopped so and are not counted as DRC passes. Seeds 18, 23 and 39
ran to their verdicts and passed (``PASS drc 3 of 3 items passed`` in 1,167,
1,136 and 1,116 s), as did seed 5 again on r21's GDS (1,098 s).
``scripts/eco_drc_cover.py`` reads the window files of the passed draws
against the DEF and counts a net as covered where one of its wires lies on
drawn metal of its own layer in a window:

================ =========== ============= =============================================
Net              Layers      Shapes judged Passed draw/window
================ =========== ============= =============================================
eco_id_pair0     M2,M3,M4,M5 9 of 9        seed 18/57, seed 23/55, seed 39/57
eco_id_pair1     M2,M3,M4,M5 13 of 13      seed 18/57, seed 23/55, seed 39/57
eco_id_pair2     M2,M3,M4,M5 10 of 10      seed 18/57, seed 23/55, seed 39/57
eco_id_upper     M2,M3       4 of 4        seed 23/55
eco_id_upper_n   M2,M3,M4    5 of 5        seed 23/55
eco_keep         M2,M3,M4,M5 8 of 8        seed 18/57, seed 23/55
eco_push_valid   M2,M3,M4,M5 7 of 7        seed 23/55
eco_push_valid_n M2,M3,M4    7 of 7        seed 23/55
eco_rsrp11       M2,M3,M4,M5 8 of 8        seed 39/57
eco_rsrp_nibble0 M2          3 of 3        seed 23/55
eco_rsrp_nibble1 M2,M3,M4    8 of 8        seed 23/55
eco_rsrp_nibble2 M2,M3,M4    5 of 5        seed 18/57, seed 23/55
eco_rsrp_pair0   M2,M3,M4,M5 11 of 11      seed 18/57, seed 23/55, seed 39/57
eco_rsrp_pair1   M2,M3,M4,M5 10 of 10      seed 18/57, seed 23/55, seed 39/57
eco_rsrp_pair2   M2,M3,M4,M5 11 of 11      seed 18/57, seed 23/55, seed 39/57
eco_rsrp_pair3   M2,M3,M4,M5 12 of 12      seed 18/57, seed 23/55, seed 39/57
eco_rsrp_pair4   M2,M3,M4,M5 9 of 9        seed 18/57, seed 23/55, seed 39/57
eco_rsrp_pair5   M2,M3,M4,M5 11 of 11      seed 18/57, seed 23/55, seed 39/57
eco_rsrp_upper   M2,M3,M4    7 of 7        seed 23/55
eco_rsrp_upper_n M2,M3,M4    7 of 7        seed 23/55
spare_17_low_0   M2,M3,M4    42 of 42      seed 23/55
spare_8_low_0    M2,M3,M4    53 of 53      seed 39/57
u_meas._0022_    M2,M3,M4,M5 19 of 19      seed 5/57, seed 39/57
u_meas._0023_    M2,M3,M4,M5 20 of 20      seed 5/57, seed 39/57
u_meas._0024_    M2,M3,M4,M5 25 of 25      seed 5/57, seed 39/57
u_meas._0025_    M2,M3,M4,M5 29 of 29      seed 5/57, seed 39/57
u_meas._0026_    M2,M3,M4,M5 22 of 22      seed 5/57, seed 39/57
u_meas._0027_    M2,M3,M4,M5 20 of 20      seed 5/57, seed 39/57
u_meas._0028_    M2,M3,M4,M5 21 of 21      seed 39/57
u_meas._0029_    M2,M3,M4,M5 21 of 21      seed 5/57, seed 39/57
u_meas._0030_    M2,M3,M4,M5 24 of 24      seed 5/57, seed 39/57
u_meas._0031_    M2,M3,M4,M5 17 of 17      seed 5/57, seed 39/57
u_meas._0032_    M2,M3,M4,M5 22 of 22      seed 5/57, seed 39/57
u_meas._0033_    M2,M3,M4,M5 18 of 18      seed 5/57, seed 39/57
u_meas._0038_    M2,M3,M4,M5 21 of 21      seed 5/57, seed 39/57
u_meas._0039_    M2,M3,M4,M5 24 of 24      seed 5/57, seed 39/57
u_meas._0040_    M2,M3,M4,M5 22 of 22      seed 5/57, seed 39/57
u_meas._0041_    M2,M3,M4,M5 19 of 19      seed 5/57, seed 39/57
u_meas._0042_    M2,M3,M4,M5 22 of 22      seed 5/57, seed 39/57
u_meas._0043_    M2,M3,M4,M5 18 of 18      seed 5/57, seed 39/57
u_meas._0079_    M2,M3,M4,M5 13 of 13      seed 5/57, seed 18/57, seed 23/55, seed 39/57
================ =========== ============= =============================================

Every one of the 41 changed nets lies in a window of a passed draw, and
every one of their 657 wire shapes was judged. The draws are not uniform
over the die: seed 39 was the first of 31 draws screened that took the
window holding ``eco_rsrp11``, ``spare_8_low_0`` and ``u_meas._0028_``. In
the old seed-5 output two unjudged stock-rule markers (M4.S.5) touch an M4
patch of ``u_meas._0026_`` at about (191.44, 4.70) um; the passed draws of
seeds 18, 23 and 39 have no stock-rule marker on M2 to M5 or V1 to V4.

What was not done
-----------------

* The router's warning that a non-default rule's spacing was not kept is
  not a fault of the 1.3 stage's log check. The scratch route of 1.3 logs
  it at one place, where ``u_meas._0026_`` drops from M5 to M4 at x =
  191.48 um, y = 4.72 um one track from the line end of the held net
  ``u_meas._0116_`` (24 nm edge to edge against the clock rule's 48 nm,
  which the changed nets take there, and the place of the two stock-rule
  markers above). As a fault it would stop the rebuild of 1.3, whose
  layout must stay r20's byte for byte. Routing that net on M3 to M5 alone
  clears it in a scratch trial, but changes 16 of the 41 nets and 1.3's
  masks and views. The grade's own full route logs the same warning once,
  on a clock net.
