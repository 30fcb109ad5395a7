Runs
====

One row per run that decided something. WNS and TNS are setup figures at SS
(0.63 V, 100 C) with 5% derate and 27 ps uncertainty, in ps. Before the clock
tree the clocks are ideal and hold is not judged; after it, hold is the worst
of SS, TT and FF. Overflow before global routing is the placer's density
overflow, after it the global router's. DRC is the sign-off router check.
Area is the standard-cell area inside the core, macros excluded. Runs r04 to
r10, r12 to r14 and r16 to r19 are whole sign-off runs on extracted
parasitics, and r15 ran only sign-off's timing and crossings checks; r04 ran
on back-end scripts that were committed later, in 66190bc. Runs r08 to r10
each rebuilt the layout of r06 from an empty build folder, byte for byte,
r13 and r14 that of r12, and r18 and r19 that of r17. Runs r20 to r22 are
the metal-only change of release 1.3 on 1.2's layout, whose row figures are
the ECO configuration's; r21 rebuilt both r17's and r20's final DEFs from an
empty build folder, byte for byte, and r22 ran on r20's build. Runs r23
to r28 are the 1,200 MHz grade, whose row figures are the grade
configuration's; r24 to r26 were stopped or killed, and r27 rebuilt r17's
and r20's final DEFs byte for byte and the grade's layout from an empty
build folder. Runs r41 to r46 are release 1.7: r41 and r42 were stopped,
r43 to r45 wrote the records of 1.3, 1.5 and the grade on their new
layouts, and r46 signed off 1.3 with the release bars on a build from a
clean clone. Run r11 is a set of back-end trials on 1.0's
placement, with sign-off's timing and power checks on some of them; its row
gives the chosen trial.

==== ======= ================ ====== ====== ===== ======== ===== ========= ==========================================
Run  Commit  Stage reached    WNS    TNS    Hold  Overflow DRC   Area um2  Decided
==== ======= ================ ====== ====== ===== ======== ===== ========= ==========================================
r01  67d87d0 placement        -52.8  -212.5 n/a   0.180    n/a   10,299    LANES = 8 confirmed at 66,537 cells; lane
                                                                            phase sum built as a ripple adder
r02  a88383d placement        -17.9  -17.9  n/a   0.181    n/a   10,560    80 ps synthesis margin closes the lanes;
                                                                            reset pin reaches registers in func mode
r03  3952d75 placement        +14.8  0      n/a   0.183    n/a   10,546    reset bypass as one AO22 cell; placed
                                                                            timing met at SS
r04  b431a9a sign-off, FAIL   +39.1  0      +5.7  0        0     11,109    static drop 3.36% and M6 width errors
                                                                            at the macro grid
r05  66190bc sign-off, FAIL   +31.5  0      +5.1  0        0     11,149    grid repaired; only the record row
                                                                            missing
r06  b45c681 sign-off, PASS   +31.5  0      +5.1  0        0     11,149    SIGNOFF PASS with the record written,
                                                                            own checks pass
r07  c2a1354 sign-off, PASS   +31.5  0      +5.1  0        0     11,149    SIGNOFF PASS with the record compared
                                                                            (29 checks pass)
r08  f80a8cd sign-off, PASS   +31.5  0      +5.1  0        0     11,149    release bars add nothing that fails;
                                                                            outline goal of the limits met
r09  88c30ab sign-off, PASS   +31.5  0      +5.1  0        0     11,149    release 1.0: release bars, committed
                                                                            views rebuilt equal (30 checks pass)
r10  88c30ab sign-off, PASS   +31.5  0      +5.1  0        0     11,149    plain run of release 1.0, record
                                                                            compared
r11  working  trials, partial +27.8  0      +6.3  0        0     10,779    scan order by the clock tree, hold on
     copies                                                                 extracted parasitics, smaller tree cells,
                                                                            SLVT back to LVT
r12  990e966 sign-off, PASS   +27.8  0      +6.3  0        0     10,779    release 1.1 record written (29 checks
                                                                            pass)
r13  9e086e1 sign-off, PASS   +27.8  0      +6.3  0        0     10,779    release 1.1: release bars, record
                                                                            compared
r14  9e086e1 sign-off, PASS   +27.8  0      +6.3  0        0     10,779    plain run of release 1.1, record
                                                                            compared
r15  990e966 timing and       +27.8  0      -15.5 n/a      n/a   10,779    capture constraints drafted on 1.1's
     +draft  crossings                                                      layout; cross-clock hold of the test
                                                                            controls dropped
r16  working  sign-off, FAIL   +28.5  0      +6.9  2        0     10,886    spares and capture in the flow; clock
     tree                                                                   arrival off by 11 to 14 ps, extraction
                                                                            gap traced to the router's extractor
r17  11c5622 sign-off, PASS   +26.2  0      +6.2  0        0     10,868    release 1.2 record written (29 checks
                                                                            pass); trials tB to tM on the clock
                                                                            roots and skew aims
r18  3a43626 sign-off, PASS   +26.2  0      +6.2  0        0     10,868    release 1.2: release bars, record
                                                                            compared
r19  3a43626 sign-off, PASS   +26.2  0      +6.2  0        0     10,868    plain run of release 1.2, record
                                                                            compared
r20  925b5d3 sign-off, PASS   +26.2  0      +6.2  0        0     10,868    release 1.3 in metal: ECO record
                                                                            written (31 checks pass), 41 nets
                                                                            rerouted, no cell changed
r21  dace4ba sign-off, PASS   +26.2  0      +6.2  0        0     10,868    release 1.3: both configurations
                                                                            with the release bars
r22  dace4ba sign-off, PASS   +26.2  0      +6.2  0        0     10,868    plain run of release 1.3, both
                                                                            records compared
r23  79ae48c sign-off, PASS   +11.2  0      +6.5  0        0     11,324    grade record written (31 checks pass);
                                                                            macro-input hold +9.8 at FF, so the
                                                                            macros' hold uncertainty in the flow
                                                                            went from 12 to 14 ps
r24  9cc0760 sign-off,        n/a    n/a    n/a   n/a      n/a   n/a       release rehearsal stopped: four sign-off
     stopped                                                                runs at once ran out of memory; two at
                                                                            a time from then on
r25  9cc0760 sign-off,        n/a    n/a    n/a   n/a      n/a   n/a       plain run of r23's layout, stopped
     stopped
r26  ee65196 sign-off,        n/a    n/a    n/a   n/a      n/a   n/a       record run of the final grade layout,
     killed                                                                 killed with r24; r23's record stands
r27  bbdf248 sign-off, PASS   +11.1  0      +6.1  0        0     11,325    release 1.4: the three configurations
                                                                            with the release bars
r28  bbdf248 sign-off, PASS   +11.1  0      +6.1  0        0     11,325    plain run of the grade's final layout,
                                                                            record compared
r29  6724190 sign-off, PASS   +11.1  0      +6.1  0        0     11,325    grade record written again on its
                                                                            released layout (31 checks pass)
r30  092a5dc sign-off,        n/a    n/a    n/a   n/a      n/a   n/a       1.5 record run stopped: lvs read the
     stopped                                                                GDS of the layout before
r31  5597d04 sign-off, PASS   +26.2  0      +6.5  0        0     10,949    1.5 record written (31 checks pass);
                                                                            clk_meas 38.1 ps late against 1.0
r32  9e59061 sign-off,        n/a    n/a    n/a   n/a      n/a   n/a       release run stopped in its builds
     stopped                                                                for the clk_meas tree
r33  eb67b01 sign-off,        +26.1  0      +6.6  n/a      n/a   10,975    1.5 record written anew on the final
     partial                                                                layout over the eight checks that
                                                                            give its figures
r34  761936c sign-off, PASS   +26.1  0      +6.6  0        0     10,975    release 1.5: the four configurations
                                                                            with the release bars, every own check
                                                                            passing (1.5's row)
r35  37320c9 sign-off,        +26.2  0      +6.2  n/a      n/a   n/a       1.2 record with the at-speed mode:
     partial                                                                31 exceptions, 108,037 endpoints
r36  37320c9 sign-off,        +11.1  0      +6.1  n/a      n/a   n/a       the grade's record with the at-speed
     partial                                                                mode
r37  37320c9 sign-off,        +26.2  0      +6.2  n/a      n/a   n/a       1.3 record with the at-speed mode
     partial
r38  37320c9 sign-off,        +26.1  0      +6.6  n/a      n/a   n/a       1.5 record with the at-speed mode
     partial
r39  685d919 sign-off, PASS   +26.1  0      +6.6  0        0     10,975    release 1.6: the four configurations
                                                                            in four modes with the release bars,
                                                                            every own check passing (1.5's row)
r40  685d919 sign-off,        n/a    n/a    n/a   n/a      n/a   n/a       lock item of the four configurations
     partial                                                                on r39's build: PASS
r41  181b2ce sign-off,        n/a    n/a    n/a   n/a      n/a   n/a       1.3 record run on its new layout,
     stopped                                                                stopped: electrical failed on masked
                                                                            outputs driven by logic at the pin
r42  181b2ce sign-off,        n/a    n/a    n/a   n/a      n/a   n/a       the same on 1.5's new layout, stopped
     stopped
r43  4d92583 sign-off, PASS   +26.2  0      +6.6  0        0     11,015    1.3 record written on its new layout
                                                                            with output buffers (31 checks pass)
r44  4d92583 sign-off, PASS   +26.1  0      +6.4  0        0     11,027    1.5 record written on its new layout
                                                                            (31 checks pass)
r45  4d92583 sign-off, PASS   +11.2  0      +6.3  0        0     11,288    grade record written on its new layout
                                                                            (31 checks pass)
r46  afb7f57 sign-off, PASS   +26.2  0      +6.6  0        0     11,015    1.3 with the release bars on the build of
                                                                            a clean clone of 4d92583, record compared
==== ======= ================ ====== ====== ===== ======== ===== ========= ==========================================
