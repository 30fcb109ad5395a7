Run r15: capture constraints timed on the 1.1 layout
====================================================

Before any layout work for release 1.2, the draft capture constraints
(``constraints/srstx_capture.sdc``) were timed on the database of release 1.1
(run r12's build, commit 990e966) with ``signoff run --only
timing,crossings`` and an output folder of their own. Capture runs both
clocks at 10 ns from the tester, holds ``test_mode`` at 1, and times
``scan_en`` and both reset pins as inputs with the test budget of 0 to
3,000 ps against each clock they reach. Three drafts were run.

============ ============================================ ===================================
Draft        Change                                       Result
============ ============================================ ===================================
1            crossing bound and dropped hold checks       setup met everywhere, constrained
             written from each clock's registers          passes; hold fails at 1,098
                                                          endpoints, by up to 122 ps at SS;
                                                          one crossing unlisted
2            cross-clock checks from the test controls    crossings pass; constrained fails:
             removed by full false paths, capture added   paths from the test controls to
             to the entry of the synchronized resets      13,061 endpoints across the clocks
                                                          have no bound
3            only the cross-clock hold checks of the      timing, crossings, constrained,
             test controls dropped                        exceptions, clocks and sdc pass;
                                                          hold fails at 4 endpoints
============ ============================================ ===================================

Draft 1 followed the plan's first reading. With the bound written from the
registers (``-from [all_registers -clock ...]``) and not from the clocks, the
port paths keep the tester's period, and the 2 ns setup failure that a bound
from the clocks would give (finding Q1) does not appear. Its hold failures
were all ``scan_en`` and reset paths launched against ``clk_meas`` and caught
by ``clk_core`` registers. The two clocks' mean arrivals lie 130 ps apart at
SS, so a 0 ps minimum delay counted from one clock's edge is early for the
other clock's registers. The tester sets these pins against each clock's own
edge, so those checks ask for more than the protocol does::

  Startpoint: scan_en (input port clocked by clk_meas)
  Endpoint: u_mapper.ta_valid$_SDFF_PP0_ (clocked by clk_core)
      0.0674 ^ u_meas.g_entry[7].word_q[9]$_DFF_P_/CLK   (reference pin of clk_meas)
      0.0901 v u_mapper.ta_valid$_SDFF_PP0_/SE
      0.1664 ^ u_mapper.ta_valid$_SDFF_PP0_/CLK
     -0.0867   slack (VIOLATED)

The crossings check also found the core side's synchronized measurement reset
entering the ``clk_meas`` clear synchronizer, which the functional entry
covers, so capture joined that entry.

Draft 2 removed the cross-clock checks of the test controls with full false
paths. Sign-off's constrained check then failed, since a false path takes the
bound away from a path between the clocks. Draft 3 drops only their hold
checks, as for every other path between the clocks, and keeps setup at the
tester's period. It passed every check it ran but slack, which failed by up
to 15.5 ps on four endpoints, each the first pin a test control reaches:

================================================= ============== ======== ========
Endpoint                                          From           Hold SS  Hold FF
================================================= ============== ======== ========
``u_meas_reset_sync.meta$_DFF_P_/D``              ``rst_meas_n`` -15.5    -14.7
``u_meas.u_meas_reset_sync.meta$_DFF_P_/D``       ``rst_meas_n`` met      -8.6
``u_mapper.ta_valid$_SDFF_PP0_/SE``               ``scan_en``    met      -5.8
``u_core_reset_sync.meta$_DFF_P_/D``              ``rst_core_n`` met      -2.5
================================================= ============== ======== ========

These are for the layout to mend (item 2 of the release): the flow now times
capture in its hold repair and delays each test control at the root of its
tree. In 1.1 the ``scan_en`` tree of the stitching stage had been taken apart
by placement's repair and rebuilt as 264 BUFx12f in 14 levels, with 569 ps
of spread at FF (``make reports``, ``test_trees.rst``, on the r12 build). The
flop next to the root, ``u_mapper.ta_valid``, sees ``scan_en`` first.

The two paths that the plan asked for, by sign-off's parasitics of the 1.1
layout, in ps:

================================================= ========= ======== ========= ========
Path                                              Setup SS  Hold SS  Setup FF  Hold FF
================================================= ========= ======== ========= ========
``scan_en`` to chain 15 (``u_meas`` flops' SE)    +6,072.0  +146.7   +6,413.3  +98.6
``rst_core_n`` through the bypass to the clear    +6,468.1  +214.2   +6,691.5  +104.6
synchronizer ``u_meas.u_core_clear_sync`` on
``clk_meas``
================================================= ========= ======== ========= ========

The setup figures are the ``clk_core``-referenced launch into ``clk_meas``,
which keeps the tester's full period. ``scan_en`` reaches chain 15 through
ten of the 1.1 tree's BUFx12f in 423 ps at FF::

  3000.0 3172.6 v input external delay
     1.3 3173.9 v scan_en (in)
    22.3 3196.1 v scan_en_buffer_3_0/Y (BUFx4_ASAP7_75t_L)
    31.9 3228.0 v rebuffer4/Y (BUFx12f_ASAP7_75t_L)
     ...
    41.5 3587.2 v rebuffer83/Y (BUFx12f_ASAP7_75t_L)
     9.3 3596.5 v u_meas.g_entry[1].word_q[5]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

and ``rst_core_n`` reaches the clear synchronizer through the bypass cell in
164 ps at FF::

  3000.0 3172.6 v input external delay
    15.5 3189.4 v input1655/Y (BUFx2_ASAP7_75t_L)
    15.5 3204.9 ^ u_core_reset_sync._06_/Y (INVx2_ASAP7_75t_L)
    45.7 3250.6 ^ u_core_reset_sync.u_bypass/Y (AO22x1_ASAP7_75t_L)
     ...
     0.0 3336.7 ^ u_meas.u_core_clear_sync.meta[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

Not run here: every check outside timing and crossings. The functional and
shift modes gave the figures of run r12 again, since their constraints did
not change.
