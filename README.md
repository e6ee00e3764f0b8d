# Kolda-IPR

Kolda-IPR is the AV1 intra prediction and reconstruction block of one decode pipe of a TV SoC's video
decoder. It takes transform-block descriptors from the parser and residuals from the inverse
transform, predicts every AV1 intra mode (DC, V, H, the directional modes with angle deltas and edge
filtering, the smooth modes, Paeth and CfL), takes palette and filter-intra predictions from their
own unit, adds the residuals and sends the reconstructed samples to the loop filter, four a cycle.
It is one flat level in ASAP7 at 1.05 GHz (952 ps at SS), with four 256x128 line SRAMs and two
64x64 CfL buffers. The current release is 2.0 (commit 31b7136), a layout built afresh from the RTL in
`rtl/`, with spare cells for metal-only fixes.

![final layout](runs/routed.png)

## Targets and results

The RTL in `rtl/` is frozen at commit 6adf04e and is the RTL of the layout: make synthesizes it and
builds the layout from that synthesis, with no patch. The figures below come from `make signoff
SIGNOFF_ARGS=--record` on a fresh clone of 90528da with an empty build folder (run record "Release
2.0", figures in `runs/signoff.csv`), unless the row names another run. Release 1.4's figure stands
beside where it differs. Paths through the SRAMs, the power and the IR drop rest on the SRAMs'
typical-only views and are estimates.

| target | requirement | measured | release 1.4 | run |
|---|---|---|---|---|
| setup at SS, func | 952 ps, 30 ps uncertainty, 5% OCV | +9.7 ps, TNS 0 (from `edge_ready`) | +13.9 ps | sign-off slack |
| hold at FF (and SS, TT) | met, 8 ps uncertainty | +10.9 ps (+29.1, +17.3), on a scan hop in the edge unit; +40.4 ps into a line SRAM, an estimate | +10.4 ps into a line SRAM | sign-off slack |
| scan shift at 200 MHz | met | setup +1,102.3 ps, hold +10.9 ps | +1,207.4 ps | sign-off slack, mode shift |
| at-speed capture, 952 ps | met at SS, TT and FF | setup +9.7 ps, hold +10.9 ps (the functional paths' worst) | +13.9, +10.4 ps | sign-off slack, mode capture |
| `scan_en` to 19,814 SE pins | 1,904 ps outside, multicycle 3 (setup) and 2 (hold) | setup +273.1, +457.4, +555.6 ps; hold +173.9, +117.4, +83.2 ps at SS, TT, FF | setup +262.6 ps at SS, hold +96.1 ps at FF | sign-off timing, mode capture |
| `scan_en` delay, pin to SE pins | (none) | latest 414.0 ps rising, 398.1 ps falling at SS | 434.1, 416.2 ps | `make clock_report`, extracted wires |
| final netlist equal to the synthesis of `rtl/` | proved | 126 of 126 outputs, 19,245 of 19,245 registers, 844 of 844 macro inputs, under load too | | sign-off equiv; run record "The equivalence check under load" |
| valid output beats in four states, RTL | no unknown bit | 12 of 12 bench runs pass | | `make check_four_state` |
| control outputs and beats in four states, gate level | no unknown control output after reset, every transferred bit known and equal to the model | all 12 bench runs and the 200-cycle control bench pass on the final netlist and on the plain synthesis; both sign-off faults fail it | | `make reset_x`; sign-off faults |
| at-speed capture on the final netlist | every flop equal to the RTL, schedule kept | 16 random states, 0 mismatches | | `make scan_capture` |
| skew at port registers | at most 47.6 ps | 12.9 ps in func, 20.6 ps in capture at SS | 12.4, 14.3 ps | sign-off clocks |
| static IR drop | at most 2% a rail | 1.22% VDD | 1.23% | sign-off ir |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 3.7%, RVT 74.6%, LVT 21.8% | SLVT 4.3%, RVT 76.0% | `make vt_mix` |
| TT leakage, closure and after recovery | report both | 201.87 uW at closure, 99.13 uW after recovery, spare cells included, cell sum | 221.9, 101.87 uW | `make vt_mix` |
| hold buffers | (none) | 975, none on the line SRAM inputs | 1,076, 210 on the line SRAM inputs | `make hold_classes` |
| global route | within the reserve | 17 gcells over the adjusted capacity, none past the reserve | 35 | flow log, global route stage |
| DRC | no class beyond a stock block's | the deck's 258 rules on 77 of the die's 384 windows: 0 markers in the judged rules; 56,168 markers in 14 rules that stock blocks also break, not judged | 54,927 stock markers | sign-off drc |
| LVS | clean | 7 of 7 items (no device extraction in the kit: metal and vias traced to the cells' pins) | | sign-off lvs |
| 8K60 workload rate | at least 2.9 samples a cycle | 3.538 | | bench `+test=workload` |
| stress stream rate | at least 2.9 samples a cycle | 2.964 | | bench `+test=stress` |
| neighbour loop gap | 10 cycles to the next prediction plus the reconstruction stage, at most 11 | 11 (9 for square 8x8 blocks) | | bench `+test=latency` |
| CfL gap | at most 11 cycles | 9 | | bench `+test=latency` |
| 4-sample-wide blocks | none (known limit) | 1.949 samples a cycle | | bench `+test=narrow` |
| RTL coverage | 90% of lines and branches | 100% lines, 99.2% branches | | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 100%, 90%, two survivors | 96.7%, 90%, three survivors | sign-off mutants |
| outline and pins | 1.5:1 at 52% starting utilization, die at most 37,448 um2 | core 231.552 x 154.440 um (1.499:1), die 235.872 x 158.760 um (37,447 um2), every pin where release 1.4 has it, abstract LEF equal byte for byte | | sign-off goals; `make check_floorplan`; `make views` |
| power, workload at TT | (none) | 46.53 mW, 29.3 mW of it in the macros | 46.06 mW | sign-off power |
| scan chains | 16, balanced within one flop | 1,202 to 1,203 flops, all shift | | `make scan_shift` |
| cell count | about 50,000 | 77,658 synthesized, 90,117 placed with 2,170 spare cells | 77,759, 88,057 | sign-off size, placement |
| metal-only ECO trial | `frozen` with base layers, pins and outline kept | 5 gates on spares, 0 cells added, removed, resized or moved, 19 nets rerouted | (no spares) | run record "Metal-only ECO trial on the spare cells" |

## Building and testing

The project needs these tools:

- GNU make, Python 3, perl, `/usr/bin/time` and `realpath` (`.ci/run` installs the last three where
  they are missing)
- the ASAP7 kit under `$FLOW_HOME/platforms/asap7` (`.ci/run` sets `FLOW_HOME` to `/opt/orfs/flow`
  when it is unset)
- the machine's `signoff` command, which is the project's sign-off
- the installed synthesis, layout, simulation and equivalence tools, and the open tools that draw
  the pictures and merge the GDS

Everything that names these tools is kept in `tools/`, whose README gives their versions and which
tool runs each step.

The main targets:

    make check      # the test command, as .ci/run calls it: model, unit benches, the testbench in
                    # four states, sign-off bench, coverage and mutants, flow through scan stitching
                    # with its gates, equivalence, early sign-off, placed floorplan check, scan chains
                    # re-stitched on the tree and proved equal to the RTL
    make place      # synthesis and layout through detailed placement
    make gds        # layout through routing, leakage recovery, fill and the GDS
    make signoff    # layout to GDS, the full sign-off run and the project's own scripts
    make views      # hand-off views in build/views
    make picture routed_picture spares_picture
    make metal_eco  # a gate-level patch on the spare cells (METAL_ECO_PATCH, the trial by default)
    make formal     # miter proofs of two mutant survivors (three end undecided and fail)
    make hold_classes cell_classes   # hold buffers by class, placed cells by class

`make signoff` takes about 65 minutes: six minutes of synthesis, layout and the GDS at 8 threads
from a clean checkout, then sign-off at 4 cores in three modes and the project's own scripts (run
record "Release 2.0"). The scripts are the placed floorplan check on the final layout, which also
holds every spare cell to the spares stage's own, the scan shift simulation of all 16 chains, the
protocol's at-speed capture from 16 random states, the four-state reset bench with every run of the
testbench on the final netlist and on the plain synthesis, the Vt-mix report, and the clock report
with the `scan_en` tree's delays. The SDC sets no slew limit on
clock paths, so there is no clock slew script of our own. The layout runs at `THREADS=8` (the default) and repeats exactly only at a fixed thread
count. Every stage's result lands in `build/`, which may be a link to a folder elsewhere. The
hand-off views, and the derate that a top must give the block's Liberty cell, are described in the
integration notes ("Views").

The repository holds these folders:

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module a file, `rtl/files.f` in dependency order |
| `tb/` | top-level testbench, models of the SRAM macros and of the clock-gate cell |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases (`tests/cases/`), unit testbenches (`tests/unit/`), gate-level benches (`tests/gates/`), miter proofs (`tests/formal/`), the metal-only ECO's trial patch (`tests/eco/`), sign-off's fault patch (`tests/faults/`) |
| `constraints/` | SDC of the functional, scan shift and at-speed capture modes |
| `flow/` | layout scripts, one a stage (spare cells and the metal-only ECO among them), the pin table, the hand-off views, the floorplan check and the Vt-mix report |
| `tools/` | everything that names a tool of the flow: synthesis script, make include, ECO hook, versions |
| `signoff/` | sign-off configuration, the metal-only ECO trial's configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes, release history |
| `runs/` | table of runs, run records, layout pictures and the sign-off figures |

## Status

Release 2.0 is the current release. The RTL in `rtl/` is the layout's: it was frozen at 6adf04e, with
the RTL changes of releases 1.2 and 1.3 folded in, and `eco/` holds no patch. Its layout was built
afresh on release 1.4's outline and pins, with spare cells for metal-only fixes. The sign-off of the
release candidate on a fresh clone of 90528da passed 28 checks in the `func`, `shift` and `capture`
modes and all six project scripts; its `faults` check could not copy the project when the disk
filled, and a `--only faults` run of the same build then caught both faults (run record "Release 2.0"). The
release run of 31b7136 ended SIGNOFF PASS with 29 checks, both faults caught and all six project
scripts passed, with the same figures and layout files, and `make views` passed (run record "Release
2.0: sign-off and views on a clean checkout"). `signoff/pending` is empty. Releases 1.4 (8a7d274), 1.3 (51809fa), 1.2 (f187156), 1.1
(c09ee53) and 1.0 (34cbc46) stay buildable from their commits. The release history gives each
release's changes, runs and results.

Closed:

- Specification, interface and reference model with its cases (specification, "Test cases")
- Design review, with every finding closed or answered (design review)
- RTL of every unit at full size, frozen for release 2.0 at 6adf04e with the changes of releases 1.2 and 1.3 (release history, "Release 2.0")
- Top-level testbench with its runs and cycle checks (integration, "Throughput")
- Constraints of the `func`, `shift` and `capture` modes (integration, "Clock")
- Flow from synthesis to GDS with spare cells placed before global placement, scan stitched by clock leaf, the `scan_en` and clock trees, hold repair, routing, leakage recovery and fill (run table "Runs"; release history, "Release 2.0")
- Metal-only ECO stage on the spare cells, tried on one patch and judged by sign-off's `frozen` check with the base layers kept (run record "Metal-only ECO trial on the spare cells")
- Test protocol with its bench, the capture mode and the timed `scan_en` tree (integration, "Test protocol"; release history, "Release 1.1")
- Unknown samples and control outputs in four-state simulation, B11 and B12, and unknown CfL samples of an ECO script's fault, B13 (integration, "Four-state simulation")
- The `slot_y_end[7]` mutant, caught by the directed case `far_above` (run record "Directed cases for a scoreboard survivor and the line spare drop")
- Hold buffers on the line SRAM inputs, now none, and hold at FF into a line SRAM, now +40.4 ps (run record "Line SRAM clock, hold buffers and crowding at the SRAM edges")
- Sign-off's equivalence check under load: the solver's wall-clock budget, doubled by `patience = 2`, and every point decided beside CI and a layout build (run record "The equivalence check under load")
- Hand-off views with the Vt-mix report, their timing checks and the STIL protocol, and the integration notes (integration, "Views")

Open and known weaknesses:

- Two mutants survive the sign-off draw, `g_left_we[26].in_edge` and `s1_left` stuck at 1. Unit-level miter proofs decide parts of each, three proofs end undecided at their 20-minute limit, and neither is proved unobservable at the block's outputs (run record "Proofs for two surviving mutants")
- The line spare drop at the top level: the case `line_spare` with the other runs catches eight of thirteen single terms removed, and `rc_last`, `flag_above[0]`, `bypass_we_above[0]` and `!bypass_event` removed are caught by no run (run record "Directed cases for a scoreboard survivor and the line spare drop")
- 17 gcells over the capacity that global routing may fill, none past the reserve, traced to the luma read captures placed outside their channel and to the edge unit's selection band; a placement region for the captures was not honoured by the placer (run record "Line SRAM clock, hold buffers and crowding at the SRAM edges")
- Setup at SS +9.7 ps, 4.2 ps less than release 1.4's, on the `edge_ready` input path (release history, "Release 2.0")
- The spare mix holds fewer full adders and OR2 in the west regions (66 each) than a fix as large as release 1.4's used (design review, B17)
- The metal-only ECO stage's stops on a router violation and a new timing miss were not seen to fail, and its trial was not run through sign-off's DRC, LVS or timing (run record "Metal-only ECO trial on the spare cells")
- Cell count of 77,658 synthesized and 90,117 placed, over the 50,000 estimate and within the 100,000 ceiling (specification, "Sizes and margins")
- `LANES` = 4 only (an elaboration check), because a beat is one aligned quad of a row and a line word is two beats (specification, "Units")
- Hold at FF +10.9 ps inside the block, which a top's flat timing may read a few ps worse (integration, "Known limitations and open items")
- Gate-level four-state bench that cannot fail on release 1.1's netlist for B11 (release history, "Release 1.2")
- 4-sample-wide blocks at 1.949 samples a cycle, holding the line reads for up to about 400 cycles, with no target (integration, "Throughput")
- Rate of streams with palette or filter-intra blocks not measured (integration, "Throughput")
- SRAM paths, power and IR drop as estimates on typical-only views (integration, "SRAM views")
- Liberty views whose clock-to-output arcs carry no OCV derate, so the top must derate the block's cell (integration, "Views")
- DRC drawn on windows, so the top's full-chip DRC is the first of the whole block area (integration, "Known limitations and open items")
- Scan hand-off without pattern generation or fault coverage, with the SRAMs unknown in capture and no memory test (integration, "Test protocol" and "Scan")
- STIL file parsed outside the project during development only, not in the release's run (run record "Release 1.1: capture mode, timed scan enable and test protocol", "What was not run or checked")
- Scan capture bench without delays, with its flops that capture unknown SRAM data counted from 16 random states, not bounded (run record "Release 1.1: capture mode, timed scan enable and test protocol", "What was not run or checked")
- `scan_en` multicycle path that holds only under the protocol's schedule, asserted by the scan capture bench and not proved by sign-off (integration, "Test protocol")
- How sign-off's parasitics check reads a net named like an instance, not taken further (release history, "Release 1.1")
