# Kolda-IPR

Kolda-IPR is the AV1 intra prediction and reconstruction block of one decode pipe of a TV SoC's video
decoder. It takes transform-block descriptors from the parser and residuals from the inverse
transform, predicts every AV1 intra mode (DC, V, H, the directional modes with angle deltas and edge
filtering, the smooth modes, Paeth and CfL), takes palette and filter-intra predictions from their
own unit, adds the residuals and sends the reconstructed samples to the loop filter, four a cycle.
It is one flat level in ASAP7 with four 256x128 line SRAMs and two 64x64 CfL buffers, built in two
speed grades from the same RTL, outline and pins: the 1.05 GHz block (952 ps at SS, level
`kolda_ipr`, the default build) and the 1.2 GHz grade (833 ps at SS, level `kolda_ipr_1200`). The
current release is 2.1 (commit 1855cc2), which adds the 1.2 GHz grade.

| 1.05 GHz | 1.2 GHz |
|---|---|
| ![final layout at 1.05 GHz](runs/routed.png) | ![final layout at 1.2 GHz](runs/routed_1200.png) |

## Targets and results

The RTL in `rtl/` is frozen at commit 6adf04e and is the RTL of both layouts: make synthesizes it and
builds each layout from that synthesis, with no patch. The figures below come from `make signoff
SIGNOFF_ARGS=--record` on fresh clones of b66e8ad beside the project with empty build folders, one
for each grade (run record "Release 2.1", figures in `runs/signoff.csv`), unless the row names
another run. The release runs on fresh clones of 1855cc2 ended SIGNOFF PASS at both levels with the
same layouts and figures (run record "Release 2.1: sign-off and views on a clean checkout"). Release 2.0's figure (31b7136) stands beside them. Paths
through the SRAMs, the power and the IR drop rest on the SRAMs' typical-only views and are
estimates.

| target | requirement | 1.05 GHz | 1.2 GHz | release 2.0 | run |
|---|---|---|---|---|---|
| setup at SS, func | 952 ps (1.2 GHz: 833 ps), 30 ps uncertainty, 5% OCV | +14.4 ps, TNS 0 | +13.5 ps, TNS 0 | +9.7 ps | sign-off slack |
| hold at FF (and SS, TT) | met, 8 ps uncertainty | +10.0 ps (+25.4, +16.2) | +9.7 ps (+25.3, +15.4) | +10.9 ps | sign-off slack |
| hold at FF into a line SRAM | met | +33.4 ps, an estimate | +37.3 ps, an estimate | +40.4 ps | sign-off slack |
| scan shift at 200 MHz | met | setup +1,094.4 ps | setup +1,127.3 ps | +1,102.3 ps | sign-off slack, mode shift |
| at-speed capture | met at SS, TT and FF | setup +14.4 ps, hold +10.0 ps | setup +13.5 ps, hold +9.7 ps | +9.7, +10.9 ps | sign-off slack, mode capture |
| `scan_en` to 19,814 SE pins | two functional periods outside (1,904 ps; 1,666 ps), multicycle 3 (setup) and 2 (hold) | setup +274.3, +465.1, +569.7 ps; hold +179.6, +117.1, +78.7 ps at SS, TT, FF | setup +147.0, +339.5, +440.5 ps; hold +194.7, +138.7, +100.5 ps | setup +273.1 ps at SS, hold +83.2 ps at FF | sign-off timing, mode capture |
| `scan_en` delay, pin to SE pins | (none) | latest 393.4 ps rising, 375.1 ps falling at SS | 416.3, 398.7 ps | 414.0, 398.1 ps | `make clock_report`, extracted wires |
| final netlist equal to the synthesis of `rtl/` | proved | 126 of 126 outputs, 19,245 of 19,245 registers, 844 of 844 macro inputs | the same counts on the grade's synthesis | the same | sign-off equiv |
| valid output beats in four states, RTL | no unknown bit | 12 of 12 bench runs pass | (same RTL) | | `make check_four_state` |
| control outputs and beats in four states, gate level | no unknown control output after reset, every transferred bit known and equal to the model | all 12 bench runs and the control bench pass on the final netlist and on the plain synthesis; both sign-off faults fail it | the same on the grade's netlists | | `make reset_x`; sign-off faults |
| at-speed capture on the final netlist | every flop equal to the RTL, schedule kept | 16 random states, 0 mismatches | 16 states, 0 mismatches, at 833 ps | | `make scan_capture` |
| skew at port registers | at most 5% of the period (47.6 ps; 41.65 ps) | 31.7 ps in func, 35.3 ps in capture at SS | 12.0 ps in func, 28.1 ps in capture | 12.9, 20.6 ps | sign-off clocks |
| static IR drop | at most 2% a rail, macros at 3 and 1.5 mW (1.2 GHz: 3.43 and 1.71 mW) | 1.22% VDD | 1.39% VDD | 1.22% | sign-off ir |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 4.5%, RVT 72.2% | SLVT 10.6%, RVT 65.4% | SLVT 3.7%, RVT 74.6% | `make vt_mix` |
| TT leakage, closure and after recovery | report both | 244.25 uW, 122.58 uW | 437.49 uW, 230.50 uW | 201.87, 99.13 uW | `make vt_mix` |
| SLVT on the 100 worst paths | report | 331 of 1,402 cells | 525 of 1,365 cells | | `flow/path_classes.tcl`, final stage |
| hold buffers | (none) | 1,350, none on the line SRAM inputs | 1,045, none on the line SRAM inputs | 975, none | `make hold_classes` |
| global route | within the reserve | 20 gcells over the adjusted capacity, none at an SRAM edge, none past the reserve | 15, none at an SRAM edge, none past the reserve | 17, 11 at SRAM edges | flow log, global route stage |
| DRC | no class beyond a stock block's | 0 markers in the judged rules; 56,077 markers in 14 rules that stock blocks also break, not judged (77 of 384 windows) | 0 judged; 55,817 stock markers | 0; 56,168 | sign-off drc |
| LVS | clean | 7 of 7 items | 7 of 7 items | 7 of 7 | sign-off lvs |
| 8K60 workload rate | at least 2.9 samples a cycle | 3.538 | 3.538 | 3.538 | bench `+test=workload` |
| stress stream rate | at least 2.9 samples a cycle | 2.964 | 2.964 | 2.964 | bench `+test=stress` |
| neighbour loop gap | 10 cycles to the next prediction plus the reconstruction stage, at most 11 | 11 (9 for square 8x8 blocks) | 11 | 11 | bench `+test=latency` |
| CfL gap | at most 11 cycles | 9 | 9 | 9 | bench `+test=latency` |
| 4-sample-wide blocks | none (known limit) | 1.949 samples a cycle | 1.949 | 1.949 | bench `+test=narrow` |
| RTL coverage | 90% of lines and branches | 100% lines, 99.2% branches | the same | the same | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 100%, 90%, two survivors | 100%, 90%, the same two | the same | sign-off mutants |
| outline, pins and abstract | 1.5:1 at 52% starting utilization, die at most 37,448 um2, release 2.0's pins | die 235.872 x 158.760 um (37,447 um2), abstract LEF equal to release 2.0's byte for byte | the same die and LEF | | sign-off goals; `make views` |
| power, workload at TT | (none) | 46.97 mW, 29.3 mW of it in the macros | 54.08 mW, 33.4 mW in the macros | 46.53 mW | sign-off power |
| scan chains | 16, balanced within one flop | 1,202 to 1,203 flops, all shift | the same | the same | `make scan_shift` |
| cell count | about 50,000 | 77,658 synthesized, 91,031 placed with 2,170 spare cells | 78,082, 92,446 | 77,658, 90,117 | sign-off size, placement |
| metal-only ECO stops | each seen to fail | timing stop fails on a patch (setup -39.10 ps); router stop only on a one-line report | | neither seen | run record "Metal-only ECO trial on the spare cells" |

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

`GRADE` selects the speed grade: `make TARGET` builds and checks the 1.05 GHz block in `build/`, and
`make GRADE=1200 TARGET` the 1.2 GHz grade in `build/1200`, from the same RTL, scripts and
constraints, whose only parameter is the period (`PERIOD_PS`). Sign-off runs
`signoff/kolda_ipr.toml` or `signoff/kolda_ipr_1200.toml` accordingly. The main targets:

    make check      # the test command, as .ci/run calls it: model, unit benches, the testbench in
                    # four states, sign-off bench, coverage and mutants, the 1.2 GHz grade's lock and
                    # design checks, flow through scan stitching with its gates, equivalence, early
                    # sign-off, placed floorplan check, scan chains re-stitched on the tree and proved
                    # equal to the RTL (all at 1.05 GHz)
    make place      # synthesis and layout through detailed placement
    make gds        # layout through routing, leakage recovery, fill and the GDS
    make signoff    # layout to GDS, the full sign-off run and the project's own scripts
    make views      # hand-off views in build/views
    make picture routed_picture spares_picture   # routed_picture writes runs/routed_1200.png with GRADE=1200
    make metal_eco  # a gate-level patch on the spare cells (METAL_ECO_PATCH, the trial by default)
    make formal     # miter proofs of two mutant survivors (three end undecided and fail)
    make hold_classes cell_classes   # hold buffers by class, placed cells by class

`make signoff` takes about 60 minutes for either grade: six minutes of synthesis, layout and the GDS at
8 threads from a clean checkout, then sign-off at 4 cores in three modes and the project's own
scripts. The two grades' runs went side by side in 59 minutes each (run record "Release 2.1"). The scripts are the placed floorplan check on the final layout, which also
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
| `tb/` | top-level testbench, models of the SRAM macros and of the clock-gate cell, and `tb/pending`, the one list of open sign-off items (empty) |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases (`tests/cases/`), unit testbenches (`tests/unit/`), gate-level benches (`tests/gates/`), miter proofs (`tests/formal/`), the metal-only ECO's trial patch and its bad patches (`tests/eco/`), sign-off's fault patch (`tests/faults/`) |
| `constraints/` | SDC of the functional, scan shift and at-speed capture modes, with the period as their parameter |
| `flow/` | layout scripts, one a stage (spare cells and the metal-only ECO among them), the pin table, the hand-off views, the floorplan check, the Vt-mix report and the report of setup by class of path (`path_classes.tcl`) |
| `tools/` | everything that names a tool of the flow: synthesis script, make include, ECO hook, versions |
| `signoff/` | sign-off configurations of both grades, the metal-only ECO trial's configuration and the locked limits |
| `designs/` | the 1.2 GHz grade's design file, `design.json` with the grade's period |
| `doc/` | specification, interface, design review, integration notes, release history |
| `runs/` | table of runs, run records, layout pictures and the sign-off figures |

## Status

Release 2.1 is the current release. The 1.05 GHz block is the default build (`make`, `build/`,
level `kolda_ipr`), and the 1.2 GHz grade builds with `GRADE=1200` (`build/1200`, level
`kolda_ipr_1200`). Both come from the RTL frozen at 6adf04e, unchanged since release 2.0, on release
2.0's outline and pins, with a flow that both grades share. Release 2.1 changed the flow, so the
1.05 GHz block was built and signed off again. The figures of the 1.05 GHz column come from the
candidate run on a fresh clone of b66e8ad at level `kolda_ipr`, those of the 1.2 GHz column from the
run on a second fresh clone of the same commit at level `kolda_ipr_1200`. Both ended SIGNOFF PASS
with 29 checks in the `func`, `shift` and `capture` modes, both faults caught and all six project
scripts passed, and `make views` passed for both (run record "Release 2.1"). The release runs of
1855cc2 ended SIGNOFF PASS at both levels with the same figures and final DEF and netlist files,
`make views` passed for both, and CI on 1855cc2 passed 11 of 11 steps in 709 s (run record "Release
2.1: sign-off and views on a clean checkout").
`tb/pending`, the one list of open items, holds no row. Release 2.0 (31b7136) and releases 1.4
(8a7d274), 1.3 (51809fa), 1.2 (f187156), 1.1 (c09ee53) and 1.0 (34cbc46) stay buildable from their
commits. The release history gives each release's changes, runs and results.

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
- The 1.2 GHz grade: its first placement on release 2.0's flow with the worst paths by class, and its closure with placement regions, scan flops free for repair, port budgets read on each stage's wires and the SRAM channel clock gates hung on buffers of their own (run records "The 1.2 GHz grade: first placement and its worst paths" and "The 1.2 GHz grade: closure"; integration, "The 1.2 GHz grade")
- Crowding at the SRAM edges: release 2.0's channel region got no member, since the database escapes the brackets in the names that it matched; the regions now hold the channel registers, and neither grade has a gcell over capacity at an SRAM edge (run record "Placement regions for the SRAM channels and the output ports")
- Ready fanout: the output ports' registers and skid FIFOs stand at their pins, where repair builds the ready trees (same run record)
- The metal-only ECO stage's timing stop, seen to fail on a patch of two spare buffers in series, and the trial's DRC, LVS and slack run through sign-off (run record "Metal-only ECO trial on the spare cells")

Open and known weaknesses:

- Two mutants survive the sign-off draw, `g_left_we[26].in_edge` and `s1_left` stuck at 1. Unit-level miter proofs decide parts of each, three proofs end undecided at their 20-minute limit, and neither is proved unobservable at the block's outputs (run record "Proofs for two surviving mutants")
- The line spare drop at the top level: the case `line_spare` with the other runs catches eight of thirteen single terms removed, and `rc_last`, `flag_above[0]`, `bypass_we_above[0]` and `!bypass_event` removed are caught by no run (run record "Directed cases for a scoreboard survivor and the line spare drop")
- 20 gcells (1.05 GHz) and 15 (1.2 GHz) over the capacity that global routing may fill, none past the reserve and none at an SRAM edge, in the edge unit's selection band, at the CfL buffers and in the centre; no region was tried for the selection band (run record "Placement regions for the SRAM channels and the output ports")
- The metal-only ECO stage's router stop was seen to fail only on a one-line violation report in a scratch session: the router cleared every patch that it was given, also with its iterations capped at one and at none (run record "Metal-only ECO trial on the spare cells")
- The trial's DRC covered only part of its wires in sign-off's windows; the rest was checked by the flow's deck on a clip (same run record)
- The flow's port slack can differ from sign-off's by a few ps either way, since a session with several corners loaded picks another register as the ports' reference (design review, B18)
- The 1.05 GHz block's TT leakage after recovery rose from 99.13 to 122.58 uW and its hold buffers from 975 to 1,350, since repair now gives flops faster threshold voltages; its port register skew in capture rose from 20.6 to 35.3 ps, within 47.6 ps (release history, "Release 2.1")
- The spare mix holds fewer full adders and OR2 in the west regions (66 each) than a fix as large as release 1.4's used (design review, B17)
- Cell count of 77,658 synthesized and 91,031 placed at 1.05 GHz, and 78,082 and 92,446 at 1.2 GHz, over the 50,000 estimate and within the 100,000 ceiling (specification, "Sizes and margins")
- `LANES` = 4 only (an elaboration check), because a beat is one aligned quad of a row and a line word is two beats (specification, "Units")
- Hold at FF +10.0 ps (1.05 GHz) and +9.7 ps (1.2 GHz) inside the block, which a top's flat timing may read a few ps worse (integration, "Known limitations and open items")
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
