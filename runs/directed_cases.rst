Directed cases for a scoreboard survivor and the line spare drop
================================================================

Two directed cases join the sign-off bench. ``far_above`` catches the mutant that survived every
sign-off draw since release 1.0, ``slot_y_end[7]`` of table slot 3 stuck at 1 (release history,
"Release 1.0"). ``line_spare`` drives the release 1.3 logic that drops a line spare and repeats the
spare event on the last beat (specification, "Neighbour stores and the corner"). The sign-off bench
already had twelve runs, so each case is chained behind a directed run with ``+then``:
``+test=modes8 +then=far_above`` and ``+test=ext +then=line_spare``. The generator writes both into
``tests/cases/``, and the ten existing cases came out byte for byte as before (``python3 -m
model.gen_cases``, then ``git diff tests/cases`` empty). The model self-test passed 341 of 341.

The far_above case
------------------

The stuck bit adds 512 rows to the bottom of the block in slot 3, so a later block whose above row
lies up to 512 rows below that block waits for it. In AV1's decode order every such false hit that
the four-slot table can hold falls on a block that leaves before a block that the new block really
reads (release history, "Release 1.0"), so no port can see the extra wait. We therefore built the
case out of AV1's order. Each of its four tiles, 64 samples wide, holds:

======= ============================== ========================================================
order   block                          role
======= ============================== ========================================================
1       luma 32x32 at (0, 32), DC      above neighbour of block 5, first after the tile start
2, 3    Cb and Cr 16x16 at (0, 0), DC  move the slot of block 4 by one from tile to tile
4       luma 32x32 at (32, 0), DC      block that the fault makes block 5 wait for
5       luma 32x32 at (0, 64)          reads row 63 from column 0 to 63, with ``have_a`` only
======= ============================== ========================================================

Block 4 sits in the columns of block 5's above row but ends 32 rows above it, so no position of
block 5's raw edge lies in it. Block 5 takes the slot of block 1 and enters the table only once
block 1 has left, so it reads no sample of a block in flight. Block 4 takes slots 3, 0, 1 and 2 in
the four tiles, and block 5 runs DC, V, SMOOTH and Paeth. The model's store check accepts the
stream, since block 5 reads no column that block 4 wrote.

The check comes from the specification's overview ("while one block is predicted, the edge unit
prepares the next one ..., so independent blocks follow each other without a bubble"), its section
"Throughput" ("a block waits only when a sample that its mode reads belongs to a block still in
flight") and the interface's "Throughput is one beat a cycle on every stream when no block waits
for its neighbour". The testbench applies it to the cases that ``no_waits`` names, today only
``far_above``: after a last beat, the next block's first beat must follow in the next cycle,
except after a configuration packet. Every block of the case is at least 64 beats long, which
leaves the next block far more than the 16 cycles that the specification gives for a block from
its descriptor to its first beat.

With bit 7 of ``slot_y_end`` stuck at 1 in slot 3, the run fails in the first tile::

    ERROR: cycle 673: gap of 9 cycles before descriptor 5, plane 0 at (0, 64), 32x32, mode 0,
           angle 0, which reads no sample of a block in flight

The same bit stuck in slots 0, 1 and 2 fails the second, third and fourth tiles (descriptors 11,
17 and 23, 9 cycles each). The real RTL gives a gap of 1 before every such block.

The stream is out of AV1's decode order but keeps the specification's rules for availability bits
and the neighbour stores, which the model's store check applies. The specification ("Function") now
says that descriptors may come in any order that keeps those rules, since the scoreboard compares
positions and relies on no decode order.

The line_spare case
-------------------

The case has three 10-bit tiles in AV1's order. In the first two, palette blocks, which take no
producer, let the block under test be prepared while an earlier block is still being
reconstructed.

================================= =========================================================================
tile                              what it drives
================================= =========================================================================
HORZ_B partition of a 64x64 block A 32x32 Paeth block at (32, 32) whose corner can only come from the row
                                  spare of the 16x16 palette block at (16, 32), because the 64x32 block
                                  above starts at column 0. The last beat of the palette block at
                                  (16, 48) reaches the bypass while the Paeth block is prepared. That
                                  block starts in column 16, so it gives no spare event for column 32.
Above-right block in flight       A 16x16 Paeth block at (32, 16) whose left neighbour (16x32 at
                                  (16, 0)) starts above its row, so its corner can only come from the line
                                  spare that the 16x16 block at (32, 0) wrote a coding block earlier. It
                                  reads that spare while it waits for its above-right block, the palette
                                  block at (48, 0), which does not start in its column.
Two 16x32 blocks of one coding    A 16x32 block at (16, 32) in H with angle delta -2, below the 16x32
block                             block at (16, 0), at the bottom edge of a frame 40 columns wide. The
                                  first beat of the bottom row of the block above writes the corner by its
                                  line event, and its last beat must not write it again, since a second
                                  write runs the corner filter once more.
================================= =========================================================================

The corners of the first two tiles are set by residual targets (900), and the output is checked
bit for bit against the model. The third tile is checked by the loop gap bound of 11 cycles, which
its block under test meets exactly. It repeats the blocks of ``modes10`` whose loop gap the copy
without ``!flag_corner`` took to 12.

Faulty copies
-------------

Each copy is ``rtl/`` with one term removed, a conjunct replaced by ``1'b1`` or a disjunct by
``1'b0``, kept in the build folder outside the repository. The bench was built on each copy with
the sign-off bench's simulator in two states, with random initial values as sign-off uses them,
and run with the twelve sign-off runs and with each new case alone. The table counts the sign-off
runs that ended ``BENCH FAIL``.

=========================================== ============ ========= ========== ==================================
copy (term removed)                         sign-off     ``far_``  ``line_``  first failing runs
                                            runs failing ``above`` ``spare``
=========================================== ============ ========= ========== ==================================
real RTL                                    0 of 12      pass      pass
``slot_y_end[7]`` of slot 3 stuck at 1      1 of 12      fail      pass       ``modes8 +then=far_above``
``event_last``: ``beat_plane``              2 of 12      pass      pass       both ``backpressure`` runs
``event_last``: ``have_both``               0 of 12      pass      pass
``event_last``: ``rc_last``                 0 of 12      pass      pass
``event_last``: ``rc_blk.x == blk.x``       12 of 12     pass      fail       every run
``event_last``: ``!flag_corner``            2 of 12      pass      fail       ``modes10``, ``ext +then=line_spare``
``event_last``: ``!bypass_event``           0 of 12      pass      pass
``gl_drop_spare``: ``pr_line_wait``         0 of 12      pass      pass
``gl_drop_spare``: ``flag_above[0]``        0 of 12      pass      pass
``gl_drop_spare``: ``bypass_we_above[0]``   0 of 12      pass      pass
``pr_line_wait``: ``same_column``           10 of 12     pass      fail       all but ``stress`` and ``corner``
``pr_line_wait``: ``dep[prep_cur]``         10 of 12     pass      fail       all but ``stress`` and ``corner``
``spare_drop``: ``gather_stage[1]``         1 of 12      pass      pass       ``narrow``
``spare_drop``: ``gl_drop_spare``           10 of 12     pass      fail       all but ``stress`` and ``corner``
=========================================== ============ ========= ========== ==================================

The first errors of the new case on the copies that it catches::

    rc_blk.x == blk.x removed:  ERROR: cycle 1191: out beat 1152 of 2976, in descriptor 10, plane 0
        at (32, 32), 32x32, mode 12, angle 0: lane 0 got 204 expected 1d6 ...
    same_column removed:        ERROR: cycle 2167: out beat 2112 of 2976, in descriptor 26, plane 0
        at (32, 16), 16x16, mode 12, angle 0: lane 2 got 009 expected 000
    !flag_corner removed:       ERROR: cycle 2802: loop gap of 12 cycles before descriptor 34,
        plane 0 at (16, 32), 16x32, mode 2, angle -2, over the limit of 11

The copies without ``dep[prep_cur]`` or with ``gl_drop_spare`` removed from ``spare_drop`` fail
at the same beat as the copy without ``same_column``. Two terms are caught only by the earlier
runs. Without ``beat_plane`` a back-pressure run fails where a Cb block's last beat reaches the
bypass while the Cr block at the same x is prepared (Cr 4x4 D135 at (32, 12), out beat 10700).
Without ``gather_stage[1]`` the ``narrow`` run fails where a merge read of another word lost its
spare valid bits while a block waited for the block above it (Cr 4x4 at (8, 20), out beat 932). In
a stream without back-pressure, the Cb block's last beat comes after the Cr block has been handed
to the lanes unless line reads are held, and a merge needs a half-word writer between a spare's
writer and its reader. We found no short directed stream for either and left them to those runs.

Terms that no top-level run catches
-----------------------------------

Six terms are caught by no run, and we believe no stream that the model accepts can catch them in
two-state simulation.

* ``have_both``. ``bypass_event`` is used only where ``have_both`` holds, and ``have_both`` is
  fixed during a block's preparation, so the copy is equivalent to the RTL.
* ``rc_last``. The event then fires on the first beat seen of a block that starts in column x,
  and the real RTL fires on its last beat with the same spare value. A block that is not the block
  above can only have beats in flight if it was decoded before the block above (the store check
  rejects a later one, since it would overwrite line column x), and then the block above or the
  left neighbour writes the right corner later, in both copies. The term only moves the corner
  write earlier.
* ``!bypass_event``. The extra event needs a last beat in the cycle after an event, which is the
  last beat of the same block above (an 8-wide block), with the same value. Its second corner
  write starts the corner filter again and costs one cycle: in ``modes10`` one block's loop gap
  went from 10 to 11, and in ten random streams of 8-wide blocks under 8-wide blocks (built in the
  build folder, not kept) up to 27 blocks each went from 10 to 11. The blocks at 11 cycles (DC of
  8x32 blocks) stayed at 11. The specification's bound of 11 cycles holds, and its table "The loop
  as built" gives bank-ready cycles by case but no exact gap that the bench could check.
* ``pr_line_wait``, ``flag_above[0]`` and ``bypass_we_above[0]`` in ``gl_drop_spare``. Each clears
  a spare that the block above, still in flight or just through the bypass, replaces anyway by
  its spare event, as release 1.2 showed (run record "Stale line spares and random SRAM contents at power-up"). The drop keeps an unknown
  valid bit away from ``line_spare_we``, which only a gate-level four-state run can show.

For these six copies we also compared the transfer cycle of every output beat with the real RTL's
in the eleven cases that run without back-pressure (all but ``mixed``). Only the copy without
``!bypass_event`` moved a beat, the ``modes10`` gap above. The three copies of ``gl_drop_spare``
also passed ``+test=corner +then=stale``, ``+test=ext +then=line_spare`` and ``+test=backpressure
+seed=1`` with ``+sram_seed`` 1, 2 and 3 (27 of 27 runs), which start the line SRAMs from random
contents.

Bench time
----------

Sign-off runs with ``--only design,bench -j 4`` on the bench's build folder, before the cases and
with the final cases:

=================== ============== ============================== ==========
configuration       bench check    simulation, all 12 runs        result
=================== ============== ============================== ==========
before the cases    23 s           8.368 s (``rtl_simulation_s``) 15 of 15
with the cases      22 s           7.558 s (``rtl_simulation_s``) 15 of 15
=================== ============== ============================== ==========

The machine was shared (load average about 10 on 15 cores), and the figure moves by about a
second from run to run. The cases add 3,724 cycles to the ``modes8`` run (8,285 to 12,009, 0.354 s)
and 3,121 cycles to the ``ext`` run (7,455 to 10,576, 0.300 s), about 0.1 s each, well inside the
40 s limit.

A run with ``--only design,bench,coverage,mutants -j 4`` passed every check. The draw now catches
the survivor in the run ``test=modes8,then=far_above`` (``u_ctrl.g_slot[3].slot_y_end[7]`` stuck
at 1), so 30 of 30 mutants were caught over all modules and 18 of 20 in control logic. The two
survivors left are ``g_left_we[26].in_edge`` and ``s1_left`` stuck at 1, both of release 1.0.
Coverage read 100% of lines (1,242) and 99.183% of branches (728 of 734).

Four-state and gate-level runs on the copies
--------------------------------------------

The copies that no two-state run catches, and the two that only earlier runs catch, were also run in
the four-state script on the RTL (``tests/four_state.py``, the twelve sign-off runs) and in the
gate-level reset bench on each copy's plain synthesis (``tests/gates/reset_x.py``, the twelve runs
from an unknown start), with the commands of ``make check_four_state`` and ``make reset_x``:

=========================================== ======================= ===================================
copy (term removed)                         four-state RTL runs     gate-level reset bench, synthesis
=========================================== ======================= ===================================
``event_last``: ``beat_plane``              2 of 12 fail            2 of 12 fail (``backpressure``)
``event_last``: ``have_both``               12 of 12 pass           12 of 12 pass
``event_last``: ``rc_last``                 12 of 12 pass           12 of 12 pass
``event_last``: ``!bypass_event``           12 of 12 pass           12 of 12 pass
``gl_drop_spare``: ``pr_line_wait``         12 of 12 pass           5 of 12 fail, ``ext +then=line_spare``
                                                                    among them
``gl_drop_spare``: ``flag_above[0]``        12 of 12 pass           12 of 12 pass
``gl_drop_spare``: ``bypass_we_above[0]``   12 of 12 pass           12 of 12 pass
``spare_drop``: ``gather_stage[1]``         1 of 12 fail            1 of 12 fail (``narrow``)
=========================================== ======================= ===================================

Without ``pr_line_wait`` the gate-level runs meet unknown ``desc_ready``, ``res_ready`` and
``recon_valid`` eight cycles before the end, as release 1.2's netlist did::

    RESET X MONITOR FAIL: 8 of 1269 cycles after 1 resets with an unknown control output, first
        desc_ready at cycle 1268, res_ready at cycle 1266, recon_valid at cycle 1266

So the new case catches five removed terms in two states and a sixth (``pr_line_wait``) in the
gate-level reset bench, and the back-pressure and narrow runs catch two more, eight of the thirteen. Three terms of the drop, ``rc_last``,
``flag_above[0]`` and ``bypass_we_above[0]``, and the timing term ``!bypass_event`` are caught by no
run in two states, four states or at gate level, and ``have_both`` is equivalent. For ``rc_last`` in
particular we have no top-level case: its removal moves the corner write earlier with the same value
on every stream that we could build. This is listed as open, not as proved.

Not run
-------

``make check_power_up`` and the unit benches were not run on the copies. No formal proof was made
that the removal of ``rc_last``, ``flag_above[0]``, ``bypass_we_above[0]`` or ``!bypass_event``
changes no port.
