r12 to r14: release 1.1
=======================

Run r12 is commit 990e966 from a clean checkout with an empty build folder::

  make signoff THREADS=4 SIGNOFF_FLAGS=--record
  make reports THREADS=4
  make picture THREADS=4

It wrote the record of release 1.1 (``runs/signoff.csv``, committed as
9e086e1). Runs r13 and r14 then ran side by side on 9e086e1, each from its own
clean checkout and empty build folder: r13 with ``SIGNOFF_FLAGS=--release``,
which is the release run of 1.1, and r14 as a plain ``make signoff``. Both
rebuilt r12's final DEF byte for byte, and both compared the record. The
figures below are r12's. Synthesis gave 1.0's netlist again (69,621 cells).

From r12's sign-off report::

  PASS  lock         3 of 3 items passed
  PASS  rebuilt      6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        4 of 4 items passed
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS srstx: 29 passed; not applicable: frozen, antenna, levels, faults, record

Run r13, the release run with the release bars, and run r14, the plain
run, each ended::

  PASS  record       17 of 17 items passed
  SIGNOFF PASS srstx: 30 passed; not applicable: frozen, antenna, levels, faults

and every own check passed in both, with the figures below. The project's
own checks in r12::

  check_scan_shift: 16 chains of 407 to 734 flops, 848 shift cycles ... PASS
  check_reset_x: cmd_ready, ifft_valid, ta_valid, scan_out over 64 clk_core cycles
    and meas_ready over 32 clk_meas cycles after reset ... PASS
  check_clock_skew: clk_core skew up to 35.6 ps, limit 80; extracted ... PASS
  check_slvt: SLVT 3480 of 72586 cells, 4.8%, limit 32% ... PASS
  check_utilization: starting utilization 52.25%, target 53% +/- 1.0 ... PASS

``rebuilt`` now holds six views, the scan chain order among them, and the LEF
is byte for byte 1.0's. ``equiv`` proved the final netlist, with its new scan
order, hold cells and threshold swaps, equal to the synthesized one.

Hold
----

The flow repairs hold on global routes to +5 ps, then on its own extraction
after detailed routing to +8.5 ps (+16 ps at the macros' inputs), and sign-off
then read +6.3 ps at FF in both modes. Of the final netlist's 865 hold
buffers (``hold_buffers.py``), 776 are HB delay cells. The other 89 are BUFx2
and BUFx4 that the setup repairs put in while HB cells are barred.

================= ========= ========= ========================================
Ends on           1.0 (r09) 1.1 (r12) Cause of what is left
================= ========= ========= ========================================
scan SI           3,211     53        hops across clock gates, 361 of them
SRAM inputs       776       316       the 16 ps aim at the macros
register D        1,022     495       copies between registers under
                                      different clock gates
output ports      218       0
several kinds     55        1
all               5,282     865
================= ========= ========= ========================================

Register D pins with a hold buffer, by what drives them through the buffers
(read from the final netlists):

============================================== ========= =========
Cause                                          1.0 (r09) 1.1 (r12)
============================================== ========= =========
a register on another clock leaf, no logic     582       316
an input port (``cmd_data``, ``meas_data``)    111       99
logic                                          97        50
============================================== ========= =========

Most of the fall came from no longer repairing on the tree stage's estimates.
The input ports keep their buffers: their 0 ps minimum delay counts from the
mean arrival, and the port registers sit on leaves up to 14 ps later. The
copies between registers under different clock gates keep theirs too. Neither
cause was changed where it arises, for example by putting the port registers
on an earlier leaf.

The flow's two readings against sign-off, at FF in mode func
(``hold_estimate.py``, flow minus sign-off in ps):

================= ============ ============ ============ ============
Kind              Global route Global route Extracted    Extracted
                  mean         largest      mean         largest
================= ============ ============ ============ ============
SRAM address      -5.4         +5.2         -4.7         +4.8
SRAM write data   -1.6         +10.6        -1.8         +5.5
register D        -1.3         +9.1         -0.6         +3.6
scan SI           +0.4         +5.9         +0.3         +3.9
output port       -14.3        -7.6         -15.8        -14.2
================= ============ ============ ============ ============

238 endpoints stay under +10 ps at FF (209 register D pins, 29 scan inputs,
none at the macros or ports), against 828 in 1.0. The flow reads the output
ports 15 ps worse than sign-off, which is why 1.0 padded 218 of them.

Worst paths
-----------

Worst setup at SS, func, +27.8 ps: lane 7's phase register into the first
CORDIC stage, 24 logic cells. The five worst setup paths are all stage to
stage in a lane, and each loses 41.6 to 46.8 ps to its launch clock coming
later than its capture clock (1.0: 37.9 to 48.4 ps). The stages' registers
sit under different clock gates::

  0.2882 ^ g_lane[7].u_lane.u_phase.g_gate[1].bits[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
  1.0739 v g_lane[7].u_lane.g_pair[0].u_stage.u_stage.g_gate[1].bits[29]$_DFF_P_/D
  1.1304 ^ g_lane[7].u_lane.g_pair[0].u_stage.u_stage.g_gate[1].bits[29]$_DFF_P_/CLK
  0.0278   slack (MET)

Worst hold at FF, func and shift, +6.3 ps: ``u_cmd.symbol_u[2]`` into
``u_table.setup_seq[123]`` through one cell, repaired to the flow's margin.
Worst hold at the macros: +12.5 ps on an address pin.

Clock tree and macros
---------------------

================================ =================== ===================
Figure                           1.0 (r09)           1.1 (r12)
================================ =================== ===================
Clock buffers, netlist           1,242               1,101
Leaf buffers, clk_core           1,028               906
BUFx24 in the tree               92                  1 (clk_meas root)
Clock power                      5.15 mW             4.86 mW
clk_core mean arrival SS/TT/FF   262.9 / 198.1 /     262.6 / 197.3 /
                                 161.5 ps            160.4 ps
clk_meas mean arrival SS/TT/FF   130.4 / 93.8 /      130.1 / 93.9 /
                                 73.5 ps             73.8 ps
Skew within clk_core, SS         38.6 ps             35.6 ps
Port registers from the mean     20.6 ps             16.9 ps
================================ =================== ===================

The macros' clock against the registers that drive their address pins, as
the capture minus launch clock of the hold checks read again at FF: +4.8 to
+12.0 ps on the four macros whose address pins were read (1.0: -6.5 to
+15.0 ps over all macro pins read). On the table macro's chip enable it is
+16.4 ps, from a register that is not its address register, with +27.0 ps of
hold.

Power
-----

Sign-off's power at the workload, by part (``power_parts.py``, in mW):

======================= ========= =========
Part                    1.0 (r09) 1.1 (r12)
======================= ========= =========
Clock tree              5.152     4.861
Registers               10.082    10.051
Hold buffers            0.253     0.025
Other buffers and logic 13.538    13.304
Macros, Liberty         18.932    18.932
Macros, stated power    8.400     8.400
All                     56.357    55.573
Of which leakage        0.939     0.886
======================= ========= =========

The hold buffers gave 0.23 mW and the clock tree 0.29 mW. The 0.23 mW less in
the other logic and 0.03 mW in the registers come mostly from the return of
8,059 SLVT cells to LVT (trials K9 and K12 of run r11). The target of
55.5 mW is missed by 0.07 mW.

Not checked
-----------

The DRC deck ran on 59 of the die's 294 windows, one draw. The RTL proof
left 742 of 35,211 compare points to 20,000 random cycles.
