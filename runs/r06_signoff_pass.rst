r06: sign-off passes
====================

Commit b45c681 (RTL frozen at b431a9a), ``make signoff BUILD=build/final
THREADS=4 SIGNOFF_FLAGS=--record`` from an empty build folder: RTL to GDS and
the hand-off views in about two minutes, then the whole sign-off run in 38
minutes and the project's own checks. The run wrote ``runs/signoff.csv``.

From the sign-off report::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  N/A   antenna      the kit has no antenna rules
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS srstx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks::

  check_scan_shift: 16 chains of 407 to 734 flops, 848 shift cycles ... PASS
  check_reset_x: cmd_ready, ifft_valid, ta_valid, scan_out ... meas_ready ... PASS
  check_clock_skew: clk_core skew up to 38.6 ps, limit 80; port registers up to 7.9 ps from the mean ... PASS
  check_slvt: SLVT 10772 of 77169 cells, 14.0%, limit 32% ... PASS
  check_utilization: starting utilization 52.25%, target 53% +/- 1.0 ... PASS

============================== ==========================
Figure                         r06
============================== ==========================
Setup slack, SS (func)         +31.5 ps
Hold slack, SS / TT / FF       +17.5 / +9.8 / +5.1 ps
Skew in clk_core, SS           38.6 ps
Insertion delay, mean          263 ps
Port registers from the mean   20.6 ps (sign-off), 7.9 ps (own check)
Clock-pin slew, TT             40.4 ps
Static drop, worst rail        2.66% (18.6 mV)
Power, workload                56.4 mW (27.3 mW of it in the macros)
Placed cells                   77,169 (SLVT 14.0%)
Utilization after routing      55.6%
Wire length                    340 mm, 699,034 vias
============================== ==========================

What rests on estimates: every path and the power of the six macros use the
fakeram typical-only views with a 10% derate, and the static drop uses an
assumed bump plan. The kit has no antenna rules, so the antenna check has
nothing to judge. The run had ``--record`` and so did not compare its figures
with a record. Run r07, a plain ``make signoff`` on commit c2a1354 (the same
design, with these records added), compared them: ``PASS record 17 of 17
items passed`` and ``SIGNOFF PASS srstx: 29 passed``, with every figure equal
to r06. The own checks' inputs were unchanged, so make did not run them again.
