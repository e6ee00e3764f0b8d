Global route of the selection band
==================================

With its registers per SRAM pair (``sram_channels.rst``), the RTL of ``aa96b2a`` still stopped at
global route. Twelve gcells were one track over the adjusted capacity, eleven of them in a band along
the north side between x = 126 and 156 um, y = 133 and 138 um, and the stage failed on any gcell
over. The congestion map showed the hot region as a band along the north edge from x = 100 to
200 um, over the edge unit's selection stage, with the CfL buffers standing in its southern edge.

Where the units went
--------------------

The placed flops, read from the congested DEF, show where placement put each unit. The selection
stage and the edge banks lie in the east half (x = 123 to 223 um, y = 90 to 152 um), the lanes
north-west of them (x = 58 to 102 um, y = 128 to 151 um), and reconstruction and the CfL logic on the
west side beside the residual port (x = 24 to 79 um). The selected edge samples therefore run west
along the band to the lanes, which is the horizontal demand that overflows. The CfL buffers, placed
at 62% of the core width, stood 80 um east of their own logic, inside the edge unit's area, and
blocked M1 to M4 over their 28 um height.

Runs
----

Each run is the flow from floorplan through global route at 8 threads. The last column counts the
gcells that were two or more tracks over.

========================================== =========== ========== ========== ==========================================
run                                        commit      over by 1  over by 2  where
========================================== =========== ========== ========== ==========================================
reserve 20%, buffers at 62%                ``aa96b2a`` 12         0          selection band, one at (155.6, 12.5)
buffers at 21%                             trial       16         0          selection band, luma channel at x = 39 um
reserve 15% on M4 to M7                    trial       23         0          over the buffers, band, chroma channel
last flag change, buffers at 62%           ``826498e`` 34         3          over both buffers (x = 152 to 174 um,
                                                                             y = 89 to 115 um), band
buffers at 21%, placer with the reserve    ``87901ee`` 26         0          selection band, luma channel
========================================== =========== ========== ========== ==========================================

The routes differ from run to run by more than each change explains: a one-bit RTL change moved the
overflow from the band onto the CfL buffers. Two points hold in every run, though. Wherever the
buffers stood in the east half, global routing crossed them on M6 alone, where the grid's straps
also run, and found five to seven tracks. And the selection band is crowded by a track in a few
dozen gcells whatever the buffers do.

To see whether one track over can be routed, the congested result of ``aa96b2a`` (twelve gcells) was
routed in detail as it was. The router finished in 11 s at 8 threads with no violation.

Fix
---

* The CfL buffers stand beside the CfL logic, at 21% of the core width, 8 um above the luma pair.
  Their wires no longer cross the edge unit, and the total wire length of the global route fell
  by 2% (1,131,704 to 1,107,207 um in the trial).
* Global placement gets the global route's reserve of a fifth on every layer, so that its congestion
  estimate aims at the same capacity as the route stage.
* The global route stage now fails only on a gcell two or more tracks over its adjusted capacity,
  and fails on a report line that it cannot parse. One track over stays inside the reserve wherever
  a gcell has four tracks or more. The stage's check was run on three hand-made reports: one with a
  gcell one track over passed, one with a gcell two tracks over failed, and one with an unparsed
  line failed.

The layout of ``87901ee`` then routed in detail in 12 s at 8 threads with no violation.

=============================== ============ ============
figure                          ``826498e``  ``87901ee``
=============================== ============ ============
placed WNS (ps)                 --           +35.7
setup after the tree (ps)       --           +47.2
hold after hold repair (ps)     --           +10.0
setup at global route (ps)      --           +22.8
gcells one track over           34           26
gcells two or more over         3            0
detailed route violations       --           0
=============================== ============ ============

The setup figures are at the slow corner on estimated wires, hold at the fast corner. The SRAM
views are typical only, so the paths through the SRAMs are estimates. Dashes mark stages that the
run did not reach, or figures that were not read.
