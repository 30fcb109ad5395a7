Run r16: first full build of release 1.2
========================================

The first build with capture timed in the flow and the spare cells in place
ran from the working tree of the 1.2 changes (``make signoff THREADS=8`` on
an empty build folder, synthesis reused), before the fixes that this record
led to. It gave SIGNOFF FAIL on the record check alone, as expected, since
capture adds 35,809 timed endpoints and seven exceptions to 1.1's record.
Every other check passed, capture's slack at SS, TT and FF among them, and
so did the project's own checks.

The new flow steps worked as planned:

* 1,378 spare cells in 53 clusters (163.8 um², 1.50% of the cells), every
  core point within 14.9 um of a cluster. Placement rose from 53.4% to 53.9%
  utilization, and global routing ended with the same 2 tracks of overflow
  as 1.1. The tree builder saw 1.1's 10,999 and 407 sinks, and every spare
  reached the final netlist unchanged.
* The ``scan_en`` tree of the stitching stage (547 BUFx4 in 4 levels) is now
  kept as built. In 1.1 placement's repair had taken it apart into 264
  BUFx12f in 14 levels, with 569 ps of spread at FF; now the spread is 108 ps
  at FF and hold at the SE pins is +75.4 ps with no root cell.
* The hold repair after routing saw capture, and delay cells went in at the
  roots of the two reset pins. Capture hold at FF was +74.1 ps from
  ``scan_en`` and +21.5 ps from the resets.
* Hold buffers fell from 865 to 570, of which 226 on macro inputs (1.1: 316),
  2 in the reset trees and none in the ``scan_en`` tree.

Four findings changed the flow before the release run:

============================================ ============== ============== =================
Figure                                       1.1 (r12)      r16            Target
============================================ ============== ============== =================
Mean arrival clk_core, SS / TT / FF          262.6 / 197.3  251.9 / 187.0  within 5 ps of
                                             / 160.4        / 151.2        1.0's
Mean arrival clk_meas, SS / TT / FF          130.1 / 93.9   144.3 / 106.9  within 5 ps of
                                             / 73.8         / 85.6         1.0's
Skew within clk_core at SS (own check)       35.6           43.1           at most 40
Power at the workload                        55.57 mW       55.65 mW       55.57 mW plus the
                                                                           spares' leakage
============================================ ============== ============== =================

The spares moved cells, and the tree builder answered with other trees.
``clk_core`` got fewer levels and came 10 to 11 ps early, and ``clk_meas``
got four to five levels under a root that drove one lone BUFx12f, and came
12 to 14 ps late. The clock tree took 1,170 buffers against 1,101 and
4.96 mW against 4.86 mW, which is most of the power over 1.1. The spares
themselves draw 0.001 mW.

The fourth finding concerns the extraction that the last hold repair works
on. The flow already set the kit's via resistances: the router's
``set_layer_rc -via`` writes them into the database's cut layers, so
``flow/eco.tcl`` had them when it sourced the kit's settings, and the final
database carried them. The gap to sign-off came from the extractor. With the
flow's SPEF and with sign-off's, against sign-off's own slack, on this
layout (ps):

============================== ===================== =====================
Endpoints                      Flow SPEF, flow timer Sign-off SPEF, flow
                                                     timer
============================== ===================== =====================
Hold at FF, macro inputs (215) mean +2.6, largest    mean +0.0, largest
                               +5.2                  +0.1
Hold at FF, registers (14,515) mean -0.2, largest    mean -0.7, largest
                               +3.2                  +0.3
Setup at SS, registers under   mean -8.7             mean -3.1
60 ps (1,811)
============================== ===================== =====================

The router's timer on sign-off's parasitics agrees with sign-off, so the
flow now extracts with OpenROAD, as sign-off does, and the router reads that
SPEF (``flow/extract.tcl``).

.. image:: r16_routed.png
   :width: 420
   :alt: routed layout of run r16, placement density with M4 and M5

Not run here: the release bars and the metal-only trial. The layout of this
run is not released.
