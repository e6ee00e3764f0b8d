Release 1.3: sign-off and views on a clean checkout
===================================================

We ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` and then ``make views`` on a fresh clone of
the release commit ``51809fa`` beside the project, with an empty build folder. The commits after the
candidate run of ``f893c5a`` change documents, ``runs/`` and the sign-off configuration's goal on
rerouted nets, and no layout stage. Make rebuilt the layout in about 9 minutes, and the whole
``make signoff`` took 5,009 s, sign-off's checks running beside a CI run of the same commit for
their first 20 minutes. ``make views`` took 63 s.

The rebuilt files are those of the candidate run::

    84d70df8...bbdf  build/final/kolda_ipr.def             (release 1.1)
    678d6ae4...2ee2  build/functional_eco/kolda_ipr.def    (release 1.2)
    2a09ab6f...d890  build/functional_eco_1_3/kolda_ipr.def
    43d10142...62ad  build/functional_eco_1_3/kolda_ipr.v

Verdict::

    OPEN  equiv        5 of 6 items passed, 1295 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 46 s
    SIGNOFF OPEN kolda_ipr (not signed off): 29 passed; open: equiv;
        not applicable: antenna, rebuilt, levels, record

Every check passed in the ``func``, ``shift`` and ``capture`` modes, the lock, ``frozen`` and the
fault ``line_spare_unknown`` among them, except ``equiv``. It left the same seven bits of
``u_cfl.u_capture.weighted_corner_q`` undecided, which is the one row of ``signoff/pending``, a row of
the tool. All seven project scripts passed, ``make prove_registers`` proving all 20 bits of that
register over every assignment of their leaves. ``make views`` wrote every view with its read-back
checks passing: flat timing +7.97 ps of setup at SS and +11.57 ps of hold at FF, equal to the
database's, every port of the Liberty views within 1 ps of flat timing, and the abstract LEF equal to
release 1.2's byte for byte.

``--record`` wrote ``runs/signoff.csv`` with the same 18 figures as the candidate run, digit for
digit, so the figures of "Release 1.3: sign-off of the functional ECO on release 1.2's database" are
this run's too. ``runs/kolda_ipr.stil`` and ``runs/vt_mix.rpt`` are this run's views, as ``make views``
wrote them.

CI (``.ci/run`` with an empty home folder, at ``THREADS=4`` beside this run) on a clean clone of
``51809fa`` passed 10 of 10 steps in 1,120 s.

Release 1.3 is therefore handed over with SIGNOFF OPEN, not PASS. Its one open item is the
equivalence solver's, and the project's exhaustive proof stands in for it.
