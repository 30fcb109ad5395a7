Runs r20 to r22: release 1.3
============================

Release 1.3 drops measurement reports with RSRP -2048 or a cell id above
1007, made in metal on 1.2's layout (specification, section Release 1.3 in
metal). Run r20 built the patched copy, its synthesis and the ECO's layout
on the working build of 1.2 (the sources of commit 925b5d3) and ran the
ECO's sign-off configuration with ``--record``. It gave SIGNOFF PASS with 31
checks passed, antenna, levels and record not applicable (the kit has no
antenna rules, no macro is a hardened block, and the record was written),
and every own check on the ECO's netlist and layout passed. Its views went
into ``eco/views`` and its figures into ``runs/signoff.csv`` (commit
dace4ba)::

  PASS  frozen       14 of 14 items passed, 303 s
  PASS  equiv        6 of 6 items passed, 311 s
  PASS  slack        54 of 54 items passed, 1011 s
  PASS  goals        13 of 13 items passed, 0 s
  PASS  faults       4 of 4 items passed, 162 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS srstx_eco: 31 passed; not applicable: antenna, levels, record
  check_scan_shift: 16 chains of 407 to 734 flops, 848 shift cycles, build/eco/layout/final.v PASS
  check_reset_x: cmd_ready, ifft_valid, ta_valid, scan_out over 64 clk_core cycles and meas_ready over 32 clk_meas cycles after reset, build/eco/layout/final.v PASS

The release run r21 (``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` on
commit dace4ba, clean checkout, empty build folder, 107 minutes) rebuilt
r17's final DEF byte for byte (sha256 0d802743...cb08b), checked it in the
ECO stage, and built the patched copy and the ECO's layout, whose final DEF
equals r20's (sha256 a190439c...5aac). Both configurations passed with the
release bars and compared their records, and every own check passed on both
layouts::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS srstx: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  faults       4 of 4 items passed, 148 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS srstx_eco: 32 passed; not applicable: antenna, levels
  check_scan_shift: 16 chains of 407 to 734 flops, 848 shift cycles, build/eco/layout/final.v PASS
  check_utilization: starting utilization 52.24%, target 53% +/- 1.0, build/eco/synth/srstx.v on build/eco/layout/final.def PASS

The plain run r22 (``make signoff THREADS=4`` on r20's build, same commit,
95 minutes) gave the same verdicts, both records compared. It ran the own
checks of 1.2's layout again, which passed, and found those of the ECO's
layout up to date from r20, whose layout it kept.

.. image:: r20_eco_region.png
   :width: 420
   :alt: south-east corner of the die, the 41 rerouted nets in green and the 20 used spares in yellow

The picture shows the south-east corner of the die (x 176 to 207.36 um,
y 0 to 42 um) with the 41 rerouted nets highlighted and the used spares of
cluster 8 (y = 11 um) and cluster 17 (y = 30.5 um) filled. The port
registers sit along the south edge below cluster 8, and the push gate just
above cluster 17 (``make eco_picture``).

The change in the layout
------------------------

The stage found the type gate by structure (the AND5 whose inputs reach the
four ``port_type_q`` flops), checked that each of the 20 spares of its
table was unused and of the right cell, and made the connections. The
scratch route of the 41 changed nets took 458 um of wire, up to M5, and
came out with no rule violation after its own repair. In a first version
of the stage three new wires lay inside the ``clk_meas`` root's wider
spacing, because a net held as a special net loses its rule. The changed
nets now take the clock's rule for that route alone. A second fault came
from the DEF round trip: the abstract written from the ECO's database
listed the supply pins first, and the stage now makes them again after the
signal pins, so that the LEF is 1.2's byte for byte.

From ``eco_layers_changed.tsv`` (vias and patch shapes by layer, 1.2 then
1.3; special wires, fill and the base layers are unchanged):

====== =============== =============== ============
Layer  Vias            Patches         Nets changed
====== =============== =============== ============
V1     252,556 252,576                 41
M2                     48,436 48,457   41
V2     308,385 308,442                 40
M3                     9,249 9,266     40
V3     77,589 77,705                   39
M4                     6,209 6,227     39
V4     25,913 26,066                   31
M5                     12,735 12,735   31
V5     11,909 11,909                   0
M6                     278 278         0
M6 up  unchanged       unchanged       0
====== =============== =============== ============

Sign-off's frozen check agreed: base layers, clock tree, pins, pin order,
outline and every layer from V5 to V9 have 0 changes, and cells added,
removed, resized and moved are all 0, with 41 nets rerouted against the 43
planned. Wire length rose from 351,772.9 to 352,113.6 um and vias from
686,715 to 687,061.

The DRC deck runs on 59 of the die's 294 windows. In r20 none of them held
a wire of the change: the nearest, window 19, ends at x = 188.2 um and the
change's wires start at x = 188.9 um. Sign-off's drc check was then run
alone on r20's GDS with other draws (``--only drc --seed N``). The windows
of each draw were read against the changed nets' wires in the DEF, and
seeds 2, 3, 4 and 6 held none. Seed 5 drew window 57, which holds 243 wire
segments of 18 of the 41 changed nets, and that run passed::

  PASS  drc          3 of 3 items passed, 1002 s
        note: the deck ran on 59 of the die's 294 windows; --seed draws others
        note: 38566 markers lie in 17 rules that stock blocks break too, and are not judged

Of the unjudged stock-rule markers, 15 lie within 30 nm of a changed wire,
all on LIG, M1, V5 to M6 and M8, which the change does not touch, and none
on M2 to M5 or V1 to V4. The other 23 changed nets were checked only by the
router's rule check on the whole layout (0 markers) and by sign-off's
routing check.

Timing of the change
--------------------

Sign-off's own tables for the endpoints that the change reaches, 1.2 (run
r18) against 1.3 (run r20), worst slack in ps (``make eco_reports``,
``endpoints.rst``). The setup figures are func at SS, where the extra gates
on the write path cost 36 ps of a 2,034.5 ps period. Shift and capture keep
the same margins or more, and hold at FF is the same in every mode:

======================== ========= ================= =================
Endpoints                Count     Setup SS, before  Hold FF, before
                                   and after         and after
======================== ========= ================= =================
Entry clock-gate enables 8         +1,515.9 +1,480.2 +88.7 +88.8
``write_pointer_q`` D    4         +1,584.2 +1,548.5 +38.3 +38.3
``write_gray_q`` D       4         +1,597.5 +1,561.8 +36.1 +36.1
``meas_ready`` D         1         +1,423.6 +1,387.9 +43.1 +43.1
Entry D of tapped bits   144       +1,823.8 +1,807.5 +20.5 +26.1
SI after tapped flops    18        +1,891.8 +1,878.6 +11.3 +17.0
======================== ========= ================= =================

The tapped nets carry one more load each, so hold on the entry D pins and
on the scan inputs that they reach rose by 5.6 ps. No hold repair was
needed. The worst paths of the block are 1.2's in every mode
(``timing_figures.rst``):

======= ========== ======================================================= ==========
Mode    Check      Worst endpoint                                          Slack, ps
======= ========== ======================================================= ==========
func    setup SS   ``g_lane[2]...g_gate[1].bits[23]$_DFF_P_/D``            +26.2
func    hold FF    ``u_cmd.port_data_q[19]$_DFF_P_/D``                     +6.2
shift   setup SS   ``u_tracker.timing_q[5]$_DFF_P_/D``                     +661.8
shift   hold FF    ``u_cmd.port_data_q[19]$_DFF_P_/D``                     +6.2
capture setup SS   ``u_tracker.timing_q[5]$_DFF_P_/D``                     +661.8
capture hold FF    ``u_cmd.port_data_q[19]$_DFF_P_/D``                     +6.2
======= ========== ======================================================= ==========

The ``clk_meas`` mean arrival at its port registers moved by +0.2, +0.15
and +0.11 ps at SS, TT and FF (sign-off's port skew items), because the new
wires couple to the tree near its root. The ``clk_core`` figures did not
move.

Tests
-----

The copy's generator, run with 1.2's seed, rebuilt every 1.2 case. Ten
came out identical and ``sweep`` changed 3 of its 301 symbols, from the
report of RSRP -2048 on cell 606 on (``build/eco/cases.rst``). The three new
builders, each run again on 1.2's model, change symbols in every section:
``drop_reports`` 15 of 20, ``drop_traffic`` 71 of 122 and ``drop_resets`` 87
of 160. They ride behind ``stall_random`` (seed 2), ``races`` and
``reset_meas`` in the same runs, so the bench keeps its twelve runs.
Coverage stayed at 99.87% of lines and 99.43% of branches, the same two
branches missed as in 1.2. The coverage tool counts the new continuous
assignment as neither a line nor a branch, so the faults stand in for it:
each of the four named mutants fails the bench, in the three runs that
carry a new case and, for the RSRP ones, in ``sweep`` too. The drawn
mutants gave 28 of 30 and 15 of 20.

Before and after
----------------

============================== ================= =================
Figure                         1.2 (r17, r18)    1.3 (r20)
============================== ================= =================
Power at the workload          55.603 mW         55.608 mW
Static drop VDD / VSS          2.651% / 2.609%   2.652% / 2.609%
Worst setup SS, func           +26.2 ps          +26.2 ps
Worst hold FF, every mode      +6.2 ps           +6.2 ps
Hold FF on macro inputs        +10.9 ps          +10.9 ps
Skew within clk_core, SS       40.3 ps           40.3 ps
Cells                          73,981            73,981
Synthesized cells (sign-off)   69,621            69,496
============================== ================= =================

What was not run: the DRC deck on the change's wires (above), and any
silicon or tester check of the new patterns, which are the chip team's.
