Release 1.2: sign-off of the functional ECO
===========================================

Release 1.2 carries one RTL change into release 1.1's routed database: a lane drops a product whose
weight is 0, so that no valid output beat depends on an edge bank tap that nothing wrote since reset
(``four_state.rst``). The change reaches the layout by the scripted ECO of ``functional_eco.rst``.
This record is the sign-off of that layout on a clean checkout.

The run
-------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` and then ``make views THREADS=8`` ran on a fresh
clone of ``baee48f`` with an empty build folder: synthesis of the frozen RTL, the whole release 1.1
layout, the synthesis of the patched RTL, the functional ECO, the GDS, the sign-off command at 4
cores in the three modes, the project's six scripts and the hand-off views. Synthesis, layout, ECO
and GDS took 7 minutes (03:05 to 03:12 UTC), the sign-off command 59 minutes (3,520 s), the scripts
1.3 minutes and ``make views`` 1 minute. A clean checkout of the same commit ran ``make check``
(``.ci/run``, empty ``HOME``) in 709 s with its 9 steps passing, ``make check_four_state`` among
them with 12 of 12 runs.

The rebuilt base is release 1.1's. Its final DEF and netlist had the checksums of the release 1.1
run, given in ``functional_eco.rst``::

    84d70df8d70363705be476f2e44524acf6cb371b34ce182b4593c3c548d9bbdf  build/final/kolda_ipr.def
    a26682e2a5d1856a088e516a6dcf1d6e3116172fd0af3601cb837549a89fc14b  build/final/kolda_ipr.v

Result of ``make signoff``::

    SIGNOFF PASS kolda_ipr: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    PASS final_floorplan
    PASS scan_shift
    PASS scan_capture
    PASS reset_x
    PASS vt_mix
    PASS clock_report
    6 passed, 0 failed

The clone stood in a cache folder outside the project's folder, where the lock check finds no
locked copy of the limits, so it was not applicable in this run. ``signoff run --only lock`` from a
second clone of ``baee48f`` beside the project, on the same build folder and with its own output
folder, passed (2 of 2 items). ``signoff/pending`` is empty.

The ECO as sign-off judged it
-----------------------------

``frozen`` compared the final DEF with the rebuilt release 1.1 database (10 of 10 items passed)::

    ports, pins, pin_order, outline, clock_tree, placement    0 changes each
    layer/M8, layer/V8, layer/M9                               0 changes each
    listed     0 frozen.except names that match no change
    cells_added 118, cells_removed 20, cells_resized 0, cells_moved 0, nets_rerouted 371

The 118 added cells are the patch's 89 and the repair's 29 buffers; the 20 removed are the gates of
the old ``keep_a`` cones that ``frozen.except`` names. The stage destroyed and routed again the
wires of the 239 nets that the patch touched; the other nets rerouted are neighbours whose wires the
detailed router changed. The goals (no cell moved, at most 250 added, at most 800 nets rerouted)
passed with the rest of the ``goals`` check.

``equiv`` compared the final netlist with the synthesis of the release 1.2 RTL (``files.synth``),
with ``scan_en`` at 0::

    outputs    126 of 126 outputs proved equal to the synthesised netlist
    registers  19245 of 19245 registers' next states proved equal to the synthesised netlist
    macros     844 of 844 macro inputs proved equal to the synthesised netlist

``rtl`` compared the final netlist with the patched RTL, as in release 1.1 not as a full proof:
13,686 of 19,246 registers' next states were proved, the rest rest on random simulation (0
differences in 64 runs of 20,000 cycles).

Timing
------

Sign-off's slack, worst over all endpoints, and for the ``scan_en`` paths alone (read from the
capture mode's slack tables, 19,814 SE pins)::

    setup/func     SS +14.3 ps   TT +138.8 ps   FF +184.6 ps    (a CfL buffer read to u_cfl.u_predict.diff_q at SS)
    hold/func      SS +29.4 ps   TT +18.2 ps    FF +10.2 ps     (to u_line_c1 wd_in[52] at FF)
    setup/shift    SS +1,208.9 ps  TT +1,299.5 ps  FF +1,348.1 ps
    setup/capture  equal to func at each corner; hold/capture and hold/shift equal to func
    scan_en setup  SS +264.6 ps  TT +463.3 ps   FF +570.9 ps
    scan_en hold   SS +201.7 ps  TT +134.6 ps   FF +94.7 ps

The worst setup path at SS starts at a CfL buffer's read data and rests on its typical-only view,
so it is an estimate; the worst without an SRAM is +14.5 ps. Release 1.1's worst path, from
``recon_ready`` to ``u_out_if.u_skid.count[1]``, reads +15.4 ps here against +11.8 ps there, with
the same data arrival to the picosecond. Sign-off launches the input from the clock arrival at
a reference register, and that register changed: a register of the edge banks, clocked at 317.9 ps
on the base, and one of the descriptor port, clocked at 314.3 ps, after the ECO, with the mean
arrival at 292.1 ps at SS in both. We read this from the two runs' path reports; why sign-off took
another register was not traced. A ``signoff run --only slack`` of the rebuilt base itself, from a scratch copy
of the configuration that named the base's DEF and netlist, gave +11.8 ps and +10.2 ps, release 1.1's
figures, so the sign-off command reads the base as it did.

The layout's own timing, on the flow's extraction (``build/functional_eco/eco.rpt``)::

    base            slow    setup     8.91 ps  hold    29.16 ps
    base            fast    setup   182.82 ps  hold    11.57 ps
    after the ECO   slow    setup     8.90 ps  hold    29.16 ps
    after the ECO   fast    setup   182.82 ps  hold    11.57 ps

The repair ends short of its own margin on 13 endpoints, all of which meet setup (+8.91 ps at SS
on its extraction, +8.90 ps after routing). The detailed router ended with 0 violations and the
antenna check with 0.

================================== ======================== ========================
figure                             release 1.1 run          this run
================================== ======================== ========================
setup slack, SS                    +11.8 ps                 +14.3 ps
hold slack, worst corner           +10.2 ps                 +10.2 ps
port skew (func, SS), clock slew   12.3 ps, 30.8 ps         12.4 ps, 30.8 ps
IR drop, VDD and VSS               1.23%, 1.08%             1.23% (8.58 mV), 1.08% (7.54 mV)
power, workload at TT              46.0 mW                  46.05 mW
synthesized cells                  78,265                   77,745 (release 1.2 RTL)
placed cells, hold buffers         87,594, 1,076            87,692, 1,076
cell area, wire length             14,920 um2, 864,809 um   14,931 um2, 865,483 um
timed endpoints, exceptions        139,811, 4               139,811, 4
DRC markers, judged and stock      0; 54,764 in 12 rules    0; 54,776 in 12 rules
================================== ======================== ========================

DRC ran the deck's 258 rules on 77 of the die's 384 windows. It found no marker in the rules that it
judges and 54,776 markers in 12 rules that stock blocks also break, which it does not judge; the
GDS held every wire, via and pin of the database and the same cells. Electrical checks found no pin
over its slew or capacitance limit in any mode or corner (worst slew 297.5 ps against 320 ps at SS,
on a hold buffer of release 1.1).

The project's scripts
---------------------

``make reset_x`` on the final netlist::

    RESET X PASS: six control outputs known for 200 cycles after a reset of 4
    PASS stream +test=stress (2 s): ... out=3840 ... errors=0
    PASS stream +test=narrow (3 s): ... out=3840 ... errors=0
    reset x PASS

``make scan_capture`` compared 307,904 bits in 16 random states with 0 mismatches, 0 unknown
expectations and 0 schedule violations; ``make scan_shift`` shifted through all 16 chains of 1,202
to 1,203 flops; the floorplan check passed every item. ``make vt_mix``::

    flavour                         at closure                     after the ECO
    SLVT        13,246   15.1%       181.20 uW     3,762    4.3%        55.50 uW
    RVT         59,218   67.6%        10.67 uW    66,769   76.1%        11.64 uW
    LVT         15,130   17.3%        30.01 uW    17,161   19.6%        33.21 uW
    all         87,594  100.0%       221.88 uW    87,692  100.0%       100.35 uW

TT leakage after recovery was 99.8 uW on release 1.1; the ECO's cells add 0.55 uW.

``make clock_report`` in this run timed the ECO's stage on estimated wires, since its script
extracted wires only for the stages up to ``final``, and gave 454.9 ps as the latest ``scan_en``
arrival at SS. Commit ``b6ca802`` extracts them for the ECO's stage too. Its scripts run by hand on
this run's layouts, in a scratch build folder, gave the same figures for the base and after the ECO
at SS: clock insertion 283.4 to 313.0 ps (mean 299.7 ps), ``scan_en`` latest 432.9 ps rising and
415.2 ps falling, release 1.1's figures; and after the ECO 207.1 to 228.9 ps at TT and 163.3 to
182.9 ps at FF.

Hand-off views
--------------

``make views`` wrote every view with its checks passing. Flat timing of the views in capture mode,
one session a corner, equalled the database's worst slack (+8.90 ps setup at SS, +11.57 ps hold at
FF). Every port's slack from the Liberty views was within 0.92 ps of flat timing at SS, 0.70 ps at
TT and 0.58 ps at FF (332 ports). The STIL report found the same 16 chains, 640 cells observable
only at macro inputs and 512 scan flops that capture unknown SRAM data, as in release 1.1. The
abstract written from the base and from the ECO's database by ``flow/views.tcl``, in two sessions
with scratch build folders, was the same file (SHA-256 ``a72cf401...18da1``).

The commit label in ``kolda_ipr_vt_mix.rpt`` and ``kolda_ipr.stil`` of this run reads
``baee48f-dirty``, because the sign-off command had written its figures into ``runs/signoff.csv``
before ``make views`` ran. ``signoff.csv`` in this folder holds those figures; ``kolda_ipr.stil``
and ``vt_mix.rpt`` beside it come from the release run of ``f187156``
(``release_1_2_signoff.rst``), which gave the same views but for their title lines.
