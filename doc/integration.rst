SRSTX integration notes
=======================

SRSTX is one flat hardened block in ASAP7, the positioning SRS generator, cell
tracker and timing-advance engine of the modem, with one copy on the chip. It
runs on two asynchronous clocks, holds six SRAM macros, and has all its wide
ports on the south edge in the TX front end's pin order. Its ports and their
behaviour are given in the SRSTX interface. This page gives what the chip needs
to place, feed, time and test it.

Views
-----

=================== ==================================================================
View                Contents
=================== ==================================================================
GDS                 the block's layout, macros and cells merged
LEF                 abstract with the signal pins, obstructions and the M9 supply pins
Liberty, SS         timing model at 0.63 V, 100 C, clock latency included in the arcs
Liberty, FF         timing model at 0.77 V, 0 C, for hold
Netlist             the final Verilog netlist, scan chains included
SPEF                extracted parasitics of the final layout, one file a corner
SDC, mode func      both functional clocks, port delays and the crossing bounds
SDC, mode shift     scan shift at 100 MHz on both clocks
Pin order           ``flow/srstx.pins``, each pin's edge and place in order
=================== ==================================================================

Each Liberty view is written with only its own corner loaded, so the FF view
keeps the fast clock-to-output. The views are written from constraints without
driving cells on the ports, so no driver delay of ours is counted in the
arcs.

Clocks and resets
-----------------

============== ======================================= ===================================
Pin            Drive                                   Notes
============== ======================================= ===================================
``clk_core``   1.125 GHz (889 ps), 100 MHz in shift    north edge, middle
``clk_meas``   491.52 MHz (2.0345 ns), 100 MHz in      south edge, east end, from the
               shift                                   searcher
``rst_core_n`` active low, at least 16 ``clk_core``    may change at any time, the block
               and 8 ``clk_meas`` cycles               synchronizes it
``rst_meas_n`` active low, at least 16 ``clk_core``    may change at any time, the block
               and 8 ``clk_meas`` cycles               synchronizes it
============== ======================================= ===================================

The two clocks are asynchronous and have no phase or frequency relation, so
the chip's constraints must treat them as asynchronous. Inside the block only
the measurement FIFO crosses between them, and the block bounds that crossing
itself.

Both clocks must run while either reset is low. Each reset can be asserted
alone, and the resets can end in either order. What each clears, and when
``cmd_ready`` and ``meas_ready`` rise again, is given in the SRSTX interface,
section Resets.

Port timing
-----------

The block's constraints give the chip the budgets below. Each is counted from
the mean clock arrival at the block's port registers, which the Liberty views
include.
For an input it is the latest time, after the clock edge, at which the chip's
data may reach the pin. For an output it is the part of the cycle left to the
chip after the pin, for its wire and the setup of its register. The minimum
delay is 0 ps on every port, so the chip's data must not change before the
block's clock edge, and the block's outputs do not change before it either.

================================================== ===== ============ ===============
Ports                                              Dir   Clock        Chip budget
================================================== ===== ============ ===============
``cmd_valid``, ``cmd_data``                        in    ``clk_core`` 490 ps
``cmd_ready``                                      out   ``clk_core`` 490 ps
``ifft_valid``, ``ifft_start_bin``, ``ifft_data``  out   ``clk_core`` 400 ps
``ifft_ready``                                     in    ``clk_core`` 400 ps
``ta_valid``, ``ta_offset``                        out   ``clk_core`` 445 ps
``meas_valid``, ``meas_data``                      in    ``clk_meas`` 815 ps
``meas_ready``                                     out   ``clk_meas`` 815 ps
================================================== ===== ============ ===============

The block assumes that every input is driven by a ``BUFx2_ASAP7_75t_R`` or
stronger, and that every output sees at most 4 fF. The chip must add any wire
beyond that to its own share. Port registers sit against their edge, within
30 ps of the block's mean clock arrival, so the chip can place its own
registers for these ports close to the pins.

Pins
----

The south edge holds 660 pins in the TX front end's order, west to east:

* ``cmd_valid``, ``cmd_data[0]`` to ``[63]``, ``cmd_ready``
* ``ifft_valid``, ``ifft_ready``, ``ifft_start_bin[0]`` to ``[11]``
* ``ifft_data``, bin 0 to bin 15, each bin as I (bits 32b to 32b+15) then Q
  (bits 32b+16 to 32b+31)
* ``meas_valid``, ``meas_data[0]`` to ``[63]``, ``meas_ready``, ``clk_meas``,
  ``rst_meas_n``

The north edge holds 53 pins, grouped in the middle, west to east: the scan
pairs ``scan_in[i]`` and ``scan_out[i]`` of chains 0 to 11, ``scan_en``,
``test_mode``, ``clk_core``, ``rst_core_n``, ``ta_valid``, ``ta_offset[0]`` to
``[15]``, then the scan pairs of chains 12 to 15. Signal pins are on M5. The
exact positions are in the LEF, and the order is in ``flow/srstx.pins``.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, which run north to
south over its whole height. Below them the block has its own via stacks to
the rails and a macro grid to the macros, and no signal is routed above M7.
The block's IR drop is judged with the block fed on every M9 strap, so the
chip's grid must reach every strap.

The static IR limit is 3% of the supply on each rail, for the block and chip
together, since their drops add. We share it out as follows.

====================================== ============ =================
Level                                  Share        At 0.7 V
====================================== ============ =================
Block, from its M9 pins                1%           7 mV
Chip grid, down to the block's M9 pins 2%           14 mV
====================================== ============ =================

The macros draw 8.4 mW (1.5 mW for each 256x64 and 0.9 mW for the 128x64),
all along the north edge, and are part of the block's share. The block's total
power comes from its workload run at sign-off.

Scan
----

The block has full scan, 16 chains, stitched in the layout. Chains 0 to 14 are
on ``clk_core`` and chain 15 is on ``clk_meas``, and no chain crosses a clock
domain. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The RTL ties
``scan_out`` low, so the chains exist only in the final netlist, and test
patterns must come from that netlist. The scan flops have an inverted output,
so a chain can invert, and its parity must be taken from the netlist.

=============== ============ ============ ===========
Pin             Shift        Capture      Functional
=============== ============ ============ ===========
``scan_en``     1            0            0
``test_mode``   1            1            0
=============== ============ ============ ===========

``scan_en`` is the shift enable and also opens every clock gate through its test
enable. ``test_mode`` makes each synchronized reset follow its pin, so the
tester controls the resets directly, and it holds ``rst_core_n`` and
``rst_meas_n`` high during shift. In shift both clocks run at 100 MHz, and
shift timing is closed at that rate.

Known limits
------------

The block signed off at commit b45c681 (run r06): the whole sign-off run gave
SIGNOFF PASS and the project's own checks passed. The views come from
``make views``. What the chip team should know:

* Every timing and power figure that involves the six SRAM macros rests on
  their typical-only views, with a 10% derate. They are estimates until
  characterized views exist.
* The static drop (2.66% worst rail) was computed with feed points of an
  assumed bump plan: 16 um pads about 52 um apart on each rail, on the M9
  straps. A chip plan with sparser bumps must be checked again.
* Hold at FF has 5.1 ps of margin, after about 4,100 hold buffers, most on
  the macros' inputs. Flat timing at the chip level can lose a few ps of
  this.
* The kit has no antenna rules, so antennas were not judged.
* Six mutants of the RTL survive the testbench. Each was traced and none can
  change a port while it is judged: three only change registers that a reset
  of the specified length clears anyway or outputs while no beat is valid,
  two make registers load again values that are equal or never used, and one
  changes a bit that a signed compare with zero never reads.
