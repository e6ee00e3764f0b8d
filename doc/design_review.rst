Design review
=============

The plan was reviewed twice before design work, by reading it against the requirements and working
concrete cases through it. Each finding below gives the case that fails, its severity, what we changed
(or why nothing), and the test or run that covers it. Test names are the testbench's runs
(``+test=NAME``), the unit benches under ``tests/unit/`` and the model's self-test
(``model/test_model.py``). A finding marked open has no covering run yet and is listed in
``tb/pending``.

First review
------------

===== ================================================ ======== ================================================ ==========================================
id    failing case                                     severity fix                                              covered by
===== ================================================ ======== ================================================ ==========================================
R1    Blocks A (DC), B (filter-intra) and C (H) in a   high     Palette and filter-intra blocks take their       bench ``ext``
      row: B never passes reconstruction, so C's left           prediction on ``ext_`` and go through
      column still holds A's samples.                           reconstruction like any block; the unfiltered
                                                                edge of a filter-intra block leaves on
                                                                ``edge_``.
R2    Ready and ``recon_valid`` stay high at the first high     Ready, valid and ``recon_last`` flops take the   bench ``reset``
      edge of a reset, so a beat transfers while the            raw ``rst_n``.
      skid buffers are cleared and is lost.
R3    The 8K stress stream (16x16 split into           high     3g + c at most 40, a block waits only for its    bench ``stress``, goal
      8x8, each reading the one before, CfL) runs at            neighbours, the stress stream has a goal of its  ``bench_stress_samples_per_cycle``
      2.82 samples a cycle.                                     own.
R4    ``LANES`` chosen to reach a size.                none     Not a fault: ``LANES`` follows the placed cell   first placement's count in ``runs/``
                                                                count, buffers included.
R5    Two tiles of 3,840 x 4,320 exceed AV1's largest  low      The workload uses 2x2 tiles of 3,840 x 2,160.    bench ``workload``
      tile area.
R6    The top-left sample of the third and fourth      high     Corner spares in the line words and a row        bench ``modes8``, ``modes10``, ``stress``;
      8x8 block of a split 16x16 is in neither store.           corner store, written by the left and above      ``tests/unit/nbr_store``
                                                                neighbours (specification, "Neighbour stores
                                                                and the corner").
R7    In-place filtering feeds a filtered value into   high     The edge is filtered from a raw buffer into the  ``model/test_model.py`` (case of the review);
      the late-window filter (LeftCol[5] becomes 656            idle bank, never in place.                       ``tests/unit/edge``; bench ``latency``
      instead of 640).
R8    The gated idle edge bank is the bank being       low      Each bank's gate enable comes from its own write bench ``latency``, ``stress`` (dependent
      written.                                                  enables.                                         pairs)
R9    A reset arrives while the CfL unit is gated off; high     Every clock gate opens while the internal reset  bench ``reset`` (reset inside a CfL wait)
      its group state is never cleared.                         is asserted.
R10   A 32x32 block at the 1080p bottom edge codes     high     The descriptor carries the coded luma extent     bench ``modes8``, ``modes10`` (frame edges
      luma rows up to 1,079 only; the average over the          (``cfl_w``, ``cfl_h``), and the CfL unit         at 1,079, 1,912 and 1,919)
      written samples is off by 128 at alpha 8.                 replicates the last coded row and column.
R11   A 10-bit tile ends with a Cr block while an      medium   A configuration packet takes effect only once    bench ``ext`` (10-bit then 8-bit tile)
      8-bit tile's first block is gathered.                     every earlier block has left the output.
R12   Hold buffers on the 552 line SRAM inputs are     medium   8,000 cells for hold, repair and tree, and room  hold buffers by class at the clean-checkout
      missing from the cell budget.                             in the SRAM channels.                            sign-off's layout (``runs/hold_buffers.rst``):
                                                                                                                 967 in all, 265 on the line SRAM inputs
R13   The edge unit and the flop count are             medium   Edge unit 14,000 cells, flops 11,500, about      per-unit counts of the first synthesis
      under-budgeted.                                           58,000 cells at four lanes.                      (``runs/``)
R14   Two 257-to-1 reads per lane need every bank bit  medium   The first selection stage sits inside the edge   trial placement's congestion map
      on every side of the bank region.                         register region.                                 (``runs/``)
R15   The core's centre lies inside the SRAM band.     medium   SRAM pairs in the two south corners, a full-     floorplan check (``flow/check_floorplan``),
                                                                height centre column for the loop.               placement density map
R16   The stage budget has no skew term and the trial  medium   Stages of about 700 ps and 50 ps of skew         setup after the tree, +47.2 ps at SS
      bar cannot see skew.                                      allowance until the tree is built.               (``runs/global_route_band.rst``), and the
                                                                                                                 sign-off run (``runs/frozen_signoff.rst``)
===== ================================================ ======== ================================================ ==========================================

Second review
-------------

===== ================================================ ======== ================================================ ==========================================
id    failing case                                     severity fix                                              covered by
===== ================================================ ======== ================================================ ==========================================
S1    With 128x128 superblocks, block (128, 0) reads   high     The left column holds 128 luma, 64 Cb and 64 Cr  bench ``modes10`` (a full 128x128
      column 127, rows 0 to 63, which a 64-row left             rows, and the row corner store is indexed        superblock, then a block that reads
      column has already replaced with rows 64 to 127.          modulo 128 (chroma 64).                          column 127), ``modes8``, ``mixed`` runs
S2    A 16x16 D135 block with the edge filter on and a high     The corner filter runs first and its result is   ``model/test_model.py`` (AboveRow[0] =
      top-left of 160: AV1 filters the corner to 60             the top-left tap of both edge filters. The       23); bench ``modes8``, ``modes10``
      and uses it as a tap, giving AboveRow[0] = 23,            model follows AV1 and so checks the RTL.         (the same block in a stream)
      where a rule of raw taps gives 60.
S3    Block N+1 at (8, 8) in V + 1 (93 degrees) after  high     Corner spares are written by the neighbour at    bench ``modes8``, ``modes10`` (directed
      N at (0, 8) reads only the above row and the              fixed points of its own stream, and the          pairs at 93 and 177 degrees, luma and
      corner, so it is not held, but N overwrites the           scoreboard holds a block while a neighbour that  chroma); ``tests/unit/edge``,
      corner only at its bottom row.                            writes its corner, or holds its                  ``tests/unit/ctrl``
                                                                ``AboveRow[w-1]`` or ``LeftCol[h-1]``, is in
                                                                flight.
S4    ``recon_ready`` drops in the cycle in which beat high     The raw ``recon_ready`` (and ``edge_ready``)     bench ``backpressure``;
      A is on the port: a ready registered at the pin           controls the port's valid, data and skid         ``tests/unit/ports``
      moves on to beat B, so A is lost, or the port             registers; only the stall into the pipeline is
      sends a beat every other cycle.                           registered.
===== ================================================ ======== ================================================ ==========================================

Found while building
--------------------

===== ================================================ ======== ================================================ ==========================================
id    failing case                                     severity fix                                              covered by
===== ================================================ ======== ================================================ ==========================================
B1    A V block after its left neighbour was not       high     Every block waits for the neighbours that hold   ``tests/unit/ctrl`` (V and H spare pairs)
      held, so its raw LeftCol[h-1], which becomes its          its ``AboveRow[w-1]`` and ``LeftCol[h-1]``.
      line spare, could be stale.
B2    A block without ``have_a`` builds its above row  high     The scoreboard counts the sample that a missing  ``tests/unit/ctrl``; bench ``modes8``,
      from (x-1, y), which the mode table did not               edge is built from, and palette blocks wait      ``modes10``, ``mixed`` runs
      count as read; palette blocks wrote spares from           like any other.
      an unheld edge.
B3    The chroma frame limits were halved twice, so    high     The block record carries the limits in its own   bench ``modes8``, ``modes10``;
      a 16x16 Cb block at the frame's bottom edge               plane; the edge unit takes them as they come.    ``tests/unit/edge``
      clipped its left column after row 5, not 11.
B4    The plan put the CfL buffers north-east of the   medium   The buffers stand beside the CfL logic, above    ``runs/global_route_band.rst``;
      centre, but reconstruction and the CfL logic              the luma pair's east macro.                      floorplan check (``flow/check_floorplan``)
      follow the residual port west; the buffers
      stood 80 um from their logic in the edge unit
      and global routing overflowed over them.
B5    After reset an idle output port loaded the       medium   The last flag loads only with a beat.            ``tests/unit/ports`` (idle flag check);
      unreset data behind it into ``recon_last``,                                                                ``make reset_x`` on the final netlist
      which four-state simulation of the layout
      netlist showed as unknown.
B6    The scan chains were stitched by location at     medium   The chains are stitched again after the tree,    ``make hold_classes``, ``make scan_shift``;
      global placement, so 79% of the hops joined               leaf by leaf, in the same strips and with the    ``runs/hold_buffers.rst``
      flops on different clock leaves, and the fast             same ends; hold buffers fall from 9,242 to 967.
      corner turned the leaves' skew into 8,793 hold
      buffers on the scan inputs.
B7    The global route stage stopped on a gcell two or low      The stage fails a gcell whose usage passes its   ``runs/hold_buffers.rst`` (router
      three tracks over, but the report sums a                  whole capacity with the reserve.                 violations 0)
      gcell's layers, and each layer was at most one
      track over with free tracks.
B8    Leakage recovery gave back whole rounds, since   low      A round gives back the cells whose fanout        ``runs/eco_leakage_trace.rst``
      a swapped cell that drives a side input of a              reaches the failing paths, up to four stages
      cell on a failing path slows that path through            out, and SLVT cells move to LVT before LVT
      the slew at the shared cell, and no give-back             cells to RVT.
      looked there.
B9    Stitching the chains again rewired the input of  high     The walk back from a scan output stops at a net  ``make check`` (``check_scan_order``: the
      a repair buffer that served both a scan output            with other loads, and the re-stitched netlist    re-stitched netlist proved equal to the
      and the last flop's functional fanout, so four            is proved equal to the RTL in ``make check``.    RTL); sign-off equiv and rtl
      selection window registers took another flop's
      data. Sign-off's equivalence checks found it.
B10   Release 1.0 held ``scan_en`` by case analysis in high     A capture mode times ``scan_en`` on the test     sign-off ``setup/capture`` at SS, TT and
      both modes, so its net was never timed.                   protocol's schedule, and the layout builds its   FF; ``make scan_capture`` (schedule
      Placement and repair built it as up to 22                 net as a tree of five even levels from the pin   assertion); ``runs/release_1_1.rst``
      buffers and inverters, and with the clock at              and holds it through repair.
      speed a transition reached a clock gate's SE pin
      1,182 ps late at SS, with 10,146 endpoints
      missing.
B11   In four-state simulation the stress run of the   medium   The product stage drops a product whose weight   ``make check_four_state`` (12 of 12 runs in
      RTL gave an unknown sample on out beat 47 (8x8            is 0, as it dropped one for Paeth (release 1.2,  four states; stress and narrow fail on the
      D45, lane 3): the clamped lane read bank                  ``eco/rtl.patch``), and a functional ECO takes   release 1.1 RTL); sign-off ``equiv`` and
      position 18, never written since reset, and               the change into release 1.1's routed database.   ``frozen``; ``runs/four_state.rst``,
      multiplied it by a weight of 0. A chip's                                                                   ``runs/functional_eco.rst``
      gate-level X checks count such a beat as a
      failure.
B12   A block reads a line word, not written since     medium   Release 1.3 (``eco/rtl_1_3.patch``) clears the   ``make reset_x`` (every bench run on the
      reset, while the block above it is in flight.             spare valid bits of a gather read while the      final netlist; ``ext``, ``backpressure``
      The spare's unknown valid bit and tag make                block above, which starts in the column, is      and ``reset`` fail on release 1.2's
      ``line_spare_we`` unknown, and in gate-level              still in the table or has reached quad 0, and    netlist, also as a sign-off fault);
      simulation the edge unit's control state and              that block's last beat repeats its spare event.  ``+test=corner +then=stale``,
      then ``res_ready``, ``recon_valid`` and                   A stale spare gave no wrong sample in release    ``make check_power_up``;
      ``desc_ready`` go unknown (``ext``: descriptor            1.2: a block above that starts left of the       ``runs/stale_spare.rst``,
      15 at cycle 503).                                         column has always left the reconstruction        ``runs/functional_eco_1_3.rst``
                                                                register before the read.
B13   A functional ECO that gives the 20 registers of  medium   The sweep of the patch script keeps the driver   ``make reset_x`` (every bench run on the
      the CfL corner product the synthesis's form               of every net that a reconnected register or a    final netlist and on the plain synthesis);
      reconnected six of them to nets of the old                new cell reads, and the script stops if a net    ``runs/cfl_corner_trace.rst`` (the trial
      cone, then swept those nets' drivers as dead.             that it reads would lose its driver. The RTL is  netlist fails 11 of 12 streams, the same
      ``weighted_corner_q[0]`` to ``[5]`` read                  unchanged: the corner is written at the first    patch with the fixed sweep passes 12 of
      undriven nets, and the gate-level reset bench             value of every capture group, before any         12, and so does the plain synthesis)
      failed 11 of 12 streams at the first CfL                  average reads it (specification, "CfL as
      block (``narrow``: out beat 128, cycle 197).              built").
B14   The pin placer, run on the netlist of the 2.0    high     The floorplan places every signal pin from a     the abstract LEF of the 2.0 layout equals
      RTL, moved 276 of the 336 pins of release 1.4,            table written from release 1.4's final DEF       release 1.4's byte for byte (``make
      so a top built around release 1.4's abstract              (``flow/pin_places.py``).                        views``); run record "Release 2.0"
      would no longer meet the new layout.
B15   A line SRAM clock pin hung at the mean register  medium   Each SRAM clock pin is hung 100 ps at SS before  ``make hold_classes`` (0 line SRAM hold
      arrival was clocked up to 32 ps after the                 the registers that launch into it, paid from     buffers); sign-off hold at FF; run record
      registers that write it at FF. With the SRAM's            over 370 ps of setup into the SRAMs and over     "Line SRAM clock, hold buffers and
      50 ps hold that cost 259 hold buffers on the              120 ps of hold out of them at SS (estimates on   crowding at the SRAM edges"
      first 2.0 layout, and hold into ``u_line_c1``             the typical-only SRAM views).
      stood at +7.8 ps.
B16   With spare cells, leakage recovery read          high     The recovery reads the extraction again before   ``eco.rpt`` against the final stage's
      +10.01 ps of setup after its swaps, where a               each margin check, which times the design        timing; sign-off slack; same run record
      fresh session on the same wires read +3.44 ps,            afresh.
      so the final layout ended at +1.62 ps.
B17   A fix as large as release 1.4's, 71 full adders  low      None in the layout: the spare mix follows the    specification, "Spare cells"
      and 70 OR2 in the CfL capture, needs more of              functions that past fixes used, at 2.4% of the
      those two cells than the west regions' clusters           placed cells. Such a fix draws on the line
      hold (66 each).                                           region or stays an all-layer ECO.
B18   At 833 ps the leakage recovery read +10.01 ps of high     Each stage reads the constraints again once its  sign-off slack; ``flow/path_classes.tcl``
      setup, and a fresh session at SS on the same              wires are estimated or extracted                 on the final stage; run record "The 1.2
      extraction +3.7 ps, on ``edge_ready`` to the              (``budgets_on_wires``). A session with several   GHz grade: closure"
      edge port's skid FIFO clock gate. The                     corners still picks the register over all of
      constraints pick the register that port budgets           them, so the flow's port slack stays a few ps
      count from as they are read, and each stage read          from sign-off's either way.
      them before its wires were estimated or
      extracted. B16's re-timing did not reach it.
B19   Release 2.0's placement region for the SRAM      medium   Regions over both channels and at the output     ``flow/region_probe.tcl`` (392 of 392 in
      channel registers got no member, since the                ports' pins, whose members are matched with the  the channel); no gcell over capacity at an
      database escapes the brackets in their names and          escapes taken out. The stage fails on a region   SRAM edge on either grade; run record
      the region matched the RTL names, so the luma             without members.                                 "Placement regions for the SRAM channels
      read captures stood up to 60 um outside their                                                              and the output ports"
      channel and the chroma ones 90 um.
B20   The output port's registers and skid FIFO stood  medium   The regions above keep ``u_out_if`` and          ``recon_ready`` at placement from +17.1 to
      150 um west of the ``recon_`` pins, so the raw            ``u_edge_out`` at their pins, where repair       +52.7 ps at 833 ps; same run record
      ``recon_ready`` and the ``recon_`` outputs                builds the ready trees.
      crossed the die within their port budgets.
B21   Scan flops were barred from repair, so a         medium   The scan flops are free for repair, which adds   run record "The 1.2 GHz grade: closure"
      launching flop of the neighbour loop stayed an            none but sizes them and gives them faster
      RVT SDFHx1 with 137 ps of clock to output, the            threshold voltages.
      largest stage of the grade's worst path.
B22   The global route gate took a gcell's whole       low      The gate rounds up, since each layer's capacity  the same stage with capacity taken away
      capacity as its reported capacity over 0.8                is cut by the reserve and rounded down.          over the CfL buffers stops with 1,205
      rounded down, so a gcell over a CfL buffer with                                                            gcells past the reserve; same run record
      1 track reported and 2 used stopped the build,
      while the router found a free track there.
B23   The locked [power] macro_mw is added by sign-off low      None in the design: the limit is locked. The     make power_parts (power_parts_bad fails on
      to each macro's own Liberty power, where the              list of open items names it, and make            lower figures); run record "Power on the
      specification gives 3 and 1.5 mW as each macro's          power_parts reports each macro's own power       workload, by part"
      whole power for the IR analysis. Release 2.1's            against its figure. The IR analysis stays on the
      power figure held 15.00 mW (17.14 mW at 1.2 GHz)          safe side.
      that the block does not draw, and the macros
      seemed to draw twice their budget.
B24   With the free core clock at every line SRAM, the medium   Each macro clock pin has its own ipr_clock_gate, make macro_access and macro_access_gates
      four macros drew 11.3 mW at 1.05 GHz for clock            enabled by that pin's access and opened by       (every access performed, read data held);
      edges in 97% of which they were not accessed.             scan_en.                                         power sign-off; same run record
B25   A line SRAM clocked through its own ICGx1 got    high     A buffer after the gate drives the pin, and the  make hold_classes (no buffer on a line
      its clock 205 ps after the gate's input with a            buffer before it stands beside the driver of the SRAM input); cts log; sign-off hold at FF
      384 ps slew, since the gate drove the 25 fF pin           tree net, so it drives the long wire. The pins
      alone, and with the gate's buffer beside the              land within 13 ps of their targets.
      SRAM the pin came 100 ps after its target.
B26   The neighbour store miter turned gated clocks    low      The miter moves a gated macro clock pin to the   make formal_s1_left passes and its bad
      into enables and stopped at a macro on a gated            free clock, which is sound because it gives the  twin fails
      clock, so the s1_left proof could not run on the          macros' read data as a free input in every
      2.2 RTL.                                                  cycle.
B27   At 952 ps, scan flops free for repair (B21) left medium   The scan flops are barred from repair at 952 ps, make vt_mix and hold_classes; run record
      517 SLVT and 1,833 LVT flops and 1,350 hold               which closes without them, and stay free at 833  "Release 2.2"
      buffers, 700 of them on scan inputs, where                ps.
      release 2.0 had 65 SLVT flops and 975 buffers.
B28   Leakage recovery kept a cell fast wherever a     medium   The recovery counts the cell's own pins, since   eco.rpt; make vt_mix; same run record
      path through any of its drivers was critical,             the slower twin's inputs are lighter at every
      and stopped at 25 ps, so 4,076 SLVT cells stayed          pin pair of the kit, runs down to 13 ps, and
      at 952 ps. A layout that closed under the 10 ps           takes what the repair reached as its floor.
      margin stopped the build before any swap.
B29   The SRAM channel gates' own buffers are timed on low      None yet: balancing these branches on routed or  sign-off clocks port_skew; same run record
      placement estimates, and on routed wires their            globally routed wires is not a stage of the
      flops came 2 to 30 ps earlier than estimated,             flow. Port skew stays within its share of the
      differently for each gate. At 952 ps the chroma           period at both grades.
      read capture registers are the earliest of all
      in capture mode.
B30   A block's corner came from a spare taken from    high     Both spares hold reconstructed samples only:     bench corner and line_spare cases;
      the writing block's prepared edge, which holds            every bottom-row beat writes the sample left of  nbr_store and edge unit benches
      AV1's fill where that block lacks have_a or               it, every row group's right-column beat the
      have_l and misses a corner reconstructed after            sample above it. Where a third block holds the
      it was prepared (a filter-intra block got 511             corner, the order has a rule (specification,
      for 227).                                                 "Function"), since no store keeps every corner
                                                                for every order.
B31   recon_last fell one edge after recon_valid at a  medium   The recon_last flop takes the raw rst_n, as the  bench reset, seeds 1 and 2
      reset, with the internal reset, while the port            valid flop does.
      held a block's last beat.
B32   A CfL Cr block that started after the next       high     A Cr block keeps the average that its group's Cb CfL unit bench, order case; bench CfL case
      group's luma had reached reconstruction took              block registered.
      that group's average with its own AC buffer.
===== ================================================ ======== ================================================ ==========================================
