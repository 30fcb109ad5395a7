Runs r41 to r48: release 1.7, ports in reset and a 44-bit slot count
=====================================================================

.. role:: absent(literal)

Release 1.7 mends two faults of release 1.3's function in 1.3, the grade
and 1.5: a port could take one more transfer after its logic had entered
reset, and the drift of a cell whose history spans 65,536 slots or more
was computed from a wrapped slot difference (specification, section
Release 1.7). 1.3 is laid out anew in 1.2's place, and so are the grade and
1.5. 1.2 is unchanged. Figures are from sign-off unless a script is named,
in ps at SS for setup and FF for hold.

The mends and their tests
-------------------------

The mends are ``fixes/rtl.patch`` and ``fixes/model.patch``, applied after
``eco/`` to the patched copy of the sources. The testbench's two new runs
(``fixes/tests.patch``) were first run on the copy before the mends, where
both fail:

.. code-block:: text

   command words taken at edges 1 2 3 after rst_core_n fell, none allowed after edge 2
   reports taken at edges 1 2 3 after rst_meas_n fell, none allowed after edge 2
   report 14, 70000 slots after the first: ta_offset 1171, expected 1157 (drift 62 at age 16; the offset implies drift 944 to 1007)

On the mended copy both pass, and every symbol of ``drift_span`` implies a
drift of 62. The frozen testbench's ``reset_core`` run failed on the mended
copy (``ta_valid is 0, expected 1 (symbol 9)``, ``a refused beat did not
stay on the pins``, 10 errors), since it judged the outputs normally until
the third edge after the pin fell. The patched testbench judges them from
the second, and then all twelve runs pass. The bench of the patched copy
passed 16 of 16 items with coverage and mutants on the working build, and
the faults item of 1.3's configuration caught 8 of 8 faults (550 s), the
four new ones included.

The cases that the patched generator writes are the same as before the
mends, word for word, so the case check of the patched copy is unchanged.
Synthesis of the mended 1.3 gave 70,753 cells and 11,354 registers
(69,502 and 11,406 before). Its summary reads the clock missed by 82 ps,
all of it a reset pin timed through the bypass cell to the masked outputs,
which layout and sign-off do not time (design review, G3). With the bypass
cells' pin arcs disabled in synthesis the netlist came out the same byte
for byte.

Layout trials
-------------

Each product was first laid out with the settings of its release. The
layouts met timing, but the mean clock arrivals moved (the ECO stage's
log, in ps against 1.0's at SS / FF, after the stage's trim at the clock
pin where it applies):

============== ============================================ ============== ============== ===========
Product, trial Settings changed                             ``clk_core``   ``clk_meas``   Trim
============== ============================================ ============== ============== ===========
1.3, a         1.5's clock settings without its macro gates +1.4 / -2.6    +10.2 / +5.9   BUFx5
1.3, b         1.2's clock settings                         +1.4 / -2.6    +17.4 / +10.7  BUFx5
1.3, c         a, clk_meas root 30% of the way to its loads +1.9 / -2.4    -0.6 / +4.0    BUFx5
1.3, d         a, clk_meas root at the pin                  +0.8 / -3.1    -6.2 / +4.0    BUFx5
Grade, a       release 1.4's                                -1.0 / -5.1    +15.6 / +10.1  BUFx4
Grade, b       a, FIFO entry gates on the clk_meas root     -0.1 / -4.4    -4.7 / -1.2    BUFx4
Grade, c       b, clk_meas root 70% of the way              -0.6 / -4.6    +0.9 / +0.5    BUFx12
Grade, d       c, BUFx24 clk_core root                      +0.8 / -3.5    +1.4 / +0.7    BUFx5
Grade, e       d, early sink one level up                   +1.4 / -2.8    +1.6 / +0.8    BUFx5
Grade, f       d, skew aim 25 ps                            +8.3 / +4.3    -4.7 / -0.9    none
1.5, a         release 1.5's                                +20.9 / +10.9  +0.0 / -1.1    none
1.5, b         a, BUFx16f root and no delay buffer          +8.2 / +2.9    +0.2 / -1.0    none
1.5, c         a, BUFx24 root and no delay buffer           +13.8 / +6.8   -2.0 / -2.0    none
1.5, d         c, BUFx24 branch tops                        +19.2 / +13.1  +1.1 / +0.7    none
1.5, e         a, BUFx12f root and no delay buffer          +6.3 / +1.2    -0.7 / -1.3    none
1.5, f         b, BUFx8 branch tops                         +23.2 / +9.8   +4.0 / +1.3    none
1.5, g         e, clock slew aim 45 ps                      -1.0 / -5.1    +0.0 / -0.2    BUFx4
1.5, h         e, no BUFx4 in the tree                      -3.5 / -5.4    +4.8 / +1.7    HB1xp67
1.5, i         b, clock slew aim 45 ps                      +0.4 / -3.7    +0.4 / +0.0    BUFx4
1.5, j         c, clock slew aim 45 ps                      +1.1 / -3.4    -0.5 / -0.4    BUFx2
============== ============================================ ============== ============== ===========

The trim adds only delay, about 1.65 times as much at SS as at FF, so a
late tree stays late, and a tree early by about the same at both corners
(grade a, 1.5 g) ends up to 5.1 ps early at FF. A bigger clk_core root
came later on 1.5 (b, c) and earlier on the grade (d), both by about the
same at SS and FF. 1.5's tree levels ran slower than the grade's for the
same register (the core reset synchronizer's second stage at SS: 287.8 ps
on 1.5 e, 298.5 ps on grade b with two more cells ahead of its root, the
root's output 21.7 ps later), and a slew aim of 45 ps made every level
faster. The chosen trials are 1.3 c, grade e and 1.5 i. On the
grade, trials b to d left the core reset synchronizer's first stage 54.8
ps before the mean at SS and one SRAM wrapper's gated registers 34 ps
after it, 88.9 ps apart against the 80 ps limit, which trial e brings to
62.8 ps. Each trial reran the clock tree and the stages after it on the
placement of the first layout, so the chosen settings were then run
through the whole flow in the working build, where each product's ECO
stage logged the same arrivals as its trial.

Runs r41 and r42, the first record runs of 1.3 and 1.5 on these layouts,
were stopped after sign-off's electrical check failed on both:

.. code-block:: text

   FAIL  electrical   24 of 25 items passed, 2052 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: ifft_valid, meas_ready, ta_valid

The masks put a gate where a register drove each of these pins. The ECO
stage now buffers the four masked outputs at their pins
(``PORT_BUFFERED_OUTPUTS``), and the electrical check of 1.3 then passed
25 of 25 items. The clock arrivals, scan order and spares were unchanged,
and 1.2's final DEF stayed 0d802743…cb08b.

Runs r43 to r45: the records
----------------------------

Each record was written by ``signoff run signoff/NAME.toml --record`` on
the working build of commit 4d92583, each from its own clone: r43
(``srstx_eco``) and r44 (``srstx_lp``) side by side, and r45
(``srstx_1200``) when they were near their end. All three gave SIGNOFF
PASS with 31 checks, and wrote 15 figures each:

==================== ============== ============== ==============
Figure               ``srstx_eco``  ``srstx_1200`` ``srstx_lp``
==================== ============== ============== ==============
synth_cells          70,747         73,436         70,954
cell_area_um2        11,015.1       11,287.6       11,027.4
wire_length_um       356,832        352,950        357,579
power_mw             55.858         59.973         37.782
setup_slack_ns       0.026166       0.01119        0.02613
hold_slack_ns        0.006621       0.006342       0.006427
timed_endpoints      107,761        107,761        107,791
excepted_endpoints   13,497         13,497         13,509
==================== ============== ============== ==============

From r43's log:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 1854 s
   PASS  slack        72 of 72 items passed, 1860 s
   PASS  clocks       32 of 32 items passed, 3382 s
   PASS  mutants      2 of 2 items passed, 4205 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 447 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srstx_eco: 31 passed; not applicable: antenna, levels, record

The own checks on the three layouts then passed, the drop-in checks
included (abstract and mean arrival against 1.0's, ``make eco_checks``,
``grade_checks``, ``lp_checks``):

.. code-block:: text

   Mean clock arrival of srstx_eco in func mode against release 1.0's, window +/-5 ps:
   clk_core  SS      262.9     265.58      +2.68       pass
   clk_core  TT      198.1     197.67      -0.43       pass
   clk_core  FF      161.5     159.54      -1.96       pass
   clk_meas  SS      130.4     129.78      -0.62       pass
   clk_meas  TT      93.8      95.95       +2.15       pass
   clk_meas  FF      73.5      77.53       +4.03       pass

The same check on the grade read +1.80, -1.02 and -2.65 ps for
``clk_core`` and +1.59, +1.20 and +0.79 ps for ``clk_meas``, and on 1.5
+0.96, -1.81 and -3.39 ps and +0.37, +0.29 and +0.03 ps.

The mutant draws left the survivors of the kinds listed since 1.2 (non-sign
bits of a CORDIC stage's ``z >= 0``, and control survivors that change
registers a reset clears anyway), and one new one in the tracker: the
condition that loads the divisor's operands held true, so they load in
every cycle. Their sources (the report's timing and stamp, and the history
word read in Load) do not change while a report is in progress, so the
registers take the same values, and no test can tell the two apart.

The reports of ``make eco_reports`` and its two counterparts on these runs
give, for the masked outputs in the functional mode (setup at SS, hold at
FF, ps):

============== ================== ================== ==================
Output         1.3                Grade              1.5
============== ================== ================== ==================
``cmd_ready``  +57.6 / +85.4      +42.5 / +86.2      +57.9 / +89.1
``ifft_`` out  +59.5 / +31.2      +108.1 / +31.8     +153.1 / +32.8
``ta_`` out    +120.6 / +50.0     +150.0 / +42.3     +57.3 / +38.9
``meas_ready`` +940.2 / +84.8     +957.5 / +79.9      +891.2 / +89.7
============== ================== ================== ==================

1.3's macro inputs hold +8.5 ps at FF at the least (bank 0, half 0,
``wd_in[58]``), where the flow read +8.48 ps, and its macros' clocks come
9.3 to 36.4 ps before the registers that launch into them. The grade's
hold +11.0 ps with offsets of -37.0 to -8.8 ps, and 1.5's +14.9 ps with
offsets of -11.5 to +8.3 ps.

The clean clone and run r46
---------------------------

A clean clone of 4d92583 with an empty build folder ran the builds of
``make signoff`` (``make views eco_views eco_equiv grade_views grade_equiv
lp_views lp_equiv THREADS=4``) in 53 minutes, beside r43 and r44. Its final
DEFs equal the working build's byte for byte:

============== ==========================================================================
Product        Final DEF (sha256)
============== ==========================================================================
1.2            0d8027430fd315db46b25dc6b11842b68ec49399219c132fd766f463883cb08b
1.3            605007694e6d9ac4a02bd9b55bb805d6dcfc7a64568f3c8762a3ba48c8f1bd3b
Grade          63711c60e3897d6988a3d566bf769f440b8978377a970cbd12cd1d5c6e638a26
1.5            4b91a8eaa3f5f559a0e3a196a433e32396c3a8977676a944c41f2e0d3bb920be
============== ==========================================================================

Every committed view of the four products equals the one that clone built.
The clone then took commit afb7f57, which adds the records of 1.3 and 1.5
and changes no build input, and ran ``signoff run signoff/srstx_eco.toml
--release`` on its build (run r46): SIGNOFF PASS with 32 checks, the
record compared 17 of 17 items. 1.2's own checks passed on the same
working build as before (skew 40.3 ps, SLVT 4.5%). The grade, 1.5 and 1.2
were not run with the release bars, since two more sign-offs of about 85
minutes each, two at a time, would not have ended in the session's time.

CI (``.ci/run`` on a clean clone of afb7f57 with an empty HOME) passed in
20.0 minutes beside two sign-off runs. The machine's used memory, sampled
every 10 s, peaked at 36.7 GB of 47 GB, with r43, r44 and the clean clone's
build side by side.
