Release 2.2: sign-off and views on a clean checkout
===================================================

The release commit ``3a86dac`` was cloned twice beside the project, with empty build folders, and
each clone ran one level, side by side::

    make signoff SIGNOFF_ARGS=--record && make views                        # level kolda_ipr
    make GRADE=1200 signoff SIGNOFF_ARGS=--record && make GRADE=1200 views  # level kolda_ipr_1200

Both runs ended SIGNOFF PASS and gave the figures of the candidates (run record "Release 2.2")
digit for digit, and the same final DEF and netlist files: the 1.05 GHz block those of ``dfd61f1``,
the 1.2 GHz grade those of ``fef9f15``.

========================= ==================================== ====================================
item                      ``kolda_ipr`` (1.05 GHz)             ``kolda_ipr_1200`` (1.2 GHz)
========================= ==================================== ====================================
verdict                   SIGNOFF PASS, 29 checks              SIGNOFF PASS, 29 checks
project scripts           8 of 8                               8 of 8
``make signoff``          74 min 48 s                          83 min 50 s
``make views``            every view and check                 every view; port comparison fails
final DEF (sha256)        665485c8..., as the candidate        f208c5fc..., as the candidate
final netlist (sha256)    534c9c15..., as the candidate        79b09355..., as the candidate
abstract LEF              release 2.0's, byte for byte         release 2.0's, byte for byte
``runs/signoff.csv`` rows equal to the committed ones          equal to the committed ones
========================= ==================================== ====================================

Excerpts of the two sign-off logs::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 407 s
    PASS  clocks       15 of 15 items passed, 3803 s
    PASS  faults       2 of 2 items passed, 83 s
    SIGNOFF PASS kolda_ipr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    8 passed, 0 failed

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 1141 s
    PASS  clocks       15 of 15 items passed, 3918 s
    PASS  faults       2 of 2 items passed, 78 s
    SIGNOFF PASS kolda_ipr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    8 passed, 0 failed

Setup +11.3 and +11.0 ps at SS, hold +11.1 and +9.7 ps at FF, port register skew in capture 31.4
and 21.2 ps, IR drop 0.88% and 1.00%, power 33.99 and 38.20 mW by sign-off, of which the macros'
own is 1.43 and 1.52 mW, as in the candidates. The views' flat timing equalled each final database's
worst slack. At 1.2 GHz the Liberty views read ``recon_ready`` setup 4.15 ps at SS, 4.71 ps at TT
and 1.69 ps at FF better than flat timing, over the 1.0 ps allowed, as on the candidate, so ``make
GRADE=1200 views`` ended with that one failure after writing every view (``tb/pending``). The STIL
views, Vt-mix reports and power reports in ``runs/`` are these runs'.

CI ran ``.ci/run`` with an empty HOME on a fresh clone of ``3a86dac`` beside the two runs and passed
13 of 13 steps in 736 s.

What was not run or checked: DRC on sign-off's windows only, as in every release, glitch power, and
no top was built with either grade's views.
