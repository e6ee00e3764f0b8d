Release 2.1
===========

Release 2.1 signs off the 1.05 GHz block again and the new 1.2 GHz grade, both built from the RTL of
release 2.0 by the flow of this release. Each level ran on a fresh clone beside the project with an
empty build folder, the two side by side on the machine's 15 cores::

    make signoff SIGNOFF_ARGS=--record && make views                        # level kolda_ipr
    make GRADE=1200 signoff SIGNOFF_ARGS=--record && make GRADE=1200 views  # level kolda_ipr_1200

Paths through the SRAMs, the power and the IR drop rest on the SRAMs' typical-only views and are
estimates.

First candidates
----------------

The first pair ran on clones of ``595ddfa`` in ``/var/cache``, away from the project, so their
``lock`` check had nothing to compare. The 1.05 GHz run ended SIGNOFF PASS with 28 checks and all
six project scripts. The grade's run failed one item of ``clocks``::

    fail port_skew/capture/SS/clk: 0.042245 ns (at most 0.04165), u_nbr_store.g_pair[1].data_q[37]$_DFF_P_/CLK
    at 0.3374, mean 0.2952; 7 of 19244 port registers over
    SIGNOFF FAIL kolda_ipr_1200 (not signed off): 27 passed; failed: clocks

Its other 27 checks and six scripts passed, with setup +8.4 ps at SS and hold +9.5 ps at FF. The
cause and the fix, a buffer of its own for each late SRAM channel clock gate, are in run record "The
1.2 GHz grade: closure". ``make views`` passed for both, and both abstract LEFs equalled release
2.0's.

Candidates of b66e8ad
---------------------

The second pair ran on clones of ``b66e8ad`` beside the project. Both final DEFs equal, byte for
byte, the ones built in the project's own build folder at that commit.

========================= ==================================== ====================================
item                      ``kolda_ipr`` (1.05 GHz)             ``kolda_ipr_1200`` (1.2 GHz)
========================= ==================================== ====================================
verdict                   SIGNOFF PASS, 29 checks              SIGNOFF PASS, 29 checks
not applicable            frozen, antenna, rebuilt, levels,    the same
                          record (written)
project scripts           6 of 6                               6 of 6
run time                  59 min 22 s                          58 min 59 s
``make views``            every view and check, 43 s           every view and check, 45 s
abstract LEF              release 2.0's, byte for byte         release 2.0's, byte for byte
final DEF (sha256)        3c08c3f0...                          370972a0...
final netlist (sha256)    0b862ce2...                          d60eb27d...
========================= ==================================== ====================================

Excerpts of the two sign-off logs::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed
    PASS  clocks       15 of 15 items passed, 2830 s
    PASS  faults       2 of 2 items passed, 91 s
    SIGNOFF PASS kolda_ipr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    PASS  clocks       15 of 15 items passed, 2884 s
    SIGNOFF PASS kolda_ipr_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The figures, from each run's ``report.json``, its capture-mode slack tables for ``scan_en``, its
clock report and its views:

=========================================== ============================ ============================
figure                                      1.05 GHz                     1.2 GHz
=========================================== ============================ ============================
setup at SS, TT, FF (``func``, ``capture``) +14.4, +118.4, +168.1 ps     +13.5, +103.4, +146.5 ps
hold at SS, TT, FF                          +25.4, +16.2, +10.0 ps       +25.3, +15.4, +9.7 ps
shift setup at SS                           +1,094.4 ps                  +1,127.3 ps
``scan_en`` setup at SS, TT, FF             +274.3, +465.1, +569.7 ps    +147.0, +339.5, +440.5 ps
``scan_en`` hold at SS, TT, FF              +179.6, +117.1, +78.7 ps     +194.7, +138.7, +100.5 ps
hold at FF into a line SRAM                 +33.4 ps                     +37.3 ps
port register skew at SS, ``func``,         31.7, 35.3 ps (47.6)         12.0, 28.1 ps (41.65)
``capture`` (limit)
clock slew at a register, TT                44.3 ps                      38.0 ps
equiv                                       126 outputs, 19,245          the same
                                            registers, 844 macro inputs
mutants, all and control                    100%, 90%                    100%, 90%
coverage, lines and branches                100%, 99.2%                  100%, 99.2%
faults                                      2 of 2 caught                2 of 2 caught
IR drop, worse rail                         1.22% (8.55 mV)              1.39% (9.76 mV)
power at TT, macros                         46.97 mW, 29.3 mW            54.08 mW, 33.4 mW
DRC: judged, stock markers                  0, 56,077                    0, 55,817
LVS                                         7 of 7                       7 of 7
synthesized, placed cells                   77,658, 91,031               78,082, 92,446
SLVT, RVT after recovery                    4.5%, 72.2%                  10.6%, 65.4%
TT leakage, closure and recovery            244.25, 122.58 uW            437.49, 230.50 uW
views: flat timing against the database     +9.23, +10.22 ps, equal      +8.64, +9.95 ps, equal
views: ports, Liberty against flat          within 0.75 ps               within 0.78 ps
workload, stress, loop gap, CfL gap         3.538, 2.964, 11, 9          3.538, 2.964, 11, 9
=========================================== ============================ ============================

``make GRADE=1200 views`` wrote the grade's STIL file with a capture table of 833 ps
(``runs/kolda_ipr_1200.stil``) and its Vt-mix report (``runs/vt_mix_1200.rpt``); the 1.05 GHz
block's are ``runs/kolda_ipr.stil`` and ``runs/vt_mix.rpt``. The ``--record`` figures of both runs are
the two levels' rows of ``runs/signoff.csv``.

What was not run or checked
---------------------------

* DRC ran on sign-off's 77 windows of the 384, as before, with no antenna rules in the kit.
* The candidates ran side by side, so each sign-off had 4 of the 15 cores, and the two layouts
  were built at the same time at 8 threads each.
* The views' Liberty cell has the same name in both grades; no top was built with either.
