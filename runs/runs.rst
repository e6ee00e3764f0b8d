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
5a1b568, leaf-stitched scan  sign-off slack   +10.5    0            +6.4     26 gcells  0     21,150, 59%
25a2eec, clean checkout      SIGNOFF FAIL     +10.5    0            +6.4     26 gcells  0, 0  21,150, 59%
be177ba, clean checkout      SIGNOFF PASS     +12.3    0            +6.6     38 gcells  0, 0  21,154, 59%
34cbc46, release 1.0         SIGNOFF PASS     +12.3    0            +6.6     38 gcells  0, 0  21,154, 59%
6c7b9f7, scan_en tree        SIGNOFF PASS     +11.8    0            +10.2    35 gcells  0, 0  21,140, 59%
c09ee53, release 1.1         SIGNOFF PASS     +11.8    0            +10.2    35 gcells  0, 0  21,140, 59%
baee48f, functional ECO      SIGNOFF PASS     +14.3    0            +10.2    35 gcells  0, 0  21,150, 59%
f187156, release 1.2         SIGNOFF PASS     +14.3    0            +10.2    35 gcells  0, 0  21,150, 59%
f893c5a, functional ECO      SIGNOFF FAIL     +13.9    0            +10.4    35 gcells  0, 0  --
                             (goals, equiv
                             open)
51809fa, release 1.3         SIGNOFF OPEN     +13.9    0            +10.4    35 gcells  0, 0  --
                             (equiv)
bfbb6db, functional ECO      SIGNOFF PASS     +13.9    0            +10.4    35 gcells  0, 0  --
8a7d274, release 1.4         SIGNOFF PASS     +13.9    0            +10.4    35 gcells  0, 0  --
6adf04e, RTL of 2.0 folded   final stage      +8.8     0            +7.8     19 gcells  0     21,256, 59%
a40c8e6, spares, SRAM clock  final stage      +1.6     0            +11.1    21 gcells  0     21,452, 60%
90528da, recovery retimed    sign-off         +9.7     0            +10.9    17 gcells  0, 0  21,462, 60%
31b7136, release 2.0         SIGNOFF PASS     +9.7     0            +10.9    17 gcells  0, 0  21,462, 60%
95e4dd5, 1.2 GHz as 2.0      sign-off slack   +10.3    0            +10.4    24 gcells  0     --
regions, 1.2 GHz             final stage      -17.4    --           --       22 gcells  --    --
                             (stopped)
regions, flops free, 1.2 GHz final stage      +10.0    0            +10.0    15 gcells  0     --
81a02a4, 1.05 GHz            final stage      +10.0    0            +9.6     23 gcells  0     --
595ddfa, 1.05 GHz            SIGNOFF PASS     +13.4    0            +9.5     23 gcells  0, 0  --
595ddfa, 1.2 GHz             SIGNOFF FAIL     +8.4     0            +9.5     20 gcells  0, 0  --
                             (clocks)
b66e8ad, 1.05 GHz            SIGNOFF PASS     +14.4    0            +10.0    20 gcells  0, 0  --
b66e8ad, 1.2 GHz             SIGNOFF PASS     +13.5    0            +9.7     15 gcells  0, 0  --
1855cc2, 2.1, 1.05 GHz       SIGNOFF PASS     +14.4    0            +10.0    20 gcells  0, 0  --
1855cc2, 2.1, 1.2 GHz        SIGNOFF PASS     +13.5    0            +9.7     15 gcells  0, 0  --
22bba1c, 1.05 GHz            SIGNOFF PASS     +5.6     0            +10.5    11 gcells  0, 0  --
22bba1c, 1.2 GHz             eco stage        +8.1     0            +9.3     25 gcells  --    --
                             (stopped)
dfd61f1, 1.05 GHz            SIGNOFF PASS     +11.3    0            +11.1    21 gcells  0, 0  --
dfd61f1, 1.2 GHz             SIGNOFF FAIL     +11.0    0            +9.7     28 gcells  0, 0  --
                             (electrical)
fef9f15, 1.2 GHz             SIGNOFF PASS     +11.0    0            +9.7     28 gcells  0, 0  --
3a86dac, 2.2, 1.05 GHz       SIGNOFF PASS     +11.3    0            +11.1    21 gcells  0, 0  --
3a86dac, 2.2, 1.2 GHz        SIGNOFF PASS     +11.0    0            +9.7     28 gcells  0, 0  --
7923b39, 1.05 GHz            SIGNOFF FAIL     +10.4    0            +11.0    38 gcells  0, 0  --
                             (faults, record)
7923b39, 1.2 GHz             sign-off         +2.7     0            --       36 gcells  --    --
                             (stopped)
a24a718, 1.05 GHz            SIGNOFF PASS     +13.1    0            +10.6    33 gcells  0, 0  --
a24a718, 1.2 GHz             SIGNOFF PASS     +5.1     0            +9.0     38 gcells  0, 0  --
2d591e3, 2.3, 1.05 GHz       SIGNOFF PASS     +13.1    0            +10.6    33 gcells  0, 0  --
2d591e3, 2.3, 1.2 GHz        SIGNOFF PASS     +5.1     0            +9.0     38 gcells  0, 0  --
============================ ================ ======== ============ ======== ========== ===== =================

The record of the first placement is in ``first_placement.rst``. ``placed.png`` shows the latest
placement.

From ``87901ee`` to ``451b96e`` the global route stage stopped on a gcell two or more tracks over the
capacity that it may fill (``global_route_band.rst``); since ``68727cf`` it stops on a gcell past its
whole capacity with the reserve (``hold_buffers.rst``). The layout of
the frozen RTL and its ECO stage are recorded in ``global_route_band.rst`` and ``eco_leakage.rst``, its
sign-off run in ``frozen_signoff.rst``.

The routed passes and the stop of the latest RTL at global route are recorded in
``first_route.rst``, the sign-off runs in ``first_signoff.rst`` and the clock tree in
``clock_tree.rst``. ``routed.png`` shows the final layout of the latest release. ``signoff.csv`` holds the main figures of the latest sign-off run with ``--record``. The scan chains stitched by clock leaf and the hold buffers by class are recorded in
``hold_buffers.rst``, the leakage recovery's give-back in ``eco_leakage_trace.rst``, and the
clean-checkout sign-off, with its failed first attempt on ``25a2eec``, in ``closure_signoff.rst``.
The clean-checkout sign-off and views of release 1.0 (``34cbc46``), whose layout is that of
``be177ba`` file for file, are in ``release_signoff.rst``.
The capture mode, the ``scan_en`` tree, the test protocol and the sign-off of the release 1.1
layout on a fresh clone of ``6c7b9f7``, in three modes, are in ``release_1_1.rst``, and the
release run of ``c09ee53``, with the same figures and layout, in ``release_1_1_signoff.rst``, beside
``kolda_ipr.stil``, the STIL view that its ``make views`` wrote.
The row of ``481d78c`` gives placement timing, since its global route stopped the flow.
The four-state runs of release 1.1's RTL and the change of release 1.2 are in ``four_state.rst``,
the functional ECO on release 1.1's routed database in ``functional_eco.rst``, and the sign-off of
its layout on a fresh clone of ``baee48f`` in ``release_1_2.rst``, and the release run of
``f187156``, with the same figures and layout, in ``release_1_2_signoff.rst``, beside the STIL view
and Vt-mix report that its ``make views`` wrote. That row's overflow is the base's
global route; the ECO's own routing ended with 0 router violations.
The stale line spare runs are in ``stale_spare.rst``, the change of release 1.3 and its functional
ECO on release 1.2's database in ``functional_eco_1_3.rst``, and its sign-off on a fresh clone of
``f893c5a`` in ``release_1_3.rst``, and the release run of ``51809fa``, with the same figures and
layout, in ``release_1_3_signoff.rst``, beside the STIL view and Vt-mix report that its ``make views``
wrote. Its area is left empty, since we did not redo the count of the
rows above; sign-off gives 14,965 um2 of cell area against 14,931 um2 on release 1.2's layout.
The trace of the unknown CfL samples on a layout that carries the synthesized corner product is in
``cfl_corner_trace.rst``, the functional ECO of release 1.4 on release 1.3's database, with the
cause of release 1.3's rerouted nets, in ``functional_eco_1_4.rst``, and its sign-off on a fresh
clone of ``bfbb6db`` in ``release_1_4.rst`` (cell area 14,973 um2), and the release run of
``8a7d274``, with the same figures and layout, in ``release_1_4_signoff.rst``, beside the STIL view
and Vt-mix report that its ``make views`` wrote. ``routed.png`` now shows release
1.4's final layout.

Release 2.0 builds its layout afresh from the RTL with the patches of releases 1.2 and 1.3 folded in.
Its first layout without spare cells, the first with spare cells, and the line SRAM clock hung ahead
of its write registers with the leakage recovery timed afresh are in ``layout_weaknesses.rst``; the
spare cell plan is in the specification ("Spare cells"). The sign-off of ``90528da``, which passed
every check but ``faults`` (the disk filled while it copied the project, and a run of that check
alone passed), is in ``release_2_0.rst``, and the release run of ``31b7136``, with the same figures and
layout, in ``release_2_0_signoff.rst``, beside the STIL view and Vt-mix report that its ``make views``
wrote. The metal-only ECO trial on that layout is in
``metal_eco_trial.rst``, the directed cases in ``directed_cases.rst``, the miter proofs of the two
remaining mutant survivors in ``survivor_proofs.rst`` and the equivalence check under load in
``equiv_load.rst``. ``routed.png`` now shows release 2.0's final layout, and ``spares.png`` its
placement with the spare cells in red.

Release 2.1 adds the 1.2 GHz speed grade, built from the same RTL and scripts with ``GRADE=1200``.
The 1.2 GHz rows are at 833 ps, the others at 952 ps. The grade's first placement on release 2.0's
flow is in ``grade_1200_first_placement.rst``, the placement regions and the cause of release 2.0's
ignored region in ``placement_regions.rst``, the closure of the grade with its runs in
``grade_1200_closure.rst``, and the metal-only ECO's stops and the trial's sign-off checks in
``metal_eco_trial.rst``. The candidates of ``595ddfa`` and ``b66e8ad`` and the release runs are in
``release_2_1.rst``, and the release runs of ``1855cc2``, with the same figures and layouts, in
``release_2_1_signoff.rst``, beside the STIL views and Vt-mix reports that their ``make views``
wrote. ``routed_1200.png`` shows the grade's final layout beside ``routed.png``, the
1.05 GHz block's.


Release 2.2 gates each SRAM macro's clock by its accesses. Release 2.1's power on the workload,
split by part before any change, is in ``power_by_part.rst``. The macro clock gates' tree, the trial
builds that traced the 1.05 GHz block's leakage and hold buffers, the capture-mode port skew and
the candidates of ``22bba1c``, ``dfd61f1`` and ``fef9f15`` are in ``release_2_2.rst``, and the release
runs in ``release_2_2_signoff.rst``. The power reports that the release runs wrote are
``power_parts.rpt`` and ``power_parts_1200.rpt``.

Release 2.3 mends three faults of release 2.2's RTL: a block's corner from a spare that held AV1's
fill or an older sample, ``recon_last`` in reset and a CfL Cr block's average. The faults, their
tests, the change of the reset X bench, the candidates of ``7923b39`` and ``a24a718`` and their
figures are in ``release_2_3.rst``, and the release runs of ``2d591e3`` in
``release_2_3_signoff.rst``.
