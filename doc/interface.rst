Kolda-IPR interface
===================

This is what the neighbouring units see of the block: its streams, its one set of configuration
registers, and the outcome wherever two requests meet on one address or resource. Formats and field
layouts are in the specification's sections "Ports", "Descriptor port" and "Residual, external and
output streams"; they are not repeated here.

Streams
-------

================ ============= ===================================================================
stream           direction     beats
================ ============= ===================================================================
``desc_``        in            one descriptor word a beat, block descriptors and configuration packets
``res_``         in            ``w * h / LANES`` residual beats a block, every block
``ext_``         in            ``w * h / LANES`` predicted beats for each palette and filter-intra block
``recon_``       out           ``w * h / LANES`` beats a block, ``recon_last`` on the last one
``edge_``        out           ``ceil((1 + w + h) / 8)`` beats for each filter-intra block
================ ============= ===================================================================

Every stream is valid/ready with the usual rules: a beat transfers in a cycle with valid and ready high,
a source holds valid and data until the beat transfers, and ready may change in any cycle. The block
takes ``res_`` and ``ext_`` beats whenever it has room and never waits for one stream to take another.
``recon_valid`` stays high for every cycle in which a beat is ready, and a beat on the port is held
until it is taken, whatever ``recon_ready`` did in the cycle before. The same holds for ``edge_``.
``recon_last`` is low in every cycle in which ``recon_valid`` is low, from the first clock edge of a
reset on.

Throughput is one beat a cycle on every stream when no block waits for its neighbour or for its own
preparation (see "Descriptors out of AV1's decode order" below). The block sends no ``recon_`` beat of
a block before all of its residuals (and, for palette and filter-intra blocks, its predicted samples)
for that beat have arrived.

Configuration registers
-----------------------

The configuration packet writes these registers. They are the only state that a neighbouring unit sets.

============== ======= =====================================================================
register       reset   use
============== ======= =====================================================================
bit depth      10      clip of reconstruction, neutral edge values, CfL clip
maximum x      4,095   last luma column of the frame from the tile's left edge
maximum y      4,095   last luma row of the frame from the tile's top edge
============== ======= =====================================================================

Ordering and conflicts
----------------------

=============================================== ==================================================================
case                                            outcome
=============================================== ==================================================================
Line SRAM write and read of the same word       The write goes first. A read of the above line includes every
                                                sample reconstructed two or more cycles before it was accepted,
                                                so a block's edge sees the bottom row of every earlier block
                                                either from the SRAM or through the bypass, never an older value.
Read, merge and write of a 4-sample-wide block  The merge keeps the other half word's samples and corner spare.
                                                Two such blocks in one word are merged in block order, and a
                                                gather read of that word waits for a merge that is still open.
Left-column write and read of the same row      A read in the cycle of the write returns the old value. The new
                                                sample reaches the block being prepared through the bypass.
Reuse of a CfL buffer                           Luma of a CfL group writes one buffer while the Cb and Cr blocks
                                                of the group before read the other. The buffer is written again
                                                only by the group after next, whose luma reaches reconstruction
                                                after the last beat of the Cr block that read it.
Configuration packet with blocks in flight      The packet waits at the head of the descriptor queue until every
                                                earlier block has been reconstructed, then takes effect. Later
                                                descriptors wait behind it.
Reset in the cycle of a transfer                A beat that transfers at the first clock edge with ``rst_n`` low
                                                is discarded with the rest of the block's state. From that edge
                                                on every ready output, ``recon_valid`` and ``edge_valid`` are low
                                                until the first cycle after ``rst_n`` rises, in which a transfer
                                                may already take place.
``ext_`` beats against residuals                The two streams are independent. A palette or filter-intra beat
                                                is reconstructed once both its residual beat and its predicted
                                                beat have arrived. Residuals of later blocks may arrive first, up
                                                to the depth of the residual FIFO (8 beats), after which
                                                ``res_ready`` falls.
``edge_`` beats against ``ext_`` beats          The edge beats of a filter-intra block leave before the block
                                                needs its first predicted beat and do not wait for any ``ext_``
                                                beat, so the neighbouring unit may wait for them.
Descriptor queue full                           ``desc_ready`` falls; a descriptor is never dropped.
Descriptors out of AV1's decode order           The order is free within the rules for availability bits, the
                                                corner and the neighbour stores (specification, "Function"),
                                                whose left column holds rows modulo 128 (chroma 64).
                                                A block waits for an earlier block still in flight only where that
                                                block covers a position of its raw edge that its mode reads.
                                                Otherwise it follows without a bubble after a block of 32 beats or
                                                more. After a block of 8 (16) beats it may start up to 12 (4)
                                                cycles after that block's last beat, while the edge unit prepares
                                                it, and next to a 4-sample-wide block it can wait longer
                                                (specification, "Throughput").
=============================================== ==================================================================

After reset
-----------

The line SRAMs and the left column are not cleared by a reset and may hold any value. Only the row
corner store's valid bits are cleared. The stream after a reset must therefore start a new tile, with a configuration packet first,
and its blocks must not claim neighbours from before the reset.

In a four-state simulation that starts with every register and SRAM word unknown, the ready and valid
outputs are known from the first clock edge with ``rst_n`` low, and every bit of a beat that
transfers on ``recon_`` or ``edge_`` is known. Where a block reads a line word that no block has
written since reset while the block above it is still in flight, the read's spare valid bits are
cleared, so that a gate-level simulation too keeps every control output known (specification,
"Neighbour stores and the corner").

Test
----

In test the tester, or the chip's test logic, drives the block through these ports. The procedures
and their timing are given in the specification's section "Test".

=============== ===== ========================================================================
port            dir   in test
=============== ===== ========================================================================
``clk``         in    shift clock of 200 MHz; in at-speed capture a launch and a capture pulse
                      952 ps apart
``scan_en``     in    1 for shift, 0 for capture. It falls after the last shift edge and at
                      least 952 ps before the launch edge, and rises after the capture edge and
                      at least 952 ps before the first unload edge.
``scan_in``     in    chain inputs, one bit a shift; 0 during capture
``scan_out``    out   chain outputs, strobed 0.5 ns before each shift edge
``rst_n``       in    1 in shift; in capture set by the pattern and held to the end of the
                      procedure
functional in   in    don't care in shift; in capture set by the pattern after the last shift
                      edge and held, never changed between launch and capture
functional out  out   masked, except in stuck-at capture before its pulse
=============== ===== ========================================================================

Every register is loaded through the chains, so a pattern starts from the state that it loads and
from no reset state. The SRAM macros are not in the chains and hold unknown data, so their read data
is unknown in every capture and the 512 read capture flops that take it must be masked at unload.
