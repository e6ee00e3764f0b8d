Release 1.4: the CfL corner product in its synthesized form, by a functional ECO on release 1.3's database
==========================================================================================================

Release 1.3's layout carried the frozen RTL's form of the CfL corner product
(``u_cfl.u_capture.weighted_corner_q``), while the synthesis of the release 1.3 RTL, sign-off's
``files.synth``, builds another. The equivalence check left seven of those registers undecided. The
trial that gave them the synthesized form failed the gate-level reset bench, and the runs in "The
unknown CfL samples of the reformed corner product, traced" show why: the patch script swept the
drivers of six nets that reconnected registers read. With that fixed, release 1.4 is release 1.3's
routed database with the product's 20 registers in the synthesized form. The RTL is release 1.3's.

The stage
---------

``make functional_eco_1_4`` runs ``flow/functional_eco.tcl`` on release 1.3's final database, which
make rebuilds with the checksums of release 1.3's runs (DEF ``2a09ab6f...d890``, netlist
``43d10142...62ad``; release 1.2's ``678d6ae4...2ee2`` on the way), with the synthesis of the release
1.3 RTL (``build/synth_1_3/kolda_ipr.v``). Its settings:

* ``--reform 'u_cfl.u_capture.weighted_corner_q*'``: the 20 registers are taken as changed because
  their form differs, although their function does not. No other register differs on the script's
  8,192 random patterns.
* ``ECO_BUFFER_SLACK=50``: a first pass of the script lists the 44 base nets that the new cells read,
  the stage reads each one's setup slack at SS at its driver, and only the 15 under 50 ps get a
  buffer of their own for the new loads (``read_slack.rpt``: 12 outputs of ``corner_q`` between 16.1
  and 22.6 ps, two at 40.1 ps and one at 47.5 ps; the others have 51.0 ps or more). Release 1.3's
  stage put a buffer on every base net that its patch read (167). 50 ps is a chosen figure, not a
  swept one; with it no base path lost slack (the base's worst path stayed at +7.97 ps).
* ``ECO_MARGIN_FROM_BASE=1``: the setup margin of 10 ps is lowered to the base's own worst slack at
  SS, +7.97 ps, which lies on a path of the edge unit that the patch does not touch, so that the
  repair mends only what the patch made worse.
* ``ECO_REPAIR=vt``: the repair moves new cells on setup paths under the margin to their twin of the
  next lower threshold voltage. Twins have the same footprint and pins, so no wire changes.

The plan, which the script writes before any change to the database (``patch.rpt``), adds 237
gates and 15 buffers and removes 187 gates of the old form; it touches 397 nets, whose wires are
destroyed and routed again, and removes 225 nets with the gates that they joined.

Runs of the stage
-----------------

Each run is the whole stage on the same base at 8 threads; the figures are the flow's extraction.
"Other nets" are nets whose pins did not change but whose wires did, counted by comparing the DEF's
routing with the base's.

=============================================== ============= ============= ================= ==========
repair after the patch's route                  setup at SS   setup at SS   cells changed by  other
                                                after route   at the end    the repair        nets
=============================================== ============= ============= ================= ==========
the router's repair, margin 10 ps               -7.92 ps      +7.92 ps      1 buffer, 7 sizes 421
the router's repair, margin of the base         -7.92 ps      +7.93 ps      1 buffer, 5 sizes 290
threshold voltage swaps, margin of the base     -7.92 ps      +7.97 ps      10 swaps          15
=============================================== ============= ============= ================= ==========

The last run is the stage as committed. Its 10 swaps (4, then 6) moved full adders and gates of the
new product from LVT to SLVT; the worst path of the patch before them ran from ``corner_q[1]``
through five gates of the old form that the patch reuses and three full adders to
``weighted_corner_q[19]``. Hold at FF stayed at +11.57 ps and TT setup at +136.18 ps in every run.
The stage had 0 router and 0 antenna violations at its end.

Rerouted nets
-------------

Release 1.3's ECO changed the wires of 3,493 nets for 278 cells, where release 1.2's changed 371.
A copy of the stage that writes the DEF after the patch's own detailed route and again after the
repair reproduced release 1.3's final DEF byte for byte, and shows where they come from:

============================================ ============ ============ ============
                                             release 1.3  release 1.4  release 1.4
                                                          (router's    (as
                                                          repair)      committed)
============================================ ============ ============ ============
new nets                                     279          323          323
nets with changed pins after the patch       182          68           68
other nets changed by the patch's route      29           15           15
other nets changed by the repair             2,931        406          0
============================================ ============ ============ ============

After the patch's own detailed route, only the touched nets and a few neighbours had new wires; in
release 1.4 all 15 of those neighbours changed within 2 um of a touched net's wires. The router's
repair then changed the wires of hundreds or thousands of nets over the whole die. In release 1.3 it
made two rounds (13 cells resized, 40 buffers), in which 35 and 25 nets lost their wires, yet the
wires of 2,931 other nets moved; in the nets that we sampled, by one track at a single jog or via.
Two further probes on release 1.3's database show that routing alone does not do this: global and
detailed routing with no edit changed no net, and with one net's wires destroyed only that net
changed. The far changes come only with the repair command, which routes again in its own way, so
release 1.4 repairs by threshold voltage alone. Sign-off's ``frozen``
figure also counts the nets that the ECO removes (19 in release 1.3, 225 in 1.4).
