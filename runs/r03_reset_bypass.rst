r03: reset bypass cell, placed timing met
=========================================

Commit 3952d75, ``make place`` with 4 threads, 32 s.

With the reset synchronizer's bypass as one AO22 cell, no path leads from the
reset pins to the registers in functional mode, and placement meets timing at
SS with ideal clocks, scan flops, clock gates, 5% derate and the 27 ps
uncertainty. The worst path is in the gain multiplier of ``srstx_txparam``.

=============== ======== ========
Figure          r02      r03
=============== ======== ========
WNS             -17.9 ps +14.8 ps
TNS             -17.9 ps 0
Cells placed    70,990   70,709
SLVT share      14.5%    11.5%
Utilization     53.5%    53.5%
=============== ======== ========

The outline is 207.36 x 138.24 um (core 203.04 x 133.92 um), from 10,643 um2
of cells with scan and 3,872 um2 of macros. The floorplan check passes: six
macros in three face-to-face pairs on the north edge, 660 pins on the south
edge, 53 on the north, 15 chains of 734 or 735 flops on clk_core and one of
407 on clk_meas, scan_en through 254 buffers to 11,724 pins.

Not judged here: hold (no clock tree yet), routing, and the fast corner.
