Release 2.3: sign-off and views on a clean checkout
===================================================

The release commit ``2d591e3`` was cloned twice beside the project, with empty build folders, and
each clone ran one level, side by side::

    make signoff SIGNOFF_ARGS=--record; make hold_classes views                        # kolda_ipr
    make GRADE=1200 signoff SIGNOFF_ARGS=--record; make GRADE=1200 hold_classes views  # kolda_ipr_1200

Both runs ended SIGNOFF PASS and gave the candidates' figures (run record "Release 2.3") digit for
digit, with the same final DEF and netlist files as the candidates of ``a24a718``. Their mutant
check ran on the release's cases and caught 100% of all and 85% in control, where the candidates,
on the cases of ``a24a718``, caught 90% and 85%.

========================= ==================================== ====================================
item                      ``kolda_ipr`` (1.05 GHz)             ``kolda_ipr_1200`` (1.2 GHz)
========================= ==================================== ====================================
verdict                   SIGNOFF PASS, 29 checks              SIGNOFF PASS, 29 checks
project scripts           8 of 8                               7 of 8 (floorplan check)
``make signoff``          83 min                               111 min
``make views``            every view and check                 every view and check
final DEF (sha256)        76747f33..., as the candidate        fbc30b0d..., as the candidate
final netlist (sha256)    ddf04b68..., as the candidate        87367ad1..., as the candidate
abstract LEF              release 2.0's, byte for byte         release 2.0's, byte for byte
mutants, all and control  100%, 85%                            100%, 85%
``runs/signoff.csv`` rows equal to the committed ones          equal to the committed ones
========================= ==================================== ====================================

Excerpts of the two sign-off logs::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 370 s
    PASS  clocks       15 of 15 items passed, 3885 s
    PASS  faults       2 of 2 items passed, 248 s
    SIGNOFF PASS kolda_ipr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    8 passed, 0 failed

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 759 s
    PASS  clocks       15 of 15 items passed, 5245 s
    PASS  faults       2 of 2 items passed, 230 s
    SIGNOFF PASS kolda_ipr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    FAIL floorplan utilization 0.529 (cells 12823 um2, macros 6086 um2)
    7 passed, 1 failed

The surviving mutants are the three control mutants ``u_edge.g_left_we[26].in_edge``,
``u_edge.g_left_we[57].in_edge`` and ``u_nbr_store.s1_left`` stuck at 1. At 1.2 GHz the placed floorplan check failed as on the candidate, on the synthesized
utilization of 0.529 against its 0.52 +/- 0.005 (README, "Status"). Setup +13.1 and +5.1 ps at SS,
hold +10.6 and +9.0 ps at FF, port register skew in capture 16.9 and 23.6 ps, IR drop 0.86% and
0.99%, power 33.43 and 38.64 mW by sign-off, as in the candidates. The views' flat timing equalled
each final database's worst slack, and every port of both grades' Liberty views matched flat timing
within 1.0 ps. The STIL views,
Vt-mix reports and power reports in ``runs/`` are these runs'.

CI ran ``.ci/run`` with an empty HOME on a fresh clone of ``2d591e3`` beside the two runs and passed
13 of 13 steps in 876 s.

Sizes. After the release, ``make cell_counts`` ran on a clone of ``a79b636`` that used the 1.05 GHz
run's build folder (a synthesis with the units kept apart; no layout stage ran again), and
``flow/cell_classes.py``, the recipe of ``make cell_classes``, read each run's final DEF. They give the
specification's "Cells and flops" tables. With the units kept apart synthesis counts 79,992 cells with
the macros (edge unit 49,677, neighbour stores 10,543, lanes, CfL, control and ports 19,772), and the
flat synthesis of the run 78,778 with the macros. The final DEFs hold 90,892 and 93,687 placed cells:
logic 55,914 and 56,709, repair 9,178 and 10,783, clock tree 1,464 and 1,595, hold buffers 956 and
1,217, port buffers 324 and 327, and at both grades 19,390 flops in the same groups, 918 ``scan_en``
tree buffers, 578 clock gates and 2,170 spare cells.

What was not run or checked: DRC on sign-off's windows only, as in every release, glitch power, and
no top was built with either grade's views.
