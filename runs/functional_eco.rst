Functional ECO of release 1.2 on the routed database of release 1.1
===================================================================

The RTL change of release 1.2 (``eco/rtl.patch``, see ``four_state.rst``) reaches the layout by the
stage ``make functional_eco`` (``flow/functional_eco.tcl`` with ``flow/functional_eco.py``), not by a
new layout. Its base is ``build/final``, release 1.1's routed database, which make rebuilds from the
frozen RTL and the unchanged flow. The rebuilt base is release 1.1's: a fresh clone of the release
1.1 commit ``c09ee53`` built with ``make gds`` gave the same final DEF and netlist as the base built
from this repository::

    84d70df8d70363705be476f2e44524acf6cb371b34ce182b4593c3c548d9bbdf  build/final/kolda_ipr.def
    a26682e2a5d1856a088e516a6dcf1d6e3116172fd0af3601cb837549a89fc14b  build/final/kolda_ipr.v

How the patch is found
----------------------

A full synthesis of the patched RTL differs from release 1.1's almost everywhere in structure:
12,246 of 19,243 registers have a differently built cone, and the cell count moves from 78,271 to
77,751. So the patch is found by function. Both netlists, the layout's and the new synthesis, are
simulated on the same 8,192 random values of every register output, macro output and input port,
which pair by name. Exactly four of 19,830 register, clock gate and macro inputs differ: the
``keep_a`` registers of the four lanes. Their new cones are copied from the synthesis, down to nets
of the layout that stand in for them, and the gates of the old cones that then feed nothing are
removed.

Runs
----

The stage takes under a minute at 8 threads, so each idea was judged on the routed result.

======================================== ================== ================== ===================
run                                      cells added,       setup at SS after  result
                                         removed            patch, repair
======================================== ================== ================== ===================
1: nets equal on random values reused,   64, 18             -41.8 ps, -41.8 ps repair stopped
new gates at their neighbours' mean                                            after one resize
2: gates that drive a register placed    64, 18             -14.7 ps, +6.8 ps  sign-off equiv
at it, repair at a higher price of area                                        failed, 2 registers
3: a net reused only if proved equal     89, 20             (see below),       sign-off electrical
over every assignment of its leaves                         +8.7 ps            failed
4: the repair makes no hold pass and     89, 20             (see below),       see below
holds the tie cells                                         +8.9 ps
======================================== ================== ================== ===================

Run 1. The worst path ended in a new gate that drove ``keep_a`` of lane 3 across a 4.3 fF wire, at
86 ps of slew. The gate stood at the mean place of the nets that it reads, far from the register.
The copy also read 102 nets of the layout, some of them inverters of 13 loads on the multiplier
paths, and under their load lane 2's ``product_l[18]`` fell to -17.3 ps. The repair resized one cell and
stopped, since its default price judged further area not worth 1% of the period.

Run 2. A new gate that drives a register now starts at that register, and the repair
(``tools/functional_eco_repair.tcl``) may spend 20% of area for 1% of period, with no cell moved and
the clock tree kept. Setup came to +6.8 ps. Sign-off's ``equiv`` then failed::

    fail registers: 2 of 19245 registers' next states differ from the synthesised netlist:
    u_lanes.g_lane[1].u_lane.keep_a, u_lanes.g_lane[2].u_lane.keep_a

Two nets had been reused because they agreed with a net of the synthesis on all 8,192 random
values, though the functions differ on rare inputs such as equal Paeth distances. On 65,536 values
lane 2's register differed in one.

Run 3. A net of the layout now stands in for one of the synthesis only where the two are proved
equal by simulating every assignment of their cones' leaves, at most 22. The patch grew to 89 gates,
with 132 nets of the layout read, and sign-off's ``frozen`` and ``equiv`` checks passed. A whole
``make signoff`` of this layout in the working copy ended SIGNOFF FAIL with 29 checks passed and
all six project scripts passing, since ``electrical`` failed in all three modes::

    fail slew/func/SS: 3 pins over; worst hold22458/A 0.3347 ns (at most 0.32),
    u_nbr_store.g_pair[1].data_q[11]$_DFF_P_/SI 0.3299 ns (at most 0.32)

The repair's hold pass had added 47 delay cells and 26 buffers on SRAM write data, scan inputs and
input ports far from the patch, although the patch left hold at +11.57 ps at FF, and it had split
the tie cells of the two CfL buffers. One new buffer loaded a net past the slew limit.

Run 4. The repair makes no hold pass and no rerouting onto faster layers, and the tie cells and
their nets are held while it runs. It adds 29 buffers, all on the lanes' nets, and nothing else.

Result
------

Run 4, on the flow's extraction, one SPEF for the three corners (``build/functional_eco/eco.rpt``):

================ ============================ ============================
corner           base layout (release 1.1)    after the ECO
================ ============================ ============================
SS               setup +8.91, hold +29.16 ps  setup +8.90, hold +29.16 ps
TT               setup +135.71, hold +18.18   setup +135.71, hold +18.18
FF               setup +182.82, hold +11.57   setup +182.82, hold +11.57
================ ============================ ============================

The stage destroyed and rerouted the wires of the 239 nets that the patch touched. The detailed
router also changed wires of neighbouring nets, on every layer from M1 to M7, so sign-off's
``frozen`` counts more nets rerouted than that. M8 and M9, with their vias, are unchanged, and
``frozen`` holds them. No cell of the base was resized or moved: the final DEF has every other cell
of the base with its master and place, and its only other changes are fillers, 691 taken out around
the new cells and new ones, named ``FILLER_ECO_*``, in the gaps that are left.
