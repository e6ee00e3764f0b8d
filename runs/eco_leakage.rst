ECO and leakage recovery on the routed layout
=============================================

The ECO stage (``flow/eco.tcl``) runs between detailed routing and fill. It reads the routed design,
extracts its wires, repairs what misses the margins (10 ps of setup at SS, 5 ps of hold at FF), and
then recovers leakage by moving cells to a higher threshold voltage where setup allows. The run
below is the layout of commit ``87901ee`` (RTL of ``826498e``), built at 8 threads.

Repair
------

The routed design met setup with 30 ps to spare but missed hold at the fast corner by 5.1 ps. The
repair on extracted wires kept its first round, which added hold buffers and rerouted their nets::

    routed                 setup    30.41 ps  tns       0.00 ps  hold    -5.12 ps
    after repair           setup    30.37 ps  tns       0.00 ps  hold    11.06 ps

Hold buffers grew from 4,143 after the hold stage to 7,030 after the global route's repair and 9,242
after this one. Most of them sit on the scan paths, which shift from flop to flop, and at the line
SRAM inputs, which ask 50 ps of hold.

Recovery
--------

A cell of the LVT or SLVT flavour moves to its RVT twin, and an SLVT cell that can't, to its LVT twin.
Twins share footprint and pins, so no wire moves, and a slower cell only adds hold slack. The clock
tree keeps its cells. Cells are taken in rounds by their slack, from 250 ps down to 25 ps. A cell's
slack includes the paths through its drivers, since the twin's input capacitance loads them. A round
that leaves setup under the margin gives back its cells on failing paths, and, where that is not
enough, the whole round::

    to RVT, round at  70 ps:   2738 cells,     4 given back,   setup    14.61 ps
    to RVT, round at  50 ps:   1948 cells,    62 given back,   setup    10.12 ps
    to RVT, round at  35 ps:      0 cells,  1507 given back,   setup    10.12 ps
    SLVT to LVT, round at  35 ps:   1585 cells,     0 given back,   setup    10.12 ps
    recovery: 9611 cells to RVT, 2975 from SLVT to LVT, 7315 SLVT cells stay

The rounds at 35 and 25 ps were given back whole: giving back the cells on failing paths did not
restore the margin. A likely cause is the clock pin load of swapped flops, which moves the clock
arrival at their neighbours and shows in no pin slack of their own. This was not traced further.

=============================== ================ ================
figure (``make vt_mix``)        at closure       after recovery
=============================== ================ ================
LVT cells                       15,134 (15.8%)   13,093 (13.6%)
RVT cells                       66,013 (68.7%)   75,624 (78.7%)
SLVT cells                      14,885 (15.5%)   7,315 (7.6%)
TT leakage, cell sum (uW)       240.25           147.19
setup at SS, flow (ps)          +30.37           +10.12
hold at FF, flow (ps)           +11.06           +10.93
=============================== ================ ================

The leakage is the sum of each cell's mean typical-corner leakage over its Liberty states, without
the macros. The specification's mix (SLVT at most 32%, RVT at least 35%) holds both before and after.
