Release 2.2
===========

Release 2.2 clocks each SRAM macro only in a cycle that reads or writes it, and brings the 1.05 GHz
block's leakage and hold buffers back under release 2.0's. The RTL is frozen again at ``bc1f8a2``
(the eight macro clock gates), and both grades are built from it by the flow of ``dfd61f1``. The
measurements that led to the change are in run record "Power on the workload, by part".

Macro clock gates
-----------------

Each line SRAM wrapper holds one ``ipr_clock_gate`` enabled by ``ce``, and each CfL buffer wrapper
two, enabled by the read and the write enable. The macro monitor of ``tests/power/`` runs with the
locked bench and counts, for every pin, the accesses and the rising edges after reset, fails on an
access without an edge, and compares each read's data with a shadow copy of the memory until the
pin's next access. On the RTL's workload run every pin now has one edge per access plus one at the
end of reset (166 of 5,274 cycles for each luma macro, 98 for each chroma macro, 128 and 192 for
the two CfL buffers' read and write pins), every read checked equal, and all 12 bench runs pass.

The line SRAM gates needed two changes in the clock tree, seen on trial builds of the 2.2 RTL:

================================================= =============== ==================== ==========
line SRAM clock, ``u_line_y0``, 952 ps, SS        at the gate's   at the SRAM pin      slew at
                                                  input (ps)      (ps, target 250.8)   the pin
================================================= =============== ==================== ==========
gate and its buffer beside the SRAM, gate drives  116.6           324.6                288 ps
the pin
gate beside the SRAM, its buffer at the tree      167.3           258.6                65 ps
net's driver, a buffer after the gate
================================================= =============== ==================== ==========

The x1 gate took 205 ps to drive the 25 fF clock pin. The buffer before the gate now stands beside
the driver of the tree net, so it drives the long wire to the SRAM, and a buffer after the gate
drives the pin. The SRAM channel gates' own buffers (release 2.1) were moved beside their tree
nets' drivers in the same way.

Leakage and hold buffers at 1.05 GHz
------------------------------------

Release 2.1 freed the scan flops for repair, which the 1.2 GHz grade needed. At 952 ps repair then
gave 517 flops an SLVT twin and 1,833 an LVT one, and 1,124 flops were upsized (release 2.0: 65, 294
and 39). The faster clock-to-output cost hold buffers, mostly on scan inputs, where release 2.1 had
700 against release 2.0's 408. Recovery moves flops too, but it counted the slack of every path
through a cell's drivers, so a flop whose neighbour in the chain or whose data driver lay on a
critical path kept its fast twin, and it stopped at 25 ps of slack with a margin of 10 ps.

Trial builds on release 2.1's RTL and flow, each with one change, and then on the 2.2 RTL:

====================================================== =============== ============ ============
build at 952 ps                                        TT leakage      SLVT cells   hold
                                                       after recovery  left         buffers
====================================================== =============== ============ ============
release 2.0                                            99.13 uW        3,319        975
release 2.1                                            122.58 uW       4,076        1,350
scan flops kept from threshold swaps, sizes free       113.97 uW       4,424        1,056
scan flops barred from repair, as in release 2.0       111.54 uW       4,204        970
the same, recovery rounds down to 13 ps                103.85 uW       3,568        --
2.2 RTL, the same rules                                102.20 uW       3,425        939
2.2 RTL, recovery on the cell's own pins               92.96 uW        3,041        937
2.2 RTL, the channel gates' buffers at their drivers   84.44 uW        2,367        957
====================================================== =============== ============ ============

The slower twin's input capacitance is below the faster one's at every one of the kit's 1,414 pin
pairs at SS, so a swap can only speed up the cell's drivers, and the recovery now counts the
cell's own pins. Where the repair closes under the 10 ps margin, the recovery takes the closure's
slack as its floor: the first 1.2 GHz candidate (``22bba1c``) closed at +8.08 ps and its recovery
stopped the build before it swapped a cell.

Port register skew in capture mode at 1.05 GHz
-----------------------------------------------

In capture mode every scan flop is a port register of ``scan_en``, so the skew is the spread of all
19,244 registers around their mean. Timed at SS on the flow's own extraction of the final layouts:

=================== ======================================== ========================================
layout              latest register                          earliest register
=================== ======================================== ========================================
release 2.0         left column row 82, +20.7 ps             ``half_word``, -21.0 ps
release 2.1         raw left row 107 of the edge unit,       luma pair write data, -33.8 ps
                    +36.1 ps
=================== ======================================== ========================================

Release 2.1 hung the six SRAM channel gates on buffers of their own, balanced to the mean on
placement estimates. On routed wires their flops came 2 to 30 ps earlier than those estimates,
differently for each gate and from build to build, and aiming them 12 ps late did not help: the
chroma read captures came at -32 ps and another gate at +24 ps. The flow balances clock branches
only on placement estimates, so this stays (design review, B29), within the 47.6 ps that capture
mode allows.

Candidates
----------

Each candidate ran ``make signoff SIGNOFF_ARGS=--record`` and ``make views`` on a fresh clone beside
the project with an empty build folder, the two grades side by side.

======================== ====================================================================
candidate                result
======================== ====================================================================
``22bba1c``, 1.05 GHz    SIGNOFF PASS, 29 checks, eight project scripts pass, setup +5.6 ps;
                         TT leakage 112.76 uW after recovery
``22bba1c``, 1.2 GHz     build stopped in leakage recovery: the repair closed at +8.08 ps,
                         under the 10 ps margin that the recovery then could not restore
``dfd61f1``, 1.05 GHz    SIGNOFF PASS, 29 checks, eight project scripts pass, views pass
``dfd61f1``, 1.2 GHz     SIGNOFF FAIL on electrical: five pins at 354 ps against the 320 ps
                         slew limit behind ``rebuffer188``, an INVx1 that the recovery moved
                         from SLVT to RVT while it drove three INVx11
``fef9f15``, 1.2 GHz     SIGNOFF PASS, 29 checks, eight project scripts pass; make views failed its port comparison (below)
======================== ====================================================================

``fef9f15`` gives back a swap that adds an electrical violation. On the 1.05 GHz layout no round
added one, and the recovery and the final DEF are the same as ``dfd61f1``'s byte for byte, so the
1.05 GHz candidate of ``dfd61f1`` stands for ``fef9f15``.

================================================ ======================== ========================
figure                                           1.05 GHz (``dfd61f1``)   1.2 GHz (``fef9f15``)
================================================ ======================== ========================
setup at SS, TT, FF in ``func``                  +11.3, +123.9, +173.9 ps +11.0, +102.5, +145.9 ps
hold at SS, TT, FF                               +28.8, +17.8, +11.1 ps   +25.6, +16.7, +9.7 ps
hold at FF into a line SRAM, estimate            +45.3 ps                 +39.3 ps
shift setup at SS                                +1,138.2 ps              +1,112.4 ps
``scan_en`` setup at SS, hold at FF              +225.8, +99.9 ps         +91.0, +119.9 ps
port register skew at SS, ``func``, ``capture``  10.6, 31.4 ps            14.0, 21.2 ps
IR drop, VDD                                     0.88%                    1.00%
sign-off power, macros by sign-off               33.99, 16.43 mW          38.20, 18.66 mW
macros' own power, of it at clock pins           1.43, 0.64 mW            1.52, 0.73 mW
clock network, registers, logic                  6.20, 6.74, 4.63 mW      6.18, 7.97, 5.40 mW
SLVT, RVT                                        2.6%, 78.1%              6.6%, 64.3%
TT leakage at closure, after recovery            227.21, 84.44 uW         425.70, 168.88 uW
hold buffers, on line SRAM inputs                957, 0                   1,099, 0
gcells over the adjusted capacity                21                       28
synthesized, placed cells                        77,954, 91,309           77,595, 93,367
mutants caught, all and control                  100%, 90%                100%, 90%
DRC markers judged, stock                        0, 55,778                0, 57,307
abstract LEF                                     release 2.0's            release 2.0's
================================================ ======================== ========================

Release 2.1 had at 1.05 GHz 46.97 mW by sign-off, 14.30 mW in the macros' own power, 122.58 uW of
leakage after recovery and 1,350 hold buffers, and at 1.2 GHz 54.08 mW, 16.21 mW, 230.50 uW and
1,045. The power reports are ``make power_parts``'s, and the macro monitor passed on each final
netlist (``make macro_access_gates``). The macros' power rests on their typical-only views and is
an estimate.

Hand-off views
--------------

``make views`` passed on the 1.05 GHz candidate, with an abstract LEF equal to release 2.0's byte for
byte. On the 1.2 GHz candidate it stopped at its first check: flat timing of the views at SS read
7.06 ps of setup, on ``res_data[42]``, where the database read 9.17 ps. The views' SDC was written
from a session that had read no wires, so the register from which the port budgets count stood
28 ps after the mean arrival at SS. ``flow/views_sdc.tcl`` now reads the final stage's extraction
first, as the final stage does, and flat timing of the views then gave the database's 9.17 ps at
SS. The next check compares each port's worst slack from the Liberty views with flat timing of the
views' netlist and SPEF, and it fails on one port:

======== ===================== ===================== ==========
corner   Liberty view (ps)     flat (ps)             difference
======== ===================== ===================== ==========
slow     757.82                753.67                +4.15
typical  803.70                798.99                +4.71
fast     821.54                819.85                +1.69
======== ===================== ===================== ==========

This is ``recon_ready`` setup. Every other port is within 0.6 ps, against the 1.0 ps allowed, and
release 2.1's views of this grade were within 0.78 ps. The cause was not traced, so the miss is
listed in ``tb/pending``, and a top must take the block's ``recon_ready`` setup as 4.7 ps less than
the 1.2 GHz Liberty views give.

What failed or went unchecked
-----------------------------

* ``make GRADE=1200 views``: the port comparison above fails at ``recon_ready``.

* Port register skew in capture mode at 1.05 GHz is 31.4 ps against release 2.0's 20.6 ps (section
  above), within its limit.
* At 1.2 GHz two gcells over the adjusted capacity stand at the outer edge of ``u_line_y1``, on the
  side away from its pins, one track over.
* Glitch power is not counted, since the workload's activity comes from a run without cell delays.
* The lane windows and the other ungated groups of the power record were left as they are, for the
  reasons given there.
