r08: release bars
=================

Commit f80a8cd, ``make signoff BUILD=build/rel1 THREADS=4
SIGNOFF_FLAGS=--release`` from an empty build folder. This was the first run
with the release bars and with the outline goal of the locked limits
(``die_area_um2`` between 28,665 and 28,666 um2). The design and the flow are
those of r06, and the build reproduced it exactly: the final DEF, the
Liberty, LEF and SDC views came out byte for byte equal to r06's.

The release bars added nothing that failed. The report has ``"release":
true`` and the same 29 checks as the plain run r07, and the record compared::

  PASS  lock         2 of 2 items passed
  PASS  goals        4 of 4 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 59 of the die's 294 windows; --seed draws others
  PASS  record       17 of 17 items passed
  SIGNOFF PASS srstx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off part took 36 minutes. The own checks ran afterwards on the same
build, but from a working tree that already held the skew check as changed
in 360081c (skew and insertion delay only), and passed::

  check_clock_skew: clk_core skew up to 38.6 ps, limit 80; extracted ... PASS

The drc check judges a fifth of the die's 10 um windows on each run. To see
more of the die, five more draws ran on the same GDS with ``signoff run
--only drc --seed N`` (N = 2 to 6), each in a folder of its own.

==== ================================== ==========
Seed Result                             Time
==== ================================== ==========
2    ``PASS drc 3 of 3 items passed``   18 minutes
3    ``PASS drc 3 of 3 items passed``   19 minutes
4    ``PASS drc 3 of 3 items passed``   20 minutes
5    ``PASS drc 3 of 3 items passed``   15 minutes
6    ``PASS drc 3 of 3 items passed``   15 minutes
==== ================================== ==========

Each draw judged 59 windows of its own choosing. The draws may overlap, and
how much of the die the six draws covered together was not counted, so the
deck has still not judged the whole die in one piece.

No [[rebuilt]] view was listed yet, so rebuilt was not applicable here; the
committed views and their entries came after this run.
