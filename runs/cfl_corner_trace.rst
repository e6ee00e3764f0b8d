The unknown CfL samples of the reformed corner product, traced
==============================================================

Release 1.3's equivalence check left seven bits of ``u_cfl.u_capture.weighted_corner_q`` undecided,
since the synthesis of the RTL builds the CfL corner product in another form than the layout
carries. A trial then, which gave those registers the synthesis's form, failed the gate-level reset
bench in 11 of 12 streams with unknown CfL samples, and it was read as a product form that passes an
unknown corner through a weight of 0. The runs below rebuild that trial and trace the unknown to
where it starts. They show a fault of the patch script, not of the product's form or of the RTL.

Runs
----

All runs are on release 1.3's final netlist (``build/functional_eco_1_3/kolda_ipr.v``, checksum
``43d10142...62ad``) and on the synthesis of the release 1.3 RTL (``build/synth_1_3/kolda_ipr.v``),
both rebuilt by make. The patches come from ``flow/functional_eco.py`` with
``--reform 'u_cfl.u_capture.weighted_corner_q*'``, which takes the product's 20 registers as changed
for their form alone. For simulation, each patch was applied to a copy of the netlist by a probe
script that is not kept in the repository; the database flow applies it with
``flow/functional_eco.tcl``. The reset bench is ``tests/gates/reset_x.py`` with the design's 12 bench
runs.

======================================================== =========== ========================================
netlist                                                  streams     first unknown
======================================================== =========== ========================================
synthesis of the release 1.3 RTL (the 95-gate product)   12 of 12    none
release 1.3's netlist, the patch of the script before    1 of 12     ``narrow``: out beat 128, cycle 197
its fix (237 cells added, 251 removed)                               (descriptor 14, Cb at (8, 0), 4x8, CfL)
release 1.3's netlist, the patch of the fixed script     12 of 12    none
(237 added, 187 removed)
======================================================== =========== ========================================

The synthesis, whose corner product has the form that the trial copied, passes every stream. The
form does not let an unknown through.

Trace
-----

The reset bench's own trace lists flops that were known after the reset and turned unknown. The
product's registers are unknown from power-up until the first CfL block, so that trace cannot see
them, and a probe printed the capture's and the predictor's registers in every cycle of ``narrow``
on the trial netlist:

===== =============================================================================================
cycle state
===== =============================================================================================
2     reset done; ``restart_q`` 1; ``corner_q``, ``weight_corner_q``, ``half_q`` and
      ``weighted_corner_q`` unknown
144   first odd luma row of the first capture group: ``sub_valid_q`` and ``sub_first_q`` 1
145   ``corner_q`` written (0): known from here on
146   ``weighted_corner_q[19:6]`` known; ``[5:0]`` stay unknown
185   first CfL block: ``weight_corner_q`` 0 and ``half_q`` 2 known; ``[5:0]`` still unknown
197   first CfL beat at the output with unknown lanes (out beat 128)
===== =============================================================================================

With every input of the product known, ``weighted_corner_q[0]`` to ``[5]`` stayed unknown. Their D
pins read nets with no driver: the patch had reconnected those six registers to nets of the old
cone that it found equal to nets of the synthesis (``_043811_``, ``_053843_``, ``_053851_``,
``_053869_``, ``_053884_``, ``_053905_``), and its sweep of dead cells had then removed the cells
that drove them, because a register reconnected straight to a net of the layout was not counted
as a load of that net. The unknown runs from those registers through ``sum_corner`` into the
predictor's average, ``u_cfl.u_predict.average_q``, and into every sample of the block. The trial of
release 1.3 took the same path through the same script.

Fix
---

``flow/functional_eco.py`` now counts a reconnected register as a load of the net it reads, and stops
if the sweep would remove the driver of any net that a reconnected register or a new cell reads.
On the same inputs, the script before the fix now stops with "the sweep removed the drivers of 6
nets that the patch reads, such as _043811_" once the check is added alone, and the fixed script
writes a patch whose netlist passes 12 of 12 streams. The patches of releases 1.2 and 1.3 come out
of the fixed script byte for byte as before, and make rebuilds both releases' databases with the
checksums of their sign-off runs.

The RTL needs no change. The corner register has no reset, but it is written at the first value of
every capture group, before the average that any CfL block uses is registered (specification, "CfL
as built"). ``make reset_x`` now also runs every stream on the plain synthesis (sign-off's
``files.synth``), which holds the other form of the product.
