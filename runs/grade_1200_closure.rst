The 1.2 GHz grade: closure
==========================

The grade closes on release 2.0's RTL, outline and pins with four changes to the flow, each of
which the 1.05 GHz block takes too: placement regions for the line SRAM channels and the output
ports, scan flops that repair may size and give a faster threshold voltage, port budgets read
again on each stage's wires, and the SRAM channel clock gates hung on buffers of their own. The RTL is unchanged. Each run below is the whole flow at 8 threads on
the grade (``make GRADE=1200 final``), judged at placement and global route by
``flow/path_classes.tcl`` (setup at SS, ``func``) and after routing by the leakage-recovery stage's
report. Paths through an SRAM rest on its typical-only view and are estimates.

Runs
----

The first placement is release 2.0's flow at 833 ps (run record "The 1.2 GHz grade: first placement
and its worst paths"). Its worst paths were all in the edge unit, launched by RVT scan flops with
137 ps of clock to output, and the line SRAM captures and the output port's registers stood far from
their channel and pins.

================================ ========== ========== ========== ========== ========== ===========
run                              placed     global     routed     after      gcells     TT leakage
                                 WNS        route WNS  setup      recovery   over       after
                                                                  setup                 recovery
================================ ========== ========== ========== ========== ========== ===========
first placement (``95e4dd5``)    -12.3 ps   +5.9 ps    +9.44 ps   +10.01 ps  24         218.59 uW
regions                          -9.8 ps    -9.1 ps    -17.4 ps   stopped    22         --
regions, scan flops free         +7.4 ps    -11.4 ps   +15.95 ps  +10.01 ps  15         249.45 uW
  and port budgets on the wires  +7.4 ps    --         +11.82 ps  +10.02 ps  20         243.80 uW
  (``81a02a4``, ``81e671d``)
  and channel clock gates        +7.4 ps    --         +18.88 ps  +10.00 ps  15         230.50 uW
  (``b66e8ad``)
================================ ========== ========== ========== ========== ========== ===========

Regions alone. The channel registers and the ports went where they belong (run record "Placement
regions for the SRAM channels and the output ports"), but the edge unit's DC sums got worse: the
routed design missed by 17.4 ps at ``u_edge.u_dc.dc_shift[1]``, the ECO's repair could not mend it,
and leakage recovery stopped at its first margin check. The loop's stages were at their limit of
SLVT logic with RVT flops at their start.

Scan flops free. Every flop's scan twin had been barred from repair, so that repair could not add
one, and with it repair could neither size a flop nor change its threshold voltage. Repair adds no
flop, so the bar now leaves the scan flops free. At placement the worst slack went from -9.8 to
+7.4 ps, and the routed design met 833 ps with +15.95 ps before any repair on the routed wires.

Port budgets on the wires. After recovery, the flow's own report gave +10.01 ps, while a fresh
session with the slow corner alone, which read the same extraction before the constraints, gave
+3.7 ps, on ``edge_ready`` to the enable of the edge port's skid FIFO clock gate. The constraints
measure every port budget from the register whose clock arrives nearest the mean over the corners
loaded, and they pick that register when they are read. The stages read them before their wires
were estimated or extracted, so the register was picked on no wires, and on the real ones it stood
6.3 ps from the mean at SS. Recovery then traded those ps for leakage. Sign-off reads the constraints
on its own extraction, one corner a session. Each stage now reads them again once its wires are
known (``budgets_on_wires`` in ``flow/setup.tcl``). A stage with several corners loaded still picks
the register nearest the mean over all of them, so its port slack can differ from sign-off's by a
few ps either way. On the release 2.1 candidates the flow's single-corner reading of the worst port
path was 1.7 to 2.2 ps below sign-off's (+12.8 against +14.5 ps on the grade, +11.2 against
+13.4 ps at 1.05 GHz), and on release 2.0's layout the metal-only ECO stage, with slow and fast
loaded, read +2.94 ps where sign-off reads +9.74 ps (run record "Metal-only ECO trial on the spare
cells").

The last run's global route reported six gcells past the reserve, one row over ``u_cfl_buf0`` under
an M6 strap pair, each using two tracks of a reported capacity of one. The stage's gate rounded the
whole capacity down from the reported one, while the router rounds each layer's share down, so a
reported 1 stands for a whole capacity of 2, and the router itself found a free track in every gcell.
The gate now rounds up (``81e671d``). With the same layout, 20 gcells are over the adjusted capacity
and none past the reserve. The gate still fails a route that is past its whole capacity: the same
stage with 95% of the M2, M4 and M6 capacity taken away over the CfL buffers stopped with 1,205
gcells past the reserve.

Channel clock gates
-------------------

The first release 2.1 candidate of the grade (a fresh clone of ``595ddfa``) failed one item of
sign-off's ``clocks`` check, the skew of the port registers in capture mode at SS::

    fail port_skew/capture/SS/clk: 0.042245 ns (at most 0.04165), u_nbr_store.g_pair[1].data_q[37]$_DFF_P_/CLK
    at 0.3374, mean 0.2952; 7 of 19244 port registers over

In capture mode ``scan_en`` makes every scan flop a port register, held to 5% of the period from the
mean arrival, 41.65 ps at 833 ps. The 136 flops of the chroma pair's write register came 37 ps after
the mean on average and 42 ps at worst. The tree builder had hung the pair's write gate on a leaf of
the tree, 195 ps from the pin, and built three levels of buffers below it for flops spread along the
84 um channel, so the gate, at 49 ps, and its subtree, at 112 ps, came on top of a full tree. The
other five channel gates were 24 to 35 ps late the same way. The 1.05 GHz candidate passed this item
at 22.4 ps against 47.6 ps.

The tree stage now hangs each channel gate whose flops come over 10 ps after the mean on a buffer of
its own, fed from the tree net that brings them nearest the mean, before the SRAMs are hung
(``b66e8ad``). On the grade the six gates went from 24 to 49 ps late to within -1.5 to +9.3 ps, and
the register furthest from the mean stands 28.4 ps early on the flow's extraction, against 41.1 ps
late before (sign-off read 42.2 ps). At 1.05 GHz it stands 35.8 ps late, against 23.6 ps before:
the six new buffers load upper nets of the tree and shift the rest by a few ps. Both are within
their limits, with the margin given in the run record "Release 2.1".

The layout
----------

On the grade's final layout at ``b66e8ad``, which the release 2.1 candidate rebuilt file for file,
``flow/path_classes.tcl`` on the final extraction gives a worst setup of +8.6 ps, and each class's
worst path lies within a few ps of it:

============ ========== =========================================================================
class        slack      worst path
============ ========== =========================================================================
loop         +8.6 ps    ``u_edge.u_select.port_window[5][144]`` to ``u_lanes.g_lane[1].u_lane.diff_l[9]``
CfL          +9.9 ps    ``u_recon.rc_col[2]`` to ``u_cfl.u_capture.sub_value0_q[10]``
other        +10.7 ps   ``u_ctrl.g_slot[1].slot_fields[26]`` to ``u_recon.rc_data[25]``
clock gates  +11.5 ps   ``rst`` to ``u_ctrl.g_slot[3].u_entry_gate``
ports        +17.3 ps   ``res_data[9]`` to ``u_res_if.u_res.pin_data[9]``
line SRAM    (none)     no path from a line SRAM among the 5,000 worst endpoints
============ ========== =========================================================================

The 100 worst paths (one an endpoint, up to +11.7 ps) run through 1,365 cells: 525 SLVT, 529 LVT
and 311 RVT. At closure 22,857 cells (24.7%) were SLVT. Recovery moved 13,101 of them to LVT and
11,380 LVT cells to RVT, and left 9,756 SLVT cells (10.6%), with RVT at 65.4%. The TT leakage of the
cells fell from 437.49 uW at closure to 230.50 uW.

The 1.05 GHz block
------------------

The same four changes, built at ``b66e8ad`` on the 1.05 GHz block, give a routed setup of +3.14 ps,
+10.47 ps after the ECO's repair and +10.03 ps after recovery, with hold +10.21 ps at FF on the
flow's extraction. SLVT falls from 14.5% at closure to 4.5% and RVT ends at 72.2%. The TT leakage
after recovery is 122.58 uW, against 99.13 uW in release 2.0, since 4,076 SLVT cells stay, some of
them flops. On its 100 worst paths 331 of 1,402 cells are SLVT. Hold buffers rise from 975 to
1,350, none on a line SRAM input, since faster flops need more hold delay on short hops.
