# Layout settings of the 1,200 MHz grade that differ from flow/config.mk.
# The grade is built by the same stages in a build folder of its own, with
# its own constraints (constraints/srstx_1200_*.sdc) and design file.

# Setup slack in ps at SS that the return of SLVT cells to LVT must leave:
# the grade's setup target of +10 ps and 1 ps more, as 1.2's 26 ps stands
# to its +25 ps target
export VT_RECOVERY_MARGIN = 11

# Clock tree. The first stage of the core reset synchronizer hangs two
# levels above its leaf. Its capture hold from rst_core_n asks for more
# delay the later its edge comes against the mean arrival, while the
# functional bound from the same pin, which leaves the clock out, has about
# 120 ps at SS. On its own leaf the edge came 17 ps after the mean at FF,
# and the hold repair made the port's buffer a delay cell, which took the
# bound to -14 ps. One level up left the hold at 0 ps before repair and the
# bound at +4.6 ps after it.
export CTS_EARLY_SINKS = u_core_reset_sync.meta$$_DFF_P_ 2

# The clk_meas registers came 6 to 7 ps late against 1.0 at SS, TT and FF.
# The grade's measurement unit lies further from the clk_meas pin than
# 1.2's, so the root sits further out, and its wire from the pin and the
# root itself took 6 ps more at SS. Below each entry's clock gate the buffer
# drives the entry's registers itself, without leaf buffers, which takes
# about 20 ps off 330 of the 401 registers and left the mean 1.7 ps early
# at SS. Moving the root a third of the way in place of 60% left FF 4.9 ps
# late, and a buffer at the pin 9.3 ps late.
export CTS_LEAF_BYPASS = clk_meas

# Hold uncertainty at the macros' clock pins in ps, 2 ps over 1.2's. On the
# first grade layout sign-off read a macro write-data pin 2.1 ps below the
# flow's extraction (+9.8 ps against +11.9), under the +10 ps target.
export MACRO_HOLD_UNCERTAINTY = 14
