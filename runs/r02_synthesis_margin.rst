r02: synthesis with a setup margin
==================================

Commit a88383d (RTL of 67d87d0), ``make place`` with 4 threads.

Synthesis now aims 80 ps inside the period on clk_core (setup uncertainty
107 ps in the synthesis script only; the constraints keep 27 ps). The adders
of the lanes became carry networks and the cell count rose by 5% to 70,100.

========== ========= =========
Figure     r01       r02
========== ========= =========
WNS        -52.8 ps  -17.9 ps
TNS        -212.5 ps -17.9 ps
Failing    14        1
Cells      66,537    70,100
========== ========= =========

The one failing endpoint was a reset path::

  rst_core_n -> u_cmd.bank_q/D   -17.9

The reset synchronizer's test-mode bypass was written as a mux, and synthesis
added the consensus term, so the pin reached every register even with
``test_mode`` held at 0 by case analysis. Sign-off's crossings check showed
the same path to 2,228 pins. The bypass became one AO22 cell (run r03).
