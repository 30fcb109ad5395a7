Runs r35 to r39: release 1.6, at-speed capture on every product
===============================================================

.. role:: absent(literal)

Release 1.6 adds a fourth timing mode, ``atspeed``, to the four products:
capture by launch on capture, with one clock pulsed twice at its functional
period while the other is stopped (specification, section Test). No RTL
and no layout changes. Each product gains its at-speed constraints and SDC
view, and sign-off judges them in every configuration. Figures are from
sign-off unless a script is named, in ps at SS for setup and FF for hold.

Constraints and trial runs
--------------------------

``constraints/srstx_atspeed.sdc`` is func's file with ``test_mode`` at 1
and both reset pins at 1 by case analysis, so the reset pins lose their
input delays and their 889 ps bound. ``scripts/grade_sdc.py`` writes the
grade's copy, rewriting the core clock and the two crossing bounds. Before
the records, sign-off's crossings and timing checks ran on the working
build of 1.2 and the grade with the new mode (``--only
crossings,slack,clocks,electrical,sdc,constrained,exceptions``, commit
37320c9's files, 32 minutes): SIGNOFF PARTIAL with all 7 checks passing on
each. The crossings check found in ``atspeed`` the same 345 crossings as in
capture, one of them taken by the entry of the synchronized resets, which
therefore names the mode:

======== ========= ========== ========= ========
Mode     FIFO      Gray       Reset     Crossings
         words     pointers   crossings
======== ========= ========== ========= ========
func     336       8          5         349
capture  336       8          1         345
atspeed  336       8          1         345
======== ========= ========== ========= ========

The at-speed SDC views of the four products were built from the released
layouts in the working build. ``make release_views`` and its three
counterparts left every existing view byte for byte as committed and
added only ``srstx_atspeed.sdc`` in each of ``views``, ``eco/views``,
``grade/views`` and ``lp/views``. The final DEFs stayed 0d802743…cb08b (1.2),
a190439c…5aac (1.3), cca70f42…0a56 (grade) and b9dd721e…5767 (1.5).

Runs r35 to r38: the records
----------------------------

Each configuration's record was written again by ``signoff run
signoff/NAME.toml --record --only slack,constrained,exceptions`` on the
release build of 1.5 (run r34, commit 761936c's layouts), each from its own
clone of commit 37320c9 so that no two runs wrote one table. They ran two at
a time with nothing else heavy beside them but CI: r35 (``srstx``) and r36
(``srstx_1200``) in 35 minutes, then r37 (``srstx_eco``) and r38
(``srstx_lp``) in 31. Each gave SIGNOFF PARTIAL with its three checks
passing and wrote seven figures. Setup, hold, period and the bound of the
crossings came out as before. The moved rows:

==================== ================ ================ ================ ================
Figure               ``srstx``        ``srstx_eco``    ``srstx_1200``   ``srstx_lp``
==================== ================ ================ ================ ================
exceptions           23 to 31         23 to 31         23 to 31         23 to 31
timed_endpoints      83,963 to        83,963 to        83,963 to        83,987 to
                     108,037          108,037          108,037          108,067
excepted_endpoints   13,383 to        13,383 to        13,383 to        13,395 to
                     13,485           13,485           13,485           13,497
==================== ================ ================ ================ ================

The eight new exceptions are the four case analyses and the two crossing
bounds with their two dropped hold checks. Sign-off found a reason beside
each of the 31 and a path for each in some mode. Slack by mode in the
records, worst over the paths of each mode:

============ ======= ======= ======= ======= ======= =======
Product      Setup   Setup   Setup   Hold    Hold    Hold
and mode     SS      TT      FF      SS      TT      FF
============ ======= ======= ======= ======= ======= =======
1.2 func     +26.2   +157.0  +228.4  +19.5   +12.0   +6.2
1.2 atspeed  +26.2   +190.6  +252.8  +19.5   +12.0   +6.2
1.3 func     +26.2   +157.0  +228.4  +19.5   +12.0   +6.2
1.3 atspeed  +26.2   +190.6  +252.8  +19.5   +12.0   +6.2
grade func   +11.1   +143.5  +193.4  +16.2   +11.9   +6.1
grade        +11.1   +143.5  +193.4  +16.2   +11.9   +6.1
atspeed
1.5 func     +26.1   +176.2  +242.1  +20.5   +12.6   +6.6
1.5 atspeed  +26.1   +181.1  +242.1  +20.5   +12.6   +6.6
============ ======= ======= ======= ======= ======= =======

At-speed slack equals func's or is larger, as the specification argues:
every at-speed path is a func path with the same required time, and the
paths that func has beyond it are the reset pins' bounds, which set func's
worst setup at TT and FF on 1.2, 1.3 and 1.5.

The new checks and their failing cases
--------------------------------------

Each check written for this release was run on a bad input before it was
kept.

``scripts/check_doc_names.py`` (``make doc_names``, in CI) on the README of
release 1.5 and the documents of that commit:

.. code-block:: text

   README_r15_probe.rst:27: image runs/r31_routed.png is not a tracked file
   README_r15_probe.rst:594: signoff/pending names no tracked file
   check_doc_names: 5 documents, 1 images, 150 names under tracked folders, 0 marked absent; 2 not found
   check_doc_names: 2 names in the documents are not tracked files
   exit 1

The README now shows ``runs/r33_routed.png`` and writes the pending list
as :absent:`signoff/pending`. A tracked file written that way fails too
(``signoff/srstx.toml is marked absent but is tracked``, exit 1).

``scripts/check_clock_arrival.py`` (``make grade_checks lp_checks``, in
``make signoff``) on 1.5's report of run r34 with ``clk_meas`` made 38.1 ps
later at SS and 23.4 ps later at FF, as run r31 read it:

.. code-block:: text

   clk_meas  SS      130.4     164.30      +33.90      FAIL
   clk_meas  FF      73.5      95.27       +21.77      FAIL
   check_clock_arrival: srstx_lp departs from 1.0's arrival by more than 5 ps: clk_meas at SS +33.90 ps, clk_meas at FF +21.77 ps
   exit 1

It also fails on a report without one of the six figures, on a missing
report, and on the working build's report of run r33, which ran no clocks
check. ``scripts/read_sdc_views.py`` (in ``make read_views`` and its three
counterparts, in CI) fails on an at-speed view with ``scan_en`` held at 1,
on a mode it has no rule for, on a view without the ``-min`` delay of
``ta_valid``, and on 1.2's view read at the grade's period. With
``READ_VIEWS_MODE=atspeed`` the view reader stops (``FAIL: no Liberty views
of mode atspeed``), and ``make build/views/srstx_atspeed_FF.lib`` has no
rule.

Run r39: the release run
------------------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` ran on a clean clone of
685d919 (the records' commit) with an empty build folder, alone on the
machine, in 157 minutes. It rebuilt the final DEFs of 1.2
(0d802743…cb08b), 1.3 (a190439c…5aac), the grade (cca70f42…0a56) and 1.5
(b9dd721e…5767) byte for byte, and every view that the ``rebuilt`` entries
hold, the new at-speed SDC views included, equal to the committed files.

============== ================ ======= ======== ======= =============== =========
Configuration  Verdict          Checks  Rebuilt  Faults  Mutants, all /  Record
                                passed                   control
============== ================ ======= ======== ======= =============== =========
``srstx``      SIGNOFF PASS     29      11 of 11 none    29/30, 15/20    17 of 17
``srstx_eco``  SIGNOFF PASS     31      11 of 11 4 of 4  29/30, 15/20    17 of 17
``srstx_1200`` SIGNOFF PASS     31      12 of 12 4 of 4  28/30, 15/20    17 of 17
``srstx_lp``   SIGNOFF PASS     31      12 of 12 7 of 7  28/30, 15/20    17 of 17
============== ================ ======= ======== ======= =============== =========

From the log of ``srstx_lp``, the items that the new mode touches:

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed, 5 s
   PASS  crossings    10 of 10 items passed, 440 s
   PASS  slack        72 of 72 items passed, 1450 s
   PASS  exceptions   3 of 3 items passed, 2640 s
   PASS  constrained  33 of 33 items passed, 2641 s
   PASS  sdc          43 of 43 items passed, 2643 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srstx_lp: 31 passed; not applicable: lock, antenna, levels

Setup and hold in every mode of r39 equal the records' (table above). The
own checks passed on all four layouts: scan shift (16 chains), four-state
reset, skew (1.2 and 1.3 40.3 ps, grade 72.7 with its named early sink,
1.5 51.0), SLVT (4.5%, 4.5%, 3.1%, 3.5%), starting utilization, the
abstract of the grade and 1.5 against 1.2's, and the new mean-arrival check:

.. code-block:: text

   Mean clock arrival of srstx_1200 in func mode against release 1.0's, window +/-5 ps:
   clk_core  SS      262.9     265.95      +3.05       pass
   clk_core  TT      198.1     197.90      -0.20       pass
   clk_core  FF      161.5     160.12      -1.38       pass
   clk_meas  SS      130.4     129.83      -0.57       pass
   clk_meas  TT      93.8      93.93       +0.13       pass
   clk_meas  FF      73.5      73.94       +0.44       pass

The same check on 1.5 read +3.43, -0.24 and -1.87 ps for ``clk_core`` and
-4.20, -2.49 and -1.63 ps for ``clk_meas``.

The mutant survivors are of the kinds listed since 1.2: non-sign bits of a
CORDIC stage's ``z >= 0`` (one in 1.2 and 1.3, two in the grade and 1.5,
where the draw also took bit 14 of ``g_lane[5]``'s stage 1), and 1.2's five
control survivors.

Time and memory of ``make signoff`` with four modes, from the machine's used
memory sampled every 10 s (0.7 GB before the run):

=================================== ======== ===========
Phase                               Minutes  Peak used
=================================== ======== ===========
Builds of the four products         32       5.6 GB
Sign-off of the grade and 1.5       64       35.8 GB
Sign-off of 1.2 and 1.3             57       34.3 GB
Own checks                          4        1.5 GB
=================================== ======== ===========

Two sign-offs at a time leave about 11 GB of the 47 GB free, and four at
once ran out of memory in release 1.4, so ``SIGNOFF_JOBS`` stays at 2.

r39's clone lay outside the folder of the locked files, so each
configuration's lock item found nothing to compare and was N/A. Run r40
ran the lock item alone (``--only lock``, since ``--release`` runs every
check) on each configuration from a clone of 685d919 beside the locked
files, against r39's build: PASS for all four. ``signoff lock`` in the
working checkout compared the 19 locked files and passed as well.

Not run for this release: ``make reports``, whose timing tables still cover
func, shift and capture only.
