Proofs for two surviving mutants
================================

Three mutants of the sign-off draw have survived every release since 1.0 (release history, "Release
1.0"). This record covers two of them: ``u_edge.g_left_we[26].in_edge`` stuck at 1 and
``u_nbr_store.s1_left`` stuck at 1. For each we built a miter of one unit as it stands in ``rtl/``
at ``6adf04e`` (the RTL with the patches of releases 1.2 and 1.3) against a copy with the mutant
applied, and asked for an unbounded proof. The scripts are ``tests/formal/prove.py`` and the miters beside it, and
``tests/formal/formal.mk`` has a target for each proof.

How the miters are built
------------------------

Yosys reads both copies with ``read_slang`` and flattens them. The clock gates become flip-flop
enables (``tests/formal/gate_enables.py``), since a flop behind a gate loads at an edge exactly when
the gate's ENA or SE was high before it. The line SRAM macros are cut out of the neighbour store:
both copies read one set of read-data inputs, and the miter asserts that every macro sees the same
pins in both copies, which keeps the cut sound. Both copies start with every register at 0, as
sign-off's own mutant proofs do, and ``scan_en`` is held at 0. All other inputs of the unit are
free unless a table below names a rule. The size rule (specification, "Descriptor port": 4 to 64
samples a side) is applied by folding larger sizes onto 64, so that it needs no assumption.

The solver is ABC through sby: ``&scorr`` merges the registers that are equal in both copies and
``pdr`` proves the rest. Only PASS counts as proved. A run that reaches its 20-minute limit is
undecided and is listed as not proved.

``g_left_we[26].in_edge`` stuck at 1
------------------------------------

The extra enable writes raw ``LeftCol[26]`` in blocks whose ``w + h`` is 26 or less. A first miter
that claimed every edge unit output equal except bank position 158 failed in 14 minutes. Two
things make more positions differ: a chunk past the filter limit copies the window of the lowest
chunk, so positions 158, 174 and so on up to 254 take ``LeftCol[26]``, and a reset during a
preparation writes every bank position through the open gates. None of these positions lies in
the part of the edge that the block's mode can read. The claims were then split so that each one
decides on its own:

============================ ========================================================= ============ =====================
proof                        claim, for the edge unit                                  rules        result
============================ ========================================================= ============ =====================
``in_edge_26_ports``         ``pr_ready``, ``pr_quad_x``, ``bk_valid``, ``bk_seq``,    size         PASS, 195 s
                             ``bk_bank``, every gather request, ``gl_drop_spare`` and
                             ``eo_valid`` equal in every cycle
``in_edge_26_spares``        ``bk_pp`` without ``dc``, ``bk_spare_above`` and          size         PASS, 32 s
                             ``bk_spare_left`` equal in every cycle with ``bk_valid``
``in_edge_26_row``           raw ``LeftCol[26]`` differs only while the block has      size,        PASS, 31 s
                             ``w + h`` of 26 or less or has not yet written its row    alignment
                             26, and a larger block has written it once ``bk_valid``
                             or ``eo_valid`` is high
``in_edge_26_dc``            ``bk_pp.dc`` equal with ``bk_valid`` for DC and CfL       size,        TIMEOUT, 1,209 s
                             blocks                                                    alignment,
                                                                                       row lemma
``in_edge_26_edge_beats``    ``eo_data`` equal with ``eo_valid``                       size,        PASS, 568 s
                                                                                       alignment,
                                                                                       row lemma
``in_edge_26_windows``       ``win_a`` equal; ``win_b`` equal in every position that   size,        TIMEOUT, 1,211 s
                             a lane block reading the left column can read             alignment
                             (``LeftCol[-2]`` to ``LeftCol[w + h - 1]``, or the two
                             upsampled chunks), once that block is complete
``lanes_left``               the lanes' outputs, ``pd_data`` with ``pd_valid``, are    size         TIMEOUT, 1,202 s
                             unchanged when every left position past those is
                             replaced by any value
============================ ========================================================= ============ =====================

The alignment rule is that a block's ``x`` is a multiple of ``w`` and its ``y`` a multiple of ``h``,
which AV1's partitions give. The specification does not state it. Without it the row lemma fails:
a 64 x 64 block at ``y`` of 12 modulo 16 with ``have_bl`` and 120 rows to the frame edge gets
``groups_last`` of 0, since ``{y[3:2], 2'b00} + limit_left`` wraps in 7 bits, and only its first
group is gathered. The row lemma is proved as a claim of its own and then taken as an assumption
by the DC and edge beat proofs, which is sound because it holds in every reachable state.

What is left open. Three proofs did not decide, so the mutant is not proved unobservable. The DC
and window claims need invariants on the DC pipeline and on the chunk schedule that ``pdr`` did not
find in 20 minutes. The lanes claim needs the AV1 bound that a block's taps lie below
``LeftCol[w + h]`` (zone 3 has ``dy`` of 40 or less), which the lanes reach through their
accumulators. The glue between the units was read from the RTL and not proved: the controller
takes ``bk_pp`` and the spares only with ``bk_take``, which needs ``bk_valid``, hands the lanes
``bk_bank`` with the block, and the edge unit accepts no block into a bank before ``ln_done``
frees it. The ``edge_``
output register loads its data in every cycle with room, so ``edge_data`` may still differ while
``edge_valid`` is low, which the interface leaves undefined (interface, "Streams").

``s1_left`` stuck at 1
----------------------

============================ ========================================================= ============ =====================
proof                        claim, for the neighbour store                            rules        result
============================ ========================================================= ============ =====================
``s1_left``                  ``gl_ready``, ``gl_rvalid``, ``gl_rdata``, ``gs_data``    none         PASS, 95 s
                             and the pins of the four line SRAMs equal in every cycle;
                             a row of ``gt_data`` differs only if the left-column row
                             it read was held in the registered bus by a beat that
                             was not a valid last-column beat, since that row's last
                             valid last-column beat or the last reset cycle
============================ ========================================================= ============ =====================

The claim follows one left-column row, chosen freely in the first cycle and held, which covers
every row. The reconstruction bus is free, so the result holds for any beat order. With beats in
raster order (specification, "Residual, external and output streams") the only row that can differ
is the row of the latest beat before its last column is reconstructed, besides rows that nothing
has written since reset.

What is left open. This does not prove the top-level outputs unchanged. A block being prepared
can gather that row while its left neighbour is still reconstructing it, and both copies then hold
a stale value that the neighbour's last-column beat replaces through the bypass (specification,
"Internal interfaces", store visibility). That rests on AV1's decode order and the scoreboard, which
no miter here models, so the step from ``gt_data`` to ``recon_data`` and the valid ``edge_data``
beats is argued, not proved. The difference on ``edge_data`` while ``edge_valid`` is low remains.

Bad inputs
----------

Each decided proof was run once on a copy with a bit that reaches a claimed output, and each
failed with a counterexample:

============================ ======================================================== ========================================
proof                        bad copy                                                  result
============================ ======================================================== ========================================
``in_edge_26_ports``         ``g_quad_we[0].in_edge`` stuck at 0                      FAIL in 31 s, ``gl_drop_spare``, frame 3
``in_edge_26_spares``        ``g_left_we[31].in_edge`` stuck at 0                     FAIL in 28 s, ``bk_pp``, frame 10
``in_edge_26_row``           ``g_left_we[26].in_edge`` stuck at 0                     FAIL in 20 s, row lemma, frame 4
``in_edge_26_edge_beats``    ``g_left_we[3].in_edge`` stuck at 0                      FAIL in 52 s, ``eo_data``, frame 11
``s1_left``                  ``s1_left`` stuck at 0                                   FAIL in 12 s, ``gt_data``, frame 3
============================ ======================================================== ========================================

Runs
----

Each run used one thread. Lines from the logs::

    FORMAL s1_left: PASS in 95 s
    engine_0: Property proved.  Time =    86.09 sec
    FORMAL in_edge_26_ports: PASS in 195 s
    engine_0: Property proved.  Time =   168.68 sec
    FORMAL in_edge_26_spares: PASS in 32 s
    FORMAL in_edge_26_row: PASS in 31 s
    engine_0: Property proved.  Time =     7.19 sec
    FORMAL in_edge_26_edge_beats: PASS in 568 s
    engine_0: Property proved.  Time =   534.16 sec
    FORMAL in_edge_26_dc: TIMEOUT in 1209 s
    FORMAL in_edge_26_windows: TIMEOUT in 1211 s
    FORMAL lanes_left: TIMEOUT in 1202 s
    FORMAL in_edge_26_ports bad twin: FAIL in 31 s
    engine_0: Output 8 of miter "model/design_aiger" was asserted in frame 3.
    FORMAL in_edge_26_spares bad twin: FAIL in 28 s
    FORMAL in_edge_26_row bad twin: FAIL in 20 s
    FORMAL in_edge_26_edge_beats bad twin: FAIL in 52 s
    FORMAL s1_left bad twin: FAIL in 12 s
    engine_0: Output 11 of miter "model/design_aiger" was asserted in frame 3.

Earlier formulations that are not kept: all edge claims in one miter (``TIMEOUT in 1209 s``),
the DC, spare and edge beat claims together without the row lemma (``TIMEOUT in 1210 s``), the
window claim without the alignment rule (``TIMEOUT in 1211 s``), and the row lemma without it,
which failed with the counterexample above. The proofs ran four at a time on the shared machine,
so their times vary by up to a factor of two (``in_edge_26_ports`` took 94 s in an earlier run).
