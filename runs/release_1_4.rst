Release 1.4: sign-off of the functional ECO on release 1.3's database
=====================================================================

We ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on a fresh clone of ``bfbb6db`` beside the
project, with an empty build folder. Make rebuilt everything from committed files, and with the
sign-off run at 4 cores and the six project scripts the whole took 3,838 s. ``make views`` followed
in 43 s and passed every check, and ``make routed_picture`` drew ``routed.png``.

The rebuilt bases are the released ones, file for file::

    84d70df8...bbdf  build/final/kolda_ipr.def             (release 1.1)
    a26682e2...c14b  build/final/kolda_ipr.v
    678d6ae4...2ee2  build/functional_eco/kolda_ipr.def    (release 1.2)
    b555d619...47a7  build/functional_eco/kolda_ipr.v
    2a09ab6f...d890  build/functional_eco_1_3/kolda_ipr.def  (release 1.3)
    43d10142...62ad  build/functional_eco_1_3/kolda_ipr.v
    416ffd48...3b02  build/functional_eco_1_4/kolda_ipr.def  (this run)
    d27fd019...6775  build/functional_eco_1_4/kolda_ipr.v

The release 1.4 DEF equals that of the build in which the stage was developed.

Verdict
-------

::

    PASS  frozen       10 of 10 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 651 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 56 s
    SIGNOFF PASS kolda_ipr: 30 passed; not applicable: antenna, rebuilt, levels, record

Every check passed in the ``func``, ``shift`` and ``capture`` modes, with the lock. ``equiv`` proved
all 126 outputs, the next states of all 19,245 registers and all 844 macro inputs equal to the
synthesis of the release 1.3 RTL, with ``scan_en`` at 0; ``signoff/pending`` is empty. ``frozen``
counted 252 cells added, 187 removed, 0 resized, 0 moved and 627 nets rerouted against release 1.3's
database, with ports, pins, their order, the outline, the clock tree, placement and M8, V8 and M9
unchanged, and the goals set from the ECO's plan held (record "Release 1.4: the CfL corner product in
its synthesized form, by a functional ECO on release 1.3's database"). The fault
``line_spare_unknown`` was caught; this commit did not yet hold the fault ``cfl_corner_undriven``,
which a run of ``--only faults`` on the project's build caught with the other.

The six project scripts passed: floorplan, scan shift of the 16 chains, scan capture from 16 random
states against the release 1.3 RTL, the gate-level reset bench on every bench run on the final
netlist (12 of 12 and the control bench) and on the plain synthesis (12 of 12), the Vt-mix report
and the clock report.

Figures
-------

============================================ ============================ ============================
figure                                       release 1.3 (``f893c5a``)    release 1.4 (``bfbb6db``)
============================================ ============================ ============================
setup at SS, TT, FF, ``func``                +13.9, +139.6, +184.9 ps     +13.9, +140.8, +186.2 ps
hold at SS, TT, FF                           +29.4, +18.2, +10.4 ps       +29.4, +18.2, +10.4 ps
scan shift setup at SS                       +1,207.5 ps                  +1,207.4 ps
``scan_en`` setup, SS, TT, FF (capture)      +262.6, +463.7, +570.9 ps    +262.6, +464.8, +572.2 ps
``scan_en`` hold, SS, TT, FF (capture)       +200.0, +135.2, +94.8 ps     +200.0, +136.4, +96.1 ps
flow's timing of the views, SS setup, FF     +7.97 ps, +11.57 ps          +7.97 ps, +11.57 ps
hold
Liberty ports against flat timing            within 0.92 ps               within 0.91 ps
cells added, removed, resized, moved         318, 18, 0, 0                252, 187, 0, 0
nets rerouted                                3,493                        627
``equiv``: registers proved                  19,238 of 19,245             19,245 of 19,245
placed cells                                 87,992                       88,057
synthesized cells (``files.synth``)          77,759                       77,759
cell area                                    14,965 um2                   14,973 um2
IR drop, VDD                                 1.23%                        1.23%
power, workload at TT                        46.05 mW                     46.06 mW
TT leakage after the ECO, cell sum           101.29 uW                    101.87 uW
SLVT, RVT, LVT                               4.3%, 76.1%, 19.6%           4.3%, 76.0%, 19.6%
DRC, judged markers and stock-rule markers   0, 54,889                    0, 54,927
LVS                                          7 of 7                       7 of 7
RTL coverage, lines and branches             100%, 99.2%                  100%, 99.2%
mutants caught, all and control              96.7%, 90%                   96.7%, 90%
bench rates, loop gap, CfL gap               3.538, 2.964, 11, 9          3.538, 2.964, 11, 9
clock insertion at SS, earliest to latest    284.1 to 313.0 ps            284.1 to 313.0 ps
port skew                                    14.3 ps                      14.3 ps
============================================ ============================ ============================

The worst setup path at SS is again release 1.1's, from the ``recon_ready`` port to the output skid
count, and the worst hold is into a line SRAM; that path, every other path through the six macros,
the power and the IR drop rest on the SRAMs' typical-only views and are estimates. The ``scan_en``
figures are the worst slacks from the ``scan_en`` port in sign-off's capture-mode timing tables. The
abstract LEF written by ``make views`` is release 1.3's byte for byte, and so release 1.1's. The
three surviving mutants are those of every release since 1.0. ``runs/signoff.csv`` holds this run's
figures and ``routed.png`` its layout.

What was not run or checked
---------------------------

The RTL is release 1.3's, so the model, unit benches, four-state and power-up runs were not run for
this release beyond ``make check`` in CI; sign-off's bench, coverage and mutants ran on it as above.
CI's ``.ci/run`` on a clean clone of ``5df9b4a`` (this commit with the new fault and the ECO record)
with an empty home folder passed 10 of 10 steps in 1,005 s, run at ``THREADS=4`` beside this sign-off
run rather than at the default of 8.
