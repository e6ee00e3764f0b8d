Sign-off on a clean checkout
============================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of ``be177ba`` beside the project's other
checkouts, with an empty build folder: synthesis, the whole layout at 8 threads, the GDS, the
sign-off command at 4 cores and the project's five scripts. The RTL is the frozen one of
``826498e``; the layout differs from the frozen sign-off's by the scan chains stitched by clock leaf,
the merged hold chains and the leakage recovery of the ECO stage (run records "Hold buffers by
class" and "Leakage recovery: why whole rounds were given back"). Synthesis and layout took about
ten minutes and the sign-off command 51.

Result::

    SIGNOFF PASS kolda_ipr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS final_floorplan
    PASS scan_shift
    PASS reset_x
    PASS vt_mix
    PASS clock_report
    5 passed, 0 failed

The lock check compared the limits with the locked copy and passed, with the outline goal (die
area at most 37,448 um2; the die is 37,447 um2). ``signoff/pending`` is empty. The ``--record`` figures
are in ``signoff.csv``.

An earlier run of the same kind, on ``25a2eec`` and in a folder without the locked copy beside it
(so its lock check did not apply), ended ``SIGNOFF FAIL`` on equiv and rtl only::

    FAIL  equiv        5 of 6 items passed, 688 s
            fail registers: 4 of 19245 registers' next states differ from the synthesised netlist: u_edge.u_select.port_window[4][116], ...

The scan order stage had rewired a repair buffer that also served functional logic. The fault, its
fix and the check that now covers it in ``make check`` are in the run record "Hold buffers by
class". All 26 other checks and the five scripts had passed on that layout.

Figures
-------

================================== ========================= ===================================
figure                             limit                     this run
================================== ========================= ===================================
setup at SS, TT, FF, func          0 ps                      +12.3, +152.3, +198.2 ps
hold at SS, TT, FF, func           0 ps                      +29.0, +17.0, +6.6 ps
shift mode, worst corner           0 ps                      setup +3,598.7 ps, hold +6.6 ps
clock skew at port registers       47.6 ps                   10.3 ps at SS
clock slew at registers, TT        60 ps                     30.2 ps
mean clock arrival, SS, TT, FF     --                        302.1, 221.5, 176.9 ps
IR drop, VDD and VSS               2%                        1.22% (8.5 mV), 1.07% (7.5 mV)
power, workload at TT              --                        45.9 mW (29.3 mW macros, 5.3 mW
                                                             clock, 0.85 mW leakage)
DRC                                no class beyond stock     0 violations, 55,264 stock markers,
                                                             77 of 384 windows
LVS (traced)                       clean                     passed
router violations                  0                         0
coverage                           90% lines and branches    100%, 99.2%
mutants                            85% of 30, 70% of 20      96.7%, 90%
bench workload, stress, narrow     2.9, 2.9, none            3.538, 2.964, 1.949 samples a cycle
loop and CfL gaps                  11, 11 cycles             11, 9
die area (goal)                    37,448 um2                37,447 um2
synthesized cells                  size ratio 1.5 of 100,000 78,265
placed cells, no fill or taps      100,000                   87,972 (982 hold buffers)
utilization                        --                        59.2%
================================== ========================= ===================================

The fast corner's hold of +6.6 ps is 4 ps under the frozen sign-off's +10.4 ps. The ECO stage's hold
repair, which had brought that margin, was not needed on this layout, since the flow's extraction
read +7.3 ps against the stage's 5 ps margin. The shortfall against the flow's figure (0.7 ps) is
within the 3 ps seen before.

The project's clock report (``make clock_report``, extracted wires, no derates):

======== ================================ ============ ==================================
corner   insertion, earliest/mean/latest   spread       port registers from the mean
======== ================================ ============ ==================================
SS       288.9 / 309.4 / 341.8 ps         52.9 ps      at most 15.4 ps
TT       213.9 / 225.8 / 249.5 ps         35.6 ps      at most 7.5 ps
FF       169.9 / 179.6 / 197.7 ps         27.7 ps      at most 7.6 ps
======== ================================ ============ ==================================

The spread includes the line SRAMs' clock pins. The scan shift bench shifted all 16 chains, of 1,202
and 1,203 flops, through the final netlist.

Vt mix and leakage
------------------

From the ECO stage's report, on the flow's own extraction read at SS, TT and FF in one session, and
``make vt_mix`` (cell sums of the mean typical-corner leakage over each cell's Liberty states,
without the macros):

=============================== ================================ ================================
figure                          at closure                       after recovery
=============================== ================================ ================================
LVT cells                       16,173 (18.4%)                   17,864 (20.3%)
RVT cells                       58,264 (66.2%)                   66,520 (75.6%)
SLVT cells                      13,535 (15.4%)                   3,588 (4.1%)
TT leakage, cell sum            220.8 uW                         98.7 uW
setup at SS, TT, FF             +31.2, +157.4, +197.3 ps         +10.0, +146.3, +197.3 ps
hold at SS, TT, FF              +28.8, +17.5, +7.3 ps            +28.8, +17.3, +7.3 ps
=============================== ================================ ================================

No recovery round was given back whole; the last LVT to RVT round gave back 567 of its 911 cells on
the failing paths' fanout. The specification's mix (SLVT at most 32%, RVT at least 35%) holds.

Not checked in this run: DRC outside the 77 windows that the deck drew, antenna rules (the kit has
none), and every SRAM path beyond the typical-only views, so SRAM timing, power and IR drop are
estimates.
