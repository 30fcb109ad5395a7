Runs r17 to r19: release 1.2
============================

Run r17 built commit 11c5622 from a clean checkout and an empty build folder
and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. It gave SIGNOFF
PASS with 29 checks passed, frozen, antenna, levels, faults and record not
applicable (it wrote the record), and every own check passed. The release
run r18 (``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` on commit
3a43626, clean checkout, empty build folder) and the plain run r19 of the
same commit both compared the record and passed, with every own check. r18
and r19 rebuilt r17's final DEF byte for byte. From r18::

  PASS  rebuilt      10 of 10 items passed, 4 s
  PASS  slack        54 of 54 items passed, 1164 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS srstx: 30 passed; not applicable: frozen, antenna, levels, faults
  check_clock_skew: clk_core skew up to 40.3 ps, limit 80; extracted, build/layout/9_finish.odb PASS

.. image:: r17_routed.png
   :width: 420
   :alt: routed layout of run r17, placement density with M4 and M5

Trials before the record run
----------------------------

Run r16 left the mean clock arrival 11 ps early on ``clk_core`` and 13 ps
late on ``clk_meas``, and the skew within ``clk_core`` at 43.1 ps. The
trials below ran the flow from an empty build folder to the final layout,
and read the mean arrivals as the constraints take them, on an extraction
made as sign-off's is, against 1.0's (262.9 and 161.5 ps for ``clk_core``
at SS and FF, 130.4 and 73.5 ps for ``clk_meas``). Skew is the project's
own check at SS.

===== =============================================== ============== ============== ===== ==================
Trial Change against the one before                   clk_core SS,   clk_meas SS,   Skew  Other
                                                      FF             FF
===== =============================================== ============== ============== ===== ==================
tB    OpenROAD extraction; the lone buffer under the  +2.9, -2.9     -5.1, +5.5     38.6  a buffer ahead of
      ``clk_meas`` root taken out; trim buffer ahead  (BUFx3 ahead)                       the root fixes an
      of an early root                                                                    early clock
tD    ``clk_meas`` root moved to the middle of its    +2.8, -3.0     +5.6, +3.9     38.6
      loads
tE    moved 60% of the way                            +2.9, -2.7     -2.6, +2.3     40.6  setup +19.3 at
                                                                                          sign-off
tC    skew aim 20 ps in place of 30                   +9.0, +3.4     +11.0, +13.1   27.5
tG    aim 20, no BUFx6f ahead of the root, root       -1.9, -3.4     +20.6, +14.6   29.0  631 hold cells
      moved 60%
tL    aim 25                                          -1.9, -3.4     +20.6, +14.6   29.2
tK    aim 20, ``clk_meas`` flattened to 1.0's levels  -2.6, -3.9     -4.2, +1.7     30.1  1,020 hold cells
      under its root and clock gates, root not moved
tJ    the same, root moved 60%                        -3.1, -4.2     +6.6, +3.8           973 hold cells
tM    release settings (aim 30, tE's tree)            +2.1, -3.3     -2.5, +2.4     40.3  704 hold cells
===== =============================================== ============== ============== ===== ==================

A shorter tree under the ``clk_meas`` root comes earlier at SS but not at FF,
since what is left is wire delay, which changes little between the corners.
Moving the root toward its loads puts that wire on the pin's driver and
gives back the cell delay that scales like 1.0's tree. A skew aim of 20 or
25 ps gave ``clk_core`` 29 ps of skew after routing, against 40 ps with 30,
but gave ``clk_meas`` a tree four to six levels deep, 15 to 21 ps late.
Making that tree flat restored its arrival, but its leaves then lay far
apart, and the repairs inserted about 1,000 hold cells, against 631 without
it. (The hold cells in the table count what the repairs inserted; the
release's 704 left 437 hold buffers in the final netlist.) The tree builder places both clocks in one
call. Built one clock a call, with the aims of 20 and 30 ps, ``clk_core``
came 47 ps late and the trial stopped. The router's own repair of a built
tree raised the spread of ``clk_core`` from 39.8 to 48.9 ps on estimated
wires (tools notes). The release keeps the aim of 30 ps and lists the skew
as a miss.

Three faults of the new flow were found in these trials and mended:

* The root repair took the new delay cell from the net, but the router's
  ``insert_buffer`` moves the net's driver onto a new net and leaves the
  loads on the old one. Where a root cell had to come out again, the flow
  removed the reset pin's inverter in one trial. It now takes the cell from
  the command's result.
* Estimating the wires again inside an incremental global route, so that the
  capture scenes had parasitics, showed violations that the repair had
  already mended, and doubled the hold buffers. Capture now joins only the
  last hold repair, on extracted parasitics.
* SLVT cells went back to LVT before the last reroute, which then took
  3.7 ps from the worst setup path, and sign-off read +19.3 ps (tE). The
  return to LVT now runs in the finishing stage on the extraction of the
  rerouted layout, where no wire moves afterwards.

Release run
-----------

r17 built the layout in about 5 minutes with 8 threads and ran the whole
sign-off in 44 minutes.

================================================ ================ ================
Figure                                           1.1 (r12)        1.2 (r17)
================================================ ================ ================
Worst setup at SS, func                          +27.8            +26.2
Worst hold at FF, func / shift / capture         +6.3 / +6.3 / -  +6.2 / +6.2 / +6.2
Hold at FF on macro inputs                       +12.5            +10.9
Capture hold at FF, ``scan_en`` / resets         not timed        +73.4 / +8.6
Hold buffers (``hold_buffers.py``)               865              437
on scan SI / macro inputs / register D           53 / 316 / 495   43 / 169 / 217
on SE or TE pins / in the reset trees            n/a              0 / 2
Endpoints under +10 ps at FF (func)              238              258
Mean arrival clk_core, SS / TT / FF              262.6 / 197.3 /  265.4 / 196.4 /
                                                 160.4            158.4
Mean arrival clk_meas, SS / TT / FF              130.1 / 93.9 /   127.9 / 94.2 /
                                                 73.8             75.9
Skew within clk_core at SS (own check)           35.6             40.3
Port registers from the mean, clk_core at SS     16.9             12.7
Power / clock power                              55.57 / 4.86 mW  55.60 / 4.95 mW
Spare cells                                      none             1,378, 1.51%
Placed cells / cell area                         72,586 /         73,981 /
                                                 10,779 um²       10,868 um²
Wire length                                      351.1 mm         351.8 mm
Static drop VDD / VSS                            2.65% / 2.61%    2.65% / 2.61%
================================================ ================ ================

The worst paths, from ``make reports`` (``timing_figures.rst``):

* func setup at SS, +26.2 ps: a CORDIC stage to the next in lane 2, 25
  logic cells, no buffer. The launch clock pin sees the edge at 277.6 ps
  and the capture pin at 240.0 ps, so the path loses 37.6 ps to the
  offset of the two leaves.
* hold at FF in all three modes, +6.2 ps: ``cmd_data[19]`` into
  ``u_cmd.port_data_q[19]`` through the port's input buffer, which the hold
  repair sized to an HB1. The budget's 0 ps counts from the mean arrival,
  146.6 ps, and the register's clock comes 23 ps later.
* shift and capture setup at SS, +661.8 ps: a FIFO word into the tracker
  across the clocks, under the 889 ps bound.

::

  capture: scan_en (clk_core) to u_meas flops, setup SS  +6,349.4
  capture: reset pins to their first synchronizer flops, hold FF  +8.6
  func: rst_core_n to u_core_reset_sync.meta, setup SS  +27.8 (889 ps bound)

Each reset pin got one HB1 at its root on global routes. The cell costs the
functional bound of ``rst_core_n`` 74 ps at SS (+102.2 ps in 1.1, +27.8 ps
now). The root repair keeps that bound over 30 ps on its own reading, which
gave +47.4 ps on global routes, so the rule did not bind.

Hold at FF by the flow against sign-off, on the final layout, by kind (the
router's timer on the OpenROAD extraction of ``final.def`` against
sign-off's per-endpoint table, ps):

=================== ====== ======= =======
Endpoints           Count  Mean    Largest
=================== ====== ======= =======
Macro inputs        328    +0.01   +0.09
Register D          3,580  -0.84   +0.15
Scan SI             10,903 -0.00   +0.10
Output ports        525    -16.09  -16.07
=================== ====== ======= =======

With the router's own extraction (run r16) the macro inputs read up to
+5.2 ps. The extra hold uncertainty at the macros' clock pins fell from
7.5 to 4 ps and the last repair's margin from 8.5 to 6.5 ps. Setup at SS
reads 3.1 ps worse in the flow on average. ``make reports`` keeps the
estimate table of ``hold_estimate.py``, which compares the flow's reading
before the last repair with sign-off's after it.

Chain order against 1.1 (``make reports``, ``scan_order_diff.rst``): all 16
chains keep their ports, lengths and clocks, but 11,145 of 11,390 hops are
new and 15 flops keep their place. Chains 1 to 14 hold only flops that were
on other chains in 1.1, and chain 0 holds 277 of them. Chain 15 keeps its
407 flops, 287 hops of it changed. The patterns must be generated again.

========= ============ ============= ============= ==========
Chain     Flops        From another  Hops changed  Polarity
                       chain                       changed
========= ============ ============= ============= ==========
0         733          277           606           367
1 to 14   733 or 734   all           all           319 to 415
15        407          0             287           224
========= ============ ============= ============= ==========

Metal-only trial
----------------

``make metal_trial metal_trial_checks`` on the layout of r17 (rebuilt in a
second build folder, ``final.def`` equal byte for byte) clocked
``spare_22_SDFHx1_0`` at (104.08, 50.35) um from
``clknet_leaf_1_g_lane_4__u_lane_g_pair_1__u_stage_u_stage__0001_``, put its
SE on the ``scan_en`` net ``scan_en_0_121``, stitched it into chain 0 after
``g_lane[4]``'s flop that drove net ``_302_``, and fed its D from
``spare_22_NAND2x1_0``. Six nets were routed again, with no router or
antenna violation. The configuration ``signoff/srstx_metal_trial.toml``
froze the base layers, pins, pin order and outline against r17's final DEF::

  PASS  frozen       4 of 4 items passed, 156 s
  base_layers 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 6

The scan shift check passed through all 16 chains, chain 0 now 734 flops and
no longer inverting::

  check_scan_shift: 16 chains of 407 to 734 flops, 848 shift cycles, build/metal_trial/metal_trial.v PASS

Not run on the trial: timing of the new hops, which a real change must meet
in all three modes, and the rest of sign-off.

Not checked
-----------

The DRC deck ran on 59 of 294 windows, as in every release. The trials'
figures are the flow's and the own check's; sign-off ran only on r16, tE
(timing, power and clocks) and r17 to r19.

