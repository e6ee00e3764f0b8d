Stale line spares and random SRAM contents at power-up
======================================================

A block B at (x, y) with both neighbours takes its corner from the line spare of column x if that
spare is valid with tag y, and otherwise from the row spare of row y. The line SRAMs are never
cleared, and row tags repeat from one tile or frame to the next, so a word that B reads may hold a
spare of column x with tag y that an earlier tile left there. Where the block A above B starts in
column x, the spare event of A's bottom row replaces it (the ``corner`` run shows this). Where A
starts left of x, no spare event of A touches column x, and a stale spare that B read early would
win over the row spare through ``line_spare_hit``. The design review left open whether that can
happen (finding B12). We answered it with a directed case on the release 1.2 RTL and with runs of the
whole bench from random SRAM contents.

The cases
---------

The generator writes ``tests/cases/stale``: 85 descriptors and 2,088 output beats at 10 bits, in
pairs of tiles over the same columns. In the first tile a block starting at column x ends at row
y - 1, so it leaves the line spare of column x with tag y and the value 100. The second tile puts
another value in that corner sample and places B, in Paeth, D135 or D157 with angle delta -1, at
(x, y). The model's self-test checks for each of the 12 blocks under test that the earlier tile's
spare is there with tag y and that it would change B's prediction.

======= ======== ============== ============== =============================== ========= ======
variant plane    block B        block above A  left neighbour L                spare of  corner
                                                                               column x
======= ======== ============== ============== =============================== ========= ======
1       Y        4x4 Paeth at   32x8 at        4x4 at (24, 8), just before B   28 (word  900
                 (28, 8)        (0, 0)                                         3, B)
2       Y        8x8 D135 at    32x16 at       8x8 at (8, 16), two 8x8 blocks  16 (word  800
                 (16, 16)       (0, 0)         follow it                       2, A)
3       Y        8x4 Paeth at   8x4 at (8, 0)  8x32 at (0, 0), starts above B  8         996
                 (8, 4)
4       Y        8x8 Paeth at   8x16 at        8x32 at (0, 0)                  8         984
                 (8, 16)        (8, 0)
5       Cb       as 1           as 1           as 1, just before B             28        900
6       Cb, Cr   as 1           as 1           as 1, Cr blocks in between      28        900
7       Cb       8x8 D157 at    8x16 at        8x32 at (0, 0)                  8         984
                 (8, 16)        (8, 0)
8       Cb, Cr   8x8 D157 at    8x8 at (8, 0)  8x32 at (0, 0)                  8         992
                 (8, 8)
9       Cb, Cr   as 7           as 7           as 7                            8         984
======= ======== ============== ============== =============================== ========= ======

The sign-off bench takes at most 12 runs, and it had 12, so the case runs in the same run as
``corner``: ``+test=corner +then=stale`` runs the ``corner`` stream, then resets the block and runs
the ``stale`` stream. ``+test=stale`` runs it alone.

What each variant reached
-------------------------

A debug build of the bench printed the reconstruction bus, the edge unit's line reads, corner
writes and hand-over, and every line SRAM write with its spare fields. Cycles are those of the
``+test=stale`` run alone. "Word written" is the cycle in which A's word holding column x reaches
the SRAM.

======= =========== ========= =========== ======== ======== ============== ========================== ===========
variant A's beat of word      L's top-row B's read response spare read     corner writes (cycle,      corner at
        column x    written   right beat, accepted                         source, value)             ``bk_take``
                              last beat
======= =========== ========= =========== ======== ======== ============== ========================== ===========
1       151 (last)  153,      161, 164    159      162      not valid      162, bypass event of L,    900
                    cleared                                                900
2       469         472,      507, 521    554      557      not valid      555, row spare, 800        800
                    cleared
3       786         789, own  709, 771    778      781      valid, tag 4,  781, ``line_spare_we``,    996
                    spare                                   100            100; 787, bypass event of
                                                                           A, 996
4       1042        1045, own 941, 1003   1010     1013     valid, tag 16, 1013, ``line_spare_we``,   984
                    spare                                   100            100; 1043, bypass event of
                                                                           A, 984
5       1212 (last) 1214,     1222, 1225  1220     1223     not valid      1223, bypass event of L,   900
                    cleared                                                900
6, Cb   1398 (last) 1400,     1463, 1466  1471     1474     not valid      1472, row spare, 900       900
                    cleared
6, Cr   1462 (last) 1464,     1473, 1476  1481     1484     not valid      1481, row spare, 900       900
                    cleared
7       1734        1737, own 1633, 1695  1702     1705     valid, tag 16, 1705, ``line_spare_we``,   984
                    spare                                   100            100; 1735, bypass event of
                                                                           A, 984
8, Cb   2094        2097, own 1953, 2015  2094     2097     valid, tag 8,  2095, bypass event of A,   992
                    spare                                   100, not taken 992
9, Cb   2526        2529, own 2369, 2431  2526     2529     valid, tag 16, 2527, bypass event of A,   984
                    spare                                   100, not taken 984
======= =========== ========= =========== ======== ======== ============== ========================== ===========

The Cr blocks of variants 8 and 9 give the same order as their Cb blocks, 16 and 32 cycles later.
In variants 3, 4 and 7 the read returned the first tile's spare with the right tag, and
``line_spare_we`` wrote 100 into the corner. A's bottom-left beat then came through the bypass
register and wrote the right value, 6 to 30 cycles later and before ``bk_take``. In variants 8
and 9 that beat came first, and ``flag_corner`` kept the stale spare out.

The timing that the question asks about, B reading its line pair while an A that starts left of x
is still in flight, was not reached, and no stream that the model accepts can reach it. L, the
left neighbour in B's row, reads AboveRow[w - 1] at (x - 1, y - 1), which lies in A, so the
scoreboard holds L until A has left the reconstruction register. The edge unit prepares one block
at a time in order, so B is accepted only after L is handed over. In variant 1, with a 4x4 L right
behind A and A's beat of column 28 its last, B's read came 8 cycles after that beat and 6 cycles
after the word was written. In variant 2 and in the chroma variants with Cr blocks in between, L
had already left, and B took the row spare. In variants 1 and 5 L's top-right beat came after B
was accepted, and its spare event reached the corner through the bypass register. A stream could
avoid the wait only by clearing L's above availability while A is reconstructed, and then L's own
row spare would hold a copied value. The model's store check rejects such a stream.

Why no sample can differ
------------------------

A block at least 8 samples wide writes whole line words in which only the spare of its own first
column is valid, so A's bottom row clears the stale spare of column x (cycles 153, 472, 1214,
1400 and 1464 above). Since L waits for A and B waits behind L, B's read
always sees that write. Where A starts in column x, its bottom-left beat carries A's own spare
event, which either reaches the SRAM before B's read or reaches the raw corner through the bypass
after it, and the bypass wins over a line spare in both orders.

Results on release 1.2
----------------------

===================================================== ===================================== ==========
run                                                   simulation                            result
===================================================== ===================================== ==========
model self-test (``python3 -m model.test_model``)     none                                  319 passed
sign-off bench, ``signoff run --only design,bench``   the sign-off bench, two states        12 of 12
every bench run with ``+sram_seed`` 1, 2 and 3        the sign-off bench's build, two       36 of 36
                                                      states
``tests/power_up.py --seeds 1 2 3``                   the simulator, every register         36 of 36
                                                      starting at 0
``tests/four_state.py``                               the simulator, four states            12 of 12
                                                      (``SIM_RTL``)
``tests/power_up.py --seeds 1 2 3``                   the simulator, four states            36 of 36
===================================================== ===================================== ==========

The sign-off bench passed its design check with 12 runs, and its runs took 12 s of simulation
together, the ``corner`` and ``stale`` run 0.2 s. In two states we ran the power-up script with the
simulator starting every register at 0, so that the SRAM contents are the only part of the start
state that changes with the seed. It took 14 s on four cores.

The power-up option
-------------------

With ``+sram_seed=N`` each of the six SRAM models fills its array from N and its instance name
before the first clock and prints a line that says so. ``tests/power_up.py`` runs every run of a
design description with each seed and passes only if every run ends with ``BENCH PASS`` against
the model's expected beats and all six memories printed that line. Without the option the models
start as before, and every existing run is unchanged.

The script failed on two bad inputs. A copy of the ``stale`` case with bit 0 of out beat 100
flipped gave::

    FAIL +test=corner +then=stale +sram_seed=1 ... ERROR: cycle 1042: out beat 100 of 2088, in
         descriptor 7, plane 0 at (28, 8), 4x4, mode 12, angle 0: lane 0 got 3ff expected 3fe
    power up FAIL

and a run with the register file model as it was before the option gave
``FAIL +test=stress +sram_seed=1 (4 of 6 memories took the seed ...)``.

Random contents reach the early reads that B12 is about, but seldom with a matching tag. In the
``ext`` run with seeds 1 and 2, and in the first back-pressure run with seeds 1 to 3, a line read
returned one more valid spare than with zeroed SRAMs, from a word that no block had written. None
had the reading block's row as its tag, so ``line_spare_we`` fired 82 and 187 times in those runs
with every seed. A random tag matches about once in 8,192 early reads, so the directed case
carries that check.

Not run
-------

The gate-level four-state runs of B12 (``make reset_x`` and the probe runs of ``ext``,
``backpressure`` and ``reset`` on the netlists) were not repeated. The runs here show that the
stale spare never reaches a sample in two states and in RTL four states. They do not change the
gate-level unknown of ``line_spare_we`` on a never-written word, which stays open.
