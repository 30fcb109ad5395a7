r09: release 1.0
================

Commit 88c30ab, from a clean checkout with an empty build folder::

  make signoff THREADS=4 SIGNOFF_FLAGS=--release
  make reports THREADS=4

This run serves two purposes. It is the release run of 1.0, and it is the
closing run whose timing is read below. The design and flow are those of r06,
and the layout came out the same: the final DEF is byte for byte r06's, and
the GDS differs only in the time stamps of its structures. The sign-off part
took 35 minutes with at most 8.5 GB resident.

From the sign-off report::

  PASS  lock         2 of 2 items passed
  PASS  rebuilt      5 of 5 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          23 of 23 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        4 of 4 items passed
  PASS  record       17 of 17 items passed
  N/A   antenna      the kit has no antenna rules
  SIGNOFF PASS srstx: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks::

  check_scan_shift: 16 chains of 407 to 734 flops, 848 shift cycles ... PASS
  check_reset_x: cmd_ready, ifft_valid, ta_valid, scan_out over 64 clk_core cycles
    and meas_ready over 32 clk_meas cycles after reset ... PASS
  check_clock_skew: clk_core skew up to 38.6 ps, limit 80; extracted ... PASS
  check_slvt: SLVT 10772 of 77169 cells, 14.0%, limit 32% ... PASS
  check_utilization: starting utilization 52.25%, target 53% +/- 1.0 ... PASS

The record compared all 17 figures within 2%, and every figure equals r06's.
Coverage was 99.9% of lines and 99.4% of branches, and the mutants check
caught 29 of 30 and 15 of 20. The six survivors are those listed in the
integration notes. Run r10, a plain ``make signoff`` of the same commit in
another clean checkout, ran beside this one and gave the same verdict and
figures, with ``PASS record 17 of 17 items passed``. Since the figures did not
move, ``runs/signoff.csv`` was not written again.

Release bars
------------

With ``--release`` an open item fails, and nothing was open. The release bars
added no check that failed, here or in the rehearsal run r08. The check
``rebuilt`` now judges the five committed views under ``views/`` against the
ones that ``make views`` had just built in this run (LEF, Liberty at SS and
FF, SDC of both modes).

Views read back
---------------

``make read_views`` loaded the committed views of this commit (which the
``rebuilt`` check found equal to the ones this run built) around a wrapper of
the block, as the chip will read them. An excerpt of its report::

  block srstx, 207.36 x 138.24 um, 713 signal pins, same in the LEF, srstx_SS.lib and srstx_FF.lib
  pin order: every edge of the LEF follows srstx.pins west to east
  VDD  power  on M9, 38 shapes, x from 2.71 to 202.51 um, up to 133.94 um long
  VSS  ground on M9, 37 shapes, x from 5.41 to 199.81 um, up to 134.00 um long
  Router access: every pin reached, block at (19.2, 19.2) um
  port           clock    corner      setup       hold     cap_fF
  cmd_data[0]    clk_core SS          -78.1      157.6      0.776
  cmd_data[0]    clk_core FF          -63.8      112.2      0.852
  port           clock    corner clk_to_out_min clk_to_out_max
  ifft_data[0]   clk_core SS              337.8          355.5
  ifft_data[0]   clk_core FF              201.9          209.6
  read_views: passed

The arcs count from the clock at the block's pin and include the block's
clock tree, so an input's setup can be negative and its hold positive. The
integration notes, section Views, say how the chip should read them.

Slack by clock and interface
----------------------------

The tables come from ``make reports`` (``scripts/timing_figures.py``), which
takes each endpoint's slack from sign-off's own per-endpoint table of this
run, gives it the clock of its capturing register, and keeps the worst. All
figures are in ps.

===== ============ ======== ======= ======= ================================================
Mode  Clock        Setup SS Hold SS Hold FF Worst setup endpoint at SS
===== ============ ======== ======= ======= ================================================
func  ``clk_core`` +31.5    +17.5   +5.1    a CORDIC stage register of lane 4
func  ``clk_meas`` +297.0   +22.5   +5.8    ``u_meas_reset_sync.meta``, from ``rst_meas_n``
shift ``clk_core`` +670.0   +17.5   +5.1    ``u_tracker.timing_q[19]``, the FIFO crossing
shift ``clk_meas`` +721.8   +22.5   +5.8    the FIFO's read pointer synchronizer
===== ============ ======== ======= ======= ================================================

The worst ``clk_meas`` setup paths are bounds rather than clocked paths:
``rst_meas_n`` to its synchronizer has +297.0 ps against its 889 ps bound,
and the core reset's crossing into ``clk_meas`` +583.3 ps. The worst clocked
``clk_meas`` path, ``meas_data`` into the port register, has +1,060.3 ps. The
worst ``clk_meas`` hold at FF is a scan hop inside the FIFO.

At the ports, each interface against its budget. A port figure is the worst
slack of the endpoints whose worst path starts at that input or ends at that
output. Budgets count from the mean clock arrival at the block's registers.

===== =============== ====== ============ ======= ======== ======== ======= =======
Mode  Ports           Dir    Clock        Budget  Setup SS Setup FF Hold SS Hold FF
===== =============== ====== ============ ======= ======== ======== ======= =======
func  ``cmd_``        in     ``clk_core`` 490     +155.5   +256.1   +43.9   +14.5
func  ``cmd_ready``   out    ``clk_core`` 490     +240.2   +297.5   +99.1   +56.8
func  ``ifft_ready``  in     ``clk_core`` 400     +100.6   +255.9   +56.6   +24.9
func  ``ifft_``       out    ``clk_core`` 400     +250.1   +355.7   +72.1   +34.8
func  ``ta_``         out    ``clk_core`` 445     +255.2   +337.9   +74.8   +35.0
func  ``meas_``       in     ``clk_meas`` 815     +1,060.3 +1,122.5 +26.9   +6.8
func  ``meas_ready``  out    ``clk_meas`` 815     +1,054.4 +1,119.0 +108.2  +54.4
shift ``scan_in``     in     both         3,000   +6,754.9 +6,860.0 +24.3   +11.0
shift ``scan_out``    out    both         3,000   +6,747.3 +6,860.4 +101.4  +49.9
===== =============== ====== ============ ======= ======== ======== ======= =======

The reset pins have a setup bound and no hold check. ``scan_en``,
``test_mode`` and the four constant bits of ``ifft_start_bin`` are not timed.
Eighteen ``meas_data`` bits carry no field and reach no register.

Worst paths
-----------

All four paths are in sign-off's own path reports of this run, and the lines
below are cut from them (times in ns).

**func, setup at SS, +31.5 ps.** From
``g_lane[4].u_lane.g_pair[3].u_stage.u_stage.g_gate[1].bits[18]`` to
``g_lane[4].u_lane.g_pair[4].u_stage.u_stage.g_gate[1].bits[15]``, one CORDIC
stage into the next, through 20 logic cells and no buffer. The data take
773 ps, mostly in a chain of full adders. The launching register's clock
arrives at 287.1 ps and the capturing one at 238.7 ps, so the tree takes
48.4 ps from this path, of which reconvergence gives 13.9 ps back::

                   0.0007    0.2871 ^ ...g_pair[3]...g_gate[1].bits[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  5    4.3426      0.0883    0.3754 ^ ...g_pair[3]...g_gate[1].bits[18]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  1    1.2940      0.0460    0.5087 v ...g_pair[4].u_stage.u_stage._0754_/Y (OA33x2_ASAP7_75t_L)
  5    2.8316      0.0972    0.7289 v ...g_pair[4].u_stage.u_stage._0911_/SN (FAx1_ASAP7_75t_L)
                   0.0000    1.0606 ^ ...g_pair[4]...g_gate[1].bits[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                   0.0004    1.1277 ^ ...g_pair[4]...g_gate[1].bits[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                  -0.0270    1.1007   clock uncertainty
                   0.0139    1.1147   clock reconvergence pessimism
                  -0.0226    1.0921   library setup time
                             0.0315   slack (MET)

For more margin we would first put the two registers on leaves of equal
depth, since the 48 ps of late launch is more than the whole slack. The next
step would be SLVT in this stage's adders, as the block uses 14.0% SLVT
against the 32% allowed.

**func, hold at FF, +5.1 ps.** A scan hop from
``u_mapper.u_head.g_gate[13].bits[21]`` (QN) straight into the SI pin of
``u_mapper.u_skid.g_gate[14].bits[3]``, with no cell between them. Its
31.4 ps of clock-to-output has to cover a capture clock 24.1 ps later than
the launch clock, 6.7 ps of SI hold and the 8 ps uncertainty, less 12.4 ps of
reconvergence::

                   0.0009    0.1487 ^ u_mapper.u_head.g_gate[13].bits[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  2    1.7278      0.0314    0.1800 v u_mapper.u_head.g_gate[13].bits[21]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                   0.0002    0.1802 v u_mapper.u_skid.g_gate[14].bits[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                   0.0010    0.1728 ^ u_mapper.u_skid.g_gate[14].bits[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   0.0080    0.1808   clock uncertainty
                  -0.0124    0.1684   clock reconvergence pessimism
                   0.0067    0.1751   library hold time
                             0.0051   slack (MET)

One hold buffer of 12 to 16 ps would lift this hop to about +17 ps. The
better cure is to stitch the chains with the clock tree known, so that a hop
joins two flops of the same leaf and loses the 24 ps of skew.

**shift, setup at SS, +670.0 ps.** The worst setup path in shift is not a
scan path. It is the FIFO crossing from ``u_meas.g_entry[0].word_q[19]``
(``clk_meas``) to ``u_tracker.timing_q[19]`` (``clk_core``), through 3 logic
cells, which keeps its 889 ps bound in this mode::

                   0.0000    0.0000 ^ u_meas.g_entry[0].word_q[19]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
  2    1.3269      0.0655    0.0655 v u_meas.g_entry[0].word_q[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  1    0.6795      0.0505    0.1160 v u_tracker._08762_/Y (OA332x1_ASAP7_75t_L)
  1    1.5836      0.0500    0.1660 v u_tracker._08764_/Y (OA211x2_ASAP7_75t_L)
                   0.0013    0.1863 ^ u_tracker.timing_q[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                  -0.0326    0.8564   library setup time
                             0.6700   slack (MET)

Nothing would be tried here. The scan paths themselves have more than
6.7 ns at 100 MHz.

**shift, hold at FF, +5.1 ps.** The same scan hop as in func, since a hold
check does not depend on the period and the hop is timed in both modes. What
would be tried is given above.

Hold buffers
------------

Hold repair runs twice, with a 5 ps margin and SS and FF in one session. The
clock tree stage inserted 4,215 buffers on placement estimates, and the
repair on global routes 1,067 more. The final netlist holds all 5,282 (3,716
BUFx2 and 1,566 BUFx4). ``make reports`` (``scripts/hold_buffers.py``)
follows each through further buffers to the pins it ends on:

=================== ======= ========== ======== ========= ======= ======
Unit                Buffers SRAM input Register Scan SI   Output  Mixed
                                       D                  port
=================== ======= ========== ======== ========= ======= ======
``u_tracker``       1,620   166        42       1,404             8
``u_sched``         559     498                 56                5
``u_mapper``        505                161      339               5
``u_phasegen``      496                175      317               4
``u_cmd``           341                218      123
``u_symctl``        305                118      187
``u_table``         292     112        70       107               3
ports               218                                   218
``u_symparam``      189                64       124               1
``u_meas``          186                94       92
lanes 0 to 7        460                61       395               4
other               111                19       67                25
all                 5,282   776        1,022    3,211     218     55
=================== ======= ========== ======== ========= ======= ======

So 61% sit on scan inputs and 19% on register D pins. The six macros take
776 (15%), about two in series on 396 of their 443 input pins.

The hold checks of 27 chosen pins were read again at FF with the flow's
extraction, within 4.4 ps of sign-off's slack. Some of them (ps):

=============================================== ====== ============ ==== ============ =====
Endpoint                                        Kind   Clock offset Hold Buffer delay Slack
=============================================== ====== ============ ==== ============ =====
``u_tracker.u_history.u_macro/wd_in[11]``       SRAM   +15.0        50.0 29.9         +22.9
``u_sched.g_bank[0].g_half[0]...addr_in[2]``    SRAM   +8.5         50.0 25.9         +34.8
``u_table.u_sram.u_macro/wd_in[46]``            SRAM   -6.0         50.0 28.6         +39.0
``u_meas.port_timing_q[9]/D``                   D      +13.7        4.5  20.7         +6.8
``u_symctl.u_seq.g_gate[0].bits[7]/SI``         SI     +34.5        5.4  13.6         +10.5
``u_mapper.u_skid.g_gate[14].bits[3]/SI``       SI     +24.1        6.7  0            +5.7
=============================================== ====== ============ ==== ============ =====

The clock offset is the capturing clock pin's arrival less the launching
one's, and the buffer delay is that of the hold buffers in series before the
pin.

What sets the number is the scan hops. The chains are stitched by place
before the clock tree exists, so a hop often joins flops on different clock
leaves. On the hops read, the capture clock comes 24 to 38 ps after the
launch clock, and a hop needs 26 to 35 ps of data delay against 28 to 32 ps
of clock-to-output. One BUFx2 closes each such hop at about +10 ps, and 2,574
of the 11,406 SI pins have one or more. The register D pins follow the same
pattern on short copies between registers and on the measurement port
registers, whose 0 ps input delay counts from the mean ``clk_meas`` arrival
while the register's clock comes 14 ps later.

The macro inputs do not set it. Their hold is 50 ps, and the macro clock pin
comes 6.5 ps before to 15 ps after its launching register, so an input needs
36 to 65 ps of data delay, of which the register and the inverter behind it
give most. The buffers there were placed on the clock tree stage's estimate
of the macro clock wires, 37.0 ps for the 49 um wire of one schedule macro
against 17.6 ps extracted. On 17 of the 20 macro pins read, the check would
still be met without its buffers, to first order. The don't-use list, which
bars the kit's ``*xp*`` cells and with them the HB delay cells, makes BUFx2
the smallest step, which lengthens the macro and D chains but does not
change the single-buffer scan hops.

The reading found no fault in the design. It found that the specification
counted 55 ps of setup and hold at the macro inputs, while the constraints'
10% derate on the macros reaches their delays and not their checks (50 ps).
The specification now says so, and the margins above cover a check 5 ps
larger. The integration notes gave about 4,100 hold buffers, mostly on the
macros, and the clock tree script said that a macro sees its edge a gate
delay before its register. Both were corrected.

What was not checked
--------------------

Hold at FF was read again for 27 pins only, in mode func. The effect of
removing the macro buffers was estimated from their reported delays and not
timed. The estimated macro clock wires were read in a session of their own
on the clock tree stage's database, which no committed script repeats. Every path into or out of a macro rests on the typical-only views.
The drc check judged 59 of the die's 294 windows in this run (r08 lists the
further draws).
