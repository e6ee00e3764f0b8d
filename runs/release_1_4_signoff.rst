Release 1.4: sign-off and views on a clean checkout
===================================================

We ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` and then ``make views`` on a fresh clone of
the release commit ``8a7d274`` beside the project, with an empty build folder. The commits after the
candidate run of ``bfbb6db`` add the fault ``cfl_corner_undriven`` with its script, and change
documents and ``runs/``; no layout stage changed. The whole ``make signoff`` took 3,639 s, and
``make views`` 45 s. Nothing else ran on the machine until sign-off's ``equiv`` had passed; a CI run
of the same commit then ran beside the rest.

The rebuilt files are those of the candidate run::

    84d70df8...bbdf  build/final/kolda_ipr.def             (release 1.1)
    678d6ae4...2ee2  build/functional_eco/kolda_ipr.def    (release 1.2)
    2a09ab6f...d890  build/functional_eco_1_3/kolda_ipr.def  (release 1.3)
    43d10142...62ad  build/functional_eco_1_3/kolda_ipr.v
    416ffd48...3b02  build/functional_eco_1_4/kolda_ipr.def  (release 1.4)
    d27fd019...6775  build/functional_eco_1_4/kolda_ipr.v

The GDS files of the two runs have the same size and differ in 1,758 bytes, from the library
header's date fields on; we did not decode each of them.

Verdict::

    PASS  frozen       10 of 10 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 580 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 65 s
    SIGNOFF PASS kolda_ipr: 30 passed; not applicable: antenna, rebuilt, levels, record

Every check passed in the ``func``, ``shift`` and ``capture`` modes, with the lock. ``equiv`` proved
every output, register and macro input, and both faults, ``line_spare_unknown`` and
``cfl_corner_undriven``, were caught. All six project scripts passed, the reset bench passing every
stream on the final netlist and on the plain synthesis. ``make views`` wrote every view with its
read-back checks passing: flat timing +7.97 ps of setup at SS and +11.57 ps of hold at FF, equal to
the database's, every port of the Liberty views within 1 ps of flat timing, and the abstract LEF
equal to release 1.3's byte for byte.

``--record`` wrote ``runs/signoff.csv`` with the same 18 figures as the candidate run, digit for
digit, so the figures of "Release 1.4: sign-off of the functional ECO on release 1.3's database" are
this run's too. ``runs/kolda_ipr.stil`` and ``runs/vt_mix.rpt`` are this run's views, as ``make views``
wrote them.

CI (``.ci/run`` with an empty home folder, at ``THREADS=4`` beside this run once ``equiv`` had
passed) on a clean clone of ``8a7d274`` passed 10 of 10 steps in 956 s.
