The equivalence check under load
================================

On release 1.3's layout, one run of sign-off's ``equiv`` check left 83 registers' next states
undecided while other jobs loaded the machine, and quiet runs left 7 (release history, "Release 1.3").
A sign-off verdict must not hang on the machine's load, so we read the check's logs for the cause and
set the configuration for the release runs.

Cause
-----

The check writes both netlists into one AIG and hands it to ABC, which proves the points in rounds of
growing conflict limits. Each round's command line is in ``equiv/abc.log.cmd``. In the loaded run
of release 1.3 (``-D build`` on that layout, ``--only equiv``) the last round was started at 11:32
with ``&fraig -x -C 50000; &sat -a -z -C 50000``, its log stayed empty, and ``points.txt`` was
written at 11:42 with the 83 registers. The check took 700 s in all. So the solver ran out of wall
time, about ten minutes, not out of conflicts: a loaded machine gives it fewer cycles in the same
budget, and it leaves more points open. The 7 left by quiet runs were a product that the layout and
the synthesis built in different forms, which release 1.4 removed.

Setting
-------

The configuration now sets ``patience = 2``, which doubles every tool's time budget, with its
reason written beside it. The layout of release 2.0 is built from its own synthesis, so the check
has little to prove: on the first complete layout with spares
(90,364 placed cells) the first round, ``-C 1000``, decided every point in 3 s.

Run under load
--------------

We ran ``signoff run signoff/kolda_ipr.toml --only equiv -j 2`` on that layout while a CI run
(``.ci/run`` on a fresh clone of ``842daff``, with its mutant draw at 8 jobs), a layout build of the
same commit at 8 threads and other layout and bench runs shared the 15 cores. The load
average stood between 8.8 and 11.9 over the run:

============================== ======================================================
item                           result
============================== ======================================================
ports                          the same port bits as the synthesised netlist
outputs                        126 of 126 proved
registers                      19,245 of 19,245 next states proved
clocks, resets                 19,244 of 19,244 proved
macro inputs                   844 of 844 proved
time                           51 s for the check, 3 s in ABC
============================== ======================================================

A quiet run on the first layout of the 2.0 RTL without spares took 43 s. The release runs keep the
setting. We did not run the check on release 1.3's layout again with the new setting.
