Release 2.1: sign-off and views on a clean checkout
===================================================

The release commit ``1855cc2`` was cloned twice beside the project, with empty build folders, and
each clone ran one level, side by side::

    make signoff SIGNOFF_ARGS=--record && make views                        # level kolda_ipr
    make GRADE=1200 signoff SIGNOFF_ARGS=--record && make GRADE=1200 views  # level kolda_ipr_1200

Both runs ended SIGNOFF PASS and gave the figures of the ``b66e8ad`` candidates (run record
"Release 2.1") digit for digit, and the same final DEF and netlist files.

========================= ==================================== ====================================
item                      ``kolda_ipr`` (1.05 GHz)             ``kolda_ipr_1200`` (1.2 GHz)
========================= ==================================== ====================================
verdict                   SIGNOFF PASS, 29 checks              SIGNOFF PASS, 29 checks
project scripts           6 of 6                               6 of 6
``make signoff``          64 min 58 s                          60 min 44 s
``make views``            every view and check, 49 s           every view and check, 45 s
final DEF (sha256)        3c08c3f0..., as the candidate        370972a0..., as the candidate
final netlist (sha256)    0b862ce2..., as the candidate        d60eb27d..., as the candidate
abstract LEF              release 2.0's, byte for byte         release 2.0's, byte for byte
``runs/signoff.csv`` rows equal to the committed ones          equal to the committed ones
========================= ==================================== ====================================

Excerpts of the two sign-off logs::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  clocks       15 of 15 items passed, 3380 s
    PASS  faults       2 of 2 items passed, 80 s
    SIGNOFF PASS kolda_ipr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    6 passed, 0 failed

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  clocks       15 of 15 items passed, 3115 s
    PASS  faults       2 of 2 items passed, 86 s
    SIGNOFF PASS kolda_ipr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    6 passed, 0 failed

Setup +14.4 and +13.5 ps at SS, hold +10.0 and +9.7 ps at FF, port register skew in capture 35.3
and 28.1 ps, IR drop 1.22% and 1.39%, power 46.97 and 54.08 mW, as in the candidates. The views'
flat timing equalled each final database's worst slack (+9.23 and +8.64 ps of setup, +10.22 and
+9.95 ps of hold), and each port's Liberty slack stayed within 1 ps of flat timing. The STIL views and
Vt-mix reports in ``runs/`` are these runs'.

CI ran ``.ci/run`` with an empty HOME on a fresh clone of ``1855cc2`` beside the two runs and passed
11 of 11 steps in 709 s (real time 11 min 49 s).

What was not run or checked: DRC on sign-off's 77 windows of 384 only, as in every release, and no
top was built with either grade's views.
