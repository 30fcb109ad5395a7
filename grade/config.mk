# Layout settings of the 1,200 MHz grade that differ from flow/config.mk.
# The grade is built by the same stages in a build folder of its own, with
# its own constraints (constraints/srstx_1200_*.sdc) and design file.

# Setup slack in ps at SS that the return of SLVT cells to LVT must leave:
# the grade's setup target of +10 ps and 1 ps more, as 1.2's 26 ps stands
# to its +25 ps target
export VT_RECOVERY_MARGIN = 11

# Clock tree. The first stage of the core reset synchronizer hangs one
# level above its leaf. Its capture hold from rst_core_n asks for more
# delay the later its edge comes against the mean arrival, while the
# functional bound from the same pin, which leaves the clock out, has about
# 120 ps at SS. On its own leaf the edge came 17 ps after the mean at FF,
# and the hold repair made the port's buffer a delay cell, which took the
# bound to -14 ps. One level up left the hold at 0 ps before repair and the
# bound at +4.6 ps after it. Two levels up (release 1.4) put the stage
# 54.8 ps before the mean at SS on the layout with the mends, where a
# gated SRAM wrapper's registers come 34 ps after it, 88.9 ps apart against
# the 80 ps limit. One level up gives 62.8 ps and a bound of +67.9 ps.
export CTS_EARLY_SINKS = u_core_reset_sync.meta$$_DFF_P_ 1

# The clk_meas registers came 6 to 7 ps late against 1.0 at SS, TT and FF.
# The grade's measurement unit lies further from the clk_meas pin than
# 1.2's, so the root sits further out, and its wire from the pin and the
# root itself took 6 ps more at SS. Below each entry's clock gate the buffer
# drives the entry's registers itself, without leaf buffers, which takes
# about 20 ps off 330 of the 401 registers and left the mean 1.7 ps early
# at SS. Moving the root a third of the way in place of 60% left FF 4.9 ps
# late, and a buffer at the pin 9.3 ps late.
export CTS_LEAF_BYPASS = clk_meas

# With the reset masking and the 44-bit slot count the clk_meas tree came
# 15.6 ps late at SS and 10.1 ps at FF with the settings above. With the
# FIFO entries' clock gates on the root's net, as in 1.5, it came 4.7 and
# 1.2 ps early, and with the root 70% of the way to its loads +0.9 and
# +0.5 ps.
export CTS_GATES_AT_ROOT = clk_meas
export CTS_ROOT_CENTRE = clk_meas 0.7

# The clk_core tree came 22 ps early at SS and 17 ps at FF, where the
# trimming buffer that comes closest at SS (BUFx4, about 19 and 12 ps)
# leaves FF 4.4 ps early. A BUFx24 root in place of the BUFx16f takes
# about 5 and 4 ps back alike, and the trim then leaves +0.8 and -3.5 ps.
export CTS_ROOT_DELAY = clk_core BUFx24_ASAP7_75t_L,BUFx6f_ASAP7_75t_L

# Hold uncertainty at the macros' clock pins in ps, 2 ps over 1.2's. On the
# first grade layout sign-off read a macro write-data pin 2.1 ps below the
# flow's extraction (+9.8 ps against +11.9), under the +10 ps target.
export MACRO_HOLD_UNCERTAINTY = 14

# Output buffers. The reset masks put a gate in front of four outputs,
# which sign-off's electrical check wants buffered at the port (it found
# ifft_valid, meas_ready and ta_valid driven by logic alone).
export PORT_BUFFERED_OUTPUTS = cmd_ready ifft_valid ta_valid meas_ready
