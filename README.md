# Kolda-IPR

Kolda-IPR is the AV1 intra prediction and reconstruction block of one decode pipe of a TV SoC's video
decoder. It takes transform-block descriptors from the parser and residuals from the inverse
transform, predicts every AV1 intra mode (DC, V, H, the directional modes with angle deltas and edge
filtering, the smooth modes, Paeth and CfL), takes palette and filter-intra predictions from their
own unit, adds the residuals and sends the reconstructed samples to the loop filter, four a cycle.
It is one flat level in ASAP7 at 1.05 GHz (952 ps at SS), with four 256x128 line SRAMs and two
64x64 CfL buffers.

![final layout](runs/routed.png)

## Release 1.2

Release 1.2 of Kolda-IPR is commit f187156, whose message begins "Release 1.2". It makes every valid
output beat known in four-state simulation, so that a chip's gate-level simulation can run its X
checks on the block. On release 1.1's RTL, a directional lane whose above index clamps at
AboveRow[maxBaseX] multiplied the next edge bank tap, which nothing writes after reset, by a weight
forced to 0, and the four-state stress and narrow runs gave unknown samples from out beats 47 and
495 on (design review, finding B11; `runs/four_state.rst`). What changes from 1.1:

- The RTL change: a lane drops a product whose weight is 0 through the register that already drops
  one for Paeth (`keep_a <= (~paeth | pick_top) & (weight_a != 0)` in `ipr_lane.sv`), off the lane's
  late tap and multiplier paths. It is the patch `eco/rtl.patch`, which make applies to a copy of the
  frozen RTL of 826498e; `rtl/` stays that RTL. Why there: `runs/four_state.rst`.
- `make check` runs all twelve runs of the top-level bench in four states on the release 1.2 RTL
  (`make check_four_state`) and fails on any unknown bit of a transferred beat; on release 1.1's
  RTL the stress and narrow runs fail it. The unit benches, sign-off's bench, coverage and mutants
  run on the patched RTL.
- The layout is not new. Make rebuilds release 1.1's routed database from the frozen RTL and the
  unchanged flow (its final DEF and netlist are the release 1.1 run's files, checksums in
  `runs/functional_eco.rst`), and a scripted functional ECO carries the change into it (`make
  functional_eco`): it synthesizes the new RTL, finds the four `keep_a` registers whose next state
  changed, copies their new cones in (89 cells), removes the 20 gates that then feed nothing, places
  the new cells with every other cell locked, reroutes only the touched nets, repairs setup (29
  buffers), checks antennas and refills. GDS, views and sign-off read its database.
- Sign-off judges the ECO with `[frozen]` (against the rebuilt release 1.1 database: ports, pins,
  pin order, outline, clock tree and placement kept, M8, V8 and M9 untouched) and `equiv` (the
  final netlist against the synthesis of the new RTL).
- `make reset_x` also runs the stress and narrow streams on the final netlist from an unknown start
  and the 4-cycle reset, every valid beat known and equal to the model.

Results:

- Signed off: `make signoff SIGNOFF_ARGS=--record` on a fresh clone of baee48f with an empty build
  folder ended SIGNOFF PASS in all three modes, 28 checks passed with `frozen` and `equiv` among
  them, and all six project scripts passed; `make views` then wrote every view with its read-back
  checks passing (`runs/release_1_2.rst`). That clone stood outside the project's folder, where the
  lock check has no locked copy to compare, so it was not applicable there; `signoff run --only
  lock` from a clone of the same commit beside the project, on the same build, passed. The commits
  from baee48f to the release change the clock report's two scripts (b6ca802: they now time the
  ECO's stage on extracted wires, as they did the final stage), documents and `runs/`, and no
  layout stage or sign-off input. `signoff/pending` is empty.
  Every figure in "Targets and results" comes from that run unless its row names another run.
- Release run: `make signoff SIGNOFF_ARGS=--record` and `make views` on a fresh clone of f187156
  beside the project, with an empty build folder, ended SIGNOFF PASS in all three modes, 29 checks
  passed with the lock, `frozen` and `equiv` among them, all six project scripts passed, and every
  view was written with its read-back checks passing (`runs/release_1_2_signoff.rst`). Its figures
  equal those of the baee48f run digit for digit, and its base and final DEF and netlist are the
  same files. `runs/kolda_ipr.stil` and `runs/vt_mix.rpt` are its views, as `make views` wrote them.
- The ECO, as sign-off's `frozen` check counted it against the rebuilt release 1.1 database:
  118 cells added (the patch's 89 and 29 repair buffers), 20 removed, 0 resized, 0 moved and 371
  nets rerouted (the 239 that the stage destroyed and routed again, and neighbours whose wires the
  detailed router changed); ports, pins, pin order, outline, clock tree, placement and M8, V8 and
  M9 unchanged. `equiv` proved all 126 outputs, the next states of all 19,245 registers and all 844
  macro inputs of the final netlist equal to the synthesis of the release 1.2 RTL. The abstract
  that `make views` writes is byte for byte release 1.1's.
- Estimates, not signed-off figures: every path through the six SRAM macros (the worst setup path
  of this run among them), the power and the IR drop rest on the SRAMs' typical-only views.
- Sign-off's setup slack at SS rose from +11.8 ps to +14.3 ps although the ECO left release 1.1's
  worst path, from `recon_ready`, alone: its data arrives as before, but sign-off launched the input
  from another reference register's clock, 3.6 ps earlier. The flow's own timing moved by 0.01 ps
  (`runs/release_1_2.rst`).
- What did not come out as asked: the gate-level bench cannot fail on release 1.1's netlist. In the
  netlists the multiplier's partial products are AND gates, so the unknown tap times a weight of 0
  gives 0, and `make reset_x` passes on release 1.1's netlist as on release 1.2's; the four-state
  unknown was an RTL simulation effect alone (`runs/four_state.rst`). A second source of unknowns,
  found at gate level only, is not fixed in 1.2 (design review, finding B12; "Status").

| figure | release 1.1 (6c7b9f7 run) | release 1.2 (baee48f run) |
|---|---|---|
| setup at SS, func | +11.8 ps | +14.3 ps (a CfL buffer read, an estimate); +14.5 ps without an SRAM |
| hold, worst corner | +10.2 ps | +10.2 ps |
| `scan_en` to SE pins, capture mode | setup +261.0 ps at SS, hold +94.8 ps at FF | setup +264.6 ps at SS, hold +94.7 ps at FF |
| scan shift setup, SS | +1,205 ps | +1,209 ps |
| flow's own timing, SS setup and FF hold | +8.91 ps, +11.57 ps | +8.90 ps, +11.57 ps |
| placed cells, hold buffers | 87,594, 1,076 | 87,692, 1,076 |
| TT leakage after recovery | 99.8 uW | 100.35 uW |
| four-state RTL runs, `make check_four_state` | 10 of 12 | 12 of 12 |

To rebuild a release from a clean checkout, on a machine with the tools of `tools/README.rst`:

    git clone <repository> kolda_ipr && cd kolda_ipr
    git checkout <commit>   # release 1.2: f187156; release 1.1: c09ee53; release 1.0: 34cbc46
    make signoff       # synthesis, layout to GDS (from release 1.2 on, the release 1.1 layout and the
                       # functional ECO), the full sign-off run and the project's scripts
    make views         # the hand-off views in build/views, from the layout that make signoff built

The layout runs at `THREADS=8` (the default) and repeats exactly only at a fixed thread count.
Every stage's result lands in `build/`, which may be a link to a folder elsewhere.

## Release 1.1

Release 1.1 of Kolda-IPR is commit c09ee53, whose message begins "Release 1.1". It makes the block testable as delivered: release 1.0 held `scan_en` by case
analysis in both of its modes, so its net to the 19,244 SE pins of the scan flops and the 570 of the
clock gates was never timed, no capture mode existed and there was no test protocol (design review,
finding B10). The RTL is unchanged, the frozen RTL of commit 826498e. What changes from 1.0:

- The test protocol: shift at 200 MHz, stuck-at capture at the shift clock and at-speed
  launch-off-capture at 952 ps, the `scan_en` schedule, the functional ports, reset and the SRAMs
  in test (specification, "Test"; interface, "Test").
- A third mode, `capture` (`constraints/kolda_ipr_capture.sdc` and the sign-off configuration),
  times `scan_en` from its pin to all 19,814 SE pins at the functional period, with the protocol's
  budget of 1,904 ps outside the block and a multicycle path of 3 for setup and 2 for hold. The
  multicycle path holds only under the protocol's schedule, which the scan capture bench asserts.
  The shift mode gives `scan_in` 3,500 ps in place of 1,000 ps, as the protocol's timing leaves it.
- The layout builds `scan_en` as a tree from its north pin (`flow/scan_enable.tcl`: a root,
  3 trunk, 12 stem, 69 branch and 826 leaf buffers) and times every stage in capture mode. The
  layout is therefore new, and every figure below comes from it.
- `make views` also writes `kolda_ipr_capture.sdc`, `kolda_ipr.stil` (the STIL protocol) and
  `kolda_ipr_stil.rpt`, and times the views flat in capture mode.
- `make scan_capture` runs the protocol's at-speed capture on the final netlist from 16 random
  states against the RTL, as the sixth of `make signoff`'s own scripts. `make clock_report` also
  gives the `scan_en` tree's delay to the SE pins at each corner.

Results:

- Signed off: `make signoff SIGNOFF_ARGS=--record` on a fresh clone of 6c7b9f7 with an empty build
  folder ended SIGNOFF PASS in all three modes, 28 checks passed with the lock check included, and
  all six project scripts passed (`runs/release_1_1.rst`). The commits from 6c7b9f7 to the release
  add the `scan_en` delay to the clock report, a cell class for the `scan_en` tree and documents,
  and change no layout stage. `signoff/pending` is empty. Every figure in "Targets and results"
  comes from that run unless its row names another run.
- Release run: `make signoff SIGNOFF_ARGS=--record` and `make views` on a fresh clone of c09ee53
  with an empty build folder ended SIGNOFF PASS in all three modes, 28 checks passed with the lock
  included, all six project scripts passed, and every view was written with its read-back checks
  passing (`runs/release_1_1_signoff.rst`). Its figures equal those of the 6c7b9f7 run digit for
  digit, and its final DEF and netlist are the same files. `runs/kolda_ipr.stil` was its STIL
  view, as `make views` wrote it, until release 1.2 replaced it with its own.
- Estimates, not signed-off figures: every path through the six SRAM macros, the power and the IR
  drop rest on the SRAMs' typical-only views. The real SRAM views and layouts, and a DRC of the whole
  block area, belong to the top (`doc/integration.rst`, "SRAM views").
- Closed and open: see "Status" below, and the integration notes' "Known limitations and open
  items", each with its figure and run.

| figure | release 1.0 (34cbc46) | release 1.1 (6c7b9f7 run) |
|---|---|---|
| setup at SS, func | +12.3 ps | +11.8 ps |
| hold, worst corner | +6.6 ps | +10.2 ps |
| `scan_en` to SE pins, capture mode | untimed (-1,182 ps at SS once timed) | setup +261.0 ps at SS, hold +94.8 ps at FF |
| scan shift setup, SS | +3,599 ps (`scan_in` at 1,000 ps) | +1,205 ps (`scan_in` at 3,500 ps) |
| placed cells, hold buffers | 87,972, 982 | 87,594, 1,076 |
| TT leakage after recovery | 98.7 uW | 99.8 uW |

## Release 1.0

Release 1.0 is commit 34cbc46, whose message begins "Release 1.0", and stays buildable by it as
above. Its layout flow, constraints and sign-off configuration are those of commit be177ba. Its
sign-off on a fresh clone of be177ba ended SIGNOFF PASS (`runs/closure_signoff.rst`), and its
release run on a fresh clone of 34cbc46 gave the same figures digit for digit
(`runs/release_signoff.rst`). It has two modes, `func` and `shift`, no capture mode, an untimed
`scan_en` and no test protocol; its other figures are in those records.

## Targets and results

The RTL is the frozen RTL of commit 826498e with the release 1.2 patch (`eco/rtl.patch`), and the
layout is release 1.1's with the functional ECO. The figures below come from `make signoff
SIGNOFF_ARGS=--record` on a fresh clone of baee48f with an empty build folder, which ended SIGNOFF
PASS with every project script passing (record in `runs/release_1_2.rst`, figures in
`runs/signoff.csv`), unless the row names another run. The release run of f187156 gave the same
figures (`runs/release_1_2_signoff.rst`). Paths through the SRAMs, the power and the
IR drop rest on the SRAMs' typical-only views and are estimates.

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| setup at SS, func | 952 ps, 30 ps uncertainty, 5% OCV | +14.3 ps, TNS 0 (a CfL buffer read, an estimate; +14.5 ps on the worst path without an SRAM) | sign-off slack | baee48f |
| hold at FF (and SS, TT) | met, 8 ps uncertainty | +10.2 ps (+29.4, +18.2) | sign-off slack | baee48f |
| scan shift at 200 MHz | met | setup +1,209 ps, hold +10.2 ps | sign-off slack, mode shift | baee48f |
| at-speed capture, 952 ps | met at SS, TT and FF | setup +14.3 ps, hold +10.2 ps (the functional paths' worst) | sign-off slack, mode capture | baee48f |
| `scan_en` to 19,814 SE pins | 1,904 ps outside, multicycle 3 (setup) and 2 (hold) | setup +264.6, +463.3, +570.9 ps; hold +201.7, +134.6, +94.7 ps at SS, TT, FF | sign-off timing, mode capture | baee48f |
| `scan_en` delay, pin to SE pins | (none) | latest 432.9 ps rising, 415.2 ps falling at SS, equal to the release 1.1 layout's | `make clock_report`'s scripts on that run's layout, extracted wires | b6ca802 |
| ECO kept the base | no base cell moved, ports, pins, outline, clock tree and M8 to M9 kept | 118 cells added, 20 removed, 0 resized, 0 moved, 371 nets rerouted; every kept item 0 changes | sign-off frozen, goals | baee48f |
| final netlist equal to the release 1.2 RTL's synthesis | proved | 126 outputs, 19,245 registers, 844 macro inputs proved | sign-off equiv | baee48f |
| valid output beats in four states, RTL | no unknown bit | 12 of 12 bench runs pass (10 of 12 on release 1.1's RTL) | `make check_four_state` | baee48f |
| valid output beats in four states, final netlist | no unknown bit, equal to the model | stress and narrow streams from an unknown start and a 4-cycle reset: 3,840 beats each, 0 errors; control outputs known for 200 cycles | `make reset_x` | baee48f |
| at-speed capture on the final netlist | every flop equal to the RTL, schedule kept | 307,904 bits in 16 random states, 0 mismatches | `make scan_capture` | baee48f |
| skew at port registers | at most 47.6 ps | 12.4 ps at SS (func), 14.7 ps (capture) | sign-off clocks | baee48f |
| static IR drop | at most 2% a rail | 1.23% VDD, 1.08% VSS | sign-off ir | baee48f |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 4.3%, RVT 76.1%, LVT 19.6% | `make vt_mix` | baee48f |
| TT leakage, closure and after recovery | report both | 221.9 uW at closure, 100.35 uW after the ECO (99.8 uW on release 1.1), cell sum | `make vt_mix` | baee48f |
| DRC | no class beyond a stock block's | the deck's 258 rules on 77 of the die's 384 windows: 0 markers in the judged rules; 54,776 markers in 12 rules that stock blocks also break, not judged; GDS equal to the database | sign-off drc | baee48f |
| LVS | clean | 7 of 7 items (no device extraction in the kit: metal and vias traced to the cells' pins) | sign-off lvs | baee48f |
| 8K60 workload rate | at least 2.9 samples a cycle | 3.538 | bench `+test=workload` | baee48f |
| stress stream rate | at least 2.9 samples a cycle | 2.964 | bench `+test=stress` | baee48f |
| neighbour loop gap | 10 cycles to the next prediction plus the reconstruction stage, at most 11 | 11 (9 for square 8x8 blocks) | bench `+test=latency` | baee48f |
| CfL gap | at most 11 cycles | 9 | bench `+test=latency` | baee48f |
| 4-sample-wide blocks | none (known limit) | 1.949 samples a cycle | bench `+test=narrow` | baee48f |
| RTL coverage | 90% of lines and branches | 100% lines, 99.2% branches | sign-off coverage | baee48f |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 90%, the same three survivors as release 1.1 | sign-off mutants | baee48f |
| outline | 1.5:1 at 52% starting utilization, die at most 37,448 um2 | core 231.552 x 154.440 um (1.499:1, 52.0%), die 235.872 x 158.760 um (37,447 um2) | sign-off goals; `make check_floorplan` | baee48f |
| power, workload at TT | (none) | 46.05 mW, 29.3 mW of it in the macros | sign-off power | baee48f |
| scan chains | 16, balanced within one flop | 1,202 to 1,203 flops, all shift | `make scan_shift` | baee48f |
| cell count | about 50,000 | 77,745 synthesized from the release 1.2 RTL (78,265 from release 1.1's, which the layout carries), 87,692 placed (1,076 hold buffers, 911 in the `scan_en` tree) | sign-off size, placement | baee48f |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module a file, `rtl/files.f` in dependency order |
| `tb/` | top-level testbench, models of the SRAM macros and of the clock-gate cell |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases (`tests/cases/`), unit testbenches (`tests/unit/`), gate-level benches (`tests/gates/`) |
| `constraints/` | SDC of the functional, scan shift and at-speed capture modes |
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

`make signoff` takes about 70 minutes: seven minutes of synthesis, layout, the functional ECO and
the GDS at 8 threads from a clean checkout, 59 minutes of sign-off at 4 cores in three modes, and
two of the project's own scripts (`runs/release_1_2.rst`). The scripts are the placed floorplan
check on the final layout, the scan shift simulation of all 16 chains, the protocol's at-speed
capture from 16 random states, the four-state reset bench with the stress and narrow streams on the
final netlist, the Vt-mix report and the clock report with the `scan_en` tree's delays.
The SDC sets no slew limit on clock paths, so there is no clock slew script of our own.

## Hand-off views

`make views` writes them to `build/views` from the final database (records in `runs/handoff_views.rst` for release 1.0, `runs/release_1_1_signoff.rst` for release 1.1 and `runs/release_1_2.rst` for release 1.2). From release 1.2 the final database is the functional ECO's:

| view | file | made by |
|---|---|---|
| GDS | `kolda_ipr.gds` | KLayout merge of the final DEF with the kit's cell layouts |
| abstract | `kolda_ipr.lef` | M1 to M7 blocked over the die, M8 and M9 along the block's straps, supply pins on M9 |
| timing | `kolda_ipr_{slow,typical,fast}.lib` | one session a corner with only that corner loaded, extracted wires, tree propagated, no driving cell |
| netlist | `kolda_ipr.v` | final netlist without fill, decap and taps |
| parasitics | `kolda_ipr.spef` | one file, extracted with the kit's `rcx_patterns.rules` |
| constraints | `kolda_ipr_{func,shift,capture}.sdc` | written by the timer after the tree, read back on the final netlist |
| port timing | `kolda_ipr_ports.rpt` | every port's worst setup and hold slack from each Liberty view, with the top's derate on the block's cell, against flat timing, within 1 ps |
| scan chains | `kolda_ipr_scan.def` | DEF SCANCHAINS section, each chain's flops in shift order between its scan ports (after release 1.0) |
| test protocol | `kolda_ipr.stil`, `kolda_ipr_stil.rpt` | STIL (IEEE 1450-1999) signals, waveform tables, the 16 chains traced in the final netlist, load_unload, capture and at-speed capture procedures and test setup (`flow/stil.py`); the report gives the logic that the SRAMs leave untestable (release 1.1) |
| flat timing | `kolda_ipr_timing.rpt` | netlist, SPEF and capture-mode SDC timed at each corner alone, which must equal the final database's worst slack within 0.5 ps (functional SDC in release 1.0) |
| Vt mix | `kolda_ipr_vt_mix.rpt` | cells by threshold voltage and TT leakage at closure and after the functional ECO, with setup and hold at each corner on the base layout and after the ECO |

The timing views' input setup and hold arcs carry the SDC's derates (5% on cells and wires, 10% on
the SRAMs), but their clock-to-output arcs carry none: the top must give the block's Liberty cell a
cell-delay derate of 0.95 early and 1.05 late, and no check derate. With it, every port's slack from
the Liberty views was within 0.92 ps of flat timing at each corner in `make views` of the 6c7b9f7
run and again of the baee48f run (`kolda_ipr_ports.rpt`); without it, the outputs read up to 23.6 ps optimistic on the release
1.0 layout (`runs/handoff_views.rst`), which was not measured again. The written SDCs name the inputs' driving cell without a
library, so they can be read at any corner.

## Status

Release 1.2 is signed off: `make signoff` on a fresh clone of baee48f ended SIGNOFF PASS in the
`func`, `shift` and `capture` modes with `frozen` and `equiv` applied, and the project's six scripts
passed (floorplan, scan shift, scan capture, four-state reset and streams, Vt mix and clock report).
The lock check passed from a clone of the same commit beside the project, and in the release run
of f187156, which ended SIGNOFF PASS with the same figures (section "Release 1.2").
`signoff/pending` is empty. The locked limits name the `func` and `shift` modes only, so the capture
mode's clock and port entries, and the `[frozen]` section of the ECO with its goals, stand in the
sign-off configuration, which `signoff validate` accepted. Release 1.1 stays buildable at c09ee53.

Closed: the specification, interface and design review (`doc/`), the reference model and its cases,
the RTL of every unit at full size (frozen), the top-level testbench with its runs and cycle checks,
the constraints of all three modes, the whole flow from synthesis to GDS with scan stitched by clock
leaf, the `scan_en` tree, clock tree, hold repair, routing, an ECO stage with leakage recovery, fill
and the hand-off views with the Vt-mix report, their timing checks and the STIL protocol, the
integration notes, the test protocol with its bench, and the sign-off run. The hold buffers fell
from 9,242 to 982 by stitching the scan chains leaf by leaf after the tree (`runs/hold_buffers.rst`,
release 1.0; 1,076 on the release 1.1 layout), and TT leakage after recovery from 147 uW to 98.7 uW
with a give-back that follows the failing paths' fanout (`runs/eco_leakage_trace.rst`, release 1.0;
99.8 uW on the release 1.1 layout).

Open and known weaknesses:

- The cell count is over the 50,000 estimate: 78,265 synthesized cells in the release 1.1 netlist
  that the layout carries, mostly in the edge unit (raw edge buffer and the selection windows'
  reads) and the neighbour store (left column of 128 rows, row corner store), and 87,692 placed. The specification's "Sizes and margins" gives each unit's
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
- Global routing leaves 35 gcells over the capacity that it may fill, none by more than one track
  and none past the reserve; detailed routing fills them without a violation. The global route
  stage stops only on a gcell past its whole capacity (`runs/hold_buffers.rst`).
- Hold at FF is +10.2 ps at sign-off, on release 1.1's path into a line SRAM that the ECO left alone. A top's flat timing may read hold inside the block a few ps
  worse.
- The line SRAM inputs have 210 hold buffers (`make hold_classes` on the 6c7b9f7 run's layout, which
  the ECO kept), one
  to an input for the most part, so merging chains into delay cells saved little there; their growth
  at the global route's repair was not traced.
- Four states, closed for the lane and open for the line SRAMs. Release 1.2 closes the unknown
  samples of release 1.1's RTL (design review, finding B11): all twelve bench runs pass in four
  states, and `make reset_x` gives every beat of the stress and narrow streams on the final netlist
  known and equal to the model. Two weaknesses stay:
  - The gate-level part of `make reset_x` cannot fail on release 1.1's netlist. There the
    multiplier's partial products are AND gates, so the unknown tap times a weight of 0 already gave
    0; the unknown samples were an RTL simulation effect. The RTL bench does fail on release 1.1's
    RTL (`runs/four_state.rst`).
  - Finding B12, open: where a block reads a line word that nothing has written since reset while
    the block above it is still in flight, the word's spare valid bit and tag are unknown, and at
    gate level `line_spare_we`, then the edge unit's control state and `res_ready`, `recon_valid`
    and `desc_ready` go unknown. A probe showed it in the `ext`, `backpressure` and `reset` streams
    on the release 1.1 and 1.2 netlists alike; the RTL reads the unknown condition as false and
    does not show it. It is not in `make reset_x` (`tests/gates/reset_x.py --runs` runs those
    streams). That a stale spare of random value is harmless in silicon where the block in flight
    starts left of the column has not been shown. A top can load the line SRAMs with any known
    value before the first tile.
- A long run of 4-sample-wide blocks can hold the edge unit's line reads for up to about 400 cycles,
  because every fourth cycle merges a half word. The `narrow` run measures 1.949 samples a cycle;
  there is no target, and the rated streams have no such blocks.
- The SRAMs have typical views only, so every SRAM path, the power and the IR drop are estimates.
- The Liberty views' clock-to-output arcs carry no OCV derate, while their input setup and hold arcs
  carry the block's. A top that exempts the block's cell from derating read its outputs up to
  23.6 ps optimistic at TT on the release 1.0 layout (`runs/handoff_views.rst`); with a cell-delay
  derate of 0.95 and 1.05 on it, every port is within 0.92 ps of flat timing on the release 1.1
  layout (`kolda_ipr_ports.rpt`).
- Scan hand-off, narrowed: the protocol, the capture mode, the timed `scan_en` tree, the STIL view
  and the protocol bench are in, but no pattern generation or fault simulation was run, so there is
  no fault coverage figure. The STIL file was parsed by a public STIL parser in a scratch
  environment during development only, not in the release's run. The six SRAMs are outside the
  chains and never initialised: their read data is unknown in every capture, the 512 read capture
  flops must be masked at unload, and 640 cells (hold buffers, inverters and tie cells on the macro
  inputs) are observable only at the macros (`kolda_ipr_stil.rpt`). The block has no memory test.
- The scan capture bench has no delays: the timing of the capture, the shift and `scan_en` rests
  on sign-off's three modes. It sets 121 RTL register bits that have no flop in the netlist to 0,
  and its count of 3,286 flops that capture unknown SRAM data in some state comes from 16 random
  states, not from a structural bound.
- The multicycle path on `scan_en` (3 for setup, 2 for hold) holds only under the protocol's
  schedule. The scan capture bench asserts that schedule at the pins; sign-off does not prove it.
  A top that changes `scan_en` within two capture periods of a clock edge cannot use the block's
  capture constraints.
- With the `scan_en` tree's nets named like their driving buffers, sign-off's parasitics check
  counted those 911 nets as partly extracted, although the SPEF held every connection of them. The
  nets now carry names of their own (`scan_enable_*_out`) and the check passes; the check's reading
  of a net that shares an instance's name was not taken further (`runs/release_1_1.rst`).
