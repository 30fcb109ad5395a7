Runs r29 to r34: release 1.5, the SRAM macros clocked only when accessed
========================================================================

Release 1.5 is release 1.3's block with each SRAM macro clocked through a
gate of its own, enabled by the register that drives the macro's ``ce_in``
(specification, section Release 1.5, the SRAM macros clocked only when
accessed). It is laid out anew in 1.2's outline with 1.2's pins, pin order
and supply grid, and builds in ``build/lp`` from ``lp/rtl.patch`` applied to
a copy of 1.3's patched sources, with its own design file, settings and
sign-off configuration ``signoff/srstx_lp.toml``. Every figure below is from
sign-off unless a script is named, in ps at SS for setup and FF for hold.

.. image:: r33_routed.png
   :width: 420
   :alt: routed layout of release 1.5, macros in three pairs along the north edge as in 1.2

The picture is the final layout of 1.5 (``make lp_picture``).

Run r29: the grade's record again
---------------------------------

The grade's record rows came from run r23, on the layout before the macro
pins' hold uncertainty went from 12 to 14 ps. Run r29 (``signoff run
signoff/srstx_1200.toml --record``, commit 6724190, alone on the machine
but for layouts) read the released grade layout (final DEF cca70f42…0a56)
and gave SIGNOFF PASS with 31 checks. Its rows replace r23's:

=================== =========== ===========
Figure              r23         r29
=================== =========== ===========
setup_slack_ns      0.011205    0.011098
hold_slack_ns       0.006522    0.006132
power_mw            60.3966     60.3992
cell_area_um2       11323.5     11325.4
wire_length_um      363474      363462
=================== =========== ===========

First layouts of 1.5
--------------------

The layouts were built in the working build with 4 threads, about 8
minutes each from synthesis to the final DEF, and read with the flow's own
extraction.

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 25

   * - Layout
     - Change
     - Result
     - Next step
   * - l1
     - 1.2's flow and settings
     - the first scan stitch stopped: the ``clk_meas`` chain held no flop
       with a reset, since its one such flop takes the reset through a
       buffer in 1.5's netlist
     - follow resets through buffers (``SCAN_RESET_THROUGH_BUFFERS``)
   * - l2
     - macro clock buffers on the macros' own gates
       (``CTS_MACRO_OWN_GATE``), buffer at the pin
     - setup +26.0, hold +5.0; the macro clocks 150 ps late at SS (408 ps
       at a macro pin against 254 ps at its address register), since the
       tree builder hung each new gate at a leaf; about 1,840 hold buffers
     - move the gate
   * - l3
     - each macro's gate moved beside its address register's gate, on that
       gate's clock net; the leaf buffer left without loads removed
     - setup +26.0, hold +6.5; 796 hold buffers; macro clock offsets at FF
       -7.6 to +9.0 ps; macro-input hold +12.5 ps
     - record run
   * - l4
     - trial: each gate beside the buffer at the macro pin
     - offsets -19.9 to +5.0 ps at FF
     - dropped
   * - l5
     - ``clk_meas`` gates on the root's net (``CTS_GATES_AT_ROOT``, first
       part)
     - ``clk_meas`` +14.9 ps at SS and +9.6 ps at FF against 1.0
     - no leaf buffers below the gates
   * - l6
     - and ``CTS_LEAF_BYPASS = clk_meas``, as in the grade
     - +6.2 and +4.0 ps
     - take out the lone buffers
   * - l7
     - and every buffer that is the only load of another buffer taken out
       (``CTS_GATES_AT_ROOT``, second part)
     - -4.1 and -1.6 ps; in the working build, a write-data pin of
       ``u_sched.g_bank[1].g_half[1]`` at +9.0 ps of hold at FF, the next
       macro input at +12.9 ps
     - more hold uncertainty at the macros
   * - l8
     - ``MACRO_HOLD_UNCERTAINTY`` 16 ps in place of 14
     - setup +26.0, hold +6.6; worst macro input +14.7 ps; ``clk_meas``
       -4.2 and -1.6 ps; 866 hold buffers
     - record run r33

Layout l3 was signed off by the record run r31 (final DEF 63b53078…ae77).
A build from an empty folder with the commit that carries the route check
(``ROUTE_NDR_SPACING_CHECK``) made the same DEF byte for byte, and its full
route logged no spacing warning. Sign-off then read ``clk_meas`` 38.1 ps late
at SS, 29.0 ps at TT and 23.4 ps at FF against 1.0, which the flow had
reported in its ECO stage log and no check stopped. Layouts l5 to l7 were
built in scratch folders from l3's placement, and l7's settings went into
``lp/config.mk``. Layout l8 is 1.5's final layout (final DEF b9dd721e…5767).

Runs r30 to r33: sign-off of 1.5
--------------------------------

* r30 (``--record``, layout l3) was stopped after 11 minutes: ``lvs``
  failed on ``gds/wires`` and ``gds/cells``, because the GDS in the build
  was streamed from layout l2 and had not been made again for l3. The
  GDS rule follows the DEF by date, and only ``make lp_views`` or
  ``lp_gds`` makes it. ``make signoff`` builds it first, so a release run
  cannot meet this.
* r31 (``--record``, layout l3, commit 5597d04 and the GDS made again) gave
  SIGNOFF PASS with 31 checks: setup +26.2, hold +6.5 in every mode, power
  37.352 mW, faults 7 of 7. Its ``clocks`` figures showed ``clk_meas`` at
  168.5 / 122.8 / 96.9 ps at SS, TT and FF, 38.1, 29.0 and 23.4 ps after
  1.0's, which no sign-off limit covers and the README's target table
  does. Layouts l5 to l8 followed.
* r32 was the release run on 9e59061 with r31's record, stopped in its
  build phase once r31's ``clk_meas`` figures were read.
* r33 (``--record --only bench,size,placement,routing,power,slack,
  constrained,exceptions``, layout l8, commit eb67b01) wrote the fifteen
  record figures anew. Those eight checks give every figure of the
  record. The whole sign-off of l8 is the release run r34.

Macro hold: where the flow and sign-off parted
----------------------------------------------

On the grade's first layout (r23) sign-off read a macro write-data pin at
+9.8 ps where the flow had +11.9 ps, and on 1.2 the two stood 0.1 ps
apart. The cause was traced on the layouts of release run r27, with
``scripts/macro_hold.py`` and scratch reruns of the ECO stage:

* On one and the same final layout the flow's timer and sign-off agree
  within 0.09 ps at all 443 macro inputs, on 1.2 and on the grade. Sign-off's
  SPEF in the flow's session, or its copies of the macro and cell Liberty,
  move no macro-input slack. The macros' hold requirement is a flat 50 ps,
  so slews do not enter.
* The ECO stage (``flow/eco.tcl``) repairs hold on the route stage's
  extraction and then reroutes the nets of every cell that it added,
  resized or moved: 528 nets in the grade and 273 in 1.2. The long
  macro-input wires run in the channels, and their coupling changes when
  a neighbour is rerouted, so inputs that the repair left alone moved by
  -4.5 to +4.7 ps in the grade and -4.0 to +5.6 ps in 1.2. Nothing in the
  flow times them again before the finish.
* The grade disturbs the channels more: 170 hold buffers in that stage
  against 89, 82 macro-input nets new or rerouted against 41.

=================================== ========================= =========================
Item at FF (ps)                     Grade, ``g_bank[0]``      1.2, ``g_bank[0]``
                                    ``.g_half[1]``,           ``.g_half[0]``,
                                    ``wd_in[43]``             ``wd_in[25]``
=================================== ========================= =========================
Data delay after the launch clock   66.80 to 64.67            64.36 to 62.74
Load on the pin's driver (fF)       9.20 to 8.34              11.63 to 10.72
Slack, repair's view to final       +14.83 to +12.75          +12.70 to +11.13
=================================== ========================= =========================

A second hold repair on the ECO stage's own extraction would close the
gap and was not made. 1.5 takes 16 ps of hold uncertainty at the macro
pins (layout l8), since with the grade's 14 ps one input ended at +9.0 ps.

Router's non-default spacing
----------------------------

``scripts/ndr_spacing.py`` lists each place where wire of a net with a
non-default rule comes nearer to another net than that rule's spacing,
outside pin access (default-width wire that lies over a cell of its own
net or reaches one of its pins through default-width wire alone). On five
routed DEFs it gives the router's own count:

============================================ =============== ======
DEF                                          Router's count  Script
============================================ =============== ======
1.2, route stage                             0               0
1.2, ECO stage                               0               0
grade, route stage                           1               1
grade, ECO stage                             0               1
1.3, scratch route of the changed nets       1               1
============================================ =============== ======

The grade's place is ``clknet_leaf_8_clk_core`` on M4 at (22.489,
20.004) um, 24 nm from a VSS via where the rule asks 48 nm; the ECO stage
keeps that wire, and the router counts only what it routed itself. 1.3's
is ``u_meas._0026_`` on M4 at (191.441, 4.692) um, 24 nm from the held net
``u_meas._0116_``. Under ``ROUTE_NDR_SPACING_CHECK`` a layout stage whose
log carries the router's warning fails after the script has listed the
places. The recipe, run by hand on the grade's route stage, listed its
place and exited 1. 1.5's stages logged no such warning.

Run r34: release 1.5
--------------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` on a clean checkout of
761936c with an empty build folder, 162 minutes:

============== ================================ =========================
Configuration  Verdict                          Own checks
============== ================================ =========================
``srstx_lp``   SIGNOFF PASS, 32 checks, record  all pass, abstract 1.2's
               17 of 17, faults 7 of 7
``srstx_1200`` SIGNOFF PASS, 32 checks, record  all pass, abstract 1.2's
               17 of 17, faults 4 of 4
``srstx``      SIGNOFF PASS, 30 checks, record  all pass
               17 of 17
``srstx_eco``  SIGNOFF PASS, 32 checks, record  all pass, abstract and scan
               17 of 17, faults 4 of 4          order 1.2's
============== ================================ =========================

The final DEFs came out as 0d802743…cb08b (1.2, r17's), a190439c…5aac
(1.3, r20's), cca70f42…0a56 (grade, r27's) and b9dd721e…5767 (1.5, the
layout of r33), byte for byte.

Sign-off's figures of 1.5 on its final layout (r34), against 1.3's
(r20, r21) and 1.0's clock arrival:

=================================== ================== ====================
Figure                              1.3 (r20, r21)     1.5 (r34)
=================================== ================== ====================
Setup at SS, func                   +26.2              +26.1
Hold at FF, every mode              +6.2               +6.6
Hold at FF, macro inputs            +10.9              +14.8
Power at the workload               55.608 mW          37.344 mW
Static IR drop, VDD / VSS           2.65 / 2.61%       1.06 / 1.11%
clk_core mean, SS / TT / FF         265.4 / 196.4 /    266.33 / 197.86 /
(1.0: 262.9 / 198.1 / 161.5)        158.4              159.63
clk_meas mean, SS / TT / FF         128.1 / 94.35 /    126.20 / 91.31 /
(1.0: 130.4 / 93.8 / 73.5)          75.99              71.87
Macro clock pins' slew at TT        n/a                26.0 to 45.4 ps
Skew, clk_core at SS (sign-off)     40.3               51.1
Mutants, all / control              as 1.2             29 of 30, 15 of 20
=================================== ================== ====================

Excerpts of r34's log for 1.5:

::

  PASS  rebuilt      11 of 11 items passed, 6 s
  PASS  frozen       3 of 3 items passed, 318 s
  PASS  lvs          7 of 7 items passed, 442 s
  PASS  equiv        6 of 6 items passed, 447 s
  PASS  slack        54 of 54 items passed, 1184 s
  PASS  power        4 of 4 items passed, 1463 s
  PASS  ir           2 of 2 items passed, 2129 s
  PASS  rtl          7 of 7 items passed, 3035 s
  PASS  clocks       24 of 24 items passed, 3062 s
  PASS  drc          3 of 3 items passed, 3264 s
  PASS  mutants      2 of 2 items passed, 3496 s
  PASS  faults       7 of 7 items passed, 290 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS srstx_lp: 32 passed; not applicable: antenna, levels

The mutant survivors are a non-sign bit of a CORDIC stage's ``z >= 0``
(all) and 1.2's five control survivors.

The clock-tree stage's log names each macro below its own gate::

  8 clock gates of clk_meas moved onto clknet_0_clk_meas
  6 lone buffers of clk_meas taken out
  Macro u_sched.g_bank[0].g_half[0].u_sram.u_macro on clkbuf_macro_0 below its own gate
    u_sched.g_bank[0].g_half[0].u_sram.u_macro_gate.u_icg, 46.3 um from the pin
  [...]
  Macro u_table.u_sram.u_macro on clkbuf_macro_4 below its own gate
    u_table.u_sram.u_macro_gate.u_icg, 67.7 um from the pin
  Macro u_tracker.u_history.u_macro on clkbuf_macro_5 below its own gate
    u_tracker.u_history.u_macro_gate.u_icg, 29.4 um from the pin
  Branch of u_meas.g_entry[0].u_entry_gate.u_icg: 3 leaves taken out, 42 registers on
    clkbuf_0_u_meas__0064_

Hold at the macro inputs at FF, the flow's timing of the final layout
against sign-off's (``scripts/macro_hold.py``, from r34):

Hold slack at FF in mode func of the 20 SRAM macro inputs with the least slack, by the layout flow's timing of the final layout on its own extraction and by sign-off (ps):

====================================================  ======  ========  ===============
Macro input                                           Flow    Sign-off  Flow - sign-off
====================================================  ======  ========  ===============
u_sched.g_bank[1].g_half[1].u_sram.u_macro/wd_in[34]  +14.75  +14.77    -0.02
u_table.u_sram.u_macro/wd_in[34]                      +14.76  +14.77    -0.01
u_table.u_sram.u_macro/wd_in[39]                      +14.99  +15.01    -0.01
u_table.u_sram.u_macro/wd_in[42]                      +15.02  +15.00    +0.02
u_sched.g_bank[1].g_half[1].u_sram.u_macro/wd_in[17]  +15.11  +15.15    -0.04
u_table.u_sram.u_macro/wd_in[17]                      +15.27  +15.25    +0.02
u_table.u_sram.u_macro/wd_in[20]                      +15.29  +15.31    -0.02
u_sched.g_bank[0].g_half[0].u_sram.u_macro/wd_in[16]  +15.30  +15.29    +0.01
====================================================  ======  ========  ===============

Over all 443 macro inputs the flow reads -0.14 to +0.08 ps against sign-off, -0.01 ps on average. The least slack is +14.75 ps in the flow (u_sched.g_bank[1].g_half[1].u_sram.u_macro/wd_in[34]) and +14.77 ps at sign-off (u_sched.g_bank[1].g_half[1].u_sram.u_macro/wd_in[34]).

Clock offset at FF of each macro against the registers that launch the worst hold path into its inputs, the macro's clock arrival less the register's, midway between early and late (ps):

==========================================  ======  ============  ==============
Macro                                       Inputs  Least offset  Largest offset
==========================================  ======  ============  ==============
u_sched.g_bank[0].g_half[0].u_sram.u_macro  74      -5.64         +2.53
u_sched.g_bank[0].g_half[1].u_sram.u_macro  74      -0.72         +3.66
u_sched.g_bank[1].g_half[0].u_sram.u_macro  74      -0.56         +7.06
u_sched.g_bank[1].g_half[1].u_sram.u_macro  74      -4.69         +4.16
u_table.u_sram.u_macro                      73      -8.20         -3.08
u_tracker.u_history.u_macro                 74      -3.55         +3.16
==========================================  ======  ============  ==============

CI
--

``.ci/run`` on clean clones with an empty HOME, with the targets three at a
time: 17.2 minutes on 9e59061 and 16.0 minutes on 761936c, each beside
other runs on the machine (the release run's builds, or layouts). Serially,
with 1.5's four targets added, the same targets took 31.2 minutes.

What was not done
-----------------

* The skew within ``clk_core`` of the final layout, 51.0 ps at SS, misses
  the 45 ps target (the layout of r31 had 44.6 ps). Its latest registers
  are those of one SRAM's address and write data, behind their gate on a
  leaf of 20 loads (51 fF), with 54 ps of slew and 55 ps of delay at the
  gate at SS. No layout was tried for it.
* The table macro's clock offset at FF reaches -8.2 ps against 1.0's
  -6.5 ps.
* A second hold repair on the ECO stage's own extraction, which would make
  the macro inputs' +10 ps certain without extra uncertainty.
* A stop of the flow on a clock's mean arrival outside 5 ps of 1.0's.
