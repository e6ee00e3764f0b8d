Leakage recovery: why whole rounds were given back
==================================================

The ECO stage (``flow/eco.tcl``) recovers leakage on the repaired, routed layout by moving cells
to their twins of a higher threshold voltage in rounds, from the cells with the most slack down.
A round that leaves setup under the 10 ps margin gives cells back until the margin holds. On the
layout of ``runs/eco_leakage.rst`` the rounds to RVT at 35 and 25 ps were given back whole
(1,507 and 2,271 cells), because giving back the round's cells on failing paths never restored
the margin. That record guessed that swapped flops moved the clock arrival of their leaf.

We ran the stage on a copy of that routed database at 3 threads. It gave the same report as the
8-thread run, line for line, and we then traced the two rounds from a checkpoint taken after the
round at 50 ps.

Cause
-----

After the round at 35 ps and its give-back, one endpoint failed, and no cell of the round stood
on its data path, on its launch or capture clock path, or on a net that the path drives::

    round 35: 1507 swapped;   setup   -50.54 ps  tns   -1782.10 ps  hold    10.95 ps
    pass 0: 332 back, 1175 left,   setup     9.31 ps  tns       0.00 ps  hold    10.93 ps
    u_edge.g_raw_left[63].store[1]$_DFF_P_/QN u_edge.u_dc.chunk[1][3][12]$_DFF_P_/D 9.314575

The same path, with the round given back and with it kept, differs first at the full adder
``_093346_``. The path enters it at ``A``, and the delay of that arc does not change, but its
output slew does::

    back:  1   0.650   47.293   26.912  914.425 v _093346_/CON (FAx1_ASAP7_75t_L)
    kept:  1   0.650   51.092   26.912  914.425 v _093346_/CON (FAx1_ASAP7_75t_L)

The slower slew adds 0.8 ps over the next two cells. Its source is ``_093333_``, a full adder of
the round that drives the other input ``_093346_/B``. The timer keeps the worst slew at each pin,
whichever input it came through, so the slower twin slows every path through ``_093346_``. The
cell's own slack, counted on its outputs and on its drivers' outputs, was 12.4 ps, so the
give-back never picked it::

    _093333_/SN (FAx1_ASAP7_75t_L) -> _093346_/B slew 98.74 ps; _093346_/CON slew 59.48 slack 10.12
    _093333_/SN (FAx1_ASAP7_75t_R) -> _093346_/B slew 116.13 ps; _093346_/CON slew 64.75 slack 9.31

Giving back ``_093333_`` alone brought setup to 10.02 ps. The round at 25 ps failed on the same
endpoint for the same reason, at an earlier full adder of the path. There ``_093277_`` (cell
slack 18.4 ps) drives ``_093291_/B``, whose slew went from 79.8 to 92.0 ps, and giving it back
alone brought setup to 10.01 ps.

In the round at 35 ps the clock lines of the path were the same with and without the round, and
in neither round did a kept cell load the launch or capture clock nets. The RVT scan flop's
clock pin (0.448 fF at SS) is also lighter than the LVT one (0.462 fF), so a swapped flop makes
its leaf slightly faster, not slower.

Fix
---

``cell_slack`` takes a number of stages. At 0, which picks a round's cells, it counts the cell's
outputs and its drivers' outputs as before. Above 0 it also follows the nets from those pins into
the combinational cells that they drive, stage by stage. When a round misses the margin, its
cells whose reach fails are given back at one stage. Where a pass gives nothing back, the reach
grows, up to four stages, and the whole round goes back only after that, or where hold falls under
its 5 ps margin. The stage now stops if either margin is missed after a round.

With only this change, the rounds at 35 and 25 ps kept 1,004 and 518 cells, but the TT leakage
rose to 158.6 uW against 147.2. Those rounds spent the last slack moving SLVT cells straight to
RVT, and the pass from SLVT to LVT that followed moved only 1,144 cells against 2,975. At TT each
step of threshold cuts a cell's leakage about ten times (``INVx1``: 5.10, 0.50 and 0.05 nW), so
recovery now takes every SLVT cell to LVT first and then every LVT cell to RVT. In that order the
LVT to RVT rounds at 50, 35 and 25 ps needed three stages of reach. Their last misses were 0.02
ps, from slews that changed by under 0.1 ps at side inputs that no swapped cell drives directly.
In a trial that followed one stage from the cell's outputs only, those three rounds were given
back whole.

The stage also reports setup and hold at each corner at closure and after recovery, and runs
``flow/vt_mix.py`` on both netlists. It loads the slow, typical and fast corners in one session,
with one SPEF from the flow's own extraction (one set of RC rules in ASAP7). The repair result
with three corners loaded is the same as with two.

Results
-------

Both runs use the same routed database and 3 threads. The new run is the stage of commit
``919db33``::

    SLVT to LVT, round at  25 ps:    781 cells,    72 given back within 1 stage, setup 10.07 ps, hold 11.05 ps
    LVT to RVT, round at  35 ps:   1618 cells,   161 given back within 3 stages, setup 10.01 ps, hold 10.95 ps
    LVT to RVT, round at  25 ps:    883 cells,   565 given back within 3 stages, setup 10.01 ps, hold 10.95 ps
    recovery: 10705 cells from SLVT to LVT, 8398 from LVT to RVT, 4180 SLVT cells stay

============================= =============== =============== ===============
figure                        at closure      old recovery    new recovery
============================= =============== =============== ===============
LVT cells                     15,134 (15.8%)  13,093 (13.6%)  17,441 (18.2%)
RVT cells                     66,013 (68.7%)  75,624 (78.7%)  74,411 (77.5%)
SLVT cells                    14,885 (15.5%)  7,315 (7.6%)    4,180 (4.4%)
TT leakage, cell sum (uW)     240.25          147.19          107.42
setup at SS (ps)              +30.37          +10.12          +10.01
setup at TT (ps)              +158.49         +153.92         +149.04
setup at FF (ps)              +197.81         +196.06         +196.06
hold at SS (ps)               +29.32          +29.78          +29.76
hold at TT (ps)               +17.53          +17.53          +17.56
hold at FF (ps)               +11.06          +10.93          +10.95
============================= =============== =============== ===============

The old column was timed on the old stage's database with the three corners loaded. No TNS is
negative at any corner.

Unchecked
---------

The figures come from the flow's extraction, not from sign-off's, and the SRAMs have only a
typical view, so their paths at SS and FF are estimates. Fill, the final stage and sign-off were
not run on the new database. The stage takes 4.5 to 5 minutes at 3 threads against 2.7 before,
from the third corner and the second pass over the design. Hold has no give-back of its own: a round
that breaks the hold margin goes back whole. A clock leaf effect was not seen here, but it is
not counted in a cell's reach, so on another layout it would still show as a round given back
whole. The layout being rebuilt with a new scan order and hold changes was not tried.

The stage's new checks were each seen to fail once. With a hold margin of 12 ps, over the 11.06
ps that the layout has, a scratch copy of the stage started from the repaired database stopped
after the first round ("the margins of 10 ps setup and
12 ps hold are not restored after the round at 250 ps"). The Vt-mix step failed with a recovered
netlist whose RVT cells were renamed to SLVT (SLVT 61.5%) and with the netlist missing.
