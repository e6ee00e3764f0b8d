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

Not done
--------

* The patched netlist was not compared with the RTL or run in a testbench, beyond the random
  simulation above. Sign-off's equivalence check would fail it by design, since the trial has no RTL
  change.
* The stage's stops on a router violation and on a new timing miss were not seen to fail, since no
  patch tried gave either. Its antenna stop can't fail in this kit, whose LEF has no antenna rules,
  so it judges nothing.
* Sign-off's DRC, LVS, timing and power checks were not run on the trial's DEF, and no GDS was
  written for it.
* Inputs are never tied high, so the TIEHI cell of each cluster stays unused.
* The mapping is greedy in the order of known pins, so a later gate can find its nearest spare
  taken. The reach of 20 um is a chosen figure, not a swept one.
