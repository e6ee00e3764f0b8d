Four-state runs of the release 1.1 RTL and the change of release 1.2
====================================================================

We ran all twelve runs of the top-level testbench in the four-state simulator on the release 1.1
RTL (``make check_four_state FOUR_STATE_DESIGN=design.json``, every register unknown at the start).
Ten runs passed. Two failed on an unknown sample of a valid output beat, and every later error of
those runs followed from it through the neighbour stores and the CfL unit::

    FAIL +test=stress ... ERROR: cycle 85: unknown bits in out beat 47 of 3840, in descriptor 3,
         plane 0 at (0, 8), 8x8, mode 3, angle 0: lane 3 is xxxxxxxxxx
    FAIL +test=narrow ... ERROR: cycle 782: unknown bits in out beat 495 of 3840, in descriptor 61,
         plane 0 at (48, 0), 4x16, mode 3, angle 0: lane 3 is xxxxxxxxxx
    10 of 12 runs passed
    four state FAIL

Cause
-----

A trace of the lanes' operand stage showed the same source in both. The block is D45, so zone 1,
and lane 3's above index clamps at AboveRow[maxBaseX]. The lane still reads the next tap and
multiplies it by a weight forced to 0, and that tap holds an unknown value:

============ ================== ====================================================== =============
run          clamped position   second tap (register)                                  tap value
============ ================== ====================================================== =============
stress       bank 0, 17         bank 0, 18: ``u_edge.g_bank[0].g_side[0].g_chunk[1]``  unknown
                                ``.g_slot[0].store``
narrow       bank 0, 21         bank 0, 22: ``u_edge.g_bank[0].g_side[0].g_chunk[1]``  unknown
                                ``.g_slot[4].store``
============ ================== ====================================================== =============

No block had written those bank positions with a known value since reset. An unknown times 0 is
unknown in RTL simulation, so ``product_a`` and then the sum went unknown. Any known tap value gives
the right sample, which is why the two-state runs, from random starts too, pass with the same
figures.

Where the fix goes
------------------

On the release 1.1 layout at SS (flow extraction), the lane's tap selection to ``diff_a`` has
+9.4 ps, the multiplier to ``product_a`` +9.8 ps, the Paeth compare to ``keep_a`` +9.7 ps and the
sum to ``pred`` +11.1 ps, while the ``weight_a`` registers have +349 ps. Forcing ``diff_a`` to 0
would add a gate to the tap path, clearing the edge banks at reset would give 5,200 bank flops a
reset, and writing the tap past maxBaseX would widen the chunk enables that drive the bank clock
gates. The product stage already drops a product for Paeth through ``keep_a``, so we drop it there
when its weight is 0 as well: ``keep_a <= (~paeth | pick_top) & (weight_a != 0)``. The term comes
from early registers and meets the late Paeth compare only in the last gate, and the sum is the
same for every known tap. The change is the patch ``eco/rtl.patch``, which make applies to a copy
of the frozen RTL (``make eco_rtl``).

After the change
----------------

============================================ ============== ==============
run                                          release 1.1    release 1.2
============================================ ============== ==============
RTL, four states, ``make check_four_state``  10 of 12       12 of 12
RTL, two states, sign-off bench, 12 runs     12 of 12       12 of 12
unit benches (``make check_units``)          10 of 10       10 of 10
============================================ ============== ==============

A probe on the release 1.2 RTL in four states passed 76 more runs (the back-pressure and reset runs
with seeds 3 to 40) and 657 runs of 160 random streams from the model, with random tile sizes, bit
depths, edge filters, palette, filter-intra and CfL blocks. It found no other unknown sample.

Gate level
----------

The lane's unknown does not show at gate level. In the synthesized and layout netlists of release
1.1 the multiplier's partial products are AND gates, so the unknown tap times a weight of 0 gives 0:
the bank register is unknown at cycle 85 of the stress run while every ``product_a`` flop is known.
``make reset_x``, which now also runs the stress and narrow streams on the netlist from an unknown
start and the 4-cycle reset, therefore passes on release 1.1's netlists as well as on release
1.2's, and cannot show the change.

The same probe found another unknown at gate level, in the release 1.1 and 1.2 netlists alike, that
the RTL does not show. In the ``ext``, ``backpressure`` and ``reset`` streams, and in 6 of 40 random
streams on the release 1.2 synthesis, ``res_ready``, ``recon_valid`` and later ``desc_ready`` become
unknown. In ``ext`` at about cycle 426, descriptor 15 (luma at (32, 16), 16x16, D157, with both
neighbours) reads luma line pair 2 before descriptor 14 above it has written its bottom row there,
and the word has not been written since reset. Its line spare valid bit and tag are unknown, so
``line_spare_we`` is unknown, and ``u_edge.line_spare_hit`` is the first control flop to go unknown,
followed by the edge unit's chunk flags, ``bk_valid`` and the controller. The RTL reads the unknown
condition as false. In two states a stale spare that fires early is overwritten by the spare event
of the block in flight, which is the case that the ``corner`` run covers, but we have not shown
that this holds when the block in flight above starts left of the column. This is not changed in
release 1.2 and stays an open item (design review, finding B12). Release 1.3 fixes it, and ``make
reset_x`` now runs every stream of the bench (record "Release 1.3: the line spare read early, and
the functional ECO on release 1.2's database").
