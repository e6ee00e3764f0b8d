Kolda-IPR specification
=======================

Kolda-IPR predicts and reconstructs AV1 intra transform blocks for one decode pipe of a TV SoC's video
decoder. It takes block descriptors from the parser and residuals from the inverse transform, predicts
each transform block as the AV1 Bitstream and Decoding Process Specification defines it (section 7.11.2,
intra prediction process, and section 7.11.5, predict chroma from luma), adds the residuals, clips to the
bit depth and sends the samples to the loop filter. Palette and filter-intra blocks are predicted by a
neighbouring unit and reach us on the ``ext_`` port, so that every block passes through our
reconstruction and our neighbour stores. The block is built in ASAP7 at 1.05 GHz (952 ps at SS,
0.63 V, 100 C), as one flat level named ``kolda_ipr`` with six SRAM macros.

Blocks go through the design in descriptor order, one beat of four samples a cycle. While one block
is predicted, the edge unit prepares the next one into the other of two edge banks, so an independent
block follows a block of 32 beats or more without a bubble. A large block takes longer to prepare
than a short block lasts, so after a block of 8 (16) beats the next one may start up to 12 (4) cycles
after that block's last beat. A block that reads a sample of the block just before it waits for that
sample to come round the neighbour loop, which takes 9 to 11 cycles as built.

The RTL of releases 1.0 to 1.4 was frozen at commit ``826498e``, and the outline with it (see "Sizes
and margins"). Releases 1.2 and 1.3 changed it by patches that make applied to a copy, so that their
layouts could be reached by ECOs. Release 2.0 folds both changes into the RTL (the lane drops a
product whose weight is 0, and the edge unit drops a line spare read before the block above has
written it) and freezes it again, with the same outline, for a layout built afresh. The README names
the freeze commit. Any later RTL change needs a reason from a report, a review finding or a failing
test, and is recorded with that reason in a run record. This document describes the RTL as frozen
for release 2.0.

Ports
-----

All ports are synchronous to ``clk``. ``LANES`` is 4.

=============================== ===== ============== ===== =========================================
port                            dir   width          edge  budget in ``func``
=============================== ===== ============== ===== =========================================
``clk``                         in    1              north
``rst_n``                       in    1              north 300 ps input delay
``desc_valid``, ``desc_data``   in    1, 64          west  430 ps input delay
``desc_ready``                  out   1              west  430 ps output delay
``res_valid``, ``res_data``     in    1, 16 x LANES  west  619 ps input delay
``res_ready``                   out   1              west  619 ps output delay
``recon_valid``,                out   1, 10 x LANES, east  475 ps output delay
``recon_data``,                       1
``recon_last``
``recon_ready``                 in    1              east  475 ps input delay
``ext_valid``, ``ext_data``     in    1, 10 x LANES  north 475 ps input delay
``ext_ready``                   out   1              north 475 ps output delay
``edge_valid``, ``edge_data``   out   1, 80          north 475 ps output delay
``edge_ready``                  in    1              north 475 ps input delay
``scan_en``                     in    1              north 0 in ``func``, 1 in ``shift``, 1,904 ps
                                                           input delay in ``capture``
``scan_in``                     in    16             north 475 ps input delay, 3,500 ps in ``shift``
``scan_out``                    out   16             north 475 ps output delay, 1,000 ps in ``shift``
=============================== ===== ============== ===== =========================================

The functional ports keep their budgets in ``shift`` and ``capture``, and ``scan_in`` and ``scan_out``
keep their ``func`` budgets in ``capture``. Every stream is valid/ready: a beat transfers in
a cycle in which both are high. A source never takes valid back before the beat transfers, and its
data stays stable meanwhile. Ready may change at any time.

Lane ``l`` of a beat sits in bits ``[W*l+W-1:W*l]`` of the data bus, where ``W`` is the lane width
(16 for residuals, 10 for samples).

Every port is registered at its pin. Input ports have pin registers for valid, data and the ready
that was shown, and every ready output comes straight from a flop. The output ports have a port
register and a skid FIFO, steered by the raw ready pin. Port budgets are taken from the mean clock
arrival at these registers, with a BUFx4_ASAP7_75t_R driving every input and 5 fF on every output.

The budgets of ``desc_``, ``res_`` and ``recon_`` in ``func`` are the block's limits. The others are
set here:

=========================== ============= ============= ==================================================
port                        ``func``      ``shift``     reason
=========================== ============= ============= ==================================================
``rst_n``                   300 ps in     300 ps in     Besides its pin register, the raw ``rst_n`` feeds
                                                        the ready flops on the west and north edges and
                                                        the valid flops on the east and north edges. From
                                                        its north pin it must cross about half the core
                                                        within the cycle, so it gets more of the cycle
                                                        inside than any data port.
``ext_``, ``edge_``         475 ps        475 ps        The palette and filter-intra unit registers its
                                                        side at its boundary, as the loop filter does, so
                                                        these streams take the same half-cycle split as
                                                        ``recon_``.
``scan_in``, ``scan_out``   475 ps        3,500 ps in,  Scan data carries no function in ``func``. The
                                          1,000 ps out  north edge's budget keeps these paths timed and
                                                        the chain ends constrained. In ``shift`` the test
                                                        protocol changes ``scan_in`` 3.5 ns after an
                                                        edge and strobes ``scan_out`` 4.5 ns after it
                                                        (section "Test"). That leaves 1.5 ns for the
                                                        first hop of a chain and 4 ns for the last,
                                                        whose ends lie near the north edge.
``desc_``, ``res_``,        limits        as ``func``   A functional port is never timed more loosely in
``recon_``                                              ``shift`` than in ``func``, so its registers have
                                                        one budget in both modes.
=========================== ============= ============= ==================================================

The 1.2 GHz speed grade
~~~~~~~~~~~~~~~~~~~~~~~

The same RTL and hard block also run at 1.2 GHz: 833 ps at SS, 0.63 V and 100 C, with the same 30 ps
setup and 8 ps hold uncertainty, outline, pins, macros and abstract, signed off as level
``kolda_ipr_1200``. Every cycle count stays as it is, and scan shift stays at 200 MHz. Each port keeps
its share of the period: its 1.05 GHz budget times 833 / 952, to the nearest ps. The constraints take
the period as their one parameter and compute every budget this way, so the two grades cannot drift
apart.

=========================== ============= ============= ==================================================
port                        1.05 GHz      1.2 GHz       reason
=========================== ============= ============= ==================================================
``desc_``                   430 ps        376 ps        the grade's limits
``res_``                    619 ps        542 ps        the grade's limits (65% of the period)
``recon_``                  475 ps        416 ps        the grade's limits
``rst_n``                   300 ps in     263 ps in     the same share of the cycle outside, so the
                                                        reset keeps the same share inside to cross half
                                                        the core
``ext_``, ``edge_``         475 ps        416 ps        the same half-cycle split as ``recon_``
``scan_in``, ``scan_out``   475 ps        416 ps        the north edge's budget, as in ``func``
in ``func``, ``capture``
``scan_in``, ``scan_out``   3,500 ps in,  3,500 ps in,  shift stays at 200 MHz, so its protocol and
in ``shift``                1,000 ps out  1,000 ps out  budgets do not change
``scan_en`` in ``capture``  1,904 ps      1,666 ps      two of the protocol's three functional periods,
                                                        with the same multicycle paths
=========================== ============= ============= ==================================================

Descriptor port
---------------

A descriptor word is a block descriptor (bit 63 clear) or a configuration packet (bit 63 set).
Reserved bits must be zero and are ignored. A field that a block's mode or plane does not use is
ignored as well (the angle, the alpha, ``cfl_w`` and ``cfl_h``, or ``capture`` of a chroma block).

Block descriptor:

======= ============ ===========================================================================
bits    field        meaning
======= ============ ===========================================================================
63      kind         0
62:61   plane        0 luma, 1 Cb, 2 Cr
60:49   x            column of the block's top-left sample, in samples of its plane, from the
                     tile's left edge, a multiple of 4
48:37   y            row of that sample, from the tile's top edge, a multiple of 4
36:34   wlog         log2 of the transform width, less 2 (0 to 4, 4 to 64 samples)
33:31   hlog         log2 of the transform height, less 2
30:27   mode         0 DC, 1 V, 2 H, 3 D45, 4 D135, 5 D113, 6 D157, 7 D203, 8 D67, 9 SMOOTH,
                     10 SMOOTH_V, 11 SMOOTH_H, 12 PAETH, 13 CFL (chroma only), 14 palette,
                     15 filter-intra (luma blocks of at most 32 x 32 only)
26:24   angle        angle delta, two's complement, -3 to 3 (directional modes only)
23      filt_en      enable_intra_edge_filter of the sequence
22      filt_type    the smooth-neighbour filter type of AV1 (get_filter_type)
21      have_a       above row available
20      have_l       left column available
19      have_ar      above-right available
18      have_bl      below-left available
17:12   alpha        CfL alpha of this plane, two's complement, -16 to 16 (CFL blocks)
11:8    cfl_w        number of chroma columns whose luma was coded, less 1 (CFL blocks and
                     capture luma blocks)
7:4     cfl_h        number of chroma rows whose luma was coded, less 1
3       capture      luma block whose chroma uses CfL
2:0     reserved
======= ============ ===========================================================================

Transform blocks are 4 to 64 samples on each side (chroma at most 32, as AV1's 4:2:0 gives them), in
every AV1 shape, and each is aligned to its size (``x`` a multiple of its width and ``y`` of its
height), as AV1's partitions place them. The edge unit counts a block's above pairs and left groups
from that alignment. A block with mode 14 or 15 is predicted outside. A CfL chroma block is at most
16 x 16.

Configuration packet:

======= ============ ===========================================================================
bits    field        meaning
======= ============ ===========================================================================
63      kind         1
62      bd10         bit depth 10 (1) or 8 (0)
61      tile_start   a new tile starts
60:48   tile_w       tile width in luma samples, 1 to 4,096
47:36   max_x        last luma column of the frame, counted from the tile's left edge (AV1's
                     MiCols x 4 - 1, less the tile's first column), clipped to 4,095
35:24   max_y        last luma row of the frame, counted from the tile's top edge, clipped to 4,095
23:0    reserved
======= ============ ===========================================================================

Chroma limits follow 4:2:0: ``((max_x + 1) >> 1) - 1`` and the same for rows. The block record ``blk_t`` that travels between the units carries the limits already in its own plane's samples. A configuration packet
waits at the head of the descriptor queue and takes effect once every earlier block has left the
reconstruction register. Each block takes the bit depth and frame limits that apply when it is
decoded and keeps them to the output, so no block is ever split between two configurations, and a
block between the reconstruction register and ``recon_data`` is unaffected by the new one. After
reset the configuration is 10-bit with limits of 4,095.

Residual, external and output streams
-------------------------------------

Residuals arrive ``LANES`` samples a beat, in the raster order of each transform block, block after
block in descriptor order. Every block, palette, filter-intra and CfL blocks included, takes exactly
``w * h / LANES`` residual beats. A residual is a 16-bit two's complement number.

Palette and filter-intra blocks take ``w * h / LANES`` beats of predicted samples on ``ext_data``, in
the same order. No other block takes ``ext_`` beats.

For a filter-intra block, the unfiltered edge goes out on ``edge_data`` before its prediction is
needed: the top-left sample, ``w`` above samples and ``h`` left samples, in that order, eight a beat,
sample ``s`` of a beat in bits ``[10s+9:10s]``, the last beat padded with zeros. The values are those
of AV1's edge preparation (section 7.11.2), with availability and frame-edge clipping applied and no
filtering. The neighbouring unit may wait for these beats before it sends the block's ``ext_`` beats.

Reconstructed samples leave on ``recon_data`` in the same order as residuals, ``recon_last`` marking
the last beat of each block. ``recon_data`` holds the clipped sum of prediction and residual,
``Clip1(pred + res)`` with AV1's Clip1 at the configured bit depth; in 8-bit mode the upper two bits of
each lane are zero.

Function
--------

Prediction follows AV1 exactly, with these inputs from the descriptor: ``x``, ``y``, ``w``, ``h``,
the mode and angle delta (pAngle = base angle + 3 x angle), the availability bits (haveAbove,
haveLeft, haveAboveRt, haveBelowLft), ``filt_en`` and ``filt_type``, and the configured bit depth and
frame limits (maxX, maxY). This covers edge preparation with availability and frame-edge clipping,
the corner filter, the intra edge filter and 2x upsampling, DC for every shape, V, H, the six
directional modes with angle deltas, SMOOTH, SMOOTH_V, SMOOTH_H and Paeth, and CfL.

The corner filter runs first. Its result replaces the top-left tap of both edge filters, whose other
taps are unfiltered samples.

Availability bits are the parser's. A bit may be set only where the samples it names have already been
reconstructed in the current tile, in AV1's decode order. Samples past the frame's edge are never
read, and ``have_ar`` and ``have_bl`` are ignored without ``have_a`` and ``have_l`` respectively, so
these two bits may be set as AV1's parser sets them (it sets haveAboveRt in a tile's top row, for
example). The neighbour stores rely on that order: for every row that the left column reads, column
``x - 1`` holds the last sample reconstructed in that row and in every row a multiple of 128 (chroma
64) rows from it, and for every column that the above row reads, row ``y - 1`` holds the last sample
reconstructed in that column. Superblocks of 64 x 64 and 128 x 128 are both supported.
The corner ``(x - 1, y - 1)`` of a block with ``have_a`` and ``have_l`` has one more rule where it is
the bottom-right sample of a third block, neither the block that covers ``(x, y - 1)`` nor the one
that covers ``(x - 1, y)``. Either the block that covers ``(x - 1, y)`` has ``have_a``, or the third
block comes before the block that covers ``(x, y - 1)`` and no block between them reconstructs a
sample of row ``y - 1`` (or of a row a multiple of 128, chroma 64, rows from it). AV1's decode order
always keeps it (see "Neighbour stores and the corner").
The descriptors themselves may come in any order that keeps these rules. The scoreboard compares
positions (see "Scoreboard") and relies on no decode order, so a block that reads no sample of a block
in flight is never held back by one.

CfL (mode 13) predicts a chroma block as DC_PRED of that block plus
``Round2Signed(alpha * (L - avg), 6)``, clipped, where ``L`` are the Q3 values of the co-located luma
and ``avg`` their rounded average (section 7.11.5). Luma blocks with ``capture`` set since the last
CfL Cb block form the group that the next CfL Cb block reads, and a CfL Cr block reads the group of the
CfL Cb block before it. The luma of chroma position ``(i, j)`` is taken from the capture blocks at luma
position ``(2i, 2j)`` counted from the top-left sample of the group's first capture block, which in
AV1's order is the group's top-left block. The group covers one chroma block of up to 16 x 16, so
``2i`` and ``2j`` stay below 32. Positions at or past ``cfl_w`` columns and ``cfl_h`` rows repeat the
last coded column and row, in the average and in the prediction. Capture luma blocks carry the same
``cfl_w`` and ``cfl_h`` as the chroma blocks that read them.

Normal operation
----------------

A descriptor passes the pin register of the descriptor port into the four-entry queue of
``ipr_desc_if``. ``ipr_ctrl`` decodes the word at the head of the queue with the current configuration
into its decode register and enters it into the four-slot block table in the next cycle. The slot
number is the block's sequence number. At entry the block's edge read set is compared with every
block still in the table, and the hits form its row of the scoreboard.

Blocks go to preparation in order. ``ipr_edge`` takes one block at a time, once its raw edge buffer
and the bank that the block will use are free. It registers the block, decodes the mode in the next
cycle and then gathers the raw edge: word pairs of the line SRAMs, groups of 16 left-column rows and
the row corner store entry. Every beat on the reconstruction bus that falls into the raw edge is
written over the gathered value. The raw edge is filtered or upsampled 16 samples at a time into the
idle edge bank, the DC average and the prediction parameters (``pp_t``) are formed, and once nothing
that the mode reads is still to be processed the edge unit raises ``bk_valid``.

``ipr_ctrl`` then hands the block to a producer with ``bk_take``: to the lanes (``ln_start``) for DC,
V, H, the directional modes, the smooth modes and Paeth, to the CfL unit (``cf_start``) for CfL, and
to neither for palette and filter-intra blocks, whose bank is free at once. A producer issues one beat
a cycle against the credits of the prediction FIFO in ``ipr_recon``, and each beat reaches the FIFO a
fixed number of cycles after its issue (five for the lanes, four for CfL). The edge unit accepts the
next block in the cycle after ``bk_take``, so while one block is predicted the next is prepared into
the other bank.

``ipr_recon`` takes the blocks in order from ``ipr_ctrl``. Each beat needs its residual beat, its
prediction beat (from the prediction FIFO, which is bypassed when empty, or from the ``ext_`` FIFO for
palette and filter-intra blocks) and no stall from the output port. The sum is clipped into the
reconstruction register, which drives the reconstruction bus. From there the beat goes to the output
port register in the next cycle, to the left-column flops and the line SRAMs, into the raw edge of
the block under preparation through the bypass and, for a luma block with ``capture`` set, into the
CfL subsampler. When the last beat of a block is in the reconstruction register, the block leaves the
table and its column of the scoreboard clears.

With every queue empty, the first beat of a block that needs no neighbour leaves this many cycles after
its descriptor transfers:

============================= ==========
block                         cycles
============================= ==========
up to 8x8, any mode but DC    16
up to 8x8, DC                 17
longer side 16                17 to 18
longer side 32                17 to 20
longer side 64                18 to 22
============================= ==========

The example under "Pipeline and the neighbour loop" follows two dependent blocks through the design
cycle by cycle.

Units
-----

=================== ===========================================================================
unit                job
=================== ===========================================================================
``ipr_desc_if``     descriptor skid buffer and a four-entry descriptor queue
``ipr_res_if``      residual skid buffer and eight-beat FIFO; the same for ``ext_``
``ipr_ctrl``        configuration decode and drain, block table and scoreboard, prep and issue
                    of blocks, CfL buffer ping-pong
``ipr_nbr_store``   the four above-line SRAMs and their controller, the left-column flops (128
                    luma rows, 64 Cb and 64 Cr rows), the row corner store, gather read ports
``ipr_edge``        raw edge gather, bypass of reconstructed samples, corner resolution, corner
                    filter, edge filter and upsampler into the idle bank of the double-buffered
                    edge registers, DC sum and average, mode decode, first selection stage of
                    every lane, ``edge_`` beats
``ipr_lane``        one predicted sample a cycle each, ``LANES`` copies, with a shared sequencer
``ipr_cfl``         luma subsampling into the AC buffers, group sums, average, CfL samples
``ipr_recon``       prediction FIFO with credits, prediction plus residual, clip, the
                    reconstruction register
``ipr_out_if``      output port register and skid buffer (``recon_`` and ``edge_``)
``ipr_sram_line``   wrapper of one fakeram_256x128 and the clock gate of its clock pin
``ipr_sram_cfl``    wrapper of one fakeregfile_64x64 and the clock gates of its two clock pins
``ipr_clock_gate``  integrated clock gate with test enable
=================== ===========================================================================

``LANES`` = 4 is the only value that the RTL accepts. ``ipr_cfl`` stops elaboration with an error for
any other value, and ``ipr_lanes`` for any value that does not divide 4. The reason is the shape of a
beat: a beat is one aligned quad of a row, which the edge unit's bypass places by its column and the
CfL unit reads as one AC buffer word, and a line word of eight samples is exactly two beats, which
the neighbour store collects into one SRAM write.

The input FIFOs hold 4 descriptors and 8 residual and 8 ``ext_`` beats, and the prediction FIFO 8
beats. The output port has a two-beat skid FIFO (one beat for ``edge_``).

Memories
--------

=================================== ==================== ===========================================
instance                            macro                contents
=================================== ==================== ===========================================
``u_line_y0``, ``u_line_y1``        fakeram_256x128      luma above line, even and odd words
``u_line_c0``, ``u_line_c1``        fakeram_256x128      chroma above line, even and odd words, Cb
                                                         and Cr interleaved
``u_cfl_buf0``, ``u_cfl_buf1``      fakeregfile_64x64    Q3 luma of one CfL group, ping-pong
=================================== ==================== ===========================================

A line word holds eight consecutive columns of one plane, column ``8w + s`` in slot ``s``, bits
``[16s+15:16s]``. Bits ``[16s+9:16s]`` hold the sample. The upper six bits of slots 0 to 3 hold corner
spare A and those of slots 4 to 7 corner spare B: a 24-bit field ``S`` with ``S[6k+5:6k]`` in slot
``k`` (or ``k + 4``), holding the value in ``S[9:0]``, the tag row in ``S[21:10]`` and a valid bit in
``S[22]``. Spare A belongs to column ``8w`` and spare B to column ``8w + 4``.

Luma word ``w`` lies in macro ``w & 1`` at address ``w >> 1``. Chroma word ``w`` of plane ``p`` (0 Cb,
1 Cr) lies in macro ``w & 1`` at address ``2 (w >> 1) + p``. A word pair ``q`` of a plane is its words
``2q`` and ``2q + 1``, which lie in the two macros at the same address and are read in one cycle.

An AC buffer word holds four 16-bit Q3 values of one row of the group, position ``(i, j)`` in word
``4i + (j >> 2)``, slot ``j & 3``.

Neighbour stores and the corner
-------------------------------

The line SRAMs hold, for every column of the tile, the bottom row of the last block reconstructed
there. The left-column flops hold, for every row modulo 128 (luma) or 64 (chroma), the right column of
the last block reconstructed there.

Neither store still holds the top-left sample ``(x-1, y-1)`` of a block once both its left and above
neighbours are reconstructed, so two spares keep it. Both hold reconstructed samples only, never
AV1's fill of a missing edge:

* Line spare. Every beat of a block's bottom row writes the spare of its first column ``c`` in the
  line word: ``{valid, y_B + h_B, sample (c-1, y_B + h_B - 1)}``. For a beat after the first, that
  sample is the last lane of the beat before. For the first beat it is the left column's sample of
  that row as it stands then, the right column of the last block reconstructed in the row.
* Row spare. Every right-column beat of a block in a row ``r`` that starts a row group writes the
  row corner store entry of row group ``(r mod 128) >> 2`` (chroma ``mod 64``) of its plane:
  ``{valid, x_B + w_B, sample (x_B + w_B - 1, r - 1)}``. Below the top row that sample is the
  block's own, from the right-column beat of the row before. In the top row it is the block's raw
  ``AboveRow[w - 1]``, which the edge unit hands on with the block, and the spare is valid only if
  the block has ``have_a``.

Take a block at ``(x, y)`` with both neighbours available, with ``A`` the block that covers
``(x, y - 1)`` and ``L`` the block that covers ``(x - 1, y)``. By the ordering rule ``A`` is the last
block to write the line spare of column ``x`` and ``L`` the last to write the row spare of row ``y``.
The block takes the row spare if it is valid with tag ``x``, else the line spare if it is valid with
tag ``y``. Which spare holds the corner depends on the block that reconstructed it:

* ``A`` itself, when ``A`` starts left of column ``x``. Its line spare holds its own sample.
* ``L`` itself, when ``L`` starts above row ``y``. Its row spare holds its own sample.
* A third block ``P`` that ends at column ``x - 1`` and row ``y - 1``. The row spare of ``L`` holds
  the corner if ``L`` has ``have_a``. The line spare of ``A`` holds it if ``P`` came before ``A`` and
  no block in between reconstructed a sample of row ``y - 1`` (or of a row 128, chroma 64, rows from
  it), because the left column then still held the corner.

AV1's decode order meets one of these for every block, whatever its bits, and the same holds for
orders that keep the rule in "Function". Note that the stores cannot keep every corner for every
order. A stream could reconstruct the corner blocks of many blocks first and their neighbours later,
and the corners would outgrow the line words.

While ``A`` or ``L`` is in flight, the block waits for it (the scoreboard covers ``(x - 1, y - 1)``,
``(x, y - 1)`` and ``(x - 1, y)``), and every beat of it passes the edge unit's bypass. A spare event
seen there supersedes the stored spare of its kind. The line event is the beat of ``A``'s bottom row
that starts at column ``x``, and ``A``'s last beat repeats it if that beat came before the block's
preparation started. The row event is ``L``'s right-column beat in row ``y``. The neighbour store
hands the value of each event to the edge unit one cycle after the beat (``ns_line_corner``,
``ns_row_valid``, ``ns_row_corner``), from the same registers that write the spares.

The edge unit may read the line pair of column ``x`` before ``A`` has written its bottom row there.
That word still holds what an earlier block, tile or frame left, or the SRAM's power-up contents, so
its spare may be valid with tag ``y`` and yet be stale. Such a spare decides nothing. The line spare
is dropped when the controller's ``pr_line_wait`` is high, which it is while the block waits for a
block in the table that covers its column (that is ``A``), or when a beat of ``A`` has reached quad 0
of the raw above row. In both cases ``A``'s line event gives the value. If ``pr_line_wait`` is low
when the pair arrives, every beat of ``A`` was on the reconstruction bus before then, and its beat of
column ``x`` is in the word if it came two or more cycles before the read was accepted (store
visibility, see "Internal interfaces"). A later one passed the bypass, and its line event supersedes
the spare.

A tile start needs no clear of the above line, and the tile start and tile width fields ask nothing
of the block.

Internal interfaces
-------------------

These signals cross unit boundaries. Types come from ``ipr_pkg``. Cycle 0 of a beat is the cycle in
which it is in the reconstruction register.

Reconstruction bus (``ipr_recon`` to every other unit), valid in cycle 0:

======================= ===================================================================
signal                  meaning
======================= ===================================================================
``rc_valid``            a beat is in the reconstruction register
``rc_seq[1:0]``         its block's sequence number
``rc_blk``              its block (``blk_t``)
``rc_row[5:0]``         row within the block
``rc_col[5:0]``         column of lane 0 within the block
``rc_last``             last beat of the block
``rc_data``             ``LANES`` reconstructed samples
``rc_spare_above``      the block's raw ``AboveRow[w-1]``
======================= ===================================================================

Store visibility: a gather read of the line SRAMs, left column or row corner store that is accepted
in cycle G returns data that includes every beat that was on the reconstruction bus in cycle G - 2 or
earlier. The edge unit registers the bus (the bypass register,
cycle 1) and applies every beat that the bypass register holds from the first cycle of a block's
preparation on; such a bypassed sample wins over a gathered value of the same position.

Gather ports (``ipr_edge`` to ``ipr_nbr_store``):

======================= ===================================================================
signal                  meaning
======================= ===================================================================
``gl_valid``,           line read request handshake
``gl_ready``
``gl_plane[1:0]``,      plane and word pair (luma 0 to 255, chroma 0 to 127)
``gl_pair[7:0]``
``gl_rvalid``,          response, in request order, one or more cycles later: word ``2q`` in
``gl_rdata[255:0]``     ``[127:0]``, word ``2q+1`` in ``[255:128]``
``gt_plane[1:0]``,      left-column read of rows ``16g`` to ``16g+15`` (modulo 128 or 64);
``gt_group[2:0]``       ``gt_data[159:0]`` holds them, row ``16g+r`` in ``[10r+9:10r]``, in the
                        next cycle, with no handshake
``gs_plane[1:0]``,      row corner store read of row group ``gs_row[6:2]``;
``gs_row[6:0]``         ``gs_data[22:0]`` holds ``{valid, tag x, value}`` in the next cycle
``gl_drop_spare``       level, sampled one cycle before ``gl_rvalid``: the response comes with
                        the valid bits of both corner spares of each word (bits 62 and 126)
                        cleared
``pr_quad_x[11:2]``     the column of the block under preparation
``ns_line_corner[9:0]`` one cycle after a bottom-row beat of a block that covers column
                        ``4 * pr_quad_x``, at or after its beat of that column: the value of the
                        line spare that the block writes there
``ns_row_valid``,       one cycle after a right-column beat: the valid bit and value of the row
``ns_row_corner[9:0]``  spare that the beat writes, where its row starts a row group
======================= ===================================================================

Preparation (``ipr_ctrl`` to ``ipr_edge``):

======================= ===================================================================
signal                  meaning
======================= ===================================================================
``pr_valid``,           a block to prepare; the edge unit is ready when its raw edge buffer
``pr_ready``            and the bank that the block will use are free
``pr_blk``, ``pr_seq``  the block and its sequence number
``pr_dep_wait``         level, for the block under preparation: an earlier block of the same
                        plane that holds a sample of its raw edge that its mode reads has not
                        yet left the reconstruction register
``pr_line_wait``        level, for the block under preparation: one of those blocks covers
                        its column (``pr_quad_x`` from ``tb_blk.x[11:2]`` to its last quad)
``pr_quad_x[11:2]``     the column of the block under preparation, from ``ipr_edge``
``bk_valid``,           the block is prepared: its bank is complete; ``bk_take`` is a pulse
``bk_take``             from ``ipr_ctrl`` when it hands the block to a producer
``bk_seq``,              the block's sequence number, bank, prediction parameters (``pp_t``)
``bk_bank``, ``bk_pp``
``bk_spare_above``      raw ``AboveRow[w-1]``
======================= ===================================================================

A bank taken for a lane block stays in use until ``ln_done``; a bank taken for any other block is
free at ``bk_take``. The ``edge_`` beats of a filter-intra block all leave before ``bk_valid``.

Lanes (``ipr_ctrl``, ``ipr_edge`` and ``ipr_recon`` to ``ipr_lane``):

======================= ===================================================================
signal                  meaning
======================= ===================================================================
``ln_start``            pulse: predict the block in ``ln_blk``, ``ln_pp``, ``ln_bank``,
                        ``ln_seq``; only while ``ln_idle``
``ln_idle``             the sequencer can take a block
``ln_busy``             beats are still in the lane pipeline
``ln_done``             pulse to ``ipr_edge``: the last window of the block was read. It is high
                        in the cycle after the block's last issue, in which its last windows are
                        selected, and they are registered at the edge that ends that cycle
``sel_bank``            bank that the lanes read
``sel_a_idx[l]``,       bank positions (0 to 259) that lane ``l`` reads through its two ports
``sel_b_idx[l]``
``win_a[l]``,           registered in ``ipr_edge`` in the next cycle: 17 samples, bank positions
``win_b[l]``            ``16 (idx >> 4)`` to ``16 (idx >> 4) + 16``, position ``16 (idx >> 4) + k``
                        in ``[10k+9:10k]``; positions past 259 read 0. Port a returns only
                        positions 0 to 129 (the above row) and port b only 130 to 259 (the left
                        column); any other position of the window reads 0
======================= ===================================================================

The bank holds the prepared ``AboveRow[-2..127]`` in positions 0 to 129 (``AboveRow[i]`` at
``i + 2``) and ``LeftCol[-2..127]`` in positions 130 to 259. Where the block is upsampled, these are
the upsampled edges in AV1's indexing. Positions that the mode does not read are free. A lane reads
the above row through port a and the left column through port b, which halves the multiplexers of
the first selection stage.

Prediction path (producers to ``ipr_recon``):

======================= ===================================================================
signal                  meaning
======================= ===================================================================
``pd_credit``           a producer may issue a beat into its pipeline in this cycle
``pd_issue``            a producer issued a beat (takes one credit)
``pd_valid``,           the beat reaches the prediction FIFO
``pd_data``
======================= ===================================================================

The lanes and the CfL unit are the producers. ``pd_issue`` and ``pd_valid`` are the OR of the two
producers' signals, and ``pd_data`` is the CfL unit's data in a cycle in which its valid is high and
the lanes' data otherwise, because a producer's data bus is not cleared between its beats. A lane beat
reaches ``pd_valid`` five cycles after its issue and a CfL beat four.

``ipr_ctrl`` starts a block on one producer only when no beat of the other producer can still reach
the FIFO after the new block's first beat, so beats reach the FIFO in block order. The lanes start
once the CfL unit has issued its last beat (``cf_idle``), with CfL beats possibly still in its
pipeline, because the lane pipeline is one cycle longer. A CfL block starts once the lanes have issued
their last beat (``ln_idle``) and issues its first beat only after ``cf_luma_done``, by which every
earlier lane beat has left the reconstruction register. Palette and filter-intra blocks take their
prediction from the ``ext_`` FIFO in ``ipr_recon``.

CfL (``ipr_ctrl`` to ``ipr_cfl``):

======================= ===================================================================
signal                  meaning
======================= ===================================================================
``cf_start``            pulse: predict the CfL block ``cf_blk``, ``cf_seq``, with DC value
                        ``cf_dc``, reading AC buffer ``cf_rbuf``
``cf_idle``,            as for the lanes
``cf_busy``
``cf_luma_done``        level: every block before the current CfL block has left the
                        reconstruction register. For a Cr block right behind the CfL Cb block
                        of its group it is also high while that Cb block is still in flight,
                        since the group's luma is complete before the Cb block starts. It rises
                        at the earliest in the cycle after ``cf_start``
``cf_wbuf``             AC buffer that capture beats write
======================= ===================================================================

Pipeline and the neighbour loop
-------------------------------

Cycle 0 is the cycle in which the reconstruction register holds the last sample of block N. When block
N+1 reads that sample, its first predicted beat must be in the prediction register by cycle 10, so in
the reconstruction register by cycle 11, a gap of at most 11 on ``recon_data``. The design aims at
cycle 9.

======= ====================================================================================
cycle   stage
======= ====================================================================================
0       reconstruction register (block N), scoreboard clears N
1       bypass register, written into the raw edge of block N+1
2       corner filter, edge filter and upsampler on the affected part of the edge, DC sum
3       processed bank complete, DC average, bank ready
4       lane index and first selection stage (window register in ``ipr_edge``)
5       second selection stage
6, 7    interpolation or smooth multiply, and rounding
8       prediction register (block N+1)
9       reconstruction register (block N+1)
======= ====================================================================================

The CfL path gives the first CfL chroma beat within 11 cycles of its group's last luma beat:
subsample (1), sums (2), average (3), AC minus average (4), times alpha (5), round, add DC and clip
(6), prediction (7), reconstruction (8).

Both blocks' beats pass the same output port register, so the gap between N's last beat and N+1's
first beat on ``recon_data`` equals the cycle at which N+1 reaches the reconstruction register. With
``recon_ready`` high, a block that reaches it at cycle 9 shows a gap of 9 cycles on the port.

The loop as built
~~~~~~~~~~~~~~~~~

In the RTL the loop runs as follows when the bank of N+1 is ready at cycle 3:

======= ====================================================================================
cycle   what happens
======= ====================================================================================
0       N's last beat in the reconstruction register; N leaves the block table and
        ``pr_dep_wait`` of N+1 falls in cycle 1
1       the bypass register writes the beat into the raw edge of N+1 and marks every 16-sample
        chunk whose filter window it touches
2       the lowest marked chunk of each edge is filtered or upsampled from the raw edge into
        the bank; the corner filter and the DC partial sums are registered
3       ``bk_valid``, ``bk_take`` and ``ln_start``; the first beat of N+1 issues and the lanes
        form its bank positions (index stage)
4       index register, first selection stage, window registered in ``ipr_edge``
5       window register, second selection stage in the lane
6       operand register, multiply
7       product register, sum and rounding
8       prediction register (``pd_valid``)
9       reconstruction register
======= ====================================================================================

The bank is ready later when the edge unit has more to do after cycle 1. An edge is processed one
chunk a cycle, lowest first, except that the chunks whose whole window lies past the edge limit hold
one repeated value and are written together. The corner filter marks chunk 0 of both edges again one
cycle after its inputs change. The DC average is taken only after the raw edge has stayed unwritten
for one cycle, or two for a rectangular block, whose average goes through the reciprocal stage.

============ ==================================================================== ============
bank ready   case                                                                 N+1 at
============ ==================================================================== ============
cycle 3      one marked chunk on each edge that the mode reads                    cycle 9
cycle 4      two marked chunks on an edge, the corner filter, or DC of a square   cycle 10
             block
cycle 5      DC of a rectangular block, or three chunk passes on an edge          cycle 11
============ ==================================================================== ============

The testbench's latency run measures a worst loop gap of 11 cycles (``loop_gap_cycles``), within the
goal of 11. A traced run of the same case shows where each gap comes from: 97 gaps of 9 cycles, from
4x4 and 8x8 blocks in most modes, 8 of 10 cycles, from DC of 4x4 and 8x8 blocks and a 16x16 SMOOTH_V
block, and 4 of 11 cycles, from 32x32 D135 blocks after their left neighbour. In the stress case,
whose blocks are all square 8x8 blocks, every loop gap is 9 cycles except six DC blocks at 10.

Example
~~~~~~~

The first two blocks of the stress case are 8x8 luma blocks: N at (0, 0) in D135 with angle delta
+2, and N+1 at (8, 0) in H, which reads ``LeftCol[0..7]``, column 7 of N. Cycles of the testbench run
and of the loop:

======== ====== ==========================================================================
run      loop   what happens
======== ====== ==========================================================================
15              N's bank is ready and the lanes start N; it issues a beat a cycle up to 30
16              the edge unit accepts N+1
17              ``pr_dep_wait`` rises, since N covers the left column of N+1
19, 20          left-column group 0 is read and written into the raw edge of N+1
21 to 36        N's beats in the reconstruction register, two a row; the beat with columns
                4 to 7 of row ``r`` is in the bypass register in cycle ``23 + 2r``, writes
                ``LeftCol[r]`` of N+1 and has chunk 0 of its left edge processed again in
                the next cycle
36       0      N's last beat (row 7, columns 4 to 7) in the reconstruction register
37       1      the bypass register writes ``LeftCol[7]``; N's last beat transfers on
                ``recon_data``
38       2      chunk 0 of the left edge goes into the bank
39       3      ``bk_valid``, ``ln_start``, the first beat of N+1 issues
40       4      first selection stage; the edge unit accepts the next block, D45 at (0, 8)
41       5      second selection stage
42, 43   6, 7   multiply, sum and rounding
44       8      prediction register
45       9      N+1, row 0, columns 0 to 3, in the reconstruction register
46       10     that beat transfers on ``recon_data``, 9 cycles after N's last
======== ====== ==========================================================================

CfL as built
~~~~~~~~~~~~

The RTL rounds, adds DC and clips into the prediction register, so its CfL path is one cycle shorter
than the stages above. Cycle 0 is the cycle in which the group's last luma beat is in the
reconstruction register:

======= ====================================================================================
cycle   what happens
======= ====================================================================================
0       last luma beat in the reconstruction register; the block before the CfL block leaves
        the table
1       subsample register; ``cf_luma_done``
2       group sums complete; the average is registered (a Cr block keeps its Cb block's) and
        the first CfL beat issues, which reads its AC buffer word
3       AC word
4       AC minus average
5       times alpha
6       round, add DC and clip into the prediction register
7       reconstruction register
======= ====================================================================================

This gives 7 cycles when the Cb block has started by cycle 0 and its group needs no replication.
Where the group replicates its last coded row or column, the replication terms of the sums are
complete one cycle later, and the first beat issues in cycle 3 and reaches the reconstruction
register in cycle 8. ``cf_luma_done`` rises no earlier than the cycle after ``cf_start``, so a Cb
block whose own bank is ready only after cycle 0 starts later by as much. The testbench's latency run
measures a worst CfL gap of 9 cycles (``cfl_gap_cycles``), within the goal of 11. In a traced run of
that case, 5 of its 13 CfL Cb blocks give 7 cycles. Seven 4x4 Cb blocks give 8, because each follows
a run of 4x4 luma blocks that wait for each other, and the edge unit, which prepares one block at a
time, starts the Cb block only when the last luma block is taken and has its bank ready in cycle 1.
One 8x4 Cb block after 4x4 luma blocks gives 9, with its bank ready in cycle 2. No block of the
latency case needs replication.

The group's corner value (``corner_q`` of ``ipr_cfl_capture``) has no reset. After power-up it is
unknown, and a reset leaves it as it was. It is written at the group's first Q3 value, the first beat
that reaches the sums, and again at the value in the last coded row and column. The replication
products are registered in every cycle, so the corner product is unknown from power-up until the
first group has written the corner and the first CfL block has loaded its weights. A Cb block
registers its average as its first beat issues, once its group's sums are complete, and the Cr block
after it keeps that average. The Cr block reads the same AC buffer, with the same size, ``cfl_w`` and
``cfl_h``, while the sums may already hold the next group's luma, since that luma can reach
reconstruction before the Cr block starts. Every product that reaches a sample, of weight 0 or not,
therefore reads a corner written in its own group, whatever form synthesis gives the multiplier. ``make reset_x`` runs every bench run from an unknown start on
the plain synthesis as well as on the final netlist.

Scoreboard
----------

A block waits in preparation (``pr_dep_wait``) while an earlier block of its plane that has not yet
left the reconstruction register covers a position of its raw edge that its mode reads. The raw edge
is row ``y - 1`` from column ``x - 1`` to ``x + 2w - 1`` (where ``have_a``) and column ``x - 1`` from
row ``y - 1`` to ``y + 2h - 1`` (where ``have_l``). By mode:

================================= ======================================================
mode                              reads
================================= ======================================================
V with angle 0 (90 degrees)       above row
H with angle 0 (180 degrees)      left column
pAngle below 90                   above row and corner
pAngle above 180                  left column and corner
every other mode, CFL and palette above row, left column and corner
================================= ======================================================

A mode that reads the above row of a block without ``have_a`` reads the left neighbour's sample
``(x - 1, y)`` instead, and a mode that reads the left column of a block without ``have_l`` reads
``(x, y - 1)``, because AV1 builds the missing edge from them. Palette blocks predict nothing from the
edge, but their raw edge gives the corner spares that they write, so they wait like any other block.
For the same reason every block reads ``AboveRow[w - 1]`` and ``LeftCol[h - 1]``, whatever its mode.

The left and above neighbours that write a block's corner spares always cover a position of its raw
edge, so this also covers the corner. Waiting for the whole earlier block, and not for the one sample,
costs nothing in the streams of the requirements, because the sample that a dependent block reads
first is among the last that its neighbour reconstructs.

A CfL block also waits in its producer until every earlier block has left the reconstruction register
(``cf_luma_done``).

Throughput
----------

Peak rate is ``LANES`` = 4 samples a cycle in every mode: one beat a cycle leaves while no block waits.
A CfL beat is one 64-bit AC buffer word, four Q3 values, so CfL also runs at one beat a cycle. A block
waits only for a block still in flight that holds a sample its mode reads (the neighbour loop), for
its luma group (CfL), or for its own preparation after a block of fewer than 32 beats.

The 8K60 workload is all-intra 4:2:0 at 10 bits, in 64x64 superblocks and 2x2 tiles of 3,840 x
2,160 (AV1 limits a tile to 4,096 x 2,304 samples of area). By luma area, coding blocks are 16x16
(50%), 32x32 (30%) and 64x64 (20%), and half of each size is split once into four transform blocks, so
that no transform block is below 8x8. Luma modes are uniform over the 13 intra modes with uniform
angle deltas, and a quarter of the chroma blocks that allow it use CfL. The stream needs
7,680 x 4,320 x 1.5 x 60 / 1.05 GHz = 2.84 samples a cycle, and the block must average at least 2.9.

The stress stream is a heavy legal stream of the same class, though not the worst: 16x16 coding
blocks all split into 8x8, modes chosen so that every transform block after the first reads the last
sample of the one before, and CfL on every chroma block. It must also reach 2.9.

A 16x16 coding block of the stress stream is 384 samples in 96 beats (64 luma, 16 Cb, 16 Cr), and the
output waits at each block boundary. With a loop gap of ``g`` cycles, a CfL gap of ``c`` cycles, and
gaps ``b`` from the last Cb beat to the first Cr beat and ``r`` from the last Cr beat to the first
luma beat of the next coding block, the rate is

    384 / (96 + 3(g - 1) + (c - 1) + (b - 1) + (r - 1)) samples a cycle.

Where ``b`` and ``r`` are 1, the rate reaches 2.9 only if ``96 + 3g + c - 4 <= 384 / 2.9 = 132.4``,
that is ``3g + c`` at most 40. As built, ``b`` is 3, because the Cr block starts on the CfL unit only
after the Cb block has issued its last beat, and ``r`` is 2, because the lanes start behind the last
CfL beat and their pipeline is one cycle longer. These add 3 cycles and tighten the bound to ``3g + c``
at most 37. With ``g`` = 9 and ``c`` = 7 (34) the formula gives 384 / 129 = 2.98 samples a cycle.
DC in every luma block makes ``g`` 10 and ``3g + c`` 37, the bound, and the same 40 coding blocks then
run at 2.8998 samples a cycle with the start-up, just under 2.9. The requirements set 2.9 as the
workload's average, which the design meets.

Results of the testbench runs in the sign-off configuration's bench check, with the estimates made
before the RTL:

======================================= ========= ===================================== =========
figure (run)                            goal      estimate                              measured
======================================= ========= ===================================== =========
``samples_per_cycle`` (workload)        >= 2.9    about 3.6, with an 11-cycle loop gap  3.538
``stress_samples_per_cycle`` (stress)   >= 2.9    3.02, with ``g`` = 9 and ``c`` = 8    2.964
``loop_gap_cycles`` (latency)           <= 11     9                                     11
``cfl_gap_cycles`` (latency)            <= 11     8                                     9
======================================= ========= ===================================== =========

A traced run of the stress case shows 114 loop gaps of 9 cycles and 6 of 10 (DC blocks), 40 CfL gaps
of 7, 40 Cb-to-Cr gaps of 3 and 39 Cr-to-luma gaps of 2. Those six DC blocks and the 17 cycles from the
first descriptor to the first output beat take the measured rate from 2.98 to 2.964.

The cases are slices of these streams, written by the reference model's case generator:

* ``workload`` is tile (0, 0) of the 7,680 x 4,320 frame, configured with a tile width of 3,840 and
  limits clipped to 4,095, of which it takes the first two superblocks, then tile (1, 1), which ends
  at the frame's right and bottom edges (limits 3,839 and 2,159 from its origin), of which it takes
  the first superblock. A superblock stays whole with a chance of 20% and is split otherwise, and a
  32x32 block stays whole with a chance of 37.5% and is split into 16x16 otherwise, which gives the
  area shares above. The transform depth is 0 or 1 with equal chance. Luma modes are drawn uniformly
  from the 13, with a uniform angle delta for directional modes. A chroma block uses CfL with a chance
  of 25% where the coding block is at most 32x32, with a nonzero alpha from -16 to 16, and otherwise
  takes a uniform mode. There are no palette, filter-intra or lossless blocks. The case holds 171
  blocks and 4,608 output beats at 10 bits.
* ``stress`` is the first 40 coding blocks of 16x16, in the top superblock row of a 4,096-wide 10-bit
  tile (3,840 output beats). The four 8x8 luma blocks take a random first mode, then one of the modes that
  read ``LeftCol[7]`` (DC, H with delta -3, 0 or +2, D157 with -2 or +1, D203 with 0 or +3, SMOOTH,
  SMOOTH_V, SMOOTH_H, Paeth), then D45 with a delta from -3 to +1, which reads the row above and to the
  right where the second block ends, then again one of the modes that read ``LeftCol[7]``. Both chroma
  blocks use CfL with random nonzero alphas.

The testbench offers every input beat in every cycle and holds ``recon_ready`` high in these runs.
It measures:

=============================== ===================================================================
figure                          measured as
=============================== ===================================================================
``samples_per_cycle``           in the workload run, 4 x output beats / cycles from the first
                                descriptor transfer to the last output transfer, both included
``stress_samples_per_cycle``    the same in the stress run
``loop_gap_cycles``             in the latency run, the largest distance in cycles between the
                                transfer of a class 1 beat and the output transfer before it
``cfl_gap_cycles``              the same for class 2 beats
=============================== ===================================================================

Sign-off reads these as ``bench_samples_per_cycle``, ``bench_stress_samples_per_cycle``,
``bench_loop_gap_cycles`` and ``bench_cfl_gap_cycles``.

A block's beats leave one a cycle, and a block waits at most 11 cycles for the block before it,
except the first block after a configuration packet, which starts from a drained pipeline,
filter-intra blocks, which wait for the neighbouring unit, a block after one of fewer than 32 beats
(up to 12 cycles) and a block next to a 4-sample-wide block (see the narrow limit below). In every
run without back-pressure or resets the testbench checks these numbers with the first two exceptions
only, so it is stricter than the rule, and every case meets it. The workload and stress runs must
reach 2.9 samples a cycle.

Narrow blocks are a known limit. A line word holds eight samples, so a block four samples wide
writes half a word, and the neighbour store merges the two halves of a word before it writes the
SRAM. While it merges, every fourth cycle, it holds the edge unit's line reads, and a long run of
such blocks can hold them for about 400 cycles. The ``narrow`` case is a 10-bit 128 x 80 tile of
4x4, 4x8 and 4x16 luma blocks with their 4-sample-wide chroma blocks, 34 of each plane in CfL, in
AV1's order (3,840 output beats). Its run measured 1.949 samples a cycle
(``bench_narrow_samples_per_cycle``). There is no target for it, and the rated streams have no such
runs.

DC of rectangular blocks
------------------------

AV1 divides the DC sum of a rectangular block by ``w + h``. We multiply instead. With
``S = sum + ((w + h) >> 1)`` and ``m = min(w, h)``, the average is
``((S >> log2 m) * 21846) >> 16`` where ``w + h = 3m`` and ``((S >> log2 m) * 13108) >> 16`` where
``w + h = 5m``. This equals ``S / (w + h)`` for every sum that a 10-bit block can reach; the reference
model checks every such sum.

Clocks and clock gating
-----------------------

One clock, ``clk``, enters on M5 at the middle of the north edge. Its period is 952 ps in ``func``
and 5 ns in ``shift``. Until the clock tree is built, the constraints add a skew allowance of 50 ps to
the setup uncertainty of 30 ps, 80 ps in all. The hold uncertainty is 8 ps.

Every clock gate is an ``ipr_clock_gate`` (ICGx1_ASAP7_75t_R). Its enable is the gated group's enable
ORed with the internal reset, so every gate is open while the reset is asserted, and its test enable
is ``scan_en``, which opens every gate in ``shift``.

=================== ========================================== =====================================
unit                register group, one gate each              enable
=================== ========================================== =====================================
``ipr_edge``        raw above row, a quad of four samples      the quad's write (gather, bypass, or
                                                               copy of an unavailable edge)
``ipr_edge``        raw left column, one row                   the row's write
``ipr_edge``        raw corner                                 the corner's write
``ipr_edge``        edge bank, per bank and side: the head     the bank is the one under preparation
                    (positions -2 and -1) and each chunk of 16 and the chunk has a filter pass
                                                               (chunk 1 also with chunk 0 of an
                                                               upsampled edge)
``ipr_lanes``       sequencer block and stage registers, and   a block start, an issue or a beat in
                    each lane's pipeline                       any stage
``ipr_cfl``         every register                             capture or prediction active
``ipr_sram_line``   the macro's clock pin, one gate a macro    ``ce``, a read or a write of the macro
``ipr_sram_cfl``    the macro's read clock and its write       the read enable, and the write enable
                    clock, one gate each
``ipr_nbr_store``   line SRAM write data register, one for all a write to a line SRAM
                    four macros
``ipr_nbr_store``   line SRAM read capture, one for the even   the cycle after a read of a macro of
                    and one for the odd word of a pair         that word
``ipr_nbr_store``   left-column flops, one row                 a right-column beat of that row
``ipr_nbr_store``   each row corner store entry                that entry's write
``ipr_desc_if``,    each FIFO entry and skid register of the   a push into that entry
``ipr_res_if``,     descriptor, residual, external and
``ipr_recon``,      prediction queues and the output skid
``ipr_out_if``      buffers
``ipr_ctrl``        the decode register, each block table slot a descriptor pop, the slot's insert,
                    and its spares                             the slot's issue
``ipr_recon``       the reconstruction register's data         a beat that fires
=================== ========================================== =====================================

Everything else runs on ``clk`` without a gate, the port registers and every valid bit among it, so
that the clock reaches
the port registers near the mean arrival from which the port budgets are measured.

The six SRAM macros are clocked only in a cycle that reads or writes them, from release 2.2 on. Their
views charge 1.345 pJ at each clock edge whatever the enables, and the workload accesses a line SRAM
in 3.15% (luma) or 1.86% (chroma) of cycles and a CfL buffer port in 2.43% or 3.64%, so the free
clock cost the four line SRAMs 11.3 mW at 1.05 GHz (run record "Power on the workload, by part").
A macro keeps its contents and its read data while its clock is stopped, and every read is captured
in the cycle after it, so the block sees the same data as before. The bench's macro monitor checks
both, on the RTL and on the final netlist (``make macro_access``, ``make macro_access_gates``). A CfL
buffer port is enabled only while the CfL unit works, so its gate on the core clock passes exactly
the edges that the unit's own gate passed with an access. The line SRAM gates hang on the clock tree
ahead of the registers that launch into the SRAMs (section "Clock tree"), so the SRAM inputs still
need no hold buffer.

Reset
-----

``rst_n`` is synchronous and active low. It is registered at its pin, and the registered copy is the
internal reset. The ready flops, the ``recon_valid`` and ``edge_valid`` flops and the ``recon_last``
flop also take the raw ``rst_n`` into their next state, so that from the first clock edge at which
``rst_n`` is low, every ready output, both valid outputs and ``recon_last`` are low. The reset clears control state only: queues, valid bits,
the block scoreboard, the configuration, the CfL group and ``recon_last``. Every clock gate opens
while the internal reset is asserted, so the data registers behind a gate (the left column, the FIFO
entries, the table slots) take whatever their inputs hold, and the other data registers and the
SRAMs keep their contents. No valid output beat depends on a register that has not been written
since reset. When a directional block's above index clamps at AboveRow[maxBaseX], the lane still
loads the next tap of the edge bank, which may never have been written, but the weight of that tap is
0 and the product stage drops a product whose weight is 0, so the tap never reaches the sum. In
release 1.1 the product was kept, and a four-state simulation of the RTL showed an unknown sample
there (``runs/four_state.rst``).

A block may also read its line pair while the block above it is still in flight, and right after
reset that word holds unknown data. Its samples are replaced by the bypass, and its spare is dropped
while ``pr_line_wait`` is high (see "Neighbour stores and the corner"), so the unknown valid bit and
tag reach no control flop. In releases 1.1 and 1.2 they decided ``line_spare_we``, which the RTL
reads as false where an unknown condition is concerned, while a gate-level four-state simulation
carried the unknown on to the ready and valid outputs (design review, finding B12).

The minimum reset is 4 cycles of ``clk`` with ``rst_n`` low. The first transfer may take place in the
first cycle after ``rst_n`` rises. The neighbour stores are not cleared, so the stream after a reset
must start a new tile with a configuration packet, and no block of it may claim neighbours from before
the reset.

Two edges clear everything that the reset must clear. At the first edge with ``rst_n`` low the ready,
output valid and ``recon_last`` flops fall and the internal reset rises. Every gate opens in that
cycle, so at the second edge every other flop with a reset is cleared. An input beat that the pin
registers took at the first edge reaches its FIFO at the second edge, where the FIFO is in reset and
drops it, and from then on the pin copy of ready is low. Every valid bit in the design has a reset,
except the pin copy of an input valid, which that pin copy of ready masks. The 4-cycle minimum leaves
two cycles of margin, and it is the length that the testbench's reset runs and the equivalence check
apply.

Because the raw ``rst_n`` must reach the ready, valid and ``recon_last`` flops at the west, east and
north ports in the same cycle as its pin register, its input budget (300 ps, see "Ports") leaves more of the cycle inside
the block than that of any other input.

========================== ==========================================================================
unit                       cleared by the reset
========================== ==========================================================================
ports                      ready flops, ``recon_valid``, ``edge_valid`` and ``recon_last`` (first edge),
                           FIFO and skid counts, the output stall
``ipr_ctrl``               configuration (10-bit, limits 4,095), decode register, block table, its
                           pointers and scoreboard, CfL buffer ping-pong and the pending CfL block
``ipr_edge``               preparation state, raw edge and bypass flags, marked chunks, ``bk_valid``,
                           bank ownership, ``edge_`` beat state
``ipr_lanes``              sequencer and stage valid bits
``ipr_cfl``                prediction state and stage valid bits, start of a new capture group
``ipr_recon``              credits (8), position in the block, ``rc_valid``
``ipr_nbr_store``          stage valid bits, pending half word and merge, gather stages, SRAM enables,
                           valid bits of the row corner store
========================== ==========================================================================

The reset leaves the line SRAMs (line spares included), the left-column flops, the values of the row
corner store, the raw edge, the edge banks, the AC buffers and every other data register as they are.

Test
----

Every flop except those in the SRAM macros is a mux-D scan flop in one of 16 chains, balanced to
within one flop and stitched by placement. ``scan_en`` is the scan enable and the test enable of every
clock gate. ``scan_out`` is driven low in the RTL and connected by the flow.

Synthesis maps every register to DFFHQN or DFFLQN. After the power grid the layout flow swaps each
for the SDFH or SDFL of the same drive and threshold, with SE on ``scan_en``. After global placement
the scan flops are stitched by location into 16 chains, so that placement sees the scan nets. Once
the clock tree is built, the chains are stitched again leaf by leaf. The flops are sorted by the
centre of their clock leaf into 16 strips of equal count, and each chain runs down the west half of
its strip and back up its east half, leaf after leaf, so that both its ends lie near the scan pins
on the north edge. Within a leaf the chain takes the nearest flop next, counting x distance twice
because global routing is short of horizontal tracks. The strips are given to the scan ports from
west to east. SDFH has only QN, so every hop inverts the shifted data.

A hop between two leaves carries their skew, which the fast corner turns into hold buffers. With the
chains stitched by location, 21% of the hops stayed within a leaf and 3,746 scan inputs were short
of the 10 ps hold margin before repair. Stitched by leaf, 93% stay within one and 175 are short. The
frozen RTL has 19,390 scan flops in chains of 1,211 and 1,212, so a full load takes 1,212 shift
cycles, 6.1 us at 200 MHz.

Test protocol
~~~~~~~~~~~~~

The block has no test controller and no test mode pin. The tester, or the chip's test logic, drives
``clk``, ``rst_n``, ``scan_en`` and the scan and functional ports directly. A pattern is a load through
the chains, one capture procedure and an unload, and the unload of one pattern overlaps the load of the
next. Two capture procedures are supported: stuck-at capture with one pulse at the shift rate, and
at-speed launch off capture (LOC), in which the last shift leaves the launch state, a launch pulse
starts the transitions and a capture pulse 952 ps later takes them.

========================= ===================================================================
state                     ports
========================= ===================================================================
test setup                ``clk`` low, ``rst_n`` 1, ``scan_en`` 1, every other input 0. No
                          initialisation sequence is needed.
shift (load and unload)   ``scan_en`` 1, ``rst_n`` 1, functional inputs 0 (their value does not
                          matter). 200 MHz, 1,212 cycles a load. A chain of 1,211 flops takes
                          one pad bit first.
capture                   ``scan_en`` 0. ``rst_n`` and the functional inputs take the pattern's
                          values once the last shift edge has passed and hold them to the end of
                          the procedure. ``scan_in`` is held at 0.
========================= ===================================================================

In each 5 ns shift period the inputs change at the start, ``scan_out`` is strobed at 1.0 ns and the
clock is high from 1.5 ns to 4.0 ns. The strobe comes 0.5 ns before its own edge, so the first strobe
of an unload sees the bit that each chain's last flop captured, and no input moves at a clock edge.
The inputs change 3.5 ns after the edge before, which is the shift mode's budget on ``scan_in``. The
capture clock is a pulse at the start of a 952 ps period, high for 476 ps, and the inputs change at
the start of the period too.

An at-speed capture takes six periods of the capture clock, counted from S, the last shift edge of
the load. The first begins 3.5 ns after S.

====== ============== ============================================================================
period clock          action
====== ============== ============================================================================
V1     off            ``scan_en`` falls, at S + 3,500 ps; ``rst_n`` and the functional inputs take
                      the pattern's values
V2     off
V3     pulse          launch edge L, S + 5,404 ps
V4     pulse          capture edge C, L + 952 ps
V5     off            ``scan_en`` rises, at C + 952 ps
V6     off
====== ============== ============================================================================

The unload follows, and its first shift edge U1 comes 1.5 ns into its first period, C + 4,356 ps.
Stuck-at capture uses the shift timing: one period with the clock off in which ``scan_en`` falls, the
inputs take their values and the outputs are strobed, one period with the capture pulse, and one
with the clock off in which ``scan_en`` rises.

The protocol allows other timings as long as these rules hold at the block's pins. They are what the
capture mode's constraints time (see "Scan enable in capture" below):

- ``scan_en`` falls no earlier than S and no later than 952 ps before L, and L comes at least
  2,856 ps (three capture periods) after S.
- ``scan_en`` stays low from its fall until C has passed, and no clock edge comes while it changes.
- ``scan_en`` rises no earlier than C and no later than 952 ps before U1, and U1 comes at least
  2,856 ps after C.
- ``rst_n`` and the functional inputs do not change between L and C.

The functional outputs are masked in shift and in at-speed capture, and are strobed only in the
stuck-at capture, before its pulse. Every output comes from a flop, so it shows the loaded state
there. No input changes at speed, so the functional port paths carry no transition between L and C.
The capture mode still times them with their functional budgets, as if they changed at speed.

``rst_n`` is held at 1 in the test setup and in shift. In capture it is an ordinary input that the
pattern drives, so the reset's own logic is tested like the rest. A pattern may assume no state from a
reset, because every register is loaded through the chains.

The six SRAM macros are outside the chains and the protocol never initialises them. Because
``scan_en`` does not gate their enables, the macros read and write at random addresses during the
shift. Their read data is therefore unknown in every capture, and pattern generation must treat each
macro as a black box with unknown outputs. Of the 512 read capture flops, the 504 that take their D input from the macros alone capture an
unknown value, so they must be masked at unload; the eight spare valid bits also take the line spare
drop. Some cells are observable only at the macro inputs and so are not tested by these procedures.
In the release 2.0 netlist (``make views`` of its release run) they are 369 cells, among them 287 inverters, 32 tie cells and 11 hold buffers (the
report's six most common cells). No cell is controllable only from the macro outputs. ``make views`` counts both kinds for the final
netlist in ``kolda_ipr_stil.rpt``.

Scan enable in capture
~~~~~~~~~~~~~~~~~~~~~~

``func`` sets ``scan_en`` to 0 by case analysis, which selects the functional input of every scan flop
and leaves every gate to its enable. ``shift`` sets it to 1, which selects every scan input and opens
every gate, with the 5 ns period, 3,500 ps on ``scan_in`` and 1,000 ps on ``scan_out``. ``capture``
leaves ``scan_en`` free at the functional period, 952 ps with 30 ps setup and 8 ps hold uncertainty
and the functional derates, and times it from its pin to all 19,390 SE pins of the scan flops and
the 578 SE pins of the clock gates.

Each transition of ``scan_en`` follows a clock edge, S for the fall and C for the rise, and the next
clock edge comes at least three capture periods later. The constraints therefore give ``scan_en`` an
input delay of 0 ps minimum and 1,904 ps maximum against the mean clock arrival, and a multicycle
path of 3 for setup and 2 for hold from the pin. Setup is checked at the third edge after the
transition's own edge, which leaves the top two periods and the block one to bring the transition to
every SE pin. Hold is checked at the transition's own edge, with the change arriving no earlier than
that edge, so that the last shift edge S and the capture edge C still see the old value. The same
checks hold for both transitions, rising and falling, at SS, TT and FF. The multicycle path is true
only under the protocol's schedule, which the scan capture bench (``make scan_capture``) asserts at
the pins on every pattern that it applies.

The layout builds ``scan_en`` as a tree of its own after global placement. The SE pins are split by
recursive bisection into groups of at most 24, each driven by a leaf buffer at the group's centre,
and the leaves are grouped the same way into branches of 12, stems of 6 and trunks of 4, under one
root buffer beside the ``scan_en`` pin. Tree buffers keep 6 um from the line SRAMs, so that they stay
out of the lanes at the SRAM pins, and 3 um from the CfL buffers. The tree's nets are held as they
are, because timing repair otherwise rebuilds every buffer tree, and its first attempt turned this one
into ten uneven levels of buffers and inverters. Repair still sizes the tree's buffers, and every
layout stage is timed in capture mode, which times the functional paths as ``func`` does and adds the
shift paths and the tree.

Floorplan
---------

The core is a rectangle of 1.5:1, width to height, whose area puts the synthesized standard cells and
macros at 52%. The floorplan stage computes it from the synthesized netlist: it divides the area of
cells and macros by 0.52, splits it at 1.5:1, and rounds the width to the 0.054 um site and the height
to the 0.270 um row. The die adds a margin of 2.16 um on every side. The flow sets the signal and
clock routing layers to M2 to M7.

============================== ============== ============ ===================================================
macro                          size (um)      orientation  place
============================== ============== ============ ===================================================
``u_line_y0``                  16.72 x 84.0   MY           flush with the core's south-west corner
``u_line_y1``                  16.72 x 84.0   R0           20 um east of ``u_line_y0``, on the south edge
``u_line_c0``                  16.72 x 84.0   MY           20 um west of ``u_line_c1``, on the south edge
``u_line_c1``                  16.72 x 84.0   R0           flush with the core's south-east corner
``u_cfl_buf0``                 8.36 x 28.0    MY           west edge at 21% of the core width, 8 um above
                                                           the line SRAMs
``u_cfl_buf1``                 8.36 x 28.0    R0           12 um east of ``u_cfl_buf0``
============================== ============== ============ ===================================================

The pins of both macro types lie on the west edge of the unrotated macro, so the west macro of each
pair is mirrored and both face the channel between them. Each 20 um SRAM channel is kept for the
cells at the macro pins of its pair and their hold buffers. A soft blockage covers the middle 10 um of
the channel over the SRAM height, which keeps other logic out and leaves a 5 um lane beside each pin
edge for these cells. Each pair has its own address and write data register and each macro its own
read capture register, so that they sit in their pair's channel. A hard blockage of 1.08 um around every macro keeps cells off the macro edges, where the pins
need the M4 tracks. Tap insertion cuts the rows 2 um around each macro and places taps and end caps
(TAPCELL_ASAP7_75t_R) 25 um apart, within the kit's reach of 30 um. The CfL buffers face each other
across a 12 um channel for the CfL logic, just above the luma pair's east macro. Reconstruction sits
on the west side beside the residual port, and the CfL logic beside it, so the buffers are placed
there too. In the dense east half, where the edge unit lies, they blocked the horizontal wires
over their 28 um and global routing overflowed above them. The
full-height column between the two SRAM pairs is kept free of macros for the neighbour loop (edge
unit, lanes, reconstruction and the neighbour store's flops). The flow puts no region constraint on
these units, and placement arranges them from their connections.

================================ ======= ==========================================================
pins                             layer   place
================================ ======= ==========================================================
``desc_``, ``res_``              M4      west edge, from 1.08 um above the luma SRAMs to the top
``recon_``                       M4      east edge, from 1.08 um above the chroma SRAMs to the top
``ext_``, ``edge_``              M5      north edge, west of the clock pin, up to 2 um from it
``clk``                          M5      middle of the north edge
``rst_n``, ``scan_``             M5      north edge, east of the clock pin, from 2 um beside it
================================ ======= ==========================================================

Spare cells
~~~~~~~~~~~

The layout carries spare gates, so that a later logic fix can be made in the metal layers alone, with
no cell added or moved. The spares stage places them after the scan swap and before global
placement, so they take their sites before the design's own cells fill the core. They stand in
clusters, and every cluster holds the same 28 gates and three tie cells. The functions are those that
the functional ECOs of releases 1.2 to 1.4 added, as their patch reports count them:

========== ============= =========== ======= ======= =======
function   cell          per         added   added   added
                         cluster     in 1.2  in 1.3  in 1.4
========== ============= =========== ======= ======= =======
INV        INVx2         3           11      19      32
NAND2      NAND2x1       2                           3
NOR2       NOR2x1        2                   1       15
AND2       AND2x2        2           5       8       12
AND3       AND3x1        1           8       3
AND5       AND5x1        1           5       3
OR2        OR2x2         2           1       4       70
OR5        OR5x1         1           1       5
XOR2       XOR2x2        1           5       1       12
XNOR2      XNOR2x2       1           4       5       4
FA         FAx1          2           3       1       71
MAJ        MAJx2         1           4               6
AO21       AO21x1        1           4       1       2
AOI21      AOI21x1       1           2               1
OAI21      OAI21x1       1           2               2
AO32       AO32x1        2           12      27      3
AO221      AO221x1       1           1       14
OA22       OA22x2        1           5       4       1
others                               16      15      3
gates                    28          89      111     237
BUF        BUFx4f        2                   167     15
TIELO      TIELOx1       2
TIEHI      TIEHIx1       1
========== ============= =========== ======= ======= =======

The other functions (AND4, OR3, OR4, OA21, OA331, OA332, AO22, AO33, AO222, AO332, AOI221) came up
seven times at most in one release. A fix builds them from the cells above. An AND-type cell serves a
narrower function with its unused inputs on the cluster's TIEHI, and an OR- or AO-type cell with them
on TIELO (an AND4 is an AND5 with one input high, an OR3 an OR5 with two inputs low). The buffers
drive the nets of the design that a patch loads.

No release added a flop, and the clusters hold none. A spare flop would take its clock from a leaf of
the built tree through the metal change, which loads that leaf and moves the skew that the tree was
balanced for. It would also stand outside the scan chains, so its state could be neither tested nor
observed. A fix that needs a register remains an all-layer ECO.

The stage places 70 clusters, 1,960 gates and 210 tie cells. They are 2.4% of the 90,117 placed
cells of the release 2.0 layout, and take 229 um2, 0.6% of the core. Each dense region below
holds at least nine clusters, 252 gates, so a fix as large as release 1.4's (237 gates, all in the CfL
capture) finds enough gates in one region. Note that this holds for the count, not for every type.
That fix re-formed an adder tree with 71 full adders and 70 OR2, while the regions west of the
centre (``ctrl``, ``cfl`` and ``lanes``, 33 clusters) hold 66 of each, so a fix of that kind also draws
on the line region or remains an all-layer ECO.

Placement. The clusters stand denser where past fixes landed, with a floor everywhere else. The stage
runs before global placement, so each dense region is a box built from objects that the stage can
query and to which the data flow ties its unit:

========= ======================= ================================================= =========== ========
region    unit                    box                                               lattice     clusters
========= ======================= ================================================= =========== ========
``line``  line spare: neighbour   from 6 um east of the luma pair to three quarters 18.0 um     25
          store capture and       of the way to the chroma pair, and from the south
          drop, edge unit         edge to 12 um above the SRAM tops (61.6 to 149.1
          selection               by 2.2 to 98.2 um)
``ctrl``  controller              from the core's west edge to 68 um east, and from 10.6 um     10
                                  35 um below the ``desc_valid`` and ``desc_ready``
                                  pins to 12 um above them (2.2 to 70.2 by 52.8 to
                                  101.6 um)
``cfl``   CfL capture             from 36 um west of the CfL buffers to 5 um east,  13.1 um     11
                                  and from 15 um below them to 3 um above (14.8 to
                                  84.5 by 79.2 to 125.2 um)
``lanes`` lanes (release 1.2)     from 5 um west of the CfL buffers to 15 um east,  11.8 um     12
                                  and from 3 um above them to the north edge (45.8
                                  to 94.5 by 125.2 to 156.6 um)
floor     the rest                the whole core                                    36 um       12
========= ======================= ================================================= =========== ========

Every line word carries the corner spare, so its capture, drop and selection lie between the SRAM
pairs, where the edge unit takes the gathered word. The controller takes the descriptor stream and
tracks the line waits of the luma pair below it. The CfL capture writes the CfL buffers, between them
and towards reconstruction on the west side. The lanes' predictions go to reconstruction, and the CfL
unit adds its AC to their DC, so they lie over the CfL buffers. The lanes are not a unit of releases
1.3 and 1.4, but release 1.2's fix changed them (``keep_a`` of each lane).

Each region gets a lattice of its own at 18 um, made finer until it holds nine clusters. The floor is
a lattice at 36 um over the rest of the core. A region point inside a keep-out is dropped, and a floor
point there moves to the nearest free point within half its pitch. The cells of a cluster take the
free sites nearest to its point, on the site grid and in the orientation of their row, clear of taps,
macros, the macro halos and every blockage, and 6 um from a line SRAM and 3 um from a CfL buffer,
whose pin lanes the interface flops and hold buffers need. A cluster spans about 4 um by five rows.
In the first layout with spares, 90% of the design's cells have a cluster within 19 um, and every
cell within 46 um.

We checked the regions against the placement of the same RTL without spares, and against that of
the release 1.4 layout, whose cells were placed from the release 1.1 RTL (instance names as in the
table):

============================================= =========== ================== ===========================
unit, instances                               cells       in its region      nearest cluster, median
                                                          (without spares,   (90% of the cells), without
                                                          release 1.4)       spares
============================================= =========== ================== ===========================
line spare, ``u_edge.*`` but the banks, raw   625         66%, 71%           7.8 um (15.1 um)
buffer, windows and DC
line capture, ``u_nbr_store.g_channel``,      1,107       83%, 86%           7.4 um (12.0 um)
``g_pair``, ``gt_data``, ``half_word``,
``s1_*``
controller, ``u_ctrl.*``                      662         77%, 80%           5.2 um (28.6 um)
CfL capture, ``u_cfl.u_capture.*``            346         99%, 92%           3.8 um (6.1 um)
lanes, ``u_lanes.*``                          902         78%, 73%           4.9 um (7.8 um)
============================================= =========== ================== ===========================

Most of the rest of each unit lies in a neighbouring region. The controller's far tenth lies in the
luma pair's channel, which spares keep out of, and its nearest cluster stands above the SRAMs.

Threshold voltage. Every spare is LVT, and stays so, since a metal-only change can't swap a cell's
flavour. Synthesis and repair gave 279 of the 619 cells that the patches of releases 1.2 to
1.4 added an LVT or SLVT flavour for timing, and a spare usually stands some microns from the logic
that it joins, so RVT spares would often be too slow. LVT gates are about 23% faster than RVT at SS
(AO32x1 42 ps against 55 ps at the same slew and load), for ten times the leakage. The spares leak
2.7 uW at TT in LVT, against 0.3 uW in RVT and 28 uW in SLVT. They count in the Vt mix and its
leakage like any other cell.

Tie-offs and names. Every spare input is tied low by one of the cluster's two TIELO cells, one for the
south half of the cluster and one for the north half, and every output is left open. A fix cuts an
input from its tie net and joins it to the patch's net. Spare instances are named
``spare_REGION_NN_FUNCTION_K``, with REGION one of ``line``, ``ctrl``, ``cfl``, ``lanes`` and
``floor``, NN the cluster's number in its region, FUNCTION as in the first table (or ``TIELO``,
``TIEHI``) and K the cell's index in its cluster. The tie nets are ``spare_REGION_NN_tie_0`` and ``_1``. For example,
``get_cells spare_cfl_04_*`` gives a cluster, and ``get_cells spare_*_FA_*`` every spare full adder.

Every spare is placed FIRM, so that placement and legalization leave it where it is, and every spare
and tie net is dont_touch, so that timing, electrical and hold repair and the router's repair leave it
as it is. Leakage recovery skips held cells, and scan stitching keeps held tie cells. The floorplan
check (``make check_floorplan``, ``make final_floorplan``) holds every spare and tie net of the
layout to the spares stage's own: the same master, place, orientation and pins, and no net of the
design on a spare pin.

Power grid
----------

The grid runs from rails on M1 and M2 through straps on M5 to M9. M8 and M9 meet the SoC's power
grid, and the block's supply pins are on M9.

======= ================= ============ ============ ============ ============
layer   use               width (um)   spacing (um) pitch (um)   offset (um)
======= ================= ============ ============ ============ ============
M1      rails on the rows 0.018                     0.54         0
M2      rails on the rows 0.018                     0.54         0
M5      straps            0.12         0.072        5.4          0.3
M6      straps            0.288        0.096        5.4          0.513
M7      straps            0.544        0.544        10.8         2.0
M8      straps            1.6          1.6          21.6         5.0
M9      straps, pins      1.6          1.6          21.6         5.0
======= ================= ============ ============ ============ ============

Vias join M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9. The M6 to M7 and M8 to M9
via arrays use cut pitches of 0.078 um and 0.114 um to stay within the kit's spacing rules. The SRAM
supply pins run on M4 and are joined to the M5 straps above them, with a 2 um halo around each
macro. The flow checks both nets for connection. The sign-off command analyses static IR drop with
the workload's power, fed at eight evenly spaced points, 19.3 um apart, along each of the block's
eleven VDD and eleven VSS pins on M9 (``flow/supply_sources.py`` prints the points from the final
DEF). Its limit is 2% of the supply on each rail, and the analysis takes 3 mW for each line SRAM and
1.5 mW for each CfL buffer. The release 1.1 sign-off run read 1.23% on VDD and 1.08% on VSS.
The locked limits give those figures as ``[power] macro_mw``, which sign-off adds to each macro's own
Liberty power on the workload, so its IR analysis and its power figure count every macro twice. The
project's list of open items carries this, and ``make power_parts`` reports the macros' own power
against the figures.
These figures rest on the typical-only SRAM views and are estimates.

Sizes and margins
-----------------

Core. The outline was fixed at RTL freeze from the frozen RTL's synthesis. Its standard cells take
12,505 um2 and the six macros 4 x 16.72 x 84.0 + 2 x 8.36 x 28.0 = 6,086 um2, so 52% utilization asks
for a core of 18,591 / 0.52 = 35,752 um2. At 1.5:1 that is sqrt(35,752 x 1.5) = 231.6 um wide, rounded
to 4,288 sites of 0.054 um (231.552 um), and 35,752 / 231.552 = 154.4 um high, rounded to 572 rows of
0.270 um (154.440 um).

=================== ====================== ==========================================
item                size (um)              note
=================== ====================== ==========================================
core                231.552 x 154.440      1.499:1, 35,761 um2, 52.0% at the floorplan
die                 235.872 x 158.760      2.16 um margin on every side
=================== ====================== ==========================================

Release 2.0 keeps this outline. Its synthesis takes 12,425 um2 of cells, 51.8% with the macros.
Placement counts 21,140 um2, 59.1% of the core (14,663 um2 of cells that placement moves and 6,477 um2
of macros, taps and spare cells), once the scan flops have replaced the plain ones and taps and timing
repair are in. The clock tree and hold buffers bring the final layout to 21,462 um2, 60%. These
figures come from the layout of the release 2.0 sign-off run (run record "Release 2.0").

Stage budget. A register-to-register stage at SS has 952 ps, less 30 ps of setup uncertainty, 50 ps
of skew allowance, about 100 ps of clock to output, 37 ps of setup and 15 ps of clock OCV, which
leaves 720 ps. The 5% late derate on the data path brings that to 720 / 1.05 = 686 ps, so logic and
wire of a stage are designed to about 700 ps.
At 1.2 GHz the same terms leave 833 - 232 = 601 ps, and 601 / 1.05 = 572 ps of logic and wire. The
neighbour loop's longest stages (the edge unit's filtered edge stores and DC sums) took about 600 ps
of cells at the first placement, so the grade closes only with faster cells on those stages, an LVT or
SLVT launching flop among them (run record "The 1.2 GHz grade: first placement and its worst paths").

SRAM read. A line SRAM read gives its data 218 ps after the clock in the macro's typical view, 240 ps
with the 10% derate that the typical-only view carries. It is captured by the read capture register
of its word, which leaves 952 - 30 - 50 - 240 - 37 = 595 ps, before OCV, for the route from the macro
pins to that register. Each macro has its own capture register in its pair's channel, so that route
stays within the channel. The SRAM asks 50 ps of setup and hold on its inputs at
every corner. Each line SRAM is therefore clocked about 100 ps at SS (about 47 ps at FF) before the
registers that write it, so that its inputs meet hold without buffers, and the read paths gain the
same time. From release 2.2 each SRAM's clock comes through its own clock gate beside its clock pin,
with a buffer after the gate, since the gate's x1 output took 205 ps to drive the 25 fF pin alone.
The flow takes the gate off the clock before the tree is built and hangs it on the tree net that
brings the pin nearest its target, through a buffer beside that net's driver. These figures rest on
the typical-only SRAM views and are estimates.

Cells and flops. The figures of this part are those of the release 2.3 RTL (frozen at ``a24a718``)
and its 1.05 GHz layout from the release 2.3 sign-off run (run record "Release 2.3: sign-off and
views on a clean checkout"). Synthesis of the RTL with the units kept apart (``make cell_counts``)
counts each unit's cells, macros included, 79,992 in all. The flat synthesis of the layout counts
1,214 fewer (78,772 cells and the six macros), because it merges logic across the units' boundaries.

=========================================== ============ ============ =====================================
unit                                        planned      as built     reason for the difference
=========================================== ============ ============ =====================================
edge unit with the first selection stage    26,000       49,677       raw edge buffer, and the selection
                                                                      windows' reads of both banks
neighbour stores                            4,500        10,543       left column of 128 rows, row
                                                                      corner store
lanes, CfL, control and ports               19,500       19,772       as planned
synthesized cells, flat                     50,000       78,772
placed cells                                58,000       90,892       hold, repair, trees and spare cells
flops                                       11,500       19,390       see the flop groups
=========================================== ============ ============ =====================================

The edge unit filters each edge from a raw copy into the idle bank, never in place, because in-place
filtering feeds filtered taps into the filter (design review, R7). That copy is 2,570 flops with its
write and read muxes. Each of the eight selection windows reads 17 samples from any position of both
260-sample banks, which takes most of the unit's logic. The neighbour store's left column doubled to
128 luma rows for 128 x 128 superblocks (design review, S1), and the row corner store keeps the
top-left samples that neither store holds (R6, S3). The lanes, CfL unit, control and ports came out
as planned: lanes 8,722, CfL 4,145, control 2,457, residual port 1,609, reconstruction 1,338,
descriptor port 604, the two output ports 827 and the top 70.

The placed cells of that layout, by class (``make cell_classes``):

=========================================== ============ ==========================================
class                                       cells        note
=========================================== ============ ==========================================
logic                                       55,914
flops                                       19,390       every one a scan flop
repair                                      9,178        buffers and resized logic of timing and
                                                         electrical repair
clock tree                                  1,464        with the 14 buffers after the SRAM and
                                                         channel clock gates
``scan_en`` tree                            918          section "Test"
hold buffers                                956          none on the line SRAM inputs
clock gates                                 578
port buffers                                324
spare cells                                 2,170        section "Spare cells"
placed cells                                90,892       the ceiling is 100,000
taps and end caps                           4,573        not counted above
=========================================== ============ ==========================================

The planned 58,000 placed cells held 8,000 for hold buffers, repair and the clock tree. The layout
spends 12,516 on them and the ``scan_en`` tree, mostly timing repair on the edge unit's paths, and
2,170 on spare cells. The flop groups follow from
the RTL:

=========================================== ============ ==========================================
flop group                                  planned      as built
=========================================== ============ ==========================================
edge banks (2 x 260 samples)                5,200        5,200
raw edge buffer (257 samples)                            2,570
left-column flops (256 rows)                1,280        2,560
row corner store (64 entries of 21 bits)                 1,344
selection windows (8 ports x 17 samples)    1,360        1,360
line SRAM address, write and capture        1,060        944
port FIFOs and skid buffers                              1,570
lanes                                                    897
CfL                                                      648
control                                                  609
reconstruction                                           457
rest of the edge unit                                    840
rest of the neighbour store                              390
reset register                                           1
=========================================== ============ ==========================================

At 1.2 GHz the same RTL synthesizes to 80,679 cells, and the layout of that grade's release 2.3
sign-off run has 93,687 placed cells, with 10,783 of repair, 1,595 in the clock tree and 1,217 hold
buffers, and the same flops. ``LANES`` stays 4.

Test cases
----------

The reference model writes the testbench's cases into ``tests/cases/NAME/``, one file a stream, in
``$readmemh`` format with one entry a line:

=============== ============================================================================
file            entry
=============== ============================================================================
``count.hex``   eight 32-bit counts: descriptor words, residual beats, external beats,
                output beats, edge beats, then three spare entries
``desc.hex``    a 64-bit descriptor word
``res.hex``     a residual beat, ``16 x LANES`` bits
``ext.hex``     an external prediction beat, ``10 x LANES`` bits
``out.hex``     an expected output beat: ``{class[1:0], last, data[10 x LANES - 1:0]}``
``edge.hex``    an expected edge beat, 80 bits
=============== ============================================================================

``class`` marks the first beat of a block whose gap to the previous output beat is measured: 1 for a
block that reads the block just before it (the neighbour loop), 2 for the first CfL block after its
luma group, 0 for any other beat. A file without entries holds a single zero entry.

The ``corner`` case holds 135 blocks in 3,576 output beats. Its first three short 10-bit streams
depend on the exact cycle in which a neighbour's beat meets a gather. In the first, a tile starts where the
previous tile left a line spare of column 8 with tag 4 and another value, and a 4x4 Paeth block at
(8, 4) has its line read accepted one cycle before the bottom row of the 4x4 palette block above it is
in the reconstruction register. The read returns the old tile's spare, which must not replace the
corner that the spare event of that bottom row has already written. In the second, a 16x64 V block
with only a left neighbour has all that its mode reads ready a cycle before the left-column group that
holds ``LeftCol[63]`` is written, and the 16x16 D135 block below it takes that sample as its corner
from the line spare, so the V block must not be handed over before its last group is written. In the
third, an 8x8 Paeth block is decoded while the bottom row of the 64x16 block above it, which starts in
its column, is already in reconstruction, so only the last beat of that block gives its corner.
The tiles after them take a corner that a spare taken from a prepared edge would miss. A DC block
without availability bits lies left of a filter-intra, Paeth or directional block whose corner is
inside the bottom row of the block above (in AV1's order, and with the DC block first, before the
block above is reconstructed), a 64x64 palette block's right column holds the corner of a block
whose block above lacks ``have_l``, and in two tiles a third block holds the corner, with the left
neighbour after or before the block above. These run in luma and chroma. In the last three tiles
the stored spares decide: a DC block without bits is followed at once by a Paeth or filter-intra
block to its right, long after the block above has left, so the corner comes from the line word
whose other spare is valid under another tag, and in Cr the block above comes before the corner's
block while the block on the left has ``have_a``, so only the row spare holds the corner.

The ``stale`` case leaves line spares valid with the right tag under the blocks of a second tile over
the same columns, in nine variants (luma and chroma, the block above starting in the column or left
of it, the left neighbour done or still in flight). The model's test checks that each spare would
change the prediction if it were taken. The testbench runs it after the ``corner`` case, with a reset
between them, as the run ``+test=corner +then=stale``, because sign-off takes twelve runs at most.
Its last two tiles send a CfL Cr block after the luma of the next group, all four blocks of it or
two, so that the Cr block must keep its own group's average. The case holds 2,472 output beats.
``+sram_seed=N`` starts the six SRAM models from contents drawn from the seed, and ``make
check_power_up`` runs every bench run with seeds 1 to 3.

The ``far_above`` case sends four tiles out of AV1's decode order, each with a block that reads no
sample of a block in flight but lies below an earlier block that the scoreboard tracks. After the last
beat of a block, the first beat of such a block must follow in the next cycle, except after a
configuration packet, because an independent block follows a block of 32 beats or more without a
bubble, and every block of the case has 64 beats or more. The testbench applies this check to the
cases that its ``no_waits`` list names. The run is ``+test=modes8 +then=far_above``.

The ``line_spare`` case drives the line spare's drop and the spare event of a last beat, in three 10-bit
tiles in AV1's order: a Paeth block whose corner can only come from the row spare of a palette block
whose last beat reaches the bypass while the Paeth block is prepared, a Paeth block that reads the line
spare while it waits for its above-right block, and a block below a block of the same coding block,
whose last beat must not write the corner a second time. The run is ``+test=ext +then=line_spare``.
