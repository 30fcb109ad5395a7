r04: first routed layout and whole sign-off run
===============================================

RTL of b431a9a with the first back-end scripts (clock tree, routing,
finishing, GDS), before they were committed in 66190bc. The whole
``signoff run signoff/srstx.toml`` took 36 minutes with 4 jobs.

The layout routed with no router violation and no overflow, and 25 checks
passed, slack among them (setup +39.1 ps at SS, hold +5.7 ps at FF, in both
modes). Four failed::

  FAIL  ir     drop/VDD: 3.3583 % (at most 3), 23.5 mV at u_tracker.u_history.u_macro
               drop/VSS: 3.1246 % (at most 3), 21.9 mV at u_table.u_sram.u_macro
  FAIL  drc    rule/M6.W.2: 6 of 'Max. vertical width of M6 : 640nm' at (189.56, 96.78) ...
  FAIL  bench  a pending row with nothing failing under it
  ERROR record runs/signoff.csv has no row for srstx

The worst drop sat on the macros, which were fed through a sparse M5 macro
grid, and the core's M8 straps stood only over the macros, because pdngen
drops the via stacks of any rail that no M8 strap covers (PDN-0179). The M6
width errors were the via stacks from M5 to M8 over the macros, whose M6
landing pads grew taller than 0.64 um.

The grid script now draws the core's M8 straps itself, each on a rail of its
own net (0.288 um wide at 5.4 um pitch), widens the macro grid's M5 straps to
0.504 um at 2.16 um pitch, and limits the M5 to M8 stacks to four rows of
cuts. The stale pending row was removed.
