# Kolda-IPR

Kolda-IPR is the AV1 intra prediction and reconstruction block of one decode pipe of a TV SoC's video
decoder. It takes transform-block descriptors from the parser and residuals from the inverse
transform, predicts every AV1 intra mode (DC, V, H, the directional modes with angle deltas and edge
filtering, the smooth modes, Paeth and CfL), takes palette and filter-intra predictions from their
own unit, adds the residuals and sends the reconstructed samples to the loop filter, four a cycle.
It is one flat level in ASAP7 at 1.05 GHz (952 ps at SS), with four 256x128 line SRAMs and two
64x64 CfL buffers.

![final layout](runs/routed.png)

## Release 1.0

Release 1.0 of Kolda-IPR is commit 34cbc46, whose message begins "Release 1.0". Its RTL is the
frozen RTL of commit 826498e. Its layout flow, constraints and sign-off configuration are those of
commit be177ba, unchanged; the commits between them add the hand-off views' Vt-mix report, their
flat timing and port timing checks, the SDCs' corner-free driving cells, the integration notes
(`doc/integration.rst`) and run records, and change no layout stage. The commits after the release
add the scan chain description to the views and the release run's record, change no layout stage
either, and keep the release buildable.

- Signed off: `make signoff` on a fresh clone of be177ba with an empty build folder ended SIGNOFF
  PASS, 28 checks passed with the lock check included, and all five project scripts passed
  (`runs/closure_signoff.rst`). `signoff/pending` is empty. Every figure in "Targets and results"
  comes from that run unless its row names another run; each row names its run and commit.
- Estimates, not signed-off figures: every path through the six SRAM macros, the power and the IR
  drop rest on the SRAMs' typical-only views. The real SRAM views and layouts, and a DRC of the whole
  block area, belong to the top (`doc/integration.rst`, "SRAM views").
- Closed and open: see "Status" below, and the integration notes' "Known limitations and open
  items", each with its figure and run.
- Release run: `make signoff` and `make views` on a fresh clone of 34cbc46 with an empty build folder
  ended SIGNOFF PASS, 28 checks passed with the lock included, all five project scripts passed, and
  every view was written with its read-back checks passing (`runs/release_signoff.rst`). Its
  figures equal those of the be177ba run digit for digit, and its final DEF and netlist are the same
  files.

To rebuild the release from a clean checkout, on a machine with the tools of `tools/README.rst`:

    git clone <repository> kolda_ipr && cd kolda_ipr
    git checkout 34cbc46
    make signoff       # synthesis, layout to GDS, the full sign-off run and the project's scripts
    make views         # the hand-off views in build/views, from the layout that make signoff built

The layout runs at `THREADS=8` (the default) and repeats exactly only at a fixed thread count.
Every stage's result lands in `build/`, which may be a link to a folder elsewhere.

## Targets and results

The RTL is frozen at commit 826498e. The figures below come from `make signoff SIGNOFF_ARGS=--record`
on a fresh clone of be177ba with an empty build folder (the release run of 34cbc46 gave the same), which ended SIGNOFF PASS with every project
script passing (record in `runs/closure_signoff.rst`, figures in `runs/signoff.csv`), unless the row
names another run. Paths through the SRAMs, the power and the IR drop rest on the SRAMs'
typical-only views and are estimates.

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| setup at SS, func | 952 ps, 30 ps uncertainty, 5% OCV | +12.3 ps, TNS 0 | sign-off slack | be177ba |
| hold at FF (and SS, TT) | met, 8 ps uncertainty | +6.6 ps (+29.0, +17.0) | sign-off slack | be177ba |
| scan shift at 200 MHz | met | setup +3,599 ps, hold +6.6 ps | sign-off slack, mode shift | be177ba |
| skew at port registers | at most 47.6 ps | 10.3 ps at SS | sign-off clocks | be177ba |
| static IR drop | at most 2% a rail | 1.22% VDD, 1.07% VSS | sign-off ir | be177ba |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 4.1%, RVT 75.6%, LVT 20.3% | `make vt_mix` | be177ba |
| TT leakage, closure and after recovery | report both | 220.8 uW, then 98.7 uW (cell sum) | `make vt_mix` | be177ba |
| DRC, LVS | no class beyond a stock block's | 0 violations, clean | sign-off drc, lvs | be177ba |
| 8K60 workload rate | at least 2.9 samples a cycle | 3.538 | bench `+test=workload` | be177ba |
| stress stream rate | at least 2.9 samples a cycle | 2.964 | bench `+test=stress` | be177ba |
| neighbour loop gap | 10 cycles to the next prediction plus the reconstruction stage, at most 11 | 11 (9 for square 8x8 blocks) | bench `+test=latency` | be177ba |
| CfL gap | at most 11 cycles | 9 | bench `+test=latency` | be177ba |
| 4-sample-wide blocks | none (known limit) | 1.949 samples a cycle | bench `+test=narrow` | be177ba |
| RTL coverage | 90% of lines and branches | 100% lines, 99.2% branches | sign-off coverage | be177ba |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 90% | sign-off mutants | be177ba |
| outline | 1.5:1 at 52% starting utilization, die at most 37,448 um2 | core 231.552 x 154.440 um (1.499:1, 52.0%), die 235.872 x 158.760 um (37,447 um2) | sign-off lock, goals; `make check_floorplan` | be177ba |
| power, workload at TT | (none) | 45.9 mW, 29.3 mW of it in the macros | sign-off power | be177ba |
| scan chains | 16, balanced within one flop | 1,202 to 1,203 flops, all shift | `make scan_shift` | be177ba |
| control outputs after reset | known in four states | known for 200 cycles | `make reset_x` | be177ba |
| cell count | about 50,000 | 78,265 synthesized, 87,972 placed (982 hold buffers) | sign-off size, `make cell_classes`, `make hold_classes` | be177ba |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module a file, `rtl/files.f` in dependency order |
| `tb/` | top-level testbench, models of the SRAM macros and of the clock-gate cell |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases (`tests/cases/`), unit testbenches (`tests/unit/`), gate-level benches (`tests/gates/`) |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | layout scripts, one a stage, the hand-off views, the floorplan check and the Vt-mix report |
| `tools/` | everything that names a tool of the flow: synthesis script, make include, ECO hook, versions |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs, run records, layout pictures and the sign-off figures |

## Building and testing

The project needs the machine's installed EDA tools (see `tools/README.rst`, which also says which
tool runs each step), the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the `signoff` command,
which is the project's sign-off.

    make check      # the test command: model, unit benches, sign-off bench, coverage and mutants,
                    # flow through scan stitching with its gates, equivalence, early sign-off,
                    # placed floorplan check, scan chains re-stitched on the tree and proved
                    # equal to the RTL
    make place      # synthesis and layout through detailed placement
    make gds        # layout through routing, ECO, fill and the GDS
    make signoff    # layout to GDS, the full sign-off run and the project's own scripts
    make views      # hand-off views in build/views
    make picture routed_picture
    make hold_classes cell_classes   # hold buffers by class, placed cells by class

`make signoff` takes about an hour: ten minutes of synthesis and layout at 8 threads from a clean
checkout, and 51 minutes of sign-off at 4 cores (`runs/closure_signoff.rst`). The project's own scripts follow it: the placed floorplan check on the
final layout, the scan shift simulation of all 16 chains, the four-state reset bench, the Vt-mix
report and the clock report. The SDC sets no slew limit on clock paths, so there is no clock slew
script of our own.

## Hand-off views

`make views` writes them to `build/views` from the final database (record in `runs/handoff_views.rst`):

| view | file | made by |
|---|---|---|
| GDS | `kolda_ipr.gds` | KLayout merge of the final DEF with the kit's cell layouts |
| abstract | `kolda_ipr.lef` | M1 to M7 blocked over the die, M8 and M9 along the block's straps, supply pins on M9 |
| timing | `kolda_ipr_{slow,typical,fast}.lib` | one session a corner with only that corner loaded, extracted wires, tree propagated, no driving cell |
| netlist | `kolda_ipr.v` | final netlist without fill, decap and taps |
| parasitics | `kolda_ipr.spef` | one file, extracted with the kit's `rcx_patterns.rules` |
| constraints | `kolda_ipr_{func,shift}.sdc` | written by the timer after the tree, read back on the final netlist |
| port timing | `kolda_ipr_ports.rpt` | every port's worst setup and hold slack from each Liberty view, with the top's derate on the block's cell, against flat timing, within 1 ps |
| scan chains | `kolda_ipr_scan.def` | DEF SCANCHAINS section, each chain's flops in shift order between its scan ports (after release 1.0) |
| flat timing | `kolda_ipr_timing.rpt` | netlist, SPEF and functional SDC timed at each corner alone, which must equal the final database's worst slack within 0.5 ps |
| Vt mix | `kolda_ipr_vt_mix.rpt` | cells by threshold voltage and TT leakage at closure and after recovery, with setup and hold at each corner |

The timing views' input setup and hold arcs carry the SDC's derates (5% on cells and wires, 10% on
the SRAMs), but their clock-to-output arcs carry none: the top must give the block's Liberty cell a
cell-delay derate of 0.95 early and 1.05 late, and no check derate. With it, every port's slack from
the Liberty views is within 0.63 ps of flat timing at each corner (`kolda_ipr_ports.rpt`); without
it, the outputs read up to 23.6 ps optimistic. The written SDCs name the inputs' driving cell without a
library, so they can be read at any corner.

## Status

The block is signed off: `make signoff` on a fresh clone of be177ba ended SIGNOFF PASS, with the
lock check passing on the locked limits and their outline goal, and the project's own scripts passed
(floorplan, scan shift, four-state reset, Vt mix and clock report). `signoff/pending` is empty. A
first such run on 25a2eec failed the equivalence checks on four registers that the new scan order
stage had rewired; the fault is mended and `make check` now proves the re-stitched netlist equal to
the RTL (`runs/closure_signoff.rst`, `runs/hold_buffers.rst`).

Closed: the specification, interface and design review (`doc/`), the reference model and its cases,
the RTL of every unit at full size (frozen), the top-level testbench with its runs and cycle checks,
the constraints of both modes, the whole flow from synthesis to GDS with scan stitched by clock
leaf, clock tree, hold repair, routing, an ECO stage with leakage recovery, fill and the hand-off
views with the Vt-mix report and their timing checks, the integration notes, and the sign-off run.
The hold buffers fell from 9,242 to 982 by stitching the scan chains
leaf by leaf after the tree (`runs/hold_buffers.rst`), and TT leakage after recovery from 147 uW to
98.7 uW with a give-back that follows the failing paths' fanout (`runs/eco_leakage_trace.rst`).

Open and known weaknesses:

- The cell count is over the 50,000 estimate: 78,265 synthesized cells, mostly in the edge unit
  (raw edge buffer and the selection windows' reads) and the neighbour store (left column of 128 rows,
  row corner store), and 87,972 placed. The specification's "Sizes and margins" gives each unit's
  count and reason. The sign-off ceiling is 100,000.
- The RTL accepts `LANES` = 4 only (an elaboration check), because a beat is one aligned quad of a
  row and a line word is two beats.
- Three mutants survive the sign-off draw, and none of them is caught by a directed case or proved
  unobservable:
  - `slot_y_end[7]` of slot 3 stuck at 1 adds false scoreboard hits. In every stream in AV1's decode
    order each of them falls on a block that finishes before one that the new block really reads, so
    no block waits longer and the top-level bench's new cycle checks (beats one a cycle, gaps of at
    most 11 cycles, rates of at least 2.9) cannot see it. A stream out of AV1's order raised one gap
    from 3 to 9 cycles, still within the bound. The control unit bench catches it.
  - `g_left_we[26].in_edge` stuck at 1 changes internal state (raw row 26 and edge bank position 158
    for over a thousand cycles in some runs), but no output bit differed in any cycle of the eleven
    draw runs and 194 random streams run side by side with the real design. The written rows reach
    only bank positions that blocks of that size never read. An equivalence proof under the size rule
    ended undecided after 40 minutes, so it is not proved.
  - `s1_left` stuck at 1 changes `edge_data` in cycles with `edge_valid` low (three runs of the draw
    and 56 of 194 random streams), which the interface leaves undefined, so no specification-based
    bench can catch it; an equivalence check found that difference. No valid beat differs.
- Global routing leaves 38 gcells over the capacity that it may fill, two of them over on two layers,
  and none past the reserve; detailed routing fills them without a violation. The global route
  stage now stops only on a gcell past its whole capacity (`runs/hold_buffers.rst`).
- Hold at FF is +6.6 ps at sign-off, against +10.4 ps on the frozen layout, because the routed layout
  no longer needed the ECO stage's hold repair. A top's flat timing may read hold inside the block a
  few ps worse.
- The line SRAM inputs have 272 hold buffers, one to an input for the most part, so merging chains
  into delay cells saved little there; their growth at the global route's repair was not traced.
- In the four-state simulator the stress run shows unknown output samples from beat 47 on. They come
  from four-state pessimism alone: a directional lane whose above index clamps at AboveRow[maxBaseX]
  multiplies the next, never written, edge bank tap by a weight forced to 0 (`rtl/ipr_lane.sv`),
  and X times 0 stays X. Two-state runs from random starts, and four-state runs with the edge banks
  set to any known value after reset, pass with the same figures. The top-level bench therefore runs
  in two states only.
- A long run of 4-sample-wide blocks can hold the edge unit's line reads for up to about 400 cycles,
  because every fourth cycle merges a half word. The `narrow` run measures 1.949 samples a cycle;
  there is no target, and the rated streams have no such blocks.
- The SRAMs have typical views only, so every SRAM path, the power and the IR drop are estimates.
- The Liberty views' clock-to-output arcs carry no OCV derate, while their input setup and hold arcs
  carry the block's. A top that exempts the block's cell from derating reads its outputs up to
  23.6 ps optimistic at TT; with a cell-delay derate of 0.95 and 1.05 on it, every port is within
  0.63 ps of flat timing (`runs/handoff_views.rst`).
- The hand-off has no test protocol and no capture-mode SDC, and neither SDC times `scan_en`. The
  scan chain description (`kolda_ipr_scan.def`) is written by `make views` since the commit after
  the release.
