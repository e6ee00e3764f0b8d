Release 1.3: the line spare read early, and the functional ECO on release 1.2's database
========================================================================================

A block reads its line word pair while the block above it may still be in flight, and takes the
bypass for every sample that the block above writes later. Right after reset such a word has never
been written, so its corner spare is unknown. In release 1.2 the spare's valid bit and tag decided
``line_spare_we`` anyway. The RTL reads an unknown condition as false, but the gate-level four-state
runs of the ``ext``, ``backpressure`` and ``reset`` streams carried the unknown into the edge unit's
control flops and on to the ready and valid outputs (design review, B12). In ``ext`` descriptor 15
(luma at (32, 16), 16x16, D157) reads luma pair 2 at about cycle 426, before descriptor 14 above it
has written its bottom row. ``u_edge.line_spare_hit`` and the edge unit's chunk flags go unknown at
cycle 429, ``u_edge.bk_valid`` at 496 and ``res_ready`` and ``recon_valid`` at 503, out beat 448.

Could a stale spare give a wrong sample?
----------------------------------------

No run found one on release 1.2's RTL (``stale_spare.rst``). The new ``stale`` case leaves a line
spare valid with the right tag under the block of a second tile, in nine variants, and every bench
run also passed from random SRAM contents (``make check_power_up``). The reason is in the
scoreboard. Where the block above starts left of the column, the corner lies inside its bottom row,
so the left neighbour starts in our row. That neighbour reads ``AboveRow[w - 1]`` from the block
above and waits for it, and the edge unit takes our block only after the neighbour, so the block
above has left the reconstruction register some cycles before our read. Where the block above starts
in the column, its spare event replaces a spare read early. The specification now states this rule
("Neighbour stores and the corner"), and the cases stay as tests. There is no erratum of releases
1.0 to 1.2.

The change
----------

Only the block above, where it starts in our column, can still be in flight when the line pair is
read. The controller now reports ``pr_line_wait`` while the block in preparation waits for a block
whose column equals its own. While that is high, or once a beat of the row above has reached quad 0
of the raw above row, the edge unit raises ``gl_drop_spare``, and the neighbour store clears the two
spare valid bits of the gather read's words in its capture registers. The last beat of a block that
starts in the column repeats its spare event while no event has written the corner, which covers a
block decoded after the first beat of that bottom row.

We first put the new terms into ``line_spare_we`` itself. The patch then changed 58 to 66 registers
of the corner, chunk and completion logic, and the ECO missed setup by far. On release 1.2's layout at
SS the corner's clock gate enable has +45 ps of slack and ``bypass_event`` +20 ps, while the
capture registers of the spare valid bits have +530 to +620 ps, since they take the SRAM's read data
directly. So the gating moved to the capture registers, and the edge unit's corner and chunk logic
stays as it was. The patch is ``eco/rtl_1_3.patch``, which make applies after ``eco/rtl.patch``
(``make rtl_1_3``).

On the new RTL the twelve four-state bench runs pass with the same cycle counts as release 1.2 in
every run, and so do the 36 power-up runs.

How the ECO found and copied the change
---------------------------------------

``make functional_eco_1_3`` runs the release 1.2 script again on release 1.2's final database, which
make rebuilds with the same checksums as the release 1.2 runs (DEF ``678d6ae4...2ee2``, netlist
``b555d619...47a7``). On 8,192 random patterns the eight capture registers differ, but
``bypass_event`` does not, since its new term needs a 12-bit column match. A register named with
``--support`` is also taken as changed where its new cone reads a leaf that the old one lacks. Left
open to every register, that rule also took registers whose synthesized cone merely reads a leaf
more than the layout's, and their copies missed setup by 100 ps, so the option names
``u_edge.bypass_event`` alone. With it, a layout net also stands in for a net of the synthesis when
both have the same values and the same leaves, and sign-off's ``equiv`` is the proof.

Sign-off's ``equiv`` then left 813 registers undecided (754 edge bank slots, 43 in the DC unit and 16
in the CfL capture), against a synthesis that had built the arithmetic operators anew. The synthesis
of the release 1.3 RTL (``make synth_1_3``) now builds its operators as the synthesis of the frozen
RTL did, whose netlist the layout carries (292 of 305 operators). That patch missed setup by 295 ps,
on two counts. Its new gates, of the smallest drive, ran from the controller and the edge unit to the
capture registers beside the line SRAMs, some 230 um, and its loads on the nets of the edge unit's
block register slowed paths of the base that the change does not touch (``eo_beat``, the DC unit, the
chunk flags). ``--drive`` gives a new gate of the smallest drive the next one at low threshold
voltage, and ``--buffer-loads 0`` puts a buffer, placed at the net's driver, on every base net that
the patch reads.

========================================== =============== ================ ================
run                                        registers       cells added,     setup at SS
                                           patched         removed          after repair
========================================== =============== ================ ================
gating in ``line_spare_we``, exact reuse   65              1,036, 317       -343.8 ps
the same, reuse by values and leaves       65              409, 256         -223.1 ps
block above matched by column only         66              412, 268         -164.0 ps
the same, buffers for heavy nets           66              434, 268         -206.1 ps
gating at the capture registers            15              165, 33          -100.9 ps
the same, leaf rule on ``bypass_event``    9               144, 26          +8.36 ps
synthesis like the frozen RTL's            9               122, 18          -295.4 ps
the same, stronger new gates               9               122, 18          -58.1 ps
the same, a buffer on every base net read  9               278, 18          +7.97 ps
========================================== =============== ================ ================

Setup is on the flow's extraction. The last run is the stage as committed. Its 278 cells are 111
gates (85 of them one drive up) and 167 buffers, and the repair added its own. It rerouted 461 nets,
with no router or antenna violation, and ended at +7.97 ps of setup at SS and +11.57 ps of hold at
FF, against +8.90 ps and +11.57 ps before it.

Equivalence
-----------

Sign-off's ``equiv`` on this layout proved every output and macro input and 19,238 of the 19,245
registers, and left seven undecided: ``u_cfl.u_capture.weighted_corner_q[8]`` to ``[14]``, bits of a
product in the CfL capture that neither patch touches. The synthesis of the release 1.3 RTL builds
that product in a form of some 95 gates, where the layout carries the frozen RTL's form of some 126,
and no synthesis that we tried kept the old one (with and without ``-like``, four seeds). A patience
of 3 changed nothing. An undecided point fails the item, so ``signoff/pending`` lists it as a row of
the tool, and ``make prove_registers`` stands in. It compares the next state of each of the 20
``weighted_corner_q`` registers of the final netlist with the synthesis over every assignment of the
cone's leaves, at most 25 (33,554,432 assignments), and proved all 20 in 66 s. On a copy of the
synthesis with one OR gate of that cone made an AND it failed 19 of the 20 registers.

We also tried copying the synthesis's form of those registers into the layout (``weighted_corner_q``
taken as changed, 553 cells added and 269 removed). Timing closed, but the gate-level reset bench
then failed eleven of the twelve streams with unknown CfL samples, because the new form of the product
does not keep a weight of 0 from an unknown corner as the old one does. That run was not kept.

Gate-level reset bench
----------------------

``make reset_x`` now runs every run of the design's bench on the final netlist from an unknown start,
with a monitor bound into ``kolda_ipr`` that fails a stream when a control output is unknown in any
cycle after a reset. On release 1.2's netlist seven of the twelve streams pass, and the ``ext``,
``backpressure`` and ``reset`` streams fail at the spare read. On the release 1.3 netlist all twelve
and the control bench pass.

============================== ============================== ============================
run                            release 1.2 netlist            release 1.3 netlist
============================== ============================== ============================
control bench                  pass                           pass
workload, stress, latency      pass                           pass
modes8, modes10                pass                           pass
backpressure, seeds 1 and 2    fail at cycles 1266 and 1338   pass
reset, seeds 1 and 2           fail at cycle 564              pass
ext                            fail at cycle 503              pass
corner then stale              pass                           pass
narrow                         pass                           pass
============================== ============================== ============================

The whole bench takes under half a minute on four cores, so it runs in every ``make signoff``, and
the sign-off configuration lists the release 1.2 netlist in place of the new one as a fault
(``line_spare_unknown``) that ``make reset_x`` must catch.
