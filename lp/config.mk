# Layout settings of release 1.5 that differ from flow/config.mk. Release
# 1.5 is built by the same stages in a build folder of its own, with 1.2's
# constraints and its own design file.

# Scan. Each chain ends on a flop with a reset. In 1.5's netlist the only
# such flop of the clk_meas chain takes its reset through a buffer, so the
# first stitch follows resets through buffers, as the restitch in tree
# order always does.
export SCAN_RESET_THROUGH_BUFFERS = 1

# Clock tree. Each macro's clock buffer hangs on the output of the macro's
# own clock gate, in place of the clock net of its address register's gate.
export CTS_MACRO_OWN_GATE = 1

# Hold uncertainty at the macros' clock pins in ps, as the grade's. On the
# grade's first layout sign-off read a macro write-data pin 2.1 ps below
# the flow's extraction, and 1.5's macro clocks are new.
export MACRO_HOLD_UNCERTAINTY = 14

# Every detailed route must keep the spacing of the clock nets'
# non-default rule, and a stage whose route leaves a place fails
export ROUTE_NDR_SPACING_CHECK = 1
