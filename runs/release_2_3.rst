Release 2.3
===========

Release 2.3 mends three faults of the RTL frozen at ``bc1f8a2``: a block's corner taken from a spare
that held AV1's fill or an older sample, ``recon_last`` high for one cycle into a reset, and a CfL Cr
block that took the next group's average. The RTL is frozen again at ``a24a718``, and both grades
are laid out from it by the flow of release 2.2, unchanged. No ECO was needed.

The corner of a block
---------------------

A block at ``(x, y)`` with ``have_a`` and ``have_l`` predicts from the sample last reconstructed at
``(x - 1, y - 1)``. The spares that keep it were taken from the writing block's prepared edge
(``LeftCol[h - 1]`` of the block above, ``AboveRow[w - 1]`` of the block on the left). Where that
block lacked the matching bit, the value was AV1's fill, and where the corner was reconstructed
after the block was prepared, the value was older. The three streams of the fault report gave these
top-left ``edge_`` samples for the filter-intra block:

======================================================== ========= ========== ===========
stream                                                   before    expected   after
======================================================== ========= ========== ===========
A: AV1's order, the left DC block without bits           511       227        227
B: the block above without ``have_l``, corner in the     637       678        678
64x64 palette block on the left
C: the left DC block first, the block above after it     511       227        227
======================================================== ========= ========== ===========

Both spares now hold reconstructed samples only. Every bottom-row beat writes the line spare of its
first column with the sample to its left, which is the block's own previous beat, or for the first
column the left column's sample of that row at that moment. Every right-column beat that starts a
row group writes the row spare with the sample above it, which is the block's own, or in the top row
the raw ``AboveRow[w - 1]``, valid only with ``have_a``. The edge unit takes the row spare when it is
valid, else the line spare. A spare event of a block in flight supersedes the stored spare, with the
value that the neighbour store hands over a cycle after the beat, and the last beat of the block
above repeats its event for any column that it covers while no event of it is seen or in the bypass
register. ``pr_line_wait`` covers the whole width of the block above.

The first layouts were built from ``7923b39``, whose repeat lacked the bypass register's term. When
the beat of column ``x`` came one beat before the last, the repeat fired before the event was
recorded and took the corner a second time. The neighbour store gives the same value then, so no
sample changed and all fifteen bench items passed, but the edge unit's bench offers another value
after a seen event and caught it in 4 of 930 cases. ``a24a718`` adds the term, and all 930 pass.

The stores cannot keep every corner for every order. A stream that first reconstructed the corner
block of each of many blocks, and their other neighbours later, would need more corners than the
line words hold (one 4x4 block in four of a 4,096-wide tile is 8,192 corners of 10 bits in 128
rows, where a line word has 48 spare bits for 8 columns). Where a third block holds the corner, the
specification ("Function") now gives the rule that the design meets: either the block on the left
has ``have_a``, or the third block comes before the block above with no block between them
reconstructing a sample of row ``y - 1`` right of column ``x - 1``. AV1's decode order keeps it.

Tests. The ``corner`` case gains the three streams, each also with a Paeth block and a directional
block in place of the filter-intra block, in luma and chroma, and two tiles where a third block
holds the corner, with the left neighbour after or before the block above. On the RTL of
``bc1f8a2`` the run fails on each of them run alone (stream A: ``edge beat 0 of 9: sample 0 got 1ff
expected 0e3``; B: ``got 27d expected 2a6``), and on ``7923b39`` all fifteen bench items pass. The
model's store check tests the rule. The unit benches of the neighbour store and the edge unit check
the spare written by every beat and the corner's sources.

The planted fault. Sign-off's fault ``line_spare_kept`` removes the line spare drop and expects the
reset X bench to fail. With the new corner logic the SRAM's unknown valid bit still reaches the
edge unit's ``line_ok`` flop, but the block stays held until the block above has passed, and
``line_ok`` is known again before that, so no output goes unknown and the patched synthesis passed
12 of 12 streams. The bench's monitor now also watches ``u_edge.line_ok`` and ``u_edge.row_ok``,
which the specification says no unknown spare may reach. The patched synthesis then fails 9 of 12
streams, first ``u_edge.line_ok`` in the ``narrow`` run at cycle 80, and the unpatched one passes 12
of 12.

recon_last in a reset
---------------------

The output port cleared its last flag with the internal reset, one edge after ``recon_valid``
fell, so a block's last beat held on the port at a reset left ``recon_last`` high for one cycle with
``recon_valid`` low. The flag now clears on the raw ``rst_n`` too. The locked testbench judges
``recon_last`` from the first reset edge and adds a reset with a last beat held. On ``bc1f8a2`` both
reset runs fail (``ERROR: cycle 36809: recon_last is 1 in reset``, seed 1), and they pass now.

The CfL average of a Cr block
-----------------------------

``ipr_cfl_predict`` loaded its average from the live group sums while a CfL block waited, and a Cr
block waits for ``cf_luma_done``, which comes after the next group's luma. A Cr block sent after
that luma read its own AC buffer with the next group's average (first beat 927 973 938 902, where
514 561 525 489 is right). A Cr block now keeps the average that its group's Cb block registered,
which takes one flop. The CfL unit bench's ``order`` case fails on ``bc1f8a2`` with 1,440 wrong
beats and passes now, and the ``stale`` case sends the order of the report and a variant, which
fail on ``bc1f8a2`` and pass now. The CfL gap stays 9 cycles.

Layouts
-------

Both grades were built with ``make signoff SIGNOFF_ARGS=--record`` on fresh clones beside the
project with empty build folders, side by side at 8 threads. The candidates of ``7923b39`` showed
the decoy finding above only in the unit bench. Their sign-off failed the fault ``line_spare_kept``
(before the monitor watched the corner flops) and, run without ``--record``, the record check. The
candidates of ``a24a718`` ended SIGNOFF PASS at both levels with 29 checks, both faults caught and
all eight project scripts passing. At 1.05 GHz ``make hold_classes`` and ``make views`` passed, with
the STIL script taking the chains' own lengths (``f6aa0ea``), and the abstract LEF equals release
2.0's byte for byte. Their mutant check ran on the cases of ``a24a718`` and caught 90% and 85%,
before the three tiles of ``aed4600``; with those tiles sign-off's mutant check on the same RTL caught
30 of 30 and 17 of 20.

=========================================== ========================== ==========================
figure                                      ``7923b39``                ``a24a718``
                                            1.05 / 1.2 GHz             1.05 / 1.2 GHz
=========================================== ========================== ==========================
closure at SS, flow                         +14.20 / +2.79 ps          +19.76 / +13.98 ps
setup at SS, sign-off                       +10.4 / +2.7 ps            +13.1 / +5.1 ps
hold at FF, sign-off                        +11.0 / -- ps              +10.6 / +9.0 ps
TT leakage after recovery                   90.15 / 137.58 uW          84.18 / 153.52 uW
gcells over the adjusted capacity           38 / 36                    33 / 38
sign-off                                    FAIL (faults, record) /    PASS / PASS
                                            stopped
=========================================== ========================== ==========================

The 1.2 GHz layout of ``7923b39`` closed at +2.79 ps, under the 10 ps margin, on paths inside the
lanes and the edge unit's DC sums, which the corner change did not touch: the synthesis of a changed
RTL gives another netlist and another placement. The layout of ``a24a718`` closed at +13.98 ps, and
its worst path at sign-off (+5.1 ps) runs from a chroma line word's read capture, a spare bit,
through the corner candidates to the edge output's valid flop (``u_edge.eo_valid``). The 1.05 GHz
block keeps +13.1 ps.


What was not run or checked
---------------------------

* The single terms of the line spare drop were not removed one by one again on the new corner
  logic. By the reasoning above and 20 tried streams, no output shows the drop any more, which is
  not proved.
* The stores cannot keep every corner for every order, so orders outside the specification's rule
  were probed in a scratch folder only. Two of them (a block between the corner's block and the
  block above in row ``y - 1``, and one 128 rows from it) gave a wrong corner, as the rule allows,
  and none is in the cases.
* Of the miter proofs, ``in_edge_26_ports``, ``spares`` and ``row`` prove, ``dc``,
  ``edge_beats``, ``windows`` and ``lanes_left`` end undecided at their limit (``edge_beats``
  proved in 2,838 s with an hour's limit on the RTL before ``a24a718``, not repeated), and
  ``s1_left`` now ends in a counterexample, since the left column has a second reader whose values
  reach the line spares. No top-level case for that mutant was tried.
* The edge unit bench's decoy after a seen event tests the specification's wording, since the
  neighbour store never changes the value between the two beats.
* Two whole sign-off runs went side by side, as in earlier releases.
