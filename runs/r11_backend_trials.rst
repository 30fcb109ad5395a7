r11: back-end trials for release 1.1
=====================================

Trials of the clock tree, scan order and hold repair, each from release 1.0's
placement (the netlist, floorplan, stitching and placement stages of 1.0 are
unchanged, and their databases were reused). Each trial ran the tree, routing,
the repair on extracted parasitics, finishing and the flow's own extraction,
in one to three minutes. Five of them also ran sign-off's ``power``,
``clocks`` and ``slack`` checks. The trials ran on working copies of the
scripts between commits 899567d and the release commit. The figures marked
"flow" are the flow's own extraction (``flow/timing.tcl``), which read setup
5 to 10 ps worse than sign-off and hold up to 3.3 ps better at registers and
5.9 ps better at the macros.

Hold buffers
------------

1.0 repaired hold on the clock-tree stage's estimates and again on global
routes. Three causes made its 5,282 buffers:

* The chains were stitched by place before the tree, so 6,456 of 11,390 hops
  joined flops on different leaves and 5,324 flops under different clock
  gates. A hop across gates loses the common-path credit of the 5% derates
  as well as the leaves' spread.
* The router's hold repair also padded ends that already met its margin.
* The tree stage's estimate of the macros' clock wires was pessimistic.

================================================ ======= ===== ===== ====== ====== ======
Trial (same placement)                           Hold    SI    SRAM  Setup  Hold   Notes
                                                 buffers       pins  SS     FF
                                                                     flow   flow
================================================ ======= ===== ===== ====== ====== ======
1.0 (r09)                                        5,282   3,211 776   +22.6  +5.2
A: no hold repair on the tree's estimates, LVT   2,108   602   189   +31.8  +7.2   [1]
   HB cells on global routes, chains cut by
   leaves in x strips
B: as A, late leaves of a chain before early     2,020   557   183   +29.8  +7.8
   ones
C: as A, chains in the order of a walk through   1,906   100   255   +35.9  +7.4   [2]
   the clock tree
D: C and a repair on extracted parasitics        2,167   172   267   +35.9  +10.1
E: D with the router's padding off               467     37    149   +36.7  +5.6   [3]
================================================ ======= ===== ===== ====== ====== ======

[1] 476 of the 1,077 hops across leaves still took buffers, and none of the
10,313 hops within a leaf. [2] Hops across gates fell to 364, and only 77 of
1,078 hops across leaves took buffers. [3] 281 of the 467 remaining buffers
sit on register D pins, mostly register-to-register copies across gates.

A first version of the restitching cut the old last flop's QN off a buffer
that also drove the ``meas_ready`` port. Sign-off's ``power`` check caught it
on trial E (the workload's ``meas_ready`` stayed low); the tail of a chain is
now taken only at the buffer that drives ``scan_out`` alone, and ``gatesim``
and ``power`` passed on the next trial (F, the same flow with that fix).

Clock tree
----------

1.0's tree had 1,028 leaves of 10.6 registers on average under 317 clock
gates, and 92 BUFx24 at the tops of its gated branches, which took 0.52 mW at
the workload. Sign-off read its clock power as 5.15 mW. The figures below are
the flow's mean arrival without derates and, for a quick comparison, the
clock group of a power report at SS with default activity (not sign-off's).

============================================= ======== =============== ============== ==========
Tree                                          Clock    clk_core mean   clk_meas mean  Clock mW
                                              buffers  SS / FF (flow)  SS / FF (flow) (SS, flow)
============================================= ======== =============== ============== ==========
1.0: 24 sinks in 20 um, BUFx24 root           1,236    262.9 / 161.1   132.1 / 74.1   6.64
32 sinks in 30 um                             907      257.7 / 159.2   127.5 / 72.0   7.12
40 sinks in 40 um                             790      257.9 / 159.7   148.6 / 88.2   7.19
24 sinks in 30 um                             1,147    235.2 / 142.1   149.1 / 88.5   6.24
20 sinks in 30 um                             1,094    256.8 / 157.3   129.9 / 73.7   6.32
20 in 30 um, BUFx16f as root cell everywhere  1,120    245.2 / 149.5   136.1 / 76.3   6.00
  same, BUFx2 ahead of the clk_core root      1,121    259.9 / 157.8   134.8 / 75.6   5.97
BUFx2 and BUFx3 added to the buffer list      1,414    237.0 / 141.5   148.0 / 88.0   6.24
20 in 30 um, BUFx16f at branch tops, BUFx16f  1,095    260.4 / 158.7   129.4 / 73.3   6.10
  root and BUFx6f ahead of it on clk_core
  same, BUFx12f at branch tops (K16, chosen)  1,095    260.3 / 158.4   129.5 / 73.3   6.01
============================================= ======== =============== ============== ==========

Fewer, larger leaves cut the buffer count but raised the clock power,
because the leaves took larger cells. What paid was smaller cells at the
tops of the branches. The builder's root cell is also its branch-top cell,
and a BUFx16f root for both clocks gave clk_meas a third level of buffers
and 5.5 ps more arrival at SS by sign-off (trial K2), so the branch tops are
resized after the tree is built and the clock roots are chosen apart. The
time that the smaller cells save on clk_core is put back ahead of its root,
where a BUFx6f driving a BUFx16f root came within 1.5 ps of 1.0's mean at SS
and FF. Trials are named by letter (A to F, K2 to K16) in the tables below. A buffer at the clk_meas port, meant to drive the 40 um wire from the
south edge, gained 6 ps on the estimate and nothing after extraction.

Power
-----

Sign-off's power at the workload, from the same analysis as 1.0's:

======================================================= ======== ======== ========
Trial                                                   Power mW Clock mW Setup SS
======================================================= ======== ======== ========
1.0 (r09)                                               56.36    5.15     +31.5
F: 1.0's tree, new hold repair                          56.09    5.13
K2: BUFx16f root cell everywhere, BUFx2 root delay      55.67    4.75     +27.5
K9: branch tops resized, BUFx6f root delay, setup       56.00    4.91     +43.8
    margin 15
K12: K9 and SLVT cells back to LVT down to +20 ps       55.59    4.91     +24.1
K13: the same down to +30 ps                            55.63    4.91     +33.9
K15: BUFx16f branch tops, BUFx16f clk_core root behind  55.60    4.90     +27.8
     a BUFx6f, setup margin 15, LVT down to +25 ps
K16: K15 with BUFx12f branch tops (chosen)              55.57    4.86     +27.8
======================================================= ======== ======== ========

The repair's own power recovery, run on global routes, was taken back by the
router because it saved no area, and changed nothing. K16 reached 55.57 mW,
0.07 mW over the release target of 55.5 mW, with its hold at FF +6.3 ps, the
macro inputs +12.5 ps, and both clocks' mean arrival within 1.2 ps of 1.0's
at SS, TT and FF by sign-off. Setup at +27.8 ps leaves no room for more LVT
cells. Returning SLVT cells
with setup slack to LVT after routing saved 0.41 mW: an SLVT flop took
1.76 uW at the workload against 0.85 uW for an LVT one.

What was not checked
--------------------

The trials' DRC, LVS, IR drop and equivalence were not run; the release run
r12 runs them on the chosen flow. Hold slack after each trial is the flow's,
except where sign-off's ``slack`` check ran.
