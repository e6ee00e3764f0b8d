Power on the workload, by part
==============================

This record measures release 2.1 (1855cc2) before any change for power. Both grades were read on
their release layouts, rebuilt from 1855cc2 with final DEFs equal to the release runs' (3c08c3f0 at
1.05 GHz, 370972a0 at 1.2 GHz). Power comes from the sign-off command's power check alone
(``signoff run --only power`` with its own ``--out``), split by ``flow/power_parts.py``
(``make power_parts``). Access rates and gate duty come from ``tests/power/access.py``
(``make macro_access`` on the RTL, ``make macro_access_gates`` on each final netlist), which runs
the locked bench's ``workload`` test with a monitor bound into every macro and every clock gate. The
macro views are typical only, so every macro figure here is an estimate.

What the sign-off figure holds
------------------------------

Sign-off gives 46.97 mW at 1.05 GHz and 54.08 mW at 1.2 GHz, of which it books 29.30 and 33.35 mW
to the six macros. Those macro figures are not what the macros draw on the workload. The limits'
``[power] macro_mw`` (3.0 mW a line SRAM and 1.5 mW a CfL buffer, 3.43 and 1.71 mW at 1.2 GHz) is
added by the power check to each macro's own Liberty power, so 15.00 mW (17.14 mW) of each figure is
that constant. The specification gives those figures as each macro's whole power for the IR
analysis, so the sign-off IR analysis counts every macro twice. IR drop passed at 1.22% and 1.39%
with the larger figure. This is listed in the project's list of open items.

The macros' own power on the workload is 14.30 mW at 1.05 GHz and 16.21 mW at 1.2 GHz. That is
already within the 15.0 and 17.14 mW that the IR analysis assumes, and every macro is within its
own figure, but only just: a line SRAM draws 2.96 mW of its 3.0 mW (3.36 of 3.43 mW at 1.2 GHz).

Power by part
-------------

================================= ============ ===========
part (mW, TT, workload)           1.05 GHz     1.2 GHz
================================= ============ ===========
macros, own power                 14.30        16.21
of which clock pins               13.52        15.43
of which other inputs             0.004        0.005
of which outputs                  0.005        0.005
of which leakage                  0.77         0.77
clock network (buffers, gates)    6.16         7.15
registers                         6.92         8.09
logic                             4.58         5.48
standard cell leakage, in these   0.105        0.200
block, own power                  31.97        36.94
added ``macro_mw``                15.00        17.14
sign-off ``power_mw``             46.97        54.08
================================= ============ ===========

The other inputs' part is what the clock pins leave of the macro's internal power in the timer.
Their Liberty energy of 0.013 pJ a transition times their toggles would give up to 0.07 mW for a CfL
buffer, and the timer books less, so either way the data pins are under 0.1 mW in all.

Macro clock pins and access rates
---------------------------------

Each clock pin costs 1.345 pJ at each rising and each falling edge, whatever its enables. The four
line SRAMs run on the free core clock, so each pays 2.83 mW (3.23 mW at 1.2 GHz) for clock edges
in which it is accessed in 3.15% of cycles (luma) or 1.86% (chroma). Both CfL buffers run on the CfL
unit's gated clock, open in 19.55% of cycles, and are read or written in 2.43% and 3.64%.

========================== ============ ============ ========== ============ =============
clock pin                  accesses     access rate  edges      floor 1.05   floor 1.2
                           (of 5,274)                            GHz (mW)     GHz (mW)
========================== ============ ============ ========== ============ =============
``u_line_y0`` clk          166          3.15%        5,274      0.089        0.102
``u_line_y1`` clk          166          3.15%        5,274      0.089        0.102
``u_line_c0`` clk          98           1.86%        5,274      0.053        0.060
``u_line_c1`` clk          98           1.86%        5,274      0.053        0.060
``u_cfl_buf0`` rclk        128          2.43%        1,031      0.069        0.078
``u_cfl_buf0`` wclk        128          2.43%        1,031      0.069        0.078
``u_cfl_buf1`` rclk        192          3.64%        1,031      0.103        0.118
``u_cfl_buf1`` wclk        192          3.64%        1,031      0.103        0.118
========================== ============ ============ ========== ============ =============

Accesses are counted after reset, from the RTL run and both gate-level runs alike. A pin's floor is
its access rate times one rising and one falling edge a cycle at 1.345 pJ each. With the data pins,
outputs and leakage added, the six macros' floor is 1.41 mW at 1.05 GHz and 1.50 mW at 1.2 GHz,
well under their budgets, and leakage (0.77 mW) is over half of it.

Register clock gating
---------------------

Of the 19,244 flops, 16,219 (84.3%) sit behind one of the 570 clock gates and 3,025 (15.7%) run on
the free clock. Most gates are open in under 1% of cycles (left column 0.14%, corner store 0.07%,
edge bank chunks 0.69% on average, raw above and left rows 0.54% and 0.61%). The residual FIFO is
open 10.9% of cycles, the CfL unit 19.6%, and three groups are open most of the time: the lanes'
gates (86.6%, 877 flops) and the reconstruction beat gate (87.4%, 118 flops). Those units work in
that share of the workload's cycles, so their gates are open because their flops load.

The largest groups on the free clock, with their power from the sign-off run at 1.05 GHz:

========================================= ====== ========
register                                  flops  mW
========================================= ====== ========
``u_edge.u_select.port_window``           1,360  1.83
``u_nbr_store.gt_data``                   160    0.20
``u_edge.flag_left``                      128    0.16
``u_edge.u_dc.chunk``                     112    0.14
``u_res_if.u_res.pin_data``               64     0.13
``u_edge.eo_data``                        80     0.10
``u_edge_out.out_data``                   80     0.10
========================================= ====== ========

All flops together draw 6.92 mW, and the lane windows of the first selection stage are a quarter of
that.

What follows
------------

* The macros' clock pins are 13.52 of their 14.30 mW (95%) and accesses are 2% to 4% of cycles, so
  each of the eight pins gets a clock gate enabled by its own access. That takes the macros towards
  their 1.41 mW floor and saves about 12 mW of the block's 32 mW.
* The address and write data pins cost 0.004 mW in all, so holding them in idle cycles would save
  nothing measurable, and they are left as they are.
* The lane windows load the next window whenever the lanes work. A gate on the lanes' enable would
  stop them in at most the 13.4% of cycles in which the lanes idle, about 0.25 mW, while every one
  of these flops starts a neighbour loop path at both grades. They stay on the free clock. The
  lanes' and reconstruction gates stay as they are, since their units work in 87% of cycles.

Unchecked here: glitch power (the activity comes from a run without cell delays), and the SRAMs'
real power, for which only typical views with flat energy tables exist.
