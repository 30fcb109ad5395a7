r05: grid repaired, every check but the record passes
=====================================================

Scripts of commit 66190bc, from a clean build (``make views picture``, two
minutes from RTL to the hand-off views with 6 threads). The whole sign-off run
took 48 minutes with 4 jobs.

========================= ============== ==============
Figure                    r04            r05
========================= ============== ==============
Static drop VDD / VSS     3.36% / 3.12%  2.66% / 2.60%
M6.W.2 errors             6              0
Setup slack, SS           +39.1 ps       +31.5 ps
Hold slack, FF            +5.7 ps        +5.1 ps
Power (workload)          56.2 mW        56.4 mW
Checks passed             25             28
========================= ============== ==============

The only failure left was the record: ``runs/signoff.csv`` had no row yet, and
it is written by a run with ``--record`` (run r06). Skew within clk_core was
38.6 ps at SS and 25.4 ps at FF, port registers lay within 7.9 ps of the mean
arrival, and the clock-pin slew at TT was at most 40.4 ps. The hold figure at
FF leaves 5 ps, after 4,149 hold buffers, most of them on the macros' inputs.

The static drop rests on an assumed bump plan (16 um pads about 52 um apart on
each rail, fed onto the M9 straps), since the chip's plan is not known here,
and on the typical-only macro views, so it is an estimate.
