r01: first synthesis and placement at full size
===============================================

Commit 67d87d0, ``make place`` with 4 threads (32 s from RTL to the placed
database).

The first synthesis gave 66,537 cells and 11,431 registers with all eight
lanes, against about 52,000 in the plan. A lane came to 5,474 cells instead
of 3,500, so the lanes alone are 43,792 cells.

========================= ======
Unit                      Cells
========================= ======
``srstx_lane`` (x8)       43,792
``srstx_tracker``          5,795
``srstx_symctl``           3,577
``srstx_mapper``           3,392
``srstx_phasegen``         3,354
``srstx_txparam``          2,222
top (port buffers, glue)   1,025
``srstx_sched``              849
``srstx_cmd``                751
``srstx_table``              648
``srstx_meas``               573
``srstx_symparam``           551
========================= ======

The count is nearer 50,000 at 4 lanes (about 44,600), but 4 lanes take 408
cycles for a 272-RB comb-2 symbol against the required 204, so ``LANES`` stays
at 8 (SRSTX specification, section Lane count). Of the cells, 13,198 are
INVx1 behind the QN-only flops that scan needs. The outline at 53% comes to
204.12 x 136.08 um for this netlist.

After placement WNS was -52.8 ps on 14 endpoints, all but two in the lanes::

  g_lane[0].u_lane.u_terms...bits[18]/QN -> g_lane[0].u_lane.u_phase...bits[30]/D   -52.8
  23 FAx1 cells in a row, 830 ps of cell delay

Synthesis had built the lane's 24-bit phase sum as a ripple of full-adder
cells, because its estimate, with no wires and no skew, showed time to spare.
The fix went into the synthesis script (run r02).
