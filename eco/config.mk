# Layout settings of release 1.3 that differ from flow/config.mk. Release
# 1.3 is built by the same stages in a build folder of its own, with 1.2's
# constraints and its own design file.

# Scan. Each chain ends on a flop with a reset. In 1.3's netlist, as in
# 1.5's, the only such flop of the clk_meas chain takes its reset through a
# buffer, so the first stitch follows resets through buffers, as the
# restitch in tree order always does.
export SCAN_RESET_THROUGH_BUFFERS = 1

# Clock tree. Each clock's mean arrival must stay within 5 ps of 1.0's.
# With 1.2's settings clk_meas came 6 to 7 ps late on the grade's new
# layout, and 38 ps late on 1.5's, where the builder hung the FIFO entries'
# clock gates two buffers below the root. The gates hang on the root's net,
# where 1.2 has them, and the buffer below each gate drives its registers
# without leaf buffers, as in 1.5.
export CTS_GATES_AT_ROOT = clk_meas
export CTS_LEAF_BYPASS = clk_meas

# 1.3's measurement unit lies further from the clk_meas pin than 1.2's, so a
# root moved 60% of the way to its loads hangs on a long wire from the pin,
# and the tree came 10.2 ps late at SS and 5.9 ps at FF. A third of the way
# it came -0.6 and +4.0 ps, and left at the pin -6.2 and +4.0 ps.
export CTS_ROOT_CENTRE = clk_meas 0.3

# Hold uncertainty at the macros' clock pins in ps. The ECO stage repairs
# hold on the route stage's extraction, and its own reroute then moves the
# hold of macro inputs that it did not pad by -4.5 to +5.6 ps (grade and
# 1.2, run r27). The grade needed 14 ps and 1.5 16 ps to keep every macro
# input at +10 ps or more.
export MACRO_HOLD_UNCERTAINTY = 16

# Every detailed route must keep the spacing of the clock nets'
# non-default rule, and a stage whose route leaves a place fails
export ROUTE_NDR_SPACING_CHECK = 1

# Output buffers. The reset masks put a gate in front of four outputs,
# which sign-off's electrical check wants buffered at the port (it found
# ifft_valid, meas_ready and ta_valid driven by logic alone).
export PORT_BUFFERED_OUTPUTS = cmd_ready ifft_valid ta_valid meas_ready
