SRSTX interface
===============

SRSTX turns symbol-start commands into the frequency-domain samples of a
positioning SRS symbol, one 16-bin beat per cycle, and keeps the per-cell
pathloss and downlink timing that set each symbol's transmit power and timing
advance. Everything seen at the ports is given here: the port list, the command
and report formats, the arithmetic of every output bit, and the order of events
where two requests meet. The reference model in ``model/`` implements this page
for 1.2, and with the patches of ``eco/`` and ``fixes/`` for the other
products, and is the tie-breaker where a sentence could be read two ways.

Ports
-----

All ports except the measurement port are on ``clk_core``. A transfer takes
place on a rising edge at which valid and ready are both high.

============================ ===== ===== ========= =====================================================
Port                         Dir   Width Clock     Meaning
============================ ===== ===== ========= =====================================================
``clk_core``                 in    1               core clock, 1,125 MHz or 1,200 MHz by product
``rst_core_n``               in    1               core reset, active low
``cmd_valid``                in    1     clk_core  command word valid
``cmd_data``                 in    64    clk_core  command word
``cmd_ready``                out   1     clk_core  command word accepted when high with ``cmd_valid``
``ifft_valid``               out   1     clk_core  beat valid
``ifft_start_bin``           out   12    clk_core  subcarrier index of bin 0 of the beat
``ifft_data``                out   512   clk_core  16 bins; bin b is I ``[32b+15:32b]``, Q ``[32b+31:32b+16]``
``ifft_ready``               in    1     clk_core  IFFT buffer takes the beat
``ta_valid``                 out   1     clk_core  one-cycle strobe, timing advance of a symbol
``ta_offset``                out   16    clk_core  integer timing advance in samples, two's complement
``clk_meas``                 in    1               491.52 MHz searcher clock, asynchronous to ``clk_core``
``rst_meas_n``               in    1               measurement-side reset, active low
``meas_valid``               in    1     clk_meas  report word valid
``meas_data``                in    64    clk_meas  report word
``meas_ready``               out   1     clk_meas  report word accepted when high with ``meas_valid``
``scan_en``                  in    1     both      scan shift enable
``test_mode``                in    1     both      scan test mode, resets follow their pins
``scan_in``                  in    16    both      scan chain inputs
``scan_out``                 out   16    both      scan chain outputs
============================ ===== ===== ========= =====================================================

``clk_core`` runs at 1,125 MHz (889 ps) in 1.2, 1.3 and 1.5 and at
1,200 MHz (833.3 ps) in the 1.4 grade. ``clk_meas`` runs at 491.52 MHz in
all of them. Since release 1.7, 1.3, the grade and 1.5 mask their ready and
valid outputs with the reset and count slots in 44 bits, where 1.2 does not
(sections Resets and Cell tracker). Nothing else on this page differs between
the products.

In functional operation ``scan_en`` and ``test_mode`` are low. The scan ports
are described in the specification (Test).

Every product is timed in four modes: func, scan shift and scan capture at
the tester's 100 MHz, and at-speed capture (``atspeed``), in which one
clock gives a launch and a capture pulse at its functional period with
``test_mode`` high, ``scan_en`` low and both reset pins held high. The
at-speed paths are the functional ones with the functional required times,
so the functional Liberty views serve as the at-speed timing views, and no
at-speed Liberty is written. Each product's at-speed constraints and views:

=============== ======================================= =================================== ===============================
Product         Constraints                             SDC view                            Timing view (Liberty, SS and FF)
=============== ======================================= =================================== ===============================
1.2             ``constraints/srstx_atspeed.sdc``       ``views/srstx_atspeed.sdc``         ``views/srstx_SS.lib``,
                                                                                            ``views/srstx_FF.lib``
1.3             ``constraints/srstx_atspeed.sdc``       ``eco/views/srstx_atspeed.sdc``     ``eco/views/srstx_SS.lib``,
                                                                                            ``eco/views/srstx_FF.lib``
1.4, the grade  ``constraints/srstx_1200_atspeed.sdc``  ``grade/views/srstx_atspeed.sdc``   ``grade/views/srstx_SS.lib``,
                                                                                            ``grade/views/srstx_FF.lib``
1.5             ``constraints/srstx_atspeed.sdc``       ``lp/views/srstx_atspeed.sdc``      ``lp/views/srstx_SS.lib``,
                                                                                            ``lp/views/srstx_FF.lib``
=============== ======================================= =================================== ===============================

Command stream
--------------

A command is one header word, sometimes followed by data words. The opcode is
``cmd_data[63:60]``. Field positions below are bit positions of the 64-bit word;
unlisted bits are ignored. Signed fields are two's complement.

====== =============== ===== =====================================================================
Opcode Command         Words Fields of the header
====== =============== ===== =====================================================================
0x1    symbol start    1     ``[55:48]`` resource, ``[44:40]`` u (0 to 29), ``[36]`` v,
                             ``[34:32]`` comb offset
0x2    slot swap       1     none
0x3    schedule write  3     ``[55:48]`` resource; then entry bits 63:0, then entry bits 127:64
0x4    table write     2     ``[54:48]`` table address; then the 64-bit table word
0x5    cell write      1     ``[51:48]`` cell slot, ``[40]`` enable, ``[33:24]`` physical cell id,
                             ``[8:0]`` reference power (signed, 1/4 dBm)
0x6    global write    1     ``[51:48]`` register, ``[17:0]`` value
other  ignored         1     the word is accepted and has no effect
====== =============== ===== =====================================================================

Data words of a schedule or table write are taken whatever their top bits hold.

Global registers
~~~~~~~~~~~~~~~~

======== =========== ===== ====================================================== ===========
Register Name        Width Meaning                                                Reset value
======== =========== ===== ====================================================== ===========
0        ``pcmax``   9     maximum output power, signed, 1/4 dBm                  92 (23 dBm)
1        ``g_full``  18    lane gain at zero backoff, unsigned                    159188
2        ``filt_a``  9     L3 filter coefficient, unsigned, in 1/256 (256 = 1)    128
======== =========== ===== ====================================================== ===========

A global write to any other register has no effect. Values are taken from the
low bits of ``[17:0]``; ``pcmax`` is the signed value of ``[8:0]``, ``filt_a`` is
``[8:0]`` and values above 256 act as 256.

Schedule entry
~~~~~~~~~~~~~~

A 128-bit entry describes one SRS resource. Entries are held in two banks. A
schedule write always goes to the shadow bank, and a symbol start reads the
active bank. The slot swap command exchanges the two banks and ends the slot.

========== ============ =====================================================================
Bits       Field        Meaning
========== ============ =====================================================================
7:0        start_block  subcarrier of bin 0 of the first beat, in units of 16 subcarriers
13:12      comb         0 = comb 2, 1 = comb 4, 2 and 3 = comb 8
19:16      n_cs         cyclic shift
25:20      len_code     length table entry, at table address 64 + len_code
31:28      cell         tracker cell slot whose pathloss and timing the resource uses
40:32      p0           nominal power, signed, 1/4 dBm
49:41      alpha        pathloss factor, unsigned, in 1/256
58:50      f_cl         closed-loop offset, signed, 1/4 dB
79:64      ta_base      timing advance base, signed, 1/64 sample
other bits unused       ignored
========== ============ =====================================================================

Sequence table
~~~~~~~~~~~~~~

The table has 128 words of 64 bits. Words 0 to 59 hold the short base sequences
of the 30 groups as 2-bit phase codes, and words 64 to 127 hold the length table.
Words 60 to 63 are unused.

========= ============================================================================
Word      Contents
========= ============================================================================
2u        ``[47:0]`` length-24 codes, element n at ``[2n+1:2n]``; ``[59:48]`` length-6 codes
2u+1      ``[35:0]`` length-18 codes; ``[59:36]`` length-12 codes
64+c      length entry c: ``[10:0]`` sequence length M, ``[21:11]`` N_ZC, ``[22]`` form30,
          ``[63:32]`` reciprocal W
========= ============================================================================

A code c stands for the phase (2c - 3)/8 turn, so the codes 0 to 3 are the
standard's phase factors -3, -1, 1 and 3 in units of pi/4 (TS 38.211, section
5.2.2.2). Sequences of length M up to 24 are short sequences and use these codes:
M up to 6 takes the length-6 codes, up to 12 the length-12 codes, up to 18 the
length-18 codes and otherwise the length-24 codes. N_ZC and W are not read for
them. Longer ones are Zadoff-Chu sequences of length N_ZC. The host writes N_ZC
as the largest prime below M, W as round(2^35 / N_ZC) and form30 as 1 for length
30, where N_ZC is 31; the block uses whatever is written. The host only writes
lengths for which M·K/16 is a whole number at every comb K that uses them (the
standard's lengths all are), and a nonzero N_ZC for M above 24. u is 0 to 29.

Measurement reports
-------------------

================ ===================================================================
Bits             Field
================ ===================================================================
63:60            type; 0x1 is a cell report, every other type is accepted and dropped
57:48            physical cell id
43:32            RSRP, signed, 1/16 dBm
19:0             downlink timing offset, signed, 1/64 sample
================ ===================================================================

A report is applied to the enabled cell slot that holds its physical cell id,
the lowest slot if several do. A report that matches no enabled slot when the
tracker takes it is dropped, and no later cell write matches it again.

From release 1.3, a cell report that carries no valid measurement is accepted
and dropped as a report of another type is. That is a report whose RSRP is
-2048 (0x800), which the searcher sends for a cell that it did not detect, or
whose physical cell id is above 1007, which no NR cell has. Such a report
leaves ``meas_ready`` as it is and reaches neither the FIFO nor any cell slot,
so it changes no filtered RSRP, pathloss, offset, drift or history word, even
where a slot holds that cell id. RSRP -2047 and cell id 1007 are applied as
before. Release 1.2 applied both kinds like any other cell report.

Symbol generation
-----------------

A symbol start names a resource. The block reads the resource's entry from the
active bank, the length entry and (for short sequences) the group's codes from
the table, and the cell's tracker state, and streams the symbol.

Sizes
~~~~~

The comb K is 2, 4 or 8 and the comb offset o is the command's field taken
modulo K. There are E = 16/K elements in a beat and M/E beats in the symbol
(M·K/16; 204 for 272 RBs at comb 2). Where M is not a multiple of E the
symbol has floor(M/E) beats, and a symbol with no beats sends nothing, not even
its timing advance, though it still passes through setup in its turn. Element n lies in beat j = n div E at bin
K·(n mod E) + o, so every beat has exactly E occupied bins and zeros elsewhere.
``ifft_start_bin`` of beat j is (16·start_block + 16·j) modulo 4096. The
subcarrier of element n is s(n) = 16·start_block + o + K·n.

Power and gain
~~~~~~~~~~~~~~

With PL the cell's pathloss in 1/16 dB (see Cell tracker) and ``>>>`` an
arithmetic shift (floor):

* P_raw = p0 + ((alpha · PL + 512) >>> 10) + f_cl, in 1/4 dBm (13 bits signed
  hold every value, as PL lies within -3072 to 3071)
* P = min(P_raw, pcmax), and the backoff b = min(pcmax - P, 1023)
* e = 2721 · b; sh = e >> 16; fr = (e >> 10) mod 64
* T(fr) = round(2^16 · 2^(-fr/64)), so T(0) = 65536
* lane gain G = (g_full · T(fr)) >> (16 + sh), which is 0 for sh of 18 or more

Timing advance
~~~~~~~~~~~~~~

TA = ta_base + off + ((drift · age) >>> 4), in 1/64 sample, where off, drift and
age are the cell's (see Cell tracker). The integer part TA >>> 6 is sent on
``ta_offset`` (its low 16 bits) and the fraction phi = TA mod 64 sets the delay
slope.

Phase of each element
~~~~~~~~~~~~~~~~~~~~~

All phases are 24-bit unsigned fractions of a turn and all phase sums wrap
modulo 2^24. The linear ramp combines the cyclic shift and the fractional timing
advance. With n_cs_max = 8, 12 and 6 for comb 2, 4 and 8:

* step = (round(n_cs · 2^24 / n_cs_max) + K · phi · 64) mod 2^24
* ramp0 = (s(0) · phi · 64) mod 2^24

A short sequence (M up to 24) gives element n = jE + k the phase
ramp0 + jE·step + k·step + code_phase(n), where code_phase(n) is (2c - 3) · 2^21
for the code c of element n in the length-M codes of group u.

A Zadoff-Chu sequence uses the root q. With A = N_ZC · (u + 1):

* form30 = 0: q = floor((2A + 31) / 62), then q = q + 1 when v = 1 and
  floor(2A / 31) is even, q = q - 1 when v = 1 and it is odd
* form30 = 1: q = u + 1, and the start element m_s is 1 (otherwise 0)

The phase of element n is defined through three residues modulo N_ZC kept per
beat. At beat 0, R = q · m_s(m_s+1)/2, D = q · (m_s + 1), and
S = E·D + q·E(E-1)/2, each modulo N_ZC. After each beat, R = R + S, S = S + E²·q and D = D + E·q,
each modulo N_ZC. With pn(x) = (x · W) >> 11 taken modulo 2^24:

* base(j) = (ramp0 + jE·step - pn(R)) mod 2^24
* inc1(j) = (step - pn(D)) mod 2^24
* inc2 = (-pn(q mod N_ZC)) mod 2^24
* the phase of element n = jE + k is base(j) + k·inc1(j) + (k(k-1)/2)·inc2

This is the standard's exp(-j·pi·q·m(m+1)/N_ZC) with m = n + m_s, times the
cyclic shift and delay ramps, to within about 43 units of 2^-24 turn from the
rounding of pn (it grows with k(k-1)/2 across a beat), plus up to n/3 units at
element n from the rounded step when ``n_cs_max`` is 12 or 6.

Rotation
~~~~~~~~

Each element's sample is the vector (G, 0) rotated by its phase theta in a
16-step CORDIC. x, y are signed 21-bit values and z a signed 25-bit value.

1. The quadrant theta[23:22] sets the start vector to (G, 0), (0, G), (-G, 0) or
   (0, -G) for quadrants 0 to 3, and z = theta[21:0].
2. For i = 0 to 15, with a_i the i-th of 2097152, 1238021, 654136, 332050,
   166669, 83416, 41718, 20860, 10430, 5215, 2608, 1304, 652, 326, 163, 81
   (round(atan(2^-i) · 2^24 / 2pi)): if z >= 0, x = x - (y >>> i),
   y = y + (x >>> i), z = z - a_i; otherwise x = x + (y >>> i),
   y = y - (x >>> i), z = z + a_i. Both updates use the values before the step.
3. I and Q are x and y divided by 8, rounded half to even, and saturated to
   -32768 and 32767.

The CORDIC gain is about 1.6468, so the output magnitude is about 1.6468·G/8 and
``g_full`` = 159188 puts it at full scale. Larger gains saturate.

Order, timing and backpressure
------------------------------

Symbols stream in the order of their symbol starts, each as M/E beats in order.
A beat stays on ``ifft_valid``, ``ifft_start_bin`` and ``ifft_data`` until it is
taken. With ``ifft_ready`` held high and no earlier symbol in setup or
streaming, the first beat of a symbol is valid no later than 36 cycles after
the cycle in which its symbol start was accepted, and the beats of a symbol
come in consecutive cycles. Back-to-back symbols stream without a gap when
each has at least 24 beats, also with one other command between their symbol
starts.

``ta_valid`` is high for one cycle, the cycle after the first beat of a symbol
is taken, with that symbol's ``ta_offset``. ``ta_offset`` is 0 after a core
reset and holds its value until the next strobe. ``ifft_start_bin`` and
``ifft_data`` are undefined while ``ifft_valid`` is low.

Commands act in stream order. A symbol start waits while an earlier symbol is
still in setup, that is, until the stream has taken its parameters. A slot swap,
table write, cell write or global write waits in the same way, so it never
changes what an earlier symbol reads. A schedule write goes to the shadow bank
and is never held. While a command waits, the queue holds it and at most one
further word, and ``cmd_ready`` falls once the queue is full.

The tracker applies one report at a time and commits all of a cell's fields in
one cycle. A cell write takes effect within two cycles of leaving the command
queue, whether a report is in progress or not, and no command waits for it. A
report takes effect at its commit, as if it had come just before every cell
write that landed while it was in progress, with one exception: it is dropped if its slot was
cleared or given another cell id, it is committed with PL from the new
reference power if only that changed, and, as the exception, it is matched
again (as if it had come after the write) if its cell id was given to a lower
slot (also when its own slot was cleared or given another cell id). A report
takes its slot stamp when the tracker takes
it and reads ``filt_a`` at its filter step, so a slot swap or ``filt_a`` write
that meets a report in progress may or may not count for it. A symbol reads the
cell state committed before its tracker read. A report that arrives while a symbol start is
in setup can therefore be seen by that symbol or not: the order is free, and the
symbol sees either the whole report or none of it.

A report reaches the tracker at most one ``clk_meas`` cycle and four
``clk_core`` cycles after it is accepted. The tracker commits a report that
matches a slot 24 ``clk_core`` cycles after taking it (48 when a cell write
sends it to a lower slot, and 24 more for each further such write), drops one
that matches no slot after 2, and takes the next report in the following
cycle.

Cell tracker
------------

Each of the 16 cell slots holds: enable, physical cell id, reference power
(1/4 dBm), a valid flag for the filtered RSRP F (16 bits, 1/256 dBm), the
pathloss PL (1/16 dB), the timing offset off (20 bits, 1/64 sample), the drift
(16 bits, 1/1024 sample per slot), the age of the last report, and a history
of up to 16 reports. A slot counter of 44 bits counts slot swaps, and a report
is stamped with it when the tracker takes the report. The age of a cell is the
number of slot swaps since its last report was stamped, limited to 255, and 0
while its history is empty.

A cell write with enable 0 clears the slot. With enable 1 it clears the slot
when the slot held another cell id, and then sets the enable, the cell id and the
reference power. A cleared slot has every field zero, its history empty and F not
valid. A resource whose cell slot is cleared uses that zero state (PL 0, off 0,
drift 0, age 0). PL is recomputed as ``4 · ref - (F >>> 4)``
when F is valid, and is 0 otherwise.

A report r (RSRP in 1/16 dBm) with timing t, applied to a cell at slot counter s:

* F = 16·r if F was not valid, else F + ((filt_a · (16·r - F)) >>> 8); F is valid
* PL = 4·ref - (F >>> 4)
* drift: with (t_old, s_old) the oldest report in the history (the one the new
  report replaces once 16 are held), drift = clamp((16·(t - t_old)) / (s - s_old))
  to 16 signed bits, the quotient truncated toward zero and s - s_old taken modulo
  2^44; drift is unchanged when s - s_old is 0 and is 0 when the history is empty
* off = t, the age counts from s, and the report joins the history

The counter wraps after 2^44 slots, which is over 69 years of 0.125 ms slots,
so s - s_old is the true slot difference at any report rate. Release 1.2 has a
16-bit slot counter. There the age is the slot counter minus the last report's
slot modulo 2^16, limited to 255 (a slot with no report counts from slot 0), and
s - s_old is taken modulo 2^16, so the drift of a cell whose history spans
65,536 slots or more is computed from a wrapped difference.

Resets
------

``rst_core_n`` and ``rst_meas_n`` are synchronized into their own clocks. Each
must be held low for at least 16 cycles of ``clk_core`` and 8 cycles of
``clk_meas``, with both clocks running. Outside reset either clock may stop
and start again. A report accepted before ``clk_meas`` stops reaches the
tracker once it runs again.

A core reset empties every pipeline and the output, drops a command in progress,
clears the tracker, the slot counter and the bank select, returns the global
registers to their reset values, and empties the measurement FIFO. The contents
of the schedule, table and history memories are kept, though the cleared tracker
no longer reads its history. A measurement reset empties the measurement port
and FIFO and drops their reports, and changes nothing on the core side.

The memories are not initialized. A schedule entry, table word or length entry
must be written before a symbol reads it, or the symbol's output is undefined.
A word accepted in the two cycles before a reset reaches the logic (after
``rst_core_n`` falls) may or may not take effect.

A reset pin acts through its two-flop synchronizer, so the logic enters reset
at the second or third edge of its clock after the pin falls and leaves it as
late after the pin rises. While ``test_mode`` is high the synchronizer is
bypassed: the reset acts from the pin at once and ends when the pin rises.

While the core side is in reset, ``cmd_ready``, ``ifft_valid`` and ``ta_valid``
are low, from the edge at which the logic enters reset and, with ``test_mode``
high, from the fall of the pin, so no port takes a transfer at a later edge.
A port takes at most two transfers after its reset pin falls, or three when
the pin falls within the setup time of the synchronizer's first flop, and
none with ``test_mode`` high. A first beat taken at the edge at which the
core side enters reset gets no ``ta_valid`` strobe.

While the measurement side is in reset, ``meas_ready`` is low. A core reset
lowers it by the third ``clk_meas`` edge after the core side enters reset,
and reports taken before it falls are dropped.

In release 1.2 these four outputs are registers that the reset clears at the
edge after it reaches their logic, so each port can still take one transfer
at that edge, and a core reset lowers ``meas_ready`` by the fourth
``clk_meas`` edge after the core side enters reset.

``cmd_ready`` rises within 8 cycles of ``clk_core`` after ``rst_core_n``
rises, and ``meas_ready`` within 8 cycles of ``clk_meas`` after the later of
the two resets ends. A word offered from the first cycle after a reset ends is held by its
sender until ready rises and is then taken.
