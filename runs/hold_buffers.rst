Hold buffers by class, and the scan chains stitched by clock leaf
==================================================================

The layout of the frozen RTL ended with 9,242 hold buffers, 9.6% of its 96,032 placed cells. We
counted them by the endpoints that they serve (``make hold_classes``, ``flow/hold_classes.tcl``) and
read each class's fast-corner hold slack on the tree stage's database, before any hold repair. All
slack in this record is on wires estimated from placement at FF, against the hold stage's 10 ps
margin. Both layouts are built at 8 threads. "Before" is the flow of ``b153ac0``; "after" is the
layout of the clean-checkout sign-off run on ``be177ba`` (run record "Sign-off on a clean
checkout").

=============== ========== ============== ============== ============ ============
class           endpoints  short, before  worst, before  short, after worst, after
=============== ========== ============== ============== ============ ============
scan input (SI) 19,244     3,746          -33.0 ps       175          -30.0 ps
line SRAM input 1,104      174            -7.9 ps        156          -3.6 ps
CfL buffer      506        54             +1.4 ps        46           +2.6 ps
other           19,239     169            -31.3 ps       169          -31.3 ps
=============== ========== ============== ============== ============ ============

"Short" counts the endpoints under the margin. Their summed shortfall was 16,926 ps on the scan
inputs before and 1,163 ps after, against 726 ps on the line SRAM inputs and 6,409 ps on all other
endpoints.

Scan paths
----------

The chains were stitched by location after global placement and never changed, so 79% of the hops
ran between flops on different clock leaves, often behind different clock gates, and the fast
corner turned their skew into buffers. A new stage after the tree (``flow/scan_order.tcl``) stitches
the chains again. The flops are sorted by the centre of their clock leaf into the same 16 strips of
equal count, and each chain still runs down the west half of its strip and back up the east half,
now leaf after leaf. Within a leaf it takes the nearest flop next, and the path is then shortened by
reversing stretches of it. The stage removes the 34 buffers that served the old scan nets alone and
repairs the new nets::

    scan order: 19244 flops in 16 chains of 1202 to 1203, 1294 clock leaves, 17922 of 19228 hops within a leaf, 34 scan buffers removed
    scan order: hops of 53751 um in all (46553 um as stitched), 100.0 um at most

Hops within one leaf rose from 3,936 (21%) to 17,922 (93%). The scan wire grew by 15%, but its
horizontal part halved (45,400 um to 21,400 um by the cells' positions), because a leaf is a compact
cluster while a location strip is crossed row by row. The distance counts x twice, since the
global route's congestion is horizontal. A first ordering that took the nearest flop without the
reversals left 56,600 um of scan wire and a setup miss of -8.6 ps after the hold stage, on a lane
flop whose output now also drove a far scan input. The stage therefore repairs its nets, changing
cells of failing paths alone. The scan shift simulation passed on all 16 chains of the final
netlist (``make scan_shift``).

Line SRAM inputs and chains of buffers
--------------------------------------

The 50 ps hold of the typical-only SRAM view stays, and the SRAM paths are estimates. Hold repair
adds one cell at a time, mostly HB1, so an input short by 30 ps or more can get a chain. After each
hold repair, the flow now replaces every chain of two or more hold buffers with the fewest delay
cells that give its delay at FF (HB4, and one smaller cell for the rest), keeps them at the load end
and checks the chain's hold slack. The line SRAM inputs turned out to have few chains: their buffers
sit one to an input, so most of them stay HB1. At the global route stage 141 chains lost 142 cells,
and the second hold repair that follows added 67. A first version merged chains with any setup slack
and put an HB4 at the end of a side branch of a CfL path: it took 128 ps at SS and the path to
-22.9 ps. Chains with less than 100 ps of setup slack are now left alone.

Before and after
----------------

=========================== ================ ================
figure                      before           after
=========================== ================ ================
hold buffers, hold stage    4,143            411
hold buffers, global route  7,030            982
hold buffers, final         9,242            982
 of which scan inputs       8,793            428
 of which line SRAM inputs  246              272
 of which CfL buffers       7                9
 of which other             196              273
placed cells, final         96,032           87,972
setup at SS, hold stage     +47.2 ps         +35.8 ps
setup at SS, global route   +22.8 ps         +16.6 ps
hold at FF, global route    +1.3 ps          +11.0 ps
gcells over the adjusted    26               38
capacity at global route
router violations           0                0
routed, flow extraction     +30.4 / -5.1 ps  +31.2 / +7.3 ps
(setup SS / hold FF)
=========================== ================ ================

The routed layout no longer needs the ECO stage's hold repair, which had added 2,212 buffers to the
frozen layout. Its hold margin stays 5 ps. On a trial layout of ``5a1b568`` a margin of 10 ps took
the fast corner's hold from +8.7 to +12.5 ps on the flow's extraction, for 378 more buffers, and was
not kept; the sign-off command read +6.4 ps of hold and +10.5 ps of setup on that layout with the
5 ps margin (``--only slack,electrical``, both passed). The line SRAM and other classes grew by a few tens of buffers, from the repair at
global route, which also changes setup; they were not traced further.

Global route gate
-----------------

The first global route of the new chains (before the hold chains were merged) had 26 gcells over
the adjusted capacity, three of them two or three tracks over, and the stage stopped: it failed a gcell more than one track over. The congestion
report sums a gcell's capacity and usage over the layers of its direction, while the router counted
each layer's edges, and every edge was at most one track over, with free tracks::

    global route: 26 gcells over the adjusted capacity, 3 of them by more than one track, 0 past the reserve

The stage now fails a gcell whose usage passes its whole capacity, the reserve of a fifth included.
The column of gcells at x = 120.8 um near the top, in the edge banks and selection windows, was
already one track over in the frozen layout. The signed-off layout has 38 gcells over, two of them
by more than one track and none past the reserve, and its detailed routing ended with 0
violations.

A first clean-checkout sign-off of this flow (``25a2eec``) failed its equivalence checks: four
selection window registers, ``u_edge.u_select.port_window[4..7][116]``, had next states that
differed from the synthesized netlist and the RTL. The stage had walked back from each scan output
through every buffer to the last flop, and on chain 0 one of those buffers, left by repair, also
drove the flop's functional fanout. Rewiring its input to the new last flop changed that logic. The
walk now stops at a net with other loads, and ``make check`` proves the re-stitched netlist equal to
the RTL (``check_scan_order``). That check ended without a proof on the faulty netlist (the prover
found 1,569 differing points and ran out of its time) and so failed, and it proved the mended one
equal. The scan shift simulation had passed on the faulty netlist, since the scan paths themselves
were right.

Not checked: the hold buffer counts of other orderings (by clock gate at stitching, or with the
arrivals of the leaves), and the cause of the growth on the line SRAM inputs.
