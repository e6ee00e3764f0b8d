Sign-off of the frozen RTL
==========================

The RTL of commit ``826498e`` went from synthesis to GDS with the flow of ``87901ee`` and later: the
CfL buffers beside their logic and the one-track global route gate (``global_route_band.rst``), and the
ECO stage with leakage recovery (``eco_leakage.rst``). ``make signoff SIGNOFF_ARGS=--record`` then ran
the sign-off command at 4 cores (50 minutes) and the project's own scripts. The SRAM views are typical
only, so every figure on a path through an SRAM, the power and the IR drop are estimates.

First run
---------

The command ended ``SIGNOFF FAIL`` on one item: the pending row of the setup miss of the earlier
layout, which nothing failed any more::

    FAIL  slack        36 of 37 items passed, 770 s
            fail pending/setup/func/SS: nothing fails under the pending row kolda_ipr:slack:setup/func/SS: remove the row

Every other check passed or had nothing to judge. Two of the project's scripts failed without
simulating: the gate benches wrote their file list under a relative build folder and then ran the
simulator in that folder, where the path no longer held, so the simulator could not read the file
list ``build/gates/scan_shift/files.f`` and stopped. With the full path (``4bf29cb``) the scan shift
bench passed on all 16 chains and the four-state reset bench passed, so ``recon_last`` is now known
after reset on the final netlist (it was unknown on the layout of ``f3c71ae``). Both pending rows
were removed (``3d34999``).

Figures
-------

================================== ========================= ===================================
figure                             limit                     first run on the frozen RTL
================================== ========================= ===================================
setup at SS, func                  0 ps                      +16.6 ps (edge window to edge bank)
hold at FF, func                   0 ps                      +10.4 ps (left column to SRAM capture
                                                             scan input)
setup and hold at TT, func         0 ps                      +153.8 ps, +17.2 ps
shift mode at SS, TT and FF        0 ps                      setup +3,648 ps, hold +10.4 ps
clock skew at port registers       47.6 ps                   11.0 ps at SS
clock slew at registers, TT        60 ps                     32.6 ps
insertion delay, SS                --                        300 ps mean (sign-off)
IR drop, VDD and VSS               2%                        1.22%, 1.07%
power, workload at TT              --                        46.0 mW (29.3 mW macros, 0.89 mW
                                                             leakage)
DRC                                no class beyond stock     0 violations, 55,045 stock markers
LVS (traced)                       clean                     0 opens, 0 shorts, 336 ports labelled
coverage                           90% lines and branches    100%, 98.9%
mutants                            85% of 30, 70% of 20      93.3% (28), 85% (17)
bench workload rate                2.9 samples a cycle       3.538
bench stress rate                  2.9 samples a cycle       2.964
Vt mix (``make vt_mix``)           SLVT 32% max, RVT 35% min SLVT 7.6%, RVT 78.7%, LVT 13.6%
TT leakage, cell sum               --                        147 uW (240 uW at closure)
synthesized cells                  size ratio 1.5 of 100,000 78,265
placed cells, no fill or taps      --                        96,038
================================== ========================= ===================================

The project's clock report (``make clock_report``, extracted wires, no derates) gives insertion delays
of 289 to 341 ps at SS with a mean of 308 ps, 51.6 ps of spread with the line SRAMs' clock pins
included, and port registers within 15.7 ps of the mean. The sign-off command's skew between
registers is 25.8 ps.

The five surviving mutants are listed in the README. The DRC deck ran on 77 of the die's 384
windows, as the sign-off command draws them.

Second run
----------

With the pending file empty and the gate benches mended, ``make signoff`` ran again on the checkout of
``3d34999``. Make found every stage's inputs unchanged, so the same GDS was judged, and this time
the recorded figures were compared with ``runs/signoff.csv`` rather than written::

    PASS  slack        36 of 36 items passed, 932 s
    PASS  drc          3 of 3 items passed, 3267 s
    PASS  mutants      2 of 2 items passed, 3439 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kolda_ipr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS final_floorplan
    PASS scan_shift
    PASS reset_x
    PASS vt_mix
    PASS clock_report
    5 passed, 0 failed

Every figure of the first run came out the same. The checks that did not apply are the frozen
table (no ECO configuration yet), antenna (the kit has no antenna rules), rebuilt views (no
characterised library), levels (one flat level) and faults (none listed).
