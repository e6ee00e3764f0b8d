The 1.2 GHz grade: first placement and its worst paths
======================================================

This is release 2.0's RTL, floorplan, pins and flow run at 833 ps, changed only in the period, before
any fix for the grade. It was built with ``make GRADE=1200 THREADS=8 final`` from the tree of
``95e4dd5``, whose stage scripts are release 2.0's. Synthesis reads the functional constraints at
the grade's period too. The classes and shares below come from ``flow/path_classes.tcl`` on each
stage's database (``STAGE=place`` and ``STAGE=global_route``, setup at SS in the functional mode).
Paths through an SRAM rest on its typical-only view and are estimates.

Synthesis
---------

Synthesis at 833 ps gave 78,088 cells and 19,244 registers, against 77,664 at 952 ps. Its own
estimate of the layout missed 833 ps by 37 ps, as it missed 952 ps by 40 ps.

Placement
---------

After detailed placement, with an ideal clock and the 50 ps skew allowance in the setup uncertainty,
the worst setup slack is -12.3 ps, the total -899.3 ps, over 148 endpoints. All but three are in the
edge unit:

==================== ==================
unit                 failing endpoints
==================== ==================
edge unit            145
CfL unit             2
lanes                1
==================== ==================

The 20 worst paths (one an endpoint) are all in the neighbour loop, from a raw left sample of the edge
unit to a filtered edge store. The worst::

    -12.3 loop   734 ps  96% cells  4% wires | SLVT 77% LVT 0% RVT 19% | 23 stages |
          u_edge.g_raw_left[102].store[0] -> u_edge.g_bank[0].g_side[1].g_chunk[2].g_slot[7].store[9]

Its delay is almost all cells: 22 logic stages, most of them SLVT full adders and multiplexers, and
the launching flop, an RVT scan flop with 137 ps from clock to output. The scan flops were barred
from repair, so every register kept the threshold voltage that the scan swap gave it, RVT for most.
The worst path of each class among the 5,000 worst endpoints:

============ ========== ===========================================================================
class        slack      path
============ ========== ===========================================================================
ports        +17.1 ps   ``recon_ready`` to ``u_out_if.out_data[40]``
clock gates  (none)     no clock gate enable among the 5,000 worst endpoints
line SRAM    (none)     no path from a line SRAM among them
CfL          -2.2 ps    ``u_cfl_buf1`` read data to ``u_cfl.u_predict.diff_q[3][12]``
loop         -12.3 ps   the path above
other        +5.2 ps    ``u_desc_if.u_port.u_fifo.read_ptr[1]`` to ``u_ctrl.dec_l_last[10]``
============ ========== ===========================================================================

The output port's registers and skid FIFO (``u_out_if``) stood at x = 63 to 86 um, 150 um west of
the ``recon_`` pins on the east edge, next to reconstruction, which feeds them. The ready input and
the data outputs, which have 416 ps of the period between them, crossed the die, while the path from
reconstruction into the port registers, which has the whole period, stayed short. The line SRAM
read captures also stood outside their channels, the luma ones at x = 70 to 88 um (channel at 19 to
39 um) and the chroma ones at x = 81 to 108 um (channel at 197 to 217 um), as in release 2.0.

Global route
------------

After the tree, hold repair and the global route's repair, the worst setup slack is +5.9 ps and
nothing fails. Ten of the 20 worst paths are residual port inputs (``res_valid`` and ``res_data`` to
``u_res_if.u_res.pin_*``, three or four RVT stages, about 177 ps) and ten are loop paths in the edge
unit, from +11.3 ps (``u_edge.window_above[7]`` to a filtered edge store, 720 ps, 97% SLVT). The
global route has 24 gcells over the adjusted capacity, none by more than one track or past the
reserve: four at the line SRAM edges (x = 55 um beside ``u_line_y1``, x = 179 to 196 um beside the
chroma pair) and 20 in the edge unit's selection band (x = 115 to 188 um, y = 131 to 143 um).

Routed and signed off
---------------------

The same build went on to the final stage with release 2.0's flow. The routed setup was +9.44 ps,
+11.11 ps after the ECO's repair, and leakage recovery left +10.01 ps at SS and +10.86 ps of hold at
FF on the flow's extraction. SLVT was 25.9% of cells at closure and 10.6% after recovery, RVT 67.1%,
and the TT leakage 445.86 uW at closure and 218.59 uW after recovery. Sign-off's ``slack`` and
``electrical`` checks on this layout (``--only slack,clocks,electrical,sdc,constrained``) passed, 54
of 54 and 19 of 19 items, with setup +10.3 ps at SS in ``func`` and ``capture`` and hold +10.4 ps at
FF. So release 2.0's flow meets 833 ps as it stands, at the margin that its
repair aims at, and the fixes below are for the grade's margins and for the review's findings.

Fixes decided from these paths
------------------------------

In the order of floorplan and placement, threshold voltage, sizing and RTL:

* Placement regions keep each SRAM pair's address and write register and each macro's read capture
  in its channel, and the two output ports' registers and skid FIFOs at their pins (run record "The
  1.2 GHz grade: closure").
* The scan flops are freed for repair, which can then give a launching flop of the loop an LVT or
  SLVT twin (its 137 ps of clock to output is the largest stage of the worst path) or a larger size.
* Sizing and buffering stay with repair. The RTL is not changed: no path needs a stage that the
  loop's cycle count does not have.
