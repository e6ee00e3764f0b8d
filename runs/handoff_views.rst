Hand-off views of the frozen RTL
================================

``make THREADS=4 views`` wrote the hand-off views of the final layout of the frozen RTL (the layout
that ``frozen_signoff.rst`` signs off) into ``build/views`` in 52 s. Each timing view came from a session
of its own with only its corner loaded, since a session with several corners can give the fast view
the slow clock-to-output and hide hold misses at the top.

================================ =========== ===============================================
view                             session     content
================================ =========== ===============================================
``kolda_ipr.lef``                4.4 s       die 235.872 x 158.76 um, 336 pins (334 signal
                                             bits on M4 and M5, VDD and VSS on M9)
``kolda_ipr.spef``               (same)      kit's ``rcx_patterns.rules``
``kolda_ipr_slow.lib``           11 s        extracted wires, tree propagated
``kolda_ipr_typical.lib``        11 s
``kolda_ipr_fast.lib``           11 s
``kolda_ipr_func.sdc``           3.8 s       read back on the final netlist in 1.4 s
``kolda_ipr_shift.sdc``          3.7 s       read back on the final netlist in 1.3 s
``kolda_ipr.v``, ``kolda_ipr.gds`` copies    final netlist and merged GDS
================================ =========== ===============================================

The clock-to-output of two control outputs, at the first point of each view's rise table (the
smallest input slew and load), shows that every corner ran alone:

=============== ========== ========== ==========
output          slow (ps)  typical    fast
=============== ========== ========== ==========
``recon_valid`` 604.7      427.4      325.9
``desc_ready``  429.7      308.4      240.0
=============== ========== ========== ==========

On a routed trial of the same flow, the views' netlist, SPEF and functional SDC timed in a fresh
session gave exactly the database's own slack at SS (+32.82 ps setup, +27.26 ps hold). That check was
not repeated on the final layout.

Two points for integration. The timing views carry the SDC's derates (5% on cells and wires, 10%
on the SRAMs), so a top that applies its own derates counts them twice. The written SDCs name the
slow corner's buffer as the inputs' driving cell, so reading them needs the SS Liberty loaded.
