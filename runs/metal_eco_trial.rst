Metal-only ECO trial on the spare cells
=======================================

The layout now carries clusters of spare gates, placed before global placement, fixed and held,
with their inputs on the cluster's tie-low nets and their outputs open. A metal-only ECO uses them
for a gate-level patch: ``make metal_eco`` runs ``flow/metal_eco.tcl`` on the final database, maps
each new gate of the patch onto a free spare, moves the pins and routes only the nets whose pins
changed. No cell is added, removed, resized or moved, fill included, and the supply straps on M8 and
M9 stay as they are. This record is the trial of that stage. Its patch is not a fix and is not
released.

The stage
---------

The patch is a Verilog fragment (``tests/eco/metal_trial.v``, or ``METAL_ECO_PATCH``). A gate named
by a function of the kit (``INV``, ``AO21``) is new. A cell named in full is an existing instance,
and the pins that it lists move to the new nets. A layout net is named as the layout has it or as
``INSTANCE/PIN`` for the net on that pin, always before the patch, so the patch names registers and
clock gates, whose names survive a rebuild, rather than synthesis nets.

For each gate, ``flow/metal_eco.py`` takes the centroid of the pins that the gate connects: the
drivers of the layout nets that it reads, the pins that move to its output, and the spares already
chosen for the gates at the other ends of its new nets. It picks the nearest free spare of that
function within 20 um (Manhattan) of the centroid, and only where none is in reach a spare that
gives the function with some inputs left on its tie-low net (an AO221 for an AO21, an OR5 for an
OR3). A spare is free when its output is open and every input is on a tie net. Inputs are never
moved to the cluster's TIEHI cell, so AND-type spares do not serve narrower functions. The clusters
of the dense regions stand on lattices of 10.6 to 18 um, so every point there has a cluster within
18 um, and the longest detour of about 40 um of wire costs some 40 ps at SS on a gate of the
smallest drive. On the 36 um floor lattice a patch may find nothing in reach, and the stage then
stops with the nearest candidate and its distance.

The stage then clears and restores the dont_touch marks of the spares and tie nets around each
move, destroys the wires of every touched net, routes them incrementally and in detail on the route
stage's layers (M2 to M7, pins on M1), and stops on any line in the router's violation report or
any antenna violation. It compares its DEF with the final stage's (cells, pins, supply nets, die
area, and each net's pins and wires) and stops on any change of a cell or of an untouched net's
pins.

The patch
---------

While a CfL group is pending (``u_ctrl.cfl_pending``), the corner spare registers of a block table
slot (``tb_spare_above``, ``tb_spare_left``) also load when a block enters that slot. The clock gate
of slot i then opens on ``(bk_take & issue_ptr == i) | (insert & tail == i & cfl_pending)``. The
register's output is inverted, so the patch has one inverter and one AO21 a slot, and the four slot
clock gates (``u_ctrl.g_slot[i].u_spare_gate.u_icg``) move their ``ENA`` pins to the new enables.

========= ======== ======================== ==================== ======== ========
gate      function spare                    master               distance pins
========= ======== ======================== ==================== ======== ========
pending   INV      ``spare_ctrl_08_INV_0``  INVx2_ASAP7_75t_L     6.04 um 3
slot_0    AO21     ``spare_cfl_00_AO21_0``  AO21x1_ASAP7_75t_L   15.36 um 3
slot_1    AO21     ``spare_ctrl_08_AO21_0`` AO21x1_ASAP7_75t_L   15.74 um 3
slot_2    AO21     ``spare_cfl_04_AO21_0``  AO21x1_ASAP7_75t_L   17.04 um 4
slot_3    AO21     ``spare_cfl_03_AO21_0``  AO21x1_ASAP7_75t_L   19.09 um 4
========= ======== ======================== ==================== ======== ========

Each cluster holds one AO21, so the four AO21s come from four clusters of the controller and CfL
regions, 15 to 19 um from their centroids. No gate needed a tied input. A scratch patch with an OR3
and an AO22 on the same nets was mapped onto an OR5 (D and E on the tie net) and an AO221 (C on the
tie net), which shows that path of the mapper; it was not routed.

Runs
----

The layout was built from commit e45f0f6, exported to a folder of its own with this stage's files
and its Makefile lines added (``make THREADS=4 final`` in a build folder of its own). Its
spare stage placed 70 clusters (25 line, 10 controller, 11 CfL, 12 lanes, 12 floor) with 2,170
cells, 2.79% of the netlist's 77,658 cells. The final stage met setup by 7.84 ps at SS and hold by
9.70 ps at FF. An earlier build, before the floorplan took release 1.4's pin places, gave the same
kind of result with other spares (18 nets rerouted, 22 ps of setup lost through the patch).

======================================================= =============================================
run                                                     result
======================================================= =============================================
``make ... THREADS=4 metal_eco``                        30 to 40 s, 0 router violations, 0 antennas,
                                                        DEF comparison passed
sign-off ``--only frozen``                              PASS, 6 of 6 items
sign-off ``--only routing,antenna``                     routing PASS, 6 of 6 items (534 s);
                                                        antenna N/A, the kit has no antenna rules
sign-off ``--only frozen,goals``                        the trial's five goals pass; the limits'
                                                        five goals have no figure in a partial run
sign-off ``--only frozen`` with a spare moved a site    FAIL, ``base_layers``, ``cells_moved`` 1
``flow/metal_eco.py compare`` on the same DEF           FAIL, cells changed
stage with ``ECO_REACH=10``                             stops at the mapping of ``slot_0``
======================================================= =============================================

The frozen check, from the project's root with
``-D build=BUILD -D stage=metal_eco --only frozen -j 4``::

    PASS  frozen       6 of 6 items passed, 130 s
    SIGNOFF PARTIAL kolda_ipr_metal_trial (not signed off): 1 passed; not run: lock, design, ...

Its items were ``base_layers``, ``pins``, ``outline`` and the layers M8, V8 and M9, each with 0
changes, and its figures ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 19.

A scratch script, not part of the stage, simulated the final and patched netlists on the same 4,096
random values of every register output, macro output and input port, with the bit-parallel
simulation of ``flow/functional_eco.py``. Each slot clock gate's new enable equalled the intended
function of the base nets, and the other 19,826 register, clock gate and macro inputs kept their
values.

Rerouted nets
-------------

The patch touches 19 nets: the 5 new ones, the 4 enables that the slot clock gates leave, which now
feed the AO21s, the register output and the 4 entry enables that gain a load (one of them a repair
buffer's net, ``net2642``), and the 5 tie nets that lose the spares' inputs. The stage's own
comparison of the two DEFs counts 19 nets whose wires changed (5 new and 14 touched) and no other
net, which equals sign-off's ``nets_rerouted``. The router kept every other net's wires.

Timing
------

Both sessions time the layout on the flow's extraction, in scan capture mode, at SS and FF.

=========================================== ============ ============ ============ ============
                                            setup at SS  hold at SS   setup at FF  hold at FF
=========================================== ============ ============ ============ ============
final stage, worst                          +7.84 ps     +28.74 ps    +173.56 ps   +9.70 ps
after the patch, worst                      +7.84 ps     +28.74 ps    +173.56 ps   +9.70 ps
final stage, through the moved pins         +148.85 ps   +231.35 ps   +542.95 ps   +115.06 ps
after the patch, through the moved pins     +108.27 ps   +227.31 ps   +521.30 ps   +105.45 ps
=========================================== ============ ============ ============ ============

The worst paths lie away from the patch (at SS from ``u_lanes.sel_bank`` to the edge unit's port
window) and did not move. The slot clock gates' enables lost 41 ps of setup at SS through the AO21s
and their wires, the worst of them through ``spare_ctrl_08_AO21_0``, 15.7 um from its centroid.

On the release layout
---------------------

The stage was run again on the layout of the release 2.0 candidate (``90528da``, the same final
DEF as its sign-off run), with ``make THREADS=4 metal_eco`` in the project's build folder. It took
38 s, mapped the same five gates onto the same spares (6.17 to 18.87 um from their centroids), and
gave 0 router violations, 0 antennas and a passing DEF comparison. Sign-off's check with
``--only frozen -j 2``::

    PASS  frozen       6 of 6 items passed, 145 s

``base_layers``, ``pins``, ``outline``, M8, V8 and M9 had 0 changes each, with ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` 0 and ``nets_rerouted`` 19, the patch's
own 19 nets.

=========================================== ============ ============ ============ ============
release layout                              setup at SS  hold at SS   setup at FF  hold at FF
=========================================== ============ ============ ============ ============
final stage, worst                          +9.21 ps     +29.09 ps    +173.23 ps   +10.91 ps
after the patch, worst                      +9.23 ps     +29.09 ps    +173.23 ps   +10.91 ps
final stage, through the moved pins         +136.18 ps   +235.17 ps   +544.65 ps   +115.19 ps
after the patch, through the moved pins     +94.29 ps    +231.22 ps   +523.72 ps   +107.07 ps
=========================================== ============ ============ ============ ============

The enables lost 42 ps of setup at SS through the spares and their wires, as on the first build.
The trial is not released: the release configuration judges the final stage.

The bad input
-------------

A copy of the stage's DEF with the free spare ``spare_ctrl_08_INV_1`` moved one site east (x from
41472 to 41526) was judged against the same start in a build folder of its own::

    FAIL  frozen       5 of 6 items passed, 136 s
            fail base_layers: 2 changes: spare_ctrl_08_INV_1 (INVx2_ASAP7_75t_L gone from 41.472 97.2 R0),
                 spare_ctrl_08_INV_1 (INVx2_ASAP7_75t_L new at 41.526 97.2 R0)
    SIGNOFF FAIL kolda_ipr_metal_trial (not signed off): 0 passed; failed: frozen; ...

It counted ``cells_moved`` 1. The stage's own comparison of the same DEF failed with
``compare: FAIL, cells changed``, and the stage with a reach of 10 um stopped with
``no free spare implements AO21 within 10.0 um of (52.32, 89.96) for gate slot_0; the nearest is
spare_cfl_00_AO21_0 (AO21x1_ASAP7_75t_L) at 15.36 um``.

Stops on a bad patch
--------------------

Two stops of the stage had never been seen to fail: the one on any line in the router's violation
report or any antenna violation, and the one on a setup or hold miss after the patch where the base
met it. Each was given patches of its own in ``tests/eco/``, whose first line says which stop they
are for. Every run below started from release 2.0's final database, copied with its synthesis
netlist to a build folder of its own (``BUILD``), and ran only this stage::

    make BUILD=BUILD THREADS=4 -o BUILD/final/kolda_ipr.odb metal_eco METAL_ECO_PATCH=tests/eco/PATCH.v

The good patch, run the same way (run E1, 28 s), gave a stage report equal byte for byte to the one
of the release layout above.

======= =========================================== =========================================================
run     patch                                       commit and tree
======= =========================================== =========================================================
E1      ``tests/eco/metal_trial.v``                 95e4dd5, clean
E2      ``tests/eco/bad_timing.v``                  95e4dd5, only the new patches uncommitted
E3      ``tests/eco/bad_route_crowd.v``             e42d394, with uncommitted edits of ``doc/design_review.rst``
                                                    and this record, and new run records, none read by
                                                    the stage
E4      ``tests/eco/bad_route_supply.v``            81a02a4, with an uncommitted edit of the Makefile
                                                    outside this stage's lines
======= =========================================== =========================================================

The timing stop
~~~~~~~~~~~~~~~

``bad_timing.v`` puts two spare buffers in series ahead of the D pin of
``u_edge.g_raw_above[19].store[3][4]``, the endpoint of the worst setup path at SS. The mapper took
``spare_floor_03_BUF_0`` and ``spare_floor_03_BUF_1`` (BUFx4f, 9.12 and 5.68 um from their
centroids). The router left no violation on the 5 touched nets, the DEF comparison passed, and the
stage stopped at its last check (run E2, 27 s)::

    metal ECO: setup -39.10307312011719 ps, hold 29.088409423828125 ps at slow after the patch

The buffers add 29.85 ps and 21.50 ps to the path, and the AO331 that drives them slows by 3.04 ps
under its new load. The sharper edge at the D pin gives back 6.18 ps of setup time.

============================================== ============ ============ ============
run E2                                         setup at SS  TNS at SS    hold at FF
============================================== ============ ============ ============
final stage, worst                             +9.21 ps     0.00 ps      +10.91 ps
after the patch, worst                         -39.10 ps    -39.10 ps    +10.91 ps
final stage, through the moved pin             +9.21 ps
after the patch, through the moved pin         -39.10 ps
============================================== ============ ============ ============

The router stop
~~~~~~~~~~~~~~~

We could not make this stop fire with a patch. The router loads the wires already in the layout but
may move them to make way, and it cleared every patch that it was given.

* ``bad_route_crowd.v`` has 63 gates, three sets of 21 gates of 16 spare functions, reading nets
  driven 15 to 30 um (Manhattan) away and driving 126 moved pins, so 393 nets are rerouted around
  the lane clusters ``spare_lanes_04`` to ``_06``. The router's count went 19, 1, 0 and 0 over its
  iterations and its report was empty, so the stop passed. The stage then stopped at the timing
  check with setup at -3874.24 ps, since the patch scrambles the logic on purpose (run E3, 30 s).
* ``bad_route_supply.v`` moves the VDD pin of a cell onto a spare buffer's output, a pin that lies
  on the row's rail. The router refused the net before routing it, naming the signal net and the
  supply pin, so the stage ended on the ``detailed_route`` line and never reached the stop (run E4,
  13 s).
* Two scratch patches were not kept. One used all 21 gates of ``spare_floor_01``, near the
  global route's most congested spot at the left edge of the line memory ``u_nbr_store.u_line_c0``,
  and was routed clean after a first iteration with 5 violations. The other put a spare buffer into the clock tree ahead of
  ``clkbuf_2_0_0_clk``, and the stage ended in its base timing, since no data path runs through a
  clock pin.

The stop's own lines were then run in a scratch session at 95e4dd5 that read run E1's database, once
on an empty violation report and once on a report of one line. The first passed and the second
stopped with ``metal ECO: 1 lines of router violations and 0 antenna violations``. So the stop
works on what the router reports, and it was left as it is. Its antenna half still judges nothing,
since the kit has no antenna rules.

We then capped the router's iterations for the crowding patch with a test setting of the stage, at
one and at none (runs E5 and E6, release 2.0's final database, commit ``e42d394`` with the stage's
edits below uncommitted). The first pass left 19 violations in both, and the router's closing pass
still cleared them, so the report was empty and the stage again stopped only at its timing check.
The setting served no other purpose and was taken out again. The router stop therefore stays seen
to fail only on a report of one line, not on a patch.

Findings:

* After the timing stop and the DEF comparison stop, the stage deleted only its database. The DEF,
  netlist and SPEF of the rejected patch stayed in ``BUILD/metal_eco``, where a sign-off run with
  ``-D stage=metal_eco`` would read them, and after the router stop the last good run's files
  stayed. The stage now deletes its database, DEF, netlist and SPEF when it starts and at each of
  its stops. Run again on ``bad_timing.v`` (run E7), it stopped as before and left none of them, and
  the good patch (run E8) then passed.
* The stage now reads the port budgets again on its extraction, as every layout stage does from
  release 2.1 (run record "The 1.2 GHz grade: closure"). In run E8 it read release 2.0's base at
  +2.94 ps of setup at SS, where run E1 read +9.21 ps and sign-off +9.74 ps, because a session with
  the slow and fast corners loaded takes another register as the ports' reference. The timing stop
  compares the base and the patch in one session, so this does not bear on it.
* The timing stop compares worst slacks. On a base that meets timing, as here, any new miss stops
  the stage. On a base that already misses, a new path that misses by less than the base's worst is
  not caught.
* A supply pin or a clock pin in a patch ends in an error of the router or the timer, not in a
  message of the stage.

Sign-off checks of the trial
----------------------------

The trial's DEF from run E1 was streamed to GDS as the Makefile streams the final stage's (run S1,
95e4dd5, clean tree, 12 s, 299 cells, 0 errors, the SRAM macros kept as black boxes)::

    klayout -zz -rd def_file=BUILD/metal_eco/kolda_ipr.def -rd gds_file=BUILD/gds/kolda_ipr.gds -r flow/gds.py

Sign-off takes its GDS from ``$build/gds/kolda_ipr.gds``, and an included configuration can't
override that entry, so the trial's GDS was written there in the trial's own build folder and the
trial configuration was left unchanged. Each check then ran alone, with an output folder of its own::

    signoff run signoff/kolda_ipr_metal_trial.toml -D build=BUILD -D stage=metal_eco --only CHECK --out OUT -j 4

======= ====== ======================= ======== ===========================================================
run     check  result                  time     commit and tree
======= ====== ======================= ======== ===========================================================
S2      drc    PASS, 3 of 3 items      677 s    95e4dd5, clean
S3      lvs    PASS, 7 of 7 items      108 s    95e4dd5, with uncommitted edits of three layout scripts
                                                and a new one, none named in the sign-off configuration
S4      slack  PASS, 54 of 54 items    671 s    as S3
======= ====== ======================= ======== ===========================================================

Each run ended ``SIGNOFF PARTIAL kolda_ipr_metal_trial (not signed off)``, as a run with
``--only`` does. The equivalence check was not run, since it fails by design on a trial whose RTL
is not committed.

DRC (run S2) found the GDS equal to the database (0 wires, vias or pins missing, 0 cells differing)
and 0 markers in the judged rules. It noted 56,170 markers in 14 rules that stock blocks break too,
and that the deck ran on 77 of the die's 384 windows. None of those windows holds a spare of the
patch. Three of them hold stretches of 8 of the 19 touched nets (the four new enables near the slot
clock gates and the four entry enables), so run S2 covers only part of the patch's wires.

To cover them we ran the flow's ASAP7 KLayout deck (a copy outside the project, set to 4 threads)
on the same clip of the final GDS and of the trial's GDS, from (27, 76) to (74, 113) um, which holds
every wire of the 19 touched nets. The clips were compared marker by marker. The final's clip
has markers of its own in many rules, about half of them within 1 um of the clip's edge. A deck run
on a clip is no sign-off verdict, so only the difference between the two clips counts here. In every
rule but two, the trial's clip has exactly the markers of the final's. The patch's wires added 8
markers and removed 2 in M4.S.5, and added 2 in M5.S.5. Both are wire spacing rules that the
technology LEF does not give the router, and sign-off counts them among the stock markers that it
does not judge.

LVS (run S3) traced the GDS's metal and vias to every pin, since the kit has no LVS deck::

    PASS  lvs          7 of 7 items passed, 108 s
          opens: 0 of 92944 nets open; shorts: 0 shorts; ports: 0 of 336 ports lack their label

Slack (run S4) passed in all three modes at SS, TT and FF. Its note says that paths through the
SRAMs are estimates, since their timing views are typical only. Neither worst path below passes
through an SRAM.

============================================ ============ ==========================================
                                             worst        path
============================================ ============ ==========================================
setup, release 2.0 final (recorded)          +9.74 ps
setup, trial (func and capture at SS)        +9.63 ps     ``edge_ready`` to ``u_edge_out.out_data[20]``
hold, release 2.0 final (recorded)           +10.92 ps
hold, trial (func, shift, capture at FF)     +10.92 ps    ``u_edge.blk[53]`` to ``u_edge.u_dc.chunk[0][0][1]/SI``
============================================ ============ ==========================================

The worst setup path starts at an input port, away from the patch, and moved by 0.11 ps. The
stage's own timing of the trial's reg-to-reg paths gave +9.23 ps at SS, as above.

Not done
--------

* The patched netlist was not compared with the RTL or run in a testbench, beyond the random
  simulation above. Sign-off's equivalence check would fail it by design, since the trial has no RTL
  change.
* The router stop was not seen to fail on a patch, only on a report of one line in a scratch
  session. Its antenna half can't fail in this kit, whose LEF has no antenna rules.
* Sign-off's DRC sampled 77 of the 384 windows, which hold no spare of the patch and only part of
  its wires. The rest was checked only by the flow's deck on a clip. Sign-off's power, IR,
  electrical, clocks and other timing checks were not run on the trial, nor its equivalence check.
* Inputs are never tied high, so the TIEHI cell of each cluster stays unused.
* The mapping is greedy in the order of known pins, so a later gate can find its nearest spare
  taken. The reach of 20 um is a chosen figure, not a swept one.
