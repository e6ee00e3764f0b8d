Release 2.0
===========

Release 2.0 builds its layout afresh from the RTL frozen at ``6adf04e``, with spare cells placed
before global placement, the pins of release 1.4, the line SRAMs clocked ahead of their write
registers and the leakage recovery timed afresh. This record gives the sign-off of the release
candidate.

The run
-------

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of ``90528da`` beside the project, with
an empty build folder, at ``THREADS=8`` for the layout and 4 cores for sign-off. It took 64 min 53 s.
Its final DEF and netlist were the files of the project's own build of the same commit, byte for
byte (DEF sha256 ``49020082...40c9e6``, netlist ``bc0d2816...90c2fe9bd``).

Sign-off passed 28 checks in the ``func``, ``shift`` and ``capture`` modes, lock and goals included,
and found ``frozen``, ``antenna``, ``rebuilt``, ``levels`` and ``record`` not applicable. Its
``faults`` check failed before it planted anything, because the machine's disk filled while it copied
the project::

    PASS  equiv        6 of 6 items passed, 189 s
    PASS  slack        54 of 54 items passed, 1370 s
    PASS  drc          3 of 3 items passed, 3165 s
    PASS  mutants      2 of 2 items passed, 3324 s
    ERROR faults       0 of 2 items passed, 1 s
            error line_spare_kept: the project could not be copied: [Errno 28] No space left on device
    SIGNOFF FAIL kolda_ipr (not signed off): 28 passed; failed: faults; not applicable: frozen,
        antenna, rebuilt, levels, record

Old build folders of earlier releases and trials were removed, and ``signoff run --only faults -j 2``
with its own ``--out`` on the same build then caught both faults::

    PASS  faults       2 of 2 items passed, 84 s

All six project scripts passed: the placed floorplan check with the spare cells held to the spares
stage's own, the scan shift of 16 chains, the at-speed capture from 16 random states, the reset
bench (12 of 12 runs on the final netlist and 12 of 12 on the plain synthesis), the Vt mix and the
clock report. ``make views`` on the project's build of the same layout passed every check, and its
abstract LEF equals release 1.4's byte for byte.

Figures
-------

=========================================== =========================================================
figure                                      release 2.0 candidate
=========================================== =========================================================
setup at SS, TT, FF (``func``, ``capture``) +9.7, +116.4, +169.4 ps, from ``edge_ready`` to
                                            ``u_edge_out.out_data[20]``
hold at SS, TT, FF                          +29.1, +17.3, +10.9 ps; at FF on a scan hop in the edge
                                            unit, +40.4 ps into a line SRAM (an estimate)
shift setup at SS                           +1,102.3 ps
``scan_en`` setup, hold                     +273.1 ps at SS, +83.2 ps at FF
skew at port registers                      12.9 ps in ``func``, 20.6 ps in ``capture`` (at most
                                            47.6 ps); clock slew 33.9 ps at TT
``equiv``                                   126 outputs, 19,245 registers, 844 macro inputs proved
mutants                                     30 of 30, 18 of 20 in control
coverage                                    100% of lines, 99.183% of branches
IR drop, power                              1.22% (8.5 mV), 46.53 mW (estimates)
DRC                                         258 rules on 77 of 384 windows, 0 judged markers, 56,168
                                            markers in 14 rules that stock blocks also break
LVS                                         7 of 7 items
cells                                       77,658 synthesized, 90,117 placed, 2,170 of them spares
bench                                       3.538 and 2.964 samples a cycle, loop gap 11, CfL gap 9
=========================================== =========================================================

The worst setup path moved from ``recon_ready`` (release 1.4, +13.9 ps) to the ``edge_ready`` input
path into the edge output register, 4.2 ps lower and still met. The flow's own extraction read
+9.21 ps at the final stage, and the views' flat timing matched it to the hundredth of a ps.

Not run or not checked
----------------------

The faults were judged in a second run, not in the one whole run. The release run on the release
commit repeats the whole sign-off. The metal-only ECO trial was judged by ``frozen`` alone. No
figure rests on real SRAM views.
