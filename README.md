# Kolda-IPR

Kolda-IPR is the AV1 intra prediction and reconstruction block of one decode pipe of a TV SoC's video
decoder. It takes transform-block descriptors from the parser and residuals from the inverse
transform, predicts every AV1 intra mode (DC, V, H, the directional modes with angle deltas and edge
filtering, the smooth modes, Paeth and CfL), takes palette and filter-intra predictions from their
own unit, adds the residuals and sends the reconstructed samples to the loop filter, four a cycle.
It is one flat level in ASAP7 at 1.05 GHz (952 ps at SS), with four 256x128 line SRAMs and two
64x64 CfL buffers.

![final layout](runs/routed.png)

## Targets and results

The RTL is frozen at commit 826498e. The layout is built by the flow of 87901ee and later; the
sign-off run (`make signoff` on the checkout of 3d34999) judged it SIGNOFF PASS, and the project's
own scripts all passed (record in `runs/frozen_signoff.rst`, figures in `runs/signoff.csv`). Paths
through the SRAMs, the power and the IR drop rest on the SRAMs' typical-only views and are estimates.

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| setup at SS, func | 952 ps, 30 ps uncertainty, 5% OCV | +16.6 ps, TNS 0 | sign-off slack | 3d34999 |
| hold at FF (and SS, TT) | met, 8 ps uncertainty | +10.4 ps (+29.6, +17.2) | sign-off slack | 3d34999 |
| scan shift at 200 MHz | met | setup +3,648 ps, hold +10.4 ps | sign-off slack, mode shift | 3d34999 |
| skew at port registers | at most 47.6 ps | 11.0 ps at SS | sign-off clocks | 3d34999 |
| static IR drop | at most 2% a rail | 1.22% VDD, 1.07% VSS | sign-off ir | 3d34999 |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 7.6%, RVT 78.7%, LVT 13.6% | `make vt_mix` | 3d34999 |
| TT leakage, closure and after recovery | report both | 240 uW, then 147 uW (cell sum) | `make vt_mix`, `runs/eco_leakage.rst` | 3d34999 |
| DRC, LVS | no class beyond a stock block's | 0 violations, clean | sign-off drc, lvs | 3d34999 |
| 8K60 workload rate | at least 2.9 samples a cycle | 3.538 | bench `+test=workload` | 3d34999 |
| stress stream rate | at least 2.9 samples a cycle | 2.964 | bench `+test=stress` | 3d34999 |
| neighbour loop gap | 10 cycles to the next prediction plus the reconstruction stage, at most 11 | 11 (9 for square 8x8 blocks) | bench `+test=latency` | 3d34999 |
| CfL gap | at most 11 cycles | 9 | bench `+test=latency` | 3d34999 |
| RTL coverage | 90% of lines and branches | 100% lines, 98.9% branches | sign-off coverage | 3d34999 |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 90% (93.3%, 85% before the `corner` run) | sign-off mutants (`--only`) | 3ecc0e3 |
| outline | 1.5:1 at 52% starting utilization | core 231.552 x 154.440 um (1.499:1, 52.0%), die 235.872 x 158.760 um | `make check_floorplan` | a2e0857 |
| power, workload at TT | (none) | 46.0 mW, 29.3 mW of it in the macros | sign-off power | 3d34999 |
| scan chains | 16, balanced within one flop | 1,202 to 1,203 flops, all shift | `make scan_shift` | 3d34999 |
| control outputs after reset | known in four states | known for 200 cycles | `make reset_x` | 3d34999 |
| cell count | about 50,000 | 78,271 synthesized, 96,038 placed | synthesis, final DEF | 3d34999 |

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
| `doc/` | specification, interface, design review |
| `runs/` | table of runs, run records, layout pictures and the sign-off figures |

## Building and testing

The project needs the machine's installed EDA tools (see `tools/README.rst`, which also says which
tool runs each step), the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the `signoff` command,
which is the project's sign-off.

    make check      # the test command: model, unit benches, sign-off bench, coverage and mutants,
                    # flow through scan stitching with its gates, equivalence, early sign-off,
                    # placed floorplan check
    make place      # synthesis and layout through detailed placement
    make gds        # layout through routing, ECO, fill and the GDS
    make signoff    # layout to GDS, the full sign-off run and the project's own scripts
    make views      # hand-off views in build/views
    make picture routed_picture

`make signoff` takes about an hour: ten minutes of layout at 8 threads from a clean checkout, and 50
minutes of sign-off at 4 cores. The project's own scripts follow it: the placed floorplan check on the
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

The timing views carry the SDC's derates (5% on cells and wires, 10% on the SRAMs), so a top that
applies its own derates counts them twice. The written SDCs name the slow corner's buffer as the
inputs' driving cell, so they need the SS Liberty loaded.

## Status

The block is signed off: `make signoff` ended SIGNOFF PASS on the frozen RTL's layout, and the
project's own scripts passed (floorplan, scan shift, four-state reset, Vt mix and clock report).
`signoff/pending` is empty. The first sign-off run on this layout had failed on one stale pending
row only, and the gate benches had not simulated because of a path in their file list; both are
mended (`runs/frozen_signoff.rst`).

Closed: the specification, interface and design review (`doc/`), the reference model and its cases,
the RTL of every unit at full size (frozen), the top-level testbench with its runs, the constraints of
both modes, the whole flow from synthesis to GDS with scan, clock tree, hold repair, routing, an ECO
stage with leakage recovery, fill and the hand-off views, and the sign-off run.

Open and known weaknesses:

- The cell count is over the 50,000 estimate: 78,271 synthesized cells, mostly in the edge unit and
  the neighbour store, and 96,038 placed, of which 9,242 are hold buffers (scan paths and the line
  SRAM inputs). The sign-off ceiling is 100,000.
- The RTL accepts `LANES` = 4 only (an elaboration check), because a beat is one aligned quad of a
  row and a line word is two beats.
- Three mutants survive the sign-off draw after the `corner` run, which caught two more.
  `slot_y_end[7]` of slot 3 stuck at 1 only adds scoreboard waits, so blocks take longer but stay
  right, and the bench checks no cycle counts. The control unit bench catches it. For
  `g_left_we[26].in_edge` stuck at 1 and `s1_left` stuck at 1 we argue, without a proof, that no
  output changes under the specification's input rules: the first writes raw row 26 only in cycles in
  which the real design writes rows past a short block's edge that no mode reads, and the second
  writes a row that the same block's last-column beat, or the bypass, overwrites before any read.
- Global routing leaves 26 gcells one track over the capacity that it may fill, in the edge unit's
  selection band; detailed routing fills them without a violation.
- The leakage recovery gives back its last two rounds whole, because swapping flops moves the clock
  arrival of their neighbours; this was not traced further (`runs/eco_leakage.rst`).
- In the four-state simulator the stress run shows unknown output samples from beat 47 on. They come
  from four-state pessimism alone: a directional lane whose above index clamps at AboveRow[maxBaseX]
  multiplies the next, never written, edge bank tap by a weight forced to 0 (`rtl/ipr_lane.sv`),
  and X times 0 stays X. Two-state runs from random starts, and four-state runs with the edge banks
  set to any known value after reset, pass with the same figures. The top-level bench therefore runs
  in two states only.
- A long run of 4-sample-wide blocks can hold the edge unit's line reads for up to about 400 cycles,
  because every fourth cycle merges a half word. The rated streams have no such blocks.
- The SRAMs have typical views only, so every SRAM path, the power and the IR drop are estimates.
