Runs
====

Each row is one pass of the layout flow at the slow corner (SS, 0.63 V, 100 C), functional mode,
with 5% OCV and scan flops in. Rows up to detailed placement have ideal clocks with the 50 ps skew
allowance, and their hold is given for reference only. From the clock tree on the tree is built
and hold is at the fast corner. Routed rows have extracted wires, and the sign-off rows give the
sign-off command's own figures. For routed rows, overflow counts the gcells over the capacity that
global routing may fill, and DRC is the router's violations and the deck's markers beyond those of
stock blocks.

============================ ================ ======== ============ ======== ========== ===== =================
run                          stage reached    WNS (ps) TNS (ns)     hold     overflow   DRC   area (um2), util
============================ ================ ======== ============ ======== ========== ===== =================
first placement, full RTL    detailed place   -444     -1,918.6     -6.5     0.099      --    23,100, 59%
latest RTL of the same day   detailed place   -483     -2,208.1     -9.3     0.099      --    22,725, 58%
edge unit restructured       detailed place   -38      -0.04        -6.5     --         --    20,561, 58%
clock gates in control       detailed place   +23      0            -6.5     --         --    20,550, 58%
SRAM registers per pair      global route     +45      0            +10.0    12 gcells  --    --
f3c71ae, first routed pass   GDS              -65      -3.87        -9.4     0          0     22,154, 60%
f3c71ae, first sign-off run  sign-off         -56      -1.77        -1.4     0          0, 0  22,154, 60%
f3c71ae, second routed pass  GDS              -51      -1.57        +0.4     0          0     22,327, 61%
f3c71ae, second sign-off run sign-off         -44      -0.67        +6.2     0          0, 0  22,327, 61%
481d78c, latest RTL          global route     +28      0            +10      44 gcells  --    21,143, 60%
826498e, last flag change    global route     --       --           --       37 gcells  --    --
87901ee, CfL buffers west    GDS              +9.1     0            +11.0    26 gcells  0     21,612, 60%
frozen RTL, sign-off run     sign-off         +16.6    0            +10.4    26 gcells  0, 0  21,612, 60%
frozen RTL, second run       SIGNOFF PASS     +16.6    0            +10.4    26 gcells  0, 0  21,612, 60%
============================ ================ ======== ============ ======== ========== ===== =================

The record of the first placement is in ``first_placement.rst``. ``placed.png`` shows the latest
placement.

From ``87901ee`` on, the global route stage stops only on a gcell two or more tracks over the capacity
that it may fill; its 26 gcells are each one track over (``global_route_band.rst``). The layout of
the frozen RTL and its ECO stage are recorded in ``global_route_band.rst`` and ``eco_leakage.rst``, its
sign-off run in ``frozen_signoff.rst``.

The routed passes and the stop of the latest RTL at global route are recorded in
``first_route.rst``, the sign-off runs in ``first_signoff.rst`` and the clock tree in
``clock_tree.rst``. ``routed.png`` shows the final layout of the frozen RTL. ``signoff.csv``
holds the main figures of the frozen RTL's sign-off run, written by the sign-off command with
``--record``. The row of ``481d78c`` gives placement timing, since its global route stopped the flow.
