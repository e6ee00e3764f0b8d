Kolda-IPR integration
=====================

Kolda-IPR goes into the SoC as one hard block, ``kolda_ipr``, of 235.872 x 158.760 um, one for
each decode pipe. Its core of 231.552 x 154.440 um sits 2.16 um inside the die on every side and
holds the standard cells and six SRAM macros: the four line SRAMs along the south edge, two in each
south corner, and the two CfL buffers above the luma pair. The block has one clock, one synchronous
reset, five valid/ready streams and 16 scan chains. It routes signals on M2 to M7 and meets the
SoC's power grid on M9. The streams and their rules are given in the specification (sections
"Ports" to "Residual, external and output streams") and in the interface document, and are not
repeated here.

The block comes in two speed grades of the same RTL, outline, pins and abstract: the 1.05 GHz block,
described below, and the 1.2 GHz grade (section "The 1.2 GHz grade"). Figures from the final layout
or from sign-off are those of the release 2.3 candidates' sign-off runs: ``make signoff`` and ``make
views`` on fresh clones of commit ``a24a718`` with empty build folders, one for each grade (run record
"Release 2.3"), unless the text names another run. The release runs on fresh clones of the release
commit ``2d591e3`` gave the same figures and final DEF and netlist files, and their views are the
hand-off views (record "Release 2.3: sign-off and views on a clean checkout"). Both layouts are built afresh from the RTL in ``rtl/`` (section "Release 2.0: a
layout built afresh"). Every figure on a path through an SRAM, the power and the IR drop rests on
the SRAMs' typical-only views and is an estimate.

=========================== ================================= ====================================
item                        value                             source
=========================== ================================= ====================================
die                         235.872 x 158.760 um              outline fixed at RTL freeze
core                        231.552 x 154.440 um              ``flow/floorplan.tcl``
synthesized cells           78,772                            sign-off size, synthesis of ``rtl/``
placed cells                90,892                            final DEF, without fill and taps
spare cells                 2,170 in 70 clusters              ``make cell_classes``, section
                                                              "Spare cells and metal-only changes"
scan flops                  19,390                            final netlist
hold buffers                956, none on the SRAM inputs      ``make hold_classes``
``scan_en`` tree buffers    918                               ``make clock_report``
SLVT, LVT, RVT cells        2,571 (2.8%), 18,062 (19.9%),     ``make vt_mix``
                            70,259 (77.3%)
=========================== ================================= ====================================

Views
-----

``make views`` writes the hand-off views of the final layout into ``build/views``. Each timing view
comes from a session that loads its own corner alone. Each SDC is written by the timer after the
clock tree and read back on the final netlist, where it must leave no endpoint unconstrained.

=========================== ===================================================================
file                        content
=========================== ===================================================================
``kolda_ipr.gds``           the final DEF merged with the kit's cell layouts. The six SRAM macros
                            are empty cells, because the kit has no layout for them, so the top's
                            merge must supply the real macro layouts
``kolda_ipr.lef``           abstract, class BLOCK, 336 pins (334 signal bits on M4 and M5,
                            ``VDD`` and ``VSS`` on M9)
``kolda_ipr_slow.lib``      SS, 0.63 V, 100 C, functional mode
``kolda_ipr_typical.lib``   TT, 0.70 V, 25 C, functional mode
``kolda_ipr_fast.lib``      FF, 0.77 V, 0 C, functional mode
``kolda_ipr.v``             final netlist without fill, decap and taps, with the SRAMs as
                            instances of ``fakeram_256x128`` and ``fakeregfile_64x64``
``kolda_ipr.spef``          parasitics of the final layout, extracted with the kit's one set of
                            RC rules (``rcx_patterns.rules``), valid at every corner
``kolda_ipr_func.sdc``      functional mode, 952 ps, ``scan_en`` at 0 by case analysis
``kolda_ipr_shift.sdc``     scan shift, 5,000 ps, ``scan_en`` at 1 by case analysis
``kolda_ipr_capture.sdc``   at-speed capture, 952 ps, ``scan_en`` timed to every SE pin
``kolda_ipr_scan.def``      the 16 scan chains in shift order (section "Scan")
``kolda_ipr.stil``          the test protocol in STIL, IEEE 1450-1999 (section "Test protocol")
``kolda_ipr_stil.rpt``      the STIL generator's chain table and the logic that the SRAMs leave
                            untestable
=========================== ===================================================================

The Liberty views are timing models of the routed block on extracted wires with the tree
propagated. Their clock-to-output, setup and hold arcs are referred to the ``clk`` pin and already
contain the insertion delay. They have no driving cell on the inputs, so the top's own slews and
loads select the table entries. They model the functional mode only, so scan shift and capture at the top must
be timed flat with the netlist, the SPEF and the shift or capture SDC.

The block's SDC derates every cell and wire inside the block by 0.95 early and 1.05 late, and the
six SRAM macros by 0.90 and 1.10. The Liberty views carry these derates in part only:

* the setup and hold arcs of the inputs contain them, SRAM derates included;
* the clock-to-output arcs do not. They are the nominal delays of the clock tree, the launching
  register and the logic to the pin, none of which passes through an SRAM.

The top must therefore give the block's Liberty cell a cell-delay derate of exactly 0.95 early and
1.05 late, and no check derate, whatever it uses elsewhere. A top whose own plain derate is 0.95
and 1.05 on cell delays gives the block that already; a top with other figures must set the block's
cell apart at 0.95 and 1.05. With that derate, ``make views`` found every port's worst setup and
hold slack from each Liberty view within 1 ps of flat timing of the views' netlist and SPEF under
the same constraints, at SS, TT and FF (``kolda_ipr_ports.rpt``, 332 ports, largest difference 0.75 ps at SS, 0.39 ps at TT and 0.44 ps at FF on the release 2.1 layout; the stage
fails beyond 1 ps). Without it, the clock-to-output arcs read up to 23.6 ps
optimistic for setup and 22.4 ps for hold at TT on the release 1.0 layout, which was not measured
again on this one. The written SDCs carry the block's derates in full, so a flat run that reads
them next to the top's own constraints must keep only one set.

In the written SDCs the port budgets become plain delays against the clock pin of one register,
whose arrival lies nearest the mean at both corners (``-reference_pin``). The SDCs name
``BUFx4_ASAP7_75t_R`` as the driving cell of every input without naming its library, so the cell
comes from whichever corner's Liberty the top has loaded. Every output has a load of 5 fF.

``make views`` also times the views flat at each corner, in a session with that corner alone: the
netlist, the SPEF and the capture-mode SDC, as a top would read them (release 1.0 used the
functional SDC). The capture mode holds every functional path and the ``scan_en`` paths too. On the
release 2.1 layout this gave +9.23 ps of setup at SS and +10.22 ps of hold at FF, the final
database's own worst slack on the same extraction to the hundredth of a ps (``kolda_ipr_timing.rpt``;
the stage fails beyond 0.5 ps). Sign-off's own extraction reads +14.4 ps and +10.0 ps on the same
layout.

SRAM views
~~~~~~~~~~

The SRAM macros have a typical view only, which the flow uses at all three corners with 10% derates
in place of the 5% of the other cells. A line SRAM read gives its data 218 ps after the clock in
that view, and each line SRAM asks 50 ps of setup and hold on its inputs at every corner. Every
path into and out of the six macros rests on these figures and is an estimate, and so are the clock
arrival at the SRAM clock pins, which are hung about 100 ps at SS before the registers that write
them so that the SRAM inputs need no hold buffer, the macro power and the IR drop. When real views arrive, these
must be redone:

* the SRAM Liberty at each corner, with the SRAM derates of both SDCs brought down to 5%
* setup of the read paths, which have 595 ps before OCV for the route from the macro pins to the
  read capture register (specification, "Sizes and margins"), and of the address, write data and
  enable paths
* hold at FF on every SRAM input, with the hold repair and ECO stages run again, because the
  SRAM's hold sets the buffers in the SRAM channels
* the buffer of each line SRAM clock pin, which was picked to bring the pin 100 ps at SS before the
  registers that write the SRAM
* power and IR drop with the macros' real power in place of 3 mW for each line SRAM and 1.5 mW for
  each CfL buffer
* the GDS merge with the real macro layouts, then DRC and LVS
* every view, with ``make views``

If the real macros differ in size or pin side, the floorplan stage must be rerun, because each
pair's channel is built around pins on the west edge of the unrotated macro.

The 1.2 GHz grade
-----------------

The same RTL also comes as a 1.2 GHz hard block, signed off as level ``kolda_ipr_1200``, for an SoC
whose video clock runs at 833 ps at SS. It has the 1.05 GHz block's die, pins, port edges, macros and
abstract: the LEF that ``make GRADE=1200 views`` writes equals the 1.05 GHz block's, and both equal
release 2.0's, byte for byte. An SoC can therefore place either block in the same spot and change
only the netlist, SPEF, GDS, Liberty views and SDCs. ``make GRADE=1200`` builds it in
``build/1200`` with the same scripts and constraints, whose only parameter is the period; the
1.05 GHz block stays the default build.

The grade keeps every cycle count, the test protocol and its 200 MHz shift, and the 30 ps setup and
8 ps hold uncertainty. Its port budgets are the 1.05 GHz budgets scaled by 833 / 952 (specification,
"The 1.2 GHz speed grade"):

=================================================== ============ ============ ============ ============
ports                                               direction    ``func``     ``shift``    ``capture``
=================================================== ============ ============ ============ ============
``rst_n``                                           in           263 ps       263 ps       263 ps
``desc_valid``, ``desc_data``                       in           376 ps       376 ps       376 ps
``desc_ready``                                      out          376 ps       376 ps       376 ps
``res_valid``, ``res_data``                         in           542 ps       542 ps       542 ps
``res_ready``                                       out          542 ps       542 ps       542 ps
``recon_ready``, ``ext_valid``, ``ext_data``,       in           416 ps       416 ps       416 ps
``edge_ready``
``recon_valid``, ``recon_data``, ``recon_last``,    out          416 ps       416 ps       416 ps
``ext_ready``, ``edge_valid``, ``edge_data``
``scan_in``                                         in           416 ps       3,500 ps     416 ps
``scan_out``                                        out          416 ps       1,000 ps     416 ps
``scan_en``                                         in           held at 0    held at 1    1,666 ps,
                                                                                           multicycle 3
=================================================== ============ ============ ============ ============

The grade's views are those of the 1.05 GHz block in kind and in name (``kolda_ipr_slow.lib`` and
so on, in ``build/1200/views``), so a top must take them from the grade's folder. Their Liberty cell
is ``kolda_ipr`` in both grades. The derate rule of section "Views" holds unchanged: the top gives
the block's Liberty cell exactly 0.95 early and 1.05 late on cell delays. With it, ``make GRADE=1200
views`` found every port's worst setup and hold slack from each Liberty view within 0.78 ps of flat
timing (``kolda_ipr_ports.rpt``), and flat timing of the views at each corner gave the final
database's worst slack to the hundredth of a ps (``kolda_ipr_timing.rpt``).

The grade's sign-off run (run record "Release 2.3") gives these figures, beside the 1.05 GHz
block's:

=================================== ========================== ==========================
figure                              1.05 GHz                   1.2 GHz
=================================== ========================== ==========================
setup at SS, TT, FF in ``func``     +13.1, +136.2, +183.0 ps   +5.1, +101.8, +145.6 ps
hold at SS, TT, FF                  +27.1, +18.1, +10.6 ps     +21.9, +14.7, +9.0 ps
``scan_en`` setup at SS, hold at FF +262.4, +107.7 ps          +98.7, +121.6 ps
port register skew at SS            10.5 ps ``func``,          12.3 ps ``func``,
                                    16.9 ps ``capture``,       23.6 ps ``capture``,
                                    limit 47.6 ps              limit 41.65 ps
mean clock arrival at SS            303.9 ps                   291.2 ps
insertion at SS, earliest to latest 214.9 to 330.2 ps          188.2 to 316.7 ps
power, 8K60 workload at TT          33.4 mW (18.4 mW own)      38.6 mW (21.5 mW own)
macro power in the IR analysis      3 and 1.5 mW, added        3.43 and 1.71 mW, added
static IR drop                      0.86%                      0.99%
SLVT, RVT cells                     2.8%, 77.3%                6.1%, 69.6%
TT leakage, closure and recovery    229.01, 84.18 uW           426.78, 153.52 uW
placed cells                        90,892                     93,687
=================================== ========================== ==========================

The mean clock arrival is the one that the top must balance its tree to, as in section "Clock", and
it differs by 12.7 ps between the grades, so a top that swaps one block for the other must balance its
tree again. The grade's scan chains, test protocol and SRAM views are those of the 1.05 GHz block,
with the STIL capture table at 833 ps.

Release 2.0: a layout built afresh
----------------------------------

Releases 1.2 to 1.4 reached release 1.1's layout by functional ECOs. Release 2.0 is a new layout,
built by make from the RTL frozen for it at ``6adf04e``, which holds the RTL changes of releases 1.2
and 1.3. What a top reads from the block:

* the outline, the pins and their order, and the abstract are release 1.4's. The floorplan places
  every signal pin where release 1.4's final DEF has it, and the LEF written by ``make views`` from
  the 2.0 layout is release 1.4's file byte for byte;
* the netlist, SPEF, GDS, Liberty views, SDCs, scan DEF and STIL file are new files and must be
  taken from release 2.0. The clock tree, the ``scan_en`` tree and the scan chains were built anew,
  so the insertion delays, the chain order and every slack below are 2.0's;
* each line SRAM's clock pin is now hung about 100 ps at SS (about 47 ps at FF) before the registers
  that write it, which meets the SRAMs' 50 ps hold with no buffer on their inputs (section "SRAM
  views").

Sign-off's ``equiv`` check proves the final netlist equal to the plain synthesis of the RTL, and its
``rtl`` check compares it with the RTL itself.

Spare cells and metal-only changes
----------------------------------

The layout holds 2,170 spare cells in 70 clusters, placed before the design's own cells: 1,960 LVT
gates of the functions that the ECOs of releases 1.2 to 1.4 used and 210 tie cells, all inputs tied
low and all outputs open (specification, "Spare cells"). They are ordinary cells of the netlist
whose names begin with ``spare_``, they count in the Vt mix and the leakage, and sign-off's structure
check raised no item for them.

A later fix that needs only gates of that mix can be made in the metal layers. ``make metal_eco``
takes a gate-level patch (``METAL_ECO_PATCH``), maps each gate onto a free spare within 20 um of the
pins that it joins, and routes only the touched nets on the signal layers. Every cell, fill
included, keeps its master, place and orientation, and M8, V8 and M9 are untouched, so a top that
takes such a change takes a new GDS, netlist, SPEF and timing views, with the same abstract and the
same base layers. A trial patch of five gates on the release layout was judged by sign-off's
``frozen`` check with ``base_layers``, pins and outline kept: 0 cells added, removed, resized or
moved and 19 nets rerouted (run record "Metal-only ECO trial on the spare cells"). The trial is not
released. A fix that needs a register, or more gates of one kind than the spares in reach, remains
an all-layer ECO.

Pins and keep-outs
------------------

Pin positions are set by ``flow/floorplan.tcl``, and coordinates here are from the die's lower-left
corner. M4 pins enter the west and east edges horizontally and M5 pins enter the north edge
vertically, so the top reaches each on its preferred direction. The south edge has no pins.

=================================================== ======= ======= ============================================
pins                                                edge    layer   span
=================================================== ======= ======= ============================================
``desc_``, ``res_`` (132)                           west    M4      y from 87.24 um (1.08 um above the luma
                                                                    SRAMs) to 156.60 um
``recon_`` (43)                                     east    M4      y from 87.24 um (1.08 um above the chroma
                                                                    SRAMs) to 156.60 um
``ext_``, ``edge_`` (124)                           north   M5      x from 2.16 um to 115.95 um
``clk``                                             north   M5      x = 117.948 um, the middle of the edge,
                                                                    0.024 x 0.4 um
``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``   north   M5      x from 119.95 um to 233.71 um
``VDD``, ``VSS``                                    top     M9      eleven straps each, see "Power"
=================================================== ======= ======= ============================================

The pin placer packs the pins anywhere inside these spans, and the LEF gives each pin's position.
In the abstract of the release 1.1 layout (``make views``), which releases 1.2 to 2.0 keep byte for
byte, they lie here (release 2.0 places every pin from a table written from release 1.4's final DEF):

=================================== ======= ===========================================
pins                                edge    placed at
=================================== ======= ===========================================
``desc_`` (66)                      west    y from 87.264 to 156.600 um
``res_`` (66)                       west    y from 109.248 to 125.496 um
``recon_`` (43)                     east    y from 89.472 to 96.024 um
``ext_`` (42)                       north   x from 25.920 to 39.480 um
``edge_`` (82)                      north   x from 108.096 to 115.896 um
``clk``                             north   x from 117.936 to 117.960 um
``scan_out`` (16)                   north   x from 120.000 to 121.464 um
``rst_n``                           north   x from 121.536 to 121.560 um
``scan_in`` (16)                    north   x from 121.632 to 233.688 um
``scan_en``                         north   x from 168.192 to 168.216 um
=================================== ======= ===========================================

So the scan outputs and ``rst_n`` sit beside ``clk``, while the scan inputs spread over the east
half of the north edge, and the top should read the LEF before it plans the scan routes.

The block needs no keep-out around it. Its core, and with it every cell, row and end cap, stays
2.16 um inside the die boundary on every side, and the abstract already blocks M1 to M7 and every
threshold-voltage implant layer over the whole die. Top cells can therefore abut the boundary. The
top should keep its macros and hard blockages away from the pin bands above, since 132 signals
enter the west edge within 69 um.

Power
-----

The block's grid runs from the M1 and M2 rails up through straps on M5, M6 and M7 to M8 and M9,
the two layers that it shares with the SoC's grid. M8 and M9 carry straps 1.6 um wide, VDD and VSS
1.6 um apart in a pair, one pair every 21.6 um from an offset of 5.0 um from the core
(``flow/grid.tcl``):

======= ============ ======= ====================================================================
layer   direction    pairs   centres
======= ============ ======= ====================================================================
M8      east-west    7       VSS at y = 7.16 + 21.6 k um, VDD at y = 10.36 + 21.6 k um, k = 0 to 6
M9      north-south  11      VSS at x = 7.16 + 21.6 k um, VDD at x = 10.36 + 21.6 k um, k = 0 to 10
======= ============ ======= ====================================================================

The M9 straps are the block's supply pins and run from y = 2.151 to 156.609 um. The M8 straps are
the block's own and have no pins. The abstract blocks M8 along them and M9 along the pins only, so
SoC straps on M8 can cross the block in the 16.8 um gaps between the block's M8 pairs and drop vias
onto the M9 pins. Equally, SoC straps on M9 at the same 21.6 um pitch can be laid over the pins if
the block is placed on that pitch.

Sign-off analyses static IR drop with ideal sources at eight points along each of the 22 M9 pins,
19.3 um apart from y = 11.805 um (the ``[power]`` table of the sign-off configuration, printed by
``flow/supply_sources.py`` from the final DEF). The SoC grid must contact every pin along its length
at least that densely. If the pins are fed only near their ends, the drop inside the block will
exceed the figures below.

The analysis runs at 0.70 V, where the 2% limit is 14.0 mV on each rail. The block used
0.88% (6.13 mV) on the worse rail, so the top's grid may drop only the rest of the 2% on the way to
the feed points. The analysis takes the power of the sustained workload, to which the locked limits
add 3 mW for each line SRAM and 1.5 mW for each CfL buffer on top of the macros' own power. The
specification gives those figures as each macro's whole power, so the analysis counts every macro
twice and its drop is on the safe side (``tb/pending``).

Each SRAM macro is clocked only in a cycle that reads or writes it, from release 2.2 on. On the
workload the six macros draw 1.42 mW of their own at 1.05 GHz, against the 15.0 mW that the IR
analysis gives them, and every macro lies within its own figure. The 1.2 GHz grade's macros draw
1.52 mW, 0.73 mW of it at the clock pins, against 17.14 mW. Release 2.1's macros drew 14.30 and
16.21 mW, within the same figures.

=================================== ============ ============ ============ ====================================
figure at TT, workload, mW          2.3, 1.05    2.3, 1.2     2.2, 1.05    source
                                    GHz          GHz          GHz
=================================== ============ ============ ============ ====================================
macros, own power                   1.42         1.52         1.43         ``make power_parts``, typical-only
                                                                           SRAM views
of which clock pins                 0.64         0.73         0.64         the same
of which leakage                    0.77         0.77         0.77         the same
clock network (buffers, gates)      5.23         6.19         6.20         sign-off power
registers                           7.02         8.33         6.74         sign-off power
logic                               4.76         5.47         4.63         sign-off power
block, own power                    18.43        21.50        18.99        ``make power_parts``
added ``macro_mw``                  15.00        17.14        15.00        the locked limits
sign-off ``power_mw``               33.43        38.64        33.99        sign-off power
=================================== ============ ============ ============ ====================================

Release 2.2's 1.2 GHz grade drew 38.20 mW by sign-off, 21.06 mW of its own, and release 2.1's
macros drew 14.30 mW at 1.05 GHz. Cell leakage at TT after recovery is 84.18 uW at 1.05 GHz
(release 2.0: 99.13 uW, release 2.2: 84.44 uW) and 153.52 uW at 1.2 GHz (release 2.2: 168.88 uW),
spare cells included (``make vt_mix``).

Clock
-----

``clk`` enters on M5 at the middle of the north edge. The tree was built from that pin with a
``BUFx16f_ASAP7_75t_L`` root, LVT buffers and a 25 ps skew bound, and its trunk nets are routed at
double width and spacing. Each SRAM macro clock pin has a clock gate of its own, enabled by that
pin's accesses. Each line SRAM's gate stands beside its clock pin, with a buffer after it, and is fed
by a buffer of its own on the ungated tree. The CfL buffers' gates hang on the tree like the other
clock gates. The tree was built and timed with the SDC's
``BUFx4_ASAP7_75t_R`` driving ``clk``, which gives a transition of 62.9 ps rising and
52.2 ps falling at the pin at SS. On release 1.4's layout the pin presented 13.0 to 13.6 fF to the SoC's
tree, 11.3 fF of it the wire to the root buffer; this was not measured again on release 2.0's. The SoC's tree should deliver a
transition no slower than that, or the block must be timed again with the top's slew.

Insertion delays come from ``make clock_report`` on the final layout, with extracted wires and
without derates, over every register and macro clock pin. The earliest pins are the four line SRAM
clocks, hung ahead of the registers that write them. The last column is the largest distance of a
register on a functional port's path from the mean of all.

======== ========================== ========================== ========================== ================ ========================
corner   earliest                   mean                       latest                     spread           port registers
======== ========================== ========================== ========================== ================ ========================
SS       205.5 ps                   318.6 ps                   337.0 ps                   131.5 ps         9.1 ps
TT       148.8 ps                   236.0 ps                   248.1 ps                   99.4 ps          5.7 ps
FF       116.6 ps                   190.6 ps                   200.2 ps                   83.6 ps          5.9 ps
======== ========================== ========================== ========================== ================ ========================

Sign-off measures the skew at the port registers as 10.6 ps at SS in ``func`` and 31.4 ps in
``capture``, where every scan flop counts as a port register through ``scan_en``, against its limit
of 47.6 ps, and the worst clock slew at a register as 36.6 ps at TT, against 60 ps. The six SRAM
channel clock gates are hung on buffers of their own, so that the flops behind them come near the
mean arrival (run record "The 1.2 GHz grade: closure").

Port budgets are taken from the mean clock arrival at the block's registers, as sign-off computes
it (309.0 ps at SS, midway between early and late). The top must therefore treat
``clk`` as a sink with the mean insertion delay above and balance its tree so that its own
boundary registers see the clock when the block's registers do. Only then do the budgets below
hold as written.

=================================================== ============ ============ ============ ============
ports                                               direction    ``func``     ``shift``    ``capture``
=================================================== ============ ============ ============ ============
``rst_n``                                           in           300 ps       300 ps       300 ps
``desc_valid``, ``desc_data``                       in           430 ps       430 ps       430 ps
``desc_ready``                                      out          430 ps       430 ps       430 ps
``res_valid``, ``res_data``                         in           619 ps       619 ps       619 ps
``res_ready``                                       out          619 ps       619 ps       619 ps
``recon_ready``                                     in           475 ps       475 ps       475 ps
``recon_valid``, ``recon_data``, ``recon_last``     out          475 ps       475 ps       475 ps
``ext_valid``, ``ext_data``, ``edge_ready``         in           475 ps       475 ps       475 ps
``ext_ready``, ``edge_valid``, ``edge_data``        out          475 ps       475 ps       475 ps
``scan_in``                                         in           475 ps       3,500 ps     475 ps
``scan_out``                                        out          475 ps       1,000 ps     475 ps
``scan_en``                                         in           held at 0    held at 1    1,904 ps,
                                                                                           multicycle 3
=================================================== ============ ============ ============ ============

An input budget is the time that the top may take from its clock to the pin, and an output budget
is the time that the top needs after the pin. The period is 952 ps in ``func`` and ``capture`` and
5,000 ps in ``shift``, with 30 ps of setup and 8 ps of hold uncertainty in all three. Every minimum delay is 0 ps,
so the block's hold checks assume that the outside launches and captures at the mean arrival. The
budgets of ``desc_``, ``res_`` and ``recon_`` are the block's limits, and the specification gives
the reason for each of the others (section "Ports").

The block meets its budgets with this slack in the release 2.1 sign-off run, on its own
extraction and with 5% OCV:

=========== =============================== ==============================
mode        setup at SS, TT, FF             hold at SS, TT, FF
=========== =============================== ==============================
``func``    +14.4 ps,                       +25.4 ps,
            +118.4 ps,                      +16.2 ps,
            +168.1 ps                       +10.0 ps
``shift``   +1,094.4 ps,                    +25.4 ps,
            +1,231.2 ps,                    +16.2 ps,
            +1,307.7 ps                     +10.0 ps
``capture`` +14.4 ps,                       +25.4 ps,
            +118.4 ps,                      +16.2 ps,
            +168.1 ps                       +10.0 ps
``scan_en`` +274.3 ps,                      +179.6 ps,
in capture  +465.1 ps,                      +117.1 ps,
            +569.7 ps                       +78.7 ps
=========== =============================== ==============================

The shift mode's worst setup path starts at ``scan_in``, whose 3,500 ps budget the protocol's
timing leaves (section "Test protocol"). In ``capture`` the worst paths are the functional ones; the
last row gives the worst of the 19,814 ``scan_en`` paths, read from sign-off's capture-mode slack
tables.

Reset
-----

``rst_n`` is synchronous and active low, and the clock must run while it is low. The minimum reset
is 4 cycles of ``clk`` with ``rst_n`` low (specification, "Reset"). Two edges clear everything and
the other two are margin. From the first edge with ``rst_n`` low, every ready output,
``recon_valid``, ``edge_valid`` and ``recon_last`` are low, and a beat that transfers at that edge
is dropped. The first transfer may take place in the first cycle after ``rst_n`` rises.

=================================== ============================================================
state                               after reset
=================================== ============================================================
configuration                       10-bit, frame limits of 4,095
queues, table and scoreboard        empty, with every valid bit cleared, the CfL group restarted
row corner store                    valid bits cleared, values kept
line SRAMs and CfL buffers          kept as they were, any value after power-up
other data registers                kept, or loaded with whatever their inputs held while the
                                    reset opened every clock gate
=================================== ============================================================

Because the neighbour stores are not cleared, the stream after a reset must start a new tile with a
configuration packet, and none of its blocks may claim neighbours from before the reset.

Four-state simulation
---------------------

A top that simulates the block in four states, with every register and SRAM word unknown at the
start, sees every ready and valid output known from the first clock edge with ``rst_n`` low, and from
release 1.3 on every control output known after the reset and every bit of a beat that transfers on
``recon_`` or ``edge_`` known. Release 1.1's RTL gave unknown samples where a directional block's
above index clamps (design review, B11). Releases 1.1 and 1.2 gave unknown control outputs at gate
level where a block reads a line word that no block has written since reset while the block above it
is still in flight, because the word's spare valid bit and tag reached the edge unit's control state
(B12). Release 1.3 clears the spare valid bits of such a read. Two benches check this, and ``make
signoff`` runs the second:

=============================== ============================================ =========== =========== ===========
bench                           what must hold                               release 1.1 release 1.2 release 1.3
=============================== ============================================ =========== =========== ===========
``make check_four_state``       all twelve testbench runs on the RTL in four stress and  12 of 12    12 of 12
                                states, every transferred bit known          narrow fail
``make reset_x``                on the final netlist, from an unknown start  not run     7 of 12     12 of 12
                                and the testbench's 4-cycle reset, every     on all      (``ext``,
                                run of the testbench: no control output      runs        back-
                                unknown after a reset, every transferred                 pressure
                                bit known and equal to the model, and six                and reset
                                control outputs known for 200 idle cycles                fail)
=============================== ============================================ =========== =========== ===========

Later releases pass both as release 1.3 does, and ``make reset_x`` also runs every bench run on the
plain synthesis of the RTL. Its monitor also watches the edge unit's two corner candidate flops
(``u_edge.line_ok`` and ``u_edge.row_ok``), which take a gathered spare's valid bit. From release 2.3
on, an unknown valid bit that reached them would turn known again before the block is released, so
no output would show it. Sign-off plants two faults that the bench must catch: the RTL without the
line spare drop, whose synthesis fails 9 of 12 runs with ``u_edge.line_ok`` unknown, and six CfL
corner registers with undriven D pins. The CfL corner register has no reset, but it is written at the first value of every
capture group, before any CfL average reads it (specification, "CfL as built").

In two-state simulation a stale spare gives no wrong sample either, because the line event of the
block above supersedes any spare read while that block is in flight (specification, "Neighbour
stores and the corner"). The testbench's ``stale`` case and ``make check_power_up``, which starts the
SRAM models from random contents, run this.

Scan
----

Every flop except those inside the SRAM macros is a mux-D scan flop in one of 16 chains of
1,211 to 1,212 flops. ``scan_en`` is the scan enable of every flop
and the test enable of every clock gate, so it opens every gate while high. It is held high for the
whole shift, which runs at 200 MHz, and a full load takes 1,212 cycles. The six
macros are not in the chains, and the block has no memory test of its own.

The chains are stitched after the clock tree, leaf by leaf (specification, "Test"). The flops are
sorted by the centre of their clock leaf into 16 strips of equal count across the core. Each chain
runs down the west half of its strip and back up its east half, so both of its ends lie near the
north edge. The strips go to the scan ports in the order of the ``scan_in`` pins from west to east,
and ``scan_in[i]`` and ``scan_out[i]`` are always the two ends of one chain. Strip 0 is the
westmost:

=================================== ====================== =================================== ======================
ports                               strip                  ports                               strip
=================================== ====================== =================================== ======================
``scan_in[0]``, ``scan_out[0]``     15                     ``scan_in[8]``, ``scan_out[8]``     0
``scan_in[1]``, ``scan_out[1]``     7                      ``scan_in[9]``, ``scan_out[9]``     5
``scan_in[2]``, ``scan_out[2]``     6                      ``scan_in[10]``, ``scan_out[10]``   14
``scan_in[3]``, ``scan_out[3]``     13                     ``scan_in[11]``, ``scan_out[11]``   12
``scan_in[4]``, ``scan_out[4]``     4                      ``scan_in[12]``, ``scan_out[12]``   11
``scan_in[5]``, ``scan_out[5]``     3                      ``scan_in[13]``, ``scan_out[13]``   10
``scan_in[6]``, ``scan_out[6]``     2                      ``scan_in[14]``, ``scan_out[14]``   9
``scan_in[7]``, ``scan_out[7]``     1                      ``scan_in[15]``, ``scan_out[15]``   8
=================================== ====================== =================================== ======================

The scan flops drive their successor from QN, so every hop inverts the shifted data, and a chain's
polarity depends on its length and on any inverter among its buffers. The scan shift report
(``make scan_shift``) gives each chain's length and whether it inverts, and its simulation shifts a
random pattern through all 16 chains of the final netlist. Since the commit after release 1.0,
``make views`` also writes ``kolda_ipr_scan.def``: a DEF SCANCHAINS section with each chain's flops
in shift order between ``scan_in[i]`` and ``scan_out[i]``, traced in the final netlist by the same
tracer as the scan shift bench, with a comment giving each chain's length and whether it inverts.
Views made by release 1.0 itself lack it; there the order must be traced in the final netlist from
``scan_in[i]`` through the SI pins, as that script does. The file gives no test protocol.

Test protocol
~~~~~~~~~~~~~

The block is tested through its 16 chains with the protocol of the specification's section "Test".
The tester drives ``clk``, ``rst_n``, ``scan_en`` and the ports directly. A load or unload takes 1,212
shift cycles at 200 MHz with ``scan_en`` high, the inputs changing at the start of each 5 ns period,
``scan_out`` strobed at 1.0 ns and the clock high from 1.5 to 4.0 ns. Between them comes one capture procedure with
``scan_en`` low: stuck-at capture with one pulse at the shift rate, or at-speed launch off capture
with a launch and a capture pulse 952 ps apart. The rules that the top must keep at the block's pins
are these:

=================================== ===================================================================
rule                                value
=================================== ===================================================================
``scan_en`` fall                    after the last shift edge S, at least 952 ps before the launch
                                    edge L; L at least 2,856 ps after S
``scan_en`` low                     from its fall until the capture edge C has passed, with no clock
                                    edge while it changes
``scan_en`` rise                    after C, at least 952 ps before the first unload edge U1; U1 at
                                    least 2,856 ps after C
``rst_n`` and functional inputs     ``rst_n`` 1 in shift; in capture set by the pattern after S and held
                                    to the end of the procedure, never changed between L and C
functional outputs                  masked in shift and at-speed capture, strobed only in stuck-at
                                    capture before its pulse
SRAM macros                         outside the chains, never initialised: unknown read data in every
                                    capture, and 504 of the 512 read capture flops must be masked at unload
=================================== ===================================================================

``make views`` writes the protocol as ``kolda_ipr.stil``, a STIL (IEEE 1450-1999) file for the top's
pattern generation. It holds the signals and groups, the shift and capture waveform tables, the 16
chains with their ports, lengths, inversion and cells in shift order as traced in the final netlist,
and the ``load_unload``, ``capture`` and ``capture_at_speed`` procedures and ``test_setup``. Its
at-speed procedure gives L at S + 5,404 ps and U1 at C + 4,356 ps. It gives no pattern data, no
model of the SRAMs and no description of the clock gates, and the cell names are the netlist's
instance names without the Verilog escape. ``kolda_ipr_stil.rpt`` beside it gives the logic that
the SRAMs leave untestable.

The capture mode (``kolda_ipr_capture.sdc``) times ``scan_en`` from its pin to every SE pin at the
functional period. Its input delay is 0 ps minimum and 1,904 ps maximum against the mean clock
arrival, with a multicycle path of 3 for setup and 2 for hold, so the top has two capture periods
from the clock edge to bring a transition to the block's pin and the block the third to spread it.
Both transitions are checked for setup and hold at SS, TT and FF. The multicycle path holds only under
the protocol's schedule. A top that drives ``scan_en`` from a register on ``clk`` must meet the same
window, and a top that changes ``scan_en`` with the clock running at speed cannot use this block's
constraints.

The layout builds ``scan_en`` as a tree of five levels from its north pin: a root buffer beside the
pin, 3 trunk, 12 stem, 69 branch and 826 leaf buffers, each leaf driving at most 24 SE pins. Its
delay from the pin to the 19,814 SE pins, on extracted wires and without derates, comes from
``make clock_report`` on the release 2.0 layout; it counts from the input delay's point, with the
SDC's driving cell at the pin. The slack is sign-off's, in capture mode with the derates:

======== ========================== ========================== ============== ==============
corner   rising ``scan_en``         falling ``scan_en``        setup slack    hold slack
         (earliest, mean, latest)   (earliest, mean, latest)
======== ========================== ========================== ============== ==============
SS       309.8, 355.5, 414.0 ps     294.2, 342.9, 398.1 ps     +273.1 ps      +173.9 ps
TT       207.5, 252.6, 302.3 ps     205.1, 254.7, 304.8 ps     +457.4 ps      +117.4 ps
FF       151.8, 195.4, 239.0 ps     154.1, 202.1, 247.8 ps     +555.6 ps      +83.2 ps
======== ========================== ========================== ============== ==============

Setup is checked against the clock edge three capture periods after the one that launches the
``scan_en`` transition, that is against L for the fall and U1 for the rise when both follow the
protocol's least spacing, and hold against that launching edge itself (S or C), so that a
transition right after the edge cannot reach an SE pin within the flop's hold time. The worst setup ends at a
clock gate, whose clock arrives earlier than the registers'.

Palette and filter-intra
------------------------

Palette and filter-intra blocks are predicted by the neighbouring unit on the north edge. Both of
its streams are valid/ready with 475 ps budgets each way.

=================================== ===== ===========================================================
port                                dir   use
=================================== ===== ===========================================================
``ext_valid``, ``ext_data[39:0]``   in    ``w * h / 4`` predicted beats of four 10-bit samples for
                                          each palette (mode 14) and filter-intra (mode 15) block,
                                          in raster order, and none for any other block
``ext_ready``                       out   from a flop, in front of an eight-beat FIFO
``edge_valid``, ``edge_data[79:0]`` out   for each filter-intra block, ``ceil((1 + w + h) / 8)``
                                          beats of its unfiltered edge: the top-left sample, ``w``
                                          above and ``h`` left samples, eight a beat, sample ``s`` in
                                          bits ``[10s+9:10s]``, the last beat padded with zeros
``edge_ready``                      in    steers the port register and its one-beat skid buffer
=================================== ===== ===========================================================

The edge beats of a filter-intra block leave before the block needs its first ``ext_`` beat and
never wait for one, so the neighbouring unit may wait for all of them before it sends its
prediction. ``ext_`` and ``res_`` are independent. A beat is reconstructed once both its residual
and its predicted beat have arrived, and residuals of later blocks may run up to eight beats ahead.
Palette and filter-intra blocks pass through reconstruction and the neighbour stores like any other
block, so the blocks after them predict from their samples.

Throughput
----------

The block's peak is one beat of four samples a cycle in every mode. A block waits only for a block
still in flight that holds a sample it reads, for its luma group (CfL), or for its own preparation
after a block of fewer than 32 beats. The rates below come from the testbench on the RTL, with every
input offered in every cycle and ``recon_ready`` held high. At 1.05 GHz the 8K60 4:2:0 10-bit stream
needs 2.84 samples a cycle.

=================================== ================= =========== ==========================
stream                              target            measured    run
=================================== ================= =========== ==========================
8K60 workload                       at least 2.9      3.538       ``+test=workload``
stress stream                       at least 2.9      2.964       ``+test=stress``
4-sample-wide blocks (narrow)       none              1.949       ``+test=narrow``
neighbour loop gap, cycles          at most 11        11          ``+test=latency``
CfL gap, cycles                     at most 11        9           ``+test=latency``
=================================== ================= =========== ==========================

The workload is all-intra in 64x64 superblocks with transform blocks of 8x8 and larger, and a
quarter of the chroma blocks that allow it use CfL. The stress stream is a heavy legal stream of
that class, though not the worst, with 16x16 blocks split into 8x8 blocks that each read the one
before and CfL on every chroma block. With DC in every luma block the same blocks run at just under
2.9 samples a cycle (2.8998), and the requirement of 2.9 is the workload's average. With every queue
empty, the first beat of a block that needs no neighbour leaves 16 cycles after its descriptor
transfers for a block of up to 8x8 in a mode other than DC, 17 for DC of such a block, 17 to 18 where
its longer side is 16, 17 to 20 where it is 32 and 18 to 22 where it is 64.

The narrow case is a known limit with no target. A line word holds eight samples, so a block four
samples wide writes half a word, and the neighbour store merges the two halves before it writes the
SRAM. While it merges, every fourth cycle, it holds the edge unit's line reads, and a long run of
such blocks can hold them for about 400 cycles. Neither rated stream contains such blocks. The rate
of a stream with palette or filter-intra blocks depends on the neighbouring unit's latency and has
not been measured.

Known limitations and open items
--------------------------------

=================================== ========================================== ===================================
item                                figure                                     run
=================================== ========================================== ===================================
SRAM views typical only             SRAM paths, power and IR drop are          the release 2.3 candidates'
                                    estimates, hold at FF into a line SRAM     sign-off runs
                                    +26.2 ps (1.2 GHz: +44.2 ps), IR drop
                                    0.86% (1.2 GHz: 0.99%)
narrow blocks                       1.949 samples a cycle, line reads held     ``+test=narrow``
                                    for up to about 400 cycles, no target
palette and filter-intra rate       not measured                               ``+test=ext`` checks data only
four-state gate-level bench         cannot fail on release 1.1's netlist for   ``make reset_x``
                                    B11: its AND partial products give 0 for
                                    an unknown tap and a weight of 0
cell count                          78,772 synthesized and                     the release 2.3 candidates'
                                    90,892 placed with 2,170 spare cells       sign-off runs
                                    (1.2 GHz: 80,679 and 93,687), against
                                    the 50,000 estimate and the 100,000
                                    ceiling
global route                        33 gcells over the adjusted capacity       the release 2.3 candidates'
                                    (1.2 GHz: 38), none past the reserve, 0    layouts
                                    router violations
surviving mutants                   100% caught of all, 85% in control;        the release runs of ``2d591e3``
                                    ``g_left_we[26].in_edge``,
                                    ``g_left_we[57].in_edge`` and
                                    ``s1_left`` stuck at 1 survive, not
                                    proved unobservable (README, "Status")
hold at FF                          +10.6 ps inside the block (1.2 GHz:        the release 2.3 candidates'
                                    +9.0 ps); a top's flat timing may read     sign-off runs
                                    it a few ps worse
Liberty views' derates              clock-to-output arcs carry no OCV          ``make views`` on the release 1.0
                                    derate: the top must derate the block's    to 2.0 layouts
                                    cell by 0.95 and 1.05 (up to 23.6 ps
                                    optimistic at TT without it on the
                                    release 1.0 layout, within 0.78 ps of
                                    flat timing with it on release 2.1,
                                    both grades)
DRC and antenna                     the deck's rules on windows: 0 markers     the release 2.3 candidates'
                                    in the judged rules, 55,478 (1.2 GHz:      sign-off runs
                                    55,737) in rules that
                                    stock blocks also break, not judged;
                                    no antenna rules in the kit
scan hand-off, narrowed             protocol, capture mode, timed ``scan_en``  the release 1.2 sign-off run and
                                    and STIL view in; no pattern generation    ``make views``
                                    or fault coverage run; SRAMs unknown in
                                    capture, 504 read capture flops masked,
                                    369 cells observable only at the macros
``scan_en`` multicycle path         holds only under the protocol's schedule,  ``make scan_capture``
                                    asserted by the scan capture bench at
                                    the pins, not proved by sign-off
metal-only ECO                      tried on one patch on release 2.0's        run record "Metal-only ECO trial
                                    layout and judged by ``frozen``,           on the spare cells"
                                    ``drc``, ``lvs`` and ``slack``; its
                                    router stop seen to fail only on a
                                    one-line report; a fix that needs a
                                    register or more gates of one kind than
                                    the spares in reach is an all-layer ECO
``LANES``                           4 only, by an elaboration check            RTL
=================================== ========================================== ===================================

Because DRC was drawn on windows, the top's full-chip DRC is the first check of the whole block
area, and the first with the real SRAM layouts.
