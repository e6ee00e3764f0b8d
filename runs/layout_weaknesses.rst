Line SRAM clock, hold buffers and crowding at the SRAM edges
============================================================

The layout rebuilt from the RTL of releases 1.2 and 1.3 met timing, but three of its figures were
weaker than release 1.4's: 259 hold buffers on the line SRAM inputs (210 in release 1.4), a worst
fast-corner hold of +7.78 ps into ``u_line_c1`` on the flow's own extraction (+10.4 ps), and 19
gcells over the adjusted capacity at global route (35, so this one was already better). We traced
each of them on that layout, the baseline below. Every run is the whole flow at 4 threads. The
baseline, the clock fix and the clock fix with spare cells each gave the same layout when built
twice. Runs marked "spare cells" have the spare cell
stage of ``a40c8e6``. The others, the baseline among them, were built with that stage passing the
database through unchanged.
The line SRAM views are typical only, so every figure of a path into or out of a line SRAM is an
estimate.

SRAM clock and hold buffers
---------------------------

The tree stage takes the line SRAM clock pins off the clock before the tree is built and then hangs
each one, by a buffer of its own, on the tree net that brings it closest to a target. The target
was the mean arrival at all registers. The registers that launch into an SRAM (its pair's address
and write data register, and the enables) arrive at about that mean, so at FF the SRAM was clocked
as late as its own write register, or up to 32 ps later on the late clock edge of the worst path::

    u_nbr_store.g_pair[1].data_q[9]  launch clock 162.42 ps  ->  INVx4  ->  u_line_c1 wd_in[9]
    u_line_c1/clk 194.84 ps, uncertainty 8.00, pessimism -5.96, library hold time 50.00, slack 7.78 (MET)

With a 50 ps hold at every SRAM input, each input had to find 58 ps of hold in the clock to output
of its register, its wire and its buffers. On the tree stage's database, 58 of ``u_line_y0``'s 138 inputs and 60 of ``u_line_y1``'s
were under the repair margin of 10 ps at FF, short by 1,109 ps and 1,288 ps in all. The chroma
inputs were not, because their write register stood near x = 83 um, 100 um west of the chroma
pair, and the estimated wire of ``wd_in[9]`` took 88 ps. Extracted, that wire took 33 ps, so the
repair at global route added 28 buffers on ``u_line_c1``'s write data. ``u_line_c0`` had been hung
44 ps early only because none of its twelve nearest tree nets came closer to the mean.

The target is now the mean arrival at the registers that launch into the SRAM, less 100 ps at SS.
Only tree nets whose driver arrives early enough for the buffer are tried. The advance was chosen
from the tree stage's database. Shifting the SRAM clock 30 ps earlier at FF cleared every input but one
of the luma pair there (within 1 ps), and the extracted wires of the chroma pair came out up to
55 ps faster than their estimate, so we asked for about 50 ps at FF. The tree's delays halve from SS
to FF, which makes 100 ps at SS. It is paid from setup into the SRAM (+372.8 ps at SS at worst) and
hold out of it (+124.6 ps at SS at worst). The tree stage hit every target within 5 ps::

    cts: u_nbr_store.u_line_c0.u_macro/clk on clknet_3_5_0_clk by its own buffer, arrival 238.7 ps, launch 341.0 ps, target 241.0 ps
    cts: u_nbr_store.u_line_y0.u_macro/clk on clknet_3_3__f_clk by its own buffer, arrival 241.4 ps, launch 339.0 ps, target 239.0 ps

On the final extraction the four SRAMs are clocked 96 to 99 ps before their launching registers at
SS and 45 to 48 ps at FF. The worst path of each kind over the four SRAMs, before on the baseline
and after on the clock fix without spare cells:

=================== ============ ============ ============ ============ ============ ============
path (ps)           SS, before   SS, after    TT, before   TT, after    FF, before   FF, after
=================== ============ ============ ============ ============ ============ ============
setup into          +372.8       +421.4       +542.7       +564.2       +637.1       +627.7
hold into           +68.0        +124.0       +29.9        +69.5        +7.8         +38.8
setup out of        +507.5       +612.0       +543.1       +624.9       +560.7       +629.8
hold out of         +124.6       +63.7        +145.3       +97.5        +156.9       +116.3
=================== ============ ============ ============ ============ ============ ============

Setup into the SRAMs rose at SS, although the clock came earlier, because the hold buffers are
gone from those paths. By SRAM, hold into the inputs at FF is now +74.0 ps (``u_line_c0``),
+74.8 ps (``u_line_c1``) and +38.8 ps (both luma SRAMs), and hold out of the outputs at SS is
+79.6, +88.7, +63.7 and +68.7 ps in the same order. No hold buffer serves a line SRAM input any
more, with or without the spare cells.

Hold at the fast corner
-----------------------

With the SRAM clock earlier, the worst hold at FF on the final extraction is +11.95 ps, on a scan
shift hop in the left column store (``u_nbr_store.g_left[22].row_value[1]`` to the SI pin of
``g_left[230].row_value[8]``). The worst hold into a line SRAM is +38.78 ps, at ``wd_in[126]`` of
``u_line_y0`` and ``u_line_y1``. With the spare cells, the worst is +11.09 ps on
``u_edge.limit_above[3]`` to ``limit_above[2]``, and +41.4 ps into ``u_line_y1``.

Global route at the SRAM edges
------------------------------

Of the baseline's 19 gcells over, 10 are horizontal gcells at the west and east edges of
``u_line_y1``, near y = 21 and 32.5 um. Their nets are the read data of both luma SRAMs and the
clock trunks of three row corner store gates (``g_corner[48]`` to ``[50]``), whose gates stand in
the luma channel. The read capture registers, which the floorplan means to stand in the luma
channel, were placed east of ``u_line_y1`` at x = 70 to 83 um, near the neighbour store's logic, so
256 read nets leave the pins in the channel and cross ``u_line_y1``. The macro blocks M1 to M4,
which leaves M6 as the only horizontal layer over it, and the nets converge on the captures at
y = 14 to 21 and 32 um. The chroma captures stood at x = 78 to 97 um and the chroma write register
near x = 83 um, so the chroma pair's read and write nets run 100 to 130 um and cross
``u_line_c0``. With the spare cells this crossing is where most of the crowding is: 19 of 21 gcells
sat at the edges of ``u_line_c0`` and ``u_line_y1`` with the clock fix, and 3 of 4 at ``u_line_y1``
with the old clock.

The other 9 gcells of the baseline lie in the north band at x = 127 to 170 um, y = 135 to 146 um,
over the edge unit's selection logic (``OA332`` multiplexers and ``port_window`` flops). Of the 180
net entries listed for them, 10 are clock nets and 2 belong to the ``scan_en`` tree. No net of the clock or
scan ports is among them (the clock and chain pins sit at x = 118 to 123 um). This is the selection
band of run record "Global route of the selection band", and it holds from 1 to 24 gcells in the
runs of this record.

We tried a region over each channel with each pair's address and write register and each macro's
read capture as members (396 registers a channel, made as a database group), in three runs. The
placer did not honour it. Global placement reported only the top-level region, and in the two runs
whose placement we read the members ended at x = 57 to 96 um, outside both channels. These runs therefore do not test the fix, and their
gcell counts are the spread of placement alone:

==================================== ============ ============ ============ ============
run                                  gcells over  at SRAMs     eco stage    final setup
==================================== ============ ============ ============ ============
clock fix                            16           5            passed       +9.24 ps
clock fix, both regions              18           0            stopped      --
clock fix, luma region               25           0            passed       +9.23 ps
clock fix, both regions, spare cells 13           0            passed       +9.62 ps
==================================== ============ ============ ============ ============

The stopped run's leakage recovery found the routed setup at +9.76 ps, under its 10 ps margin, on
a residual port path (``u_res_if.u_res.pin_data[30]``). No change was kept for the global route.
Every gcell in these runs stays within the reserve.

Before and after
----------------

"Before" is the baseline. Slack is from the leakage-recovery stage's report and the final
stage's timing report, both on the flow's own extraction, and hold buffers are counted on the final
database at FF on wires estimated from placement.

============================== ============ ============ ============== ==============
figure                         before       after        with spares,   with spares,
                                                         old clock      after
============================== ============ ============ ============== ==============
hold buffers, scan inputs      466          467          425            427
hold buffers, scan enable      0            0            0              0
hold buffers, line SRAMs       259          0            425            0
hold buffers, CfL buffers      16           22           27             23
hold buffers, other            615          600          591            433
hold buffers, all              1,356        1,089        1,468          883
gcells over, global route      19           16           4              21
setup SS / TT / FF at closure  +15.21 /     +15.49 /     +22.95 /       +22.83 /
(ps)                           +118.47 /    +118.48 /    +124.01 /      +143.22 /
                               +171.19      +170.83      +174.68        +186.60
hold SS / TT / FF at closure   +28.91 /     +30.32 /     +29.25 /       +28.09 /
(ps)                           +18.08 /     +19.56 /     +17.56 /       +16.32 /
                               +7.74        +11.93       +10.52         +10.58
setup SS / TT / FF after       +10.00 /     +10.00 /     +10.01 /       +10.01 /
recovery (ps)                  +118.47 /    +118.18 /    +122.31 /      +130.77 /
                               +171.19      +170.83      +173.93        +180.70
hold SS / TT / FF after        +28.91 /     +30.32 /     +28.92 /       +28.56 /
recovery (ps)                  +18.93 /     +19.56 /     +17.61 /       +17.57 /
                               +7.74        +11.93       +10.37         +11.09
final setup SS (ps)            +8.83        +9.24        +8.91          +1.62
final hold FF (ps)             +7.78        +11.95       +10.37         +11.09
TT leakage after recovery      96.67 uW     97.73 uW     101.87 uW      109.72 uW
placed cells                   88,367       87,797       90,966         90,364
============================== ============ ============ ============== ==============

What is left
------------

With the spare cells, the final setup of the clock fix was first +1.62 ps at SS, on the output port
``recon_data[13]``, against +8.91 ps with the old clock. The two layouts had the same setup at
closure (+22.83 and +22.95 ps). The leakage recovery reported +10.01 ps after its swaps, but the
same database, timed afresh on the same extraction, read +3.44 ps on that port (and +124.42 ps at
TT, where the stage reported +130.77 ps), so the recovery swapped cells of that path on slack that
its own timer did not show. On the two other databases that we timed afresh (the clock fix without
the spare cells, the old clock with them) the stage's figure held within 0.01 ps. The recovery now
reads the extraction again before each of its margin checks, which times the design afresh. With
that, the clock fix and the spare cells on the pins of release 1.4 gave +10.05 ps after recovery
and +9.21 ps at the final stage, hold +10.91 ps, 17 gcells over and no line SRAM hold buffer (the
layout of the release candidate, run record "Release 2.0").

The channel registers still stand outside their channels, and a placement region made as a
database group does not hold them there. Placing them by script before global placement, or a
region form that the global placer reads, is the next step for the crowding at the SRAM edges.
The north band was traced but not changed.

Not done: the sign-off command was not run on any of these layouts, and neither was the scan
shift simulation. The advance of 100 ps was set from the figures above and was not varied.
