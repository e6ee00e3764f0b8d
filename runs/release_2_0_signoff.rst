Release 2.0: sign-off and views on a clean checkout
===================================================

The release run of release 2.0 was ``make signoff SIGNOFF_ARGS=--record`` and then ``make views`` on
a fresh clone of the release commit ``31b7136`` beside the project, with an empty build folder, at
``THREADS=8`` for the layout and 4 cores for sign-off. It ended SIGNOFF PASS in the ``func``,
``shift`` and ``capture`` modes with 29 checks, both faults caught, and all six project scripts
passed. ``make signoff`` took 61 min 11 s, and ``make views`` 44 s, with every view written and its
checks passing.

::

    PASS  equiv        6 of 6 items passed, 299 s
    PASS  drc          3 of 3 items passed, 3002 s
    PASS  mutants      2 of 2 items passed, 3166 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 81 s
    SIGNOFF PASS kolda_ipr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    6 passed, 0 failed

The final DEF and netlist are the candidate's files byte for byte (DEF sha256
``49020082...40c9e6``, netlist ``bc0d2816...90c2fe9bd``), and every figure that sign-off recorded
equals the candidate run's, so ``runs/signoff.csv`` is unchanged (run record "Release 2.0"). The
abstract LEF equals release 1.4's byte for byte. The views' flat timing gave +9.21 ps of setup and
+10.91 ps of hold, the final database's own figures, and every port's slack from the Liberty views
lay within 0.70 ps of flat timing. ``runs/vt_mix.rpt`` and ``runs/kolda_ipr.stil`` are this run's.

======================================= ===============================================
figure                                  release run of ``31b7136``
======================================= ===============================================
setup at SS, TT, FF                     +9.7, +116.4, +169.4 ps
hold at SS, TT, FF                      +29.1, +17.3, +10.9 ps
shift setup at SS                       +1,102.3 ps
``scan_en`` setup at SS, TT, FF         +273.1, +457.4, +555.6 ps
``scan_en`` hold at SS, TT, FF          +173.9, +117.4, +83.2 ps
IR drop, power                          1.22%, 46.53 mW (estimates)
mutants, coverage                       100% and 90%, 100% and 99.2%
placed cells, synthesized cells         90,117, 77,658
======================================= ===============================================

CI (``.ci/run`` with an empty HOME) on a fresh clone of ``fee11af``, the release commit with the
interface brought up to date, passed 10 of 10 steps in 740 s.

The CI run shared the machine with this run's later checks, after its equivalence check had passed.
Nothing in this run rests on real SRAM views, and DRC covered 77 of the die's 384 windows.
