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

# The clk_meas tree came 38 ps late at SS and 23 ps at FF against 1.0 with
# 1.2's settings: the builder hung the eight FIFO entries' clock gates two
# buffers below the root, where 1.2 has them on the root's net, and strung
# lone buffers to bring the other registers to the same depth. With the
# gates on the root's net it came +14.9 and +9.6 ps late in the flow, with
# no leaf buffers below the gates as well, as in the grade, +6.2 and
# +4.0 ps, and with the lone buffers also taken out -4.1 and -1.6 ps.
export CTS_GATES_AT_ROOT = clk_meas
export CTS_LEAF_BYPASS = clk_meas

# With the reset masking and the 44-bit slot count the clk_core tree came
# 20.9 ps late at SS and 10.9 ps at FF, and 8.2 and 2.9 ps late with no
# delay buffer behind the root, which the trim at the pin cannot take back.
# Its levels ran slower than the grade's, with clock slews up to 50 ps. A
# slew aim of 45 ps in place of 55 makes them faster (1,231 clock nets in
# place of 1,062), and the tree then comes 18.4 and 15.2 ps early, which the
# trim takes to +0.4 and -3.7 ps.
export CTS_ROOT_DELAY = clk_core BUFx16f_ASAP7_75t_L
export CTS_MAX_SLEW = 45

# Hold uncertainty at the macros' clock pins in ps. The ECO stage repairs
# hold on the route stage's extraction, and its own reroute then moves the
# hold of macro inputs that it did not pad by -4.5 to +5.6 ps (grade and
# 1.2, run r27). With the grade's 14 ps one write-data pin of 1.5 ended at
# +9.0 ps, under the +10 ps target.
export MACRO_HOLD_UNCERTAINTY = 16

# Every detailed route must keep the spacing of the clock nets'
# non-default rule, and a stage whose route leaves a place fails
export ROUTE_NDR_SPACING_CHECK = 1

# Output buffers. The reset masks put a gate in front of four outputs,
# which sign-off's electrical check wants buffered at the port (it found
# ifft_valid, meas_ready and ta_valid driven by logic alone).
export PORT_BUFFERED_OUTPUTS = cmd_ready ifft_valid ta_valid meas_ready
