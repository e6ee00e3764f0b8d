# Kolda-IPR

Kolda-IPR is the AV1 intra prediction and reconstruction block of one decode pipe of a TV SoC's video
decoder. It takes transform-block descriptors from the parser and residuals from the inverse
transform, predicts every AV1 intra mode (DC, V, H, the directional modes with angle deltas and edge
filtering, the smooth modes, Paeth and CfL), takes palette and filter-intra predictions from their
own unit, adds the residuals and sends the reconstructed samples to the loop filter, four a cycle.
It is one flat level in ASAP7 with four 256x128 line SRAMs and two 64x64 CfL buffers, built in two
speed grades from the same RTL, outline and pins: the 1.05 GHz block (952 ps at SS, level
`kolda_ipr`, the default build) and the 1.2 GHz grade (833 ps at SS, level `kolda_ipr_1200`). The
current release is 2.3 (commit 2d591e3), which mends three faults of release 2.2's RTL: a block's
corner taken from a spare that held AV1's fill or an older sample, `recon_last` high for one cycle
into a reset, and a CfL Cr block that took the next group's average.

| 1.05 GHz | 1.2 GHz |
|---|---|
| ![final layout at 1.05 GHz](runs/routed.png) | ![final layout at 1.2 GHz](runs/routed_1200.png) |

## Targets and results

The RTL in `rtl/` is frozen at commit a24a718 and is the RTL of both layouts: make synthesizes it and
builds each layout from that synthesis, with no patch. The figures below come from `make signoff
SIGNOFF_ARGS=--record`, `make hold_classes` and `make views` on fresh clones of a24a718 beside the
project with empty build folders, one for each grade (run record "Release 2.3", figures in
`runs/signoff.csv`), unless the row names another run. Release 2.2's figures (3a86dac) stand beside
them. Paths through the SRAMs, the power and the IR drop rest on the SRAMs' typical-only views and
are estimates.

| target | requirement | 1.05 GHz | 1.2 GHz | release 2.2, 1.05 / 1.2 GHz | run |
|---|---|---|---|---|---|
| setup at SS, func | 952 ps (1.2 GHz: 833 ps), 30 ps uncertainty, 5% OCV | +13.1 ps, TNS 0 | +5.1 ps, TNS 0 | +11.3 / +11.0 ps | sign-off slack |
| hold at FF (and SS, TT) | met, 8 ps uncertainty | +10.6 ps (+27.1, +18.1) | +9.0 ps (+21.9, +14.7) | +11.1 / +9.7 ps | sign-off slack |
| hold at FF into a line SRAM | met | +26.2 ps, an estimate | +44.2 ps, an estimate | +45.3 / +39.3 ps | sign-off slack |
| scan shift at 200 MHz | met | setup +1,157.3 ps | setup +1,124.0 ps | +1,138.2 / +1,112.4 ps | sign-off slack, mode shift |
| at-speed capture | met at SS, TT and FF | setup +13.1 ps, hold +10.6 ps | setup +5.1 ps, hold +9.0 ps | met / met | sign-off slack, mode capture |
| `scan_en` to 19,968 SE pins | two functional periods outside (1,904 ps; 1,666 ps), multicycle 3 (setup) and 2 (hold) | setup +262.4, +460.1, +559.2 ps; hold +197.9, +143.7, +107.7 ps at SS, TT, FF | setup +98.7, +311.3, +417.0 ps; hold +212.1, +156.1, +121.6 ps | setup +225.8 / +91.0 ps at SS, hold +99.9 / +119.9 ps at FF | sign-off timing, mode capture |
| `scan_en` delay, pin to SE pins | (none) | latest 389.4 ps rising, 370.5 ps falling at SS | 429.8, 410.3 ps | 414.2 / 432.7 ps rising | `make clock_report`, extracted wires |
| final netlist equal to the synthesis of `rtl/` | proved | 126 of 126 outputs, 19,398 of 19,398 registers, 844 of 844 macro inputs | the same counts on the grade's synthesis | the same counts with 19,252 registers | sign-off equiv |
| valid output beats in four states, RTL | no unknown bit | 12 of 12 bench runs pass | (same RTL) |  | `make check_four_state` |
| control outputs and beats in four states, gate level | no unknown control output after reset, every transferred bit known and equal to the model | all 12 bench runs and the control bench pass on the final netlist and on the plain synthesis, with the two corner candidate flops watched too; both sign-off faults fail it | the same on the grade's netlists | the same, with the control outputs watched | `make reset_x`; sign-off faults |
| at-speed capture on the final netlist | every flop equal to the RTL, schedule kept | 16 random states, 0 mismatches | 16 states, 0 mismatches, at 833 ps | the same | `make scan_capture` |
| every macro access performed, read data held | (none) | all 8 clock pins, every access with its edge and every read checked, on the RTL and the final netlist | the same on the grade's netlist | the same | `make macro_access`, `macro_access_gates` |
| skew at port registers | at most 5% of the period (47.6 ps; 41.65 ps) | 10.5 ps in func, 16.9 ps in capture at SS | 12.3 ps in func, 23.6 ps in capture | 10.6, 31.4 / 14.0, 21.2 ps | sign-off clocks |
| static IR drop | at most 2% a rail, macros at 3 and 1.5 mW (1.2 GHz: 3.43 and 1.71 mW) added to their own power | 0.86% VDD | 0.99% VDD | 0.88% / 1.00% | sign-off ir |
| macro power, workload at TT | at most 15.0 mW (1.2 GHz: 17.14 mW), the IR analysis's figures | 1.42 mW, 0.64 mW of it at the clock pins | 1.52 mW, 0.73 mW of it at the clock pins | 1.43 / 1.52 mW | `make power_parts` |
| power, workload at TT | (none) | 33.43 mW by sign-off, 18.43 mW without the 15.00 mW that the limits add to the macros | 38.64 mW by sign-off, 21.50 mW without the 17.14 mW added | 33.99 / 38.20 mW (18.99 / 21.06 mW) | sign-off power, `make power_parts` |
| power by part, workload at TT | (none) | macros 1.42, clock network 5.23, registers 7.02, logic 4.76 mW | macros 1.52, clock network 6.19, registers 8.33, logic 5.47 mW | 1.43, 6.20, 6.74, 4.63 / 1.52, 6.18, 7.97, 5.40 mW | `make power_parts` |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 2.8%, RVT 77.3% | SLVT 6.1%, RVT 69.6% | SLVT 2.6%, RVT 78.1% / 6.6%, 64.3% | `make vt_mix` |
| TT leakage, closure and after recovery | after recovery at most release 2.0's 99.13 uW (1.2 GHz: release 2.1's 230.50 uW) | 229.01 uW, 84.18 uW | 426.78 uW, 153.52 uW | 227.21, 84.44 / 425.70, 168.88 uW | `make vt_mix` |
| hold buffers | at most release 2.0's 975 at 1.05 GHz, none on a line SRAM input | 956, none on the line SRAM inputs | 1,217, none on the line SRAM inputs | 957 / 1,099, none | `make hold_classes` |
| global route | within the reserve | 33 gcells over the adjusted capacity, 4 of them by more than one track, none past the reserve | 38, 2 of them by more than one track, none past the reserve | 21 / 28 | flow log, global route stage |
| DRC | no class beyond a stock block's | 0 markers in the judged rules; 55,478 markers in rules that stock blocks also break, not judged | 0 judged; 55,737 stock markers | 0; 55,778 / 57,307 | sign-off drc |
| LVS | clean | 7 of 7 items | 7 of 7 items | 7 of 7 | sign-off lvs |
| 8K60 workload rate | at least 2.9 samples a cycle | 3.538 | 3.538 | 3.538 | bench `+test=workload` |
| stress stream rate | at least 2.9 samples a cycle | 2.964 | 2.964 | 2.964 | bench `+test=stress` |
| neighbour loop gap | 10 cycles to the next prediction plus the reconstruction stage, at most 11 | 11 (9 for square 8x8 blocks) | 11 | 11 | bench `+test=latency` |
| CfL gap | at most 11 cycles | 9 | 9 | 9 | bench `+test=latency` |
| 4-sample-wide blocks | none (known limit) | 1.949 samples a cycle | 1.949 | 1.949 | bench `+test=narrow` |
| RTL coverage | 90% of lines and branches | 100% lines, 99.2% branches | the same | the same | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 100%, 85%, three control survivors (release runs of 2d591e3; the candidates, on the cases of a24a718, 90%, 85%) | the same | 100%, 90%, two survivors | sign-off mutants |
| outline, pins and abstract | 1.5:1 at 52% starting utilization, die at most 37,448 um2, release 2.0's pins | die 235.872 x 158.760 um (37,447 um2), abstract LEF equal to release 2.0's byte for byte | the same die, abstract LEF equal to release 2.0's byte for byte | release 2.0's | sign-off goals; `make views` |
| scan chains | 16, balanced within one flop | 1,211 to 1,212 flops, all shift | the same | 1,202 to 1,203 flops | `make scan_shift` |
| cell count | about 50,000 | 78,772 synthesized, 90,892 placed with 2,170 spare cells | 80,679, 93,687 | 77,954, 91,309 / 77,595, 93,367 | sign-off size, placement |
| metal-only ECO stops | each seen to fail | timing stop fails on a patch (setup -39.10 ps); router stop only on a one-line report, on the layout of 95e4dd5 |  | the same | run record "Metal-only ECO trial on the spare cells" |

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
                    # design checks, flow through scan stitching with its gates, the macro monitor on
                    # the RTL and its bad input, equivalence, early sign-off, placed floorplan check,
                    # scan chains re-stitched on the tree and proved equal to the RTL (all at 1.05 GHz)
    make place      # synthesis and layout through detailed placement
    make gds        # layout through routing, leakage recovery, fill and the GDS
    make signoff    # layout to GDS, the full sign-off run and the project's own scripts
    make views      # hand-off views in build/views
    make picture routed_picture spares_picture   # routed_picture writes runs/routed_1200.png with GRADE=1200
    make metal_eco  # a gate-level patch on the spare cells (METAL_ECO_PATCH, the trial by default)
    make formal     # miter proofs of two mutant survivors (four end undecided, s1_left in a counterexample)
    make hold_classes cell_classes   # hold buffers by class, placed cells by class

`make signoff` takes 75 to 110 minutes for either grade (83 and 111 minutes in release 2.3's runs, side by side and beside CI): 10 to 15 minutes of synthesis, layout and the GDS at 8
threads from a clean checkout, most of it in leakage recovery, then sign-off at 4 cores in three
modes and the project's own scripts. The two grades' runs went side by side (run record "Release
2.3"). The scripts are the placed floorplan check on the final layout, which also
holds every spare cell to the spares stage's own, the scan shift simulation of all 16 chains, the
protocol's at-speed capture from 16 random states, the four-state reset bench with every run of the
testbench on the final netlist and on the plain synthesis, the Vt-mix report, the clock report
with the `scan_en` tree's delays, the power by part with each macro against its IR figure (`make
power_parts`), and the macro monitor on the final netlist (`make macro_access_gates`). The SDC sets no slew limit on
clock paths, so there is no clock slew script of our own. The layout runs at `THREADS=8` (the default) and repeats exactly only at a fixed thread
count. Every stage's result lands in `build/`, which may be a link to a folder elsewhere. The
hand-off views, and the derate that a top must give the block's Liberty cell, are described in the
integration notes ("Views").

The repository holds these folders:

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module a file, `rtl/files.f` in dependency order |
| `tb/` | top-level testbench, models of the SRAM macros and of the clock-gate cell, and `tb/pending`, the one list of open items (one row) |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases (`tests/cases/`), unit testbenches (`tests/unit/`), gate-level benches (`tests/gates/`), miter proofs (`tests/formal/`), the macro monitor and clock gate duty bench (`tests/power/`), the metal-only ECO's trial patch and its bad patches (`tests/eco/`), sign-off's fault patch (`tests/faults/`) |
| `constraints/` | SDC of the functional, scan shift and at-speed capture modes, with the period as their parameter |
| `flow/` | layout scripts, one a stage (spare cells and the metal-only ECO among them), the pin table, the hand-off views, the floorplan check, the Vt-mix report and the report of setup by class of path (`path_classes.tcl`) |
| `tools/` | everything that names a tool of the flow: synthesis script, make include, ECO hook, versions |
| `signoff/` | sign-off configurations of both grades, the metal-only ECO trial's configuration and the locked limits |
| `designs/` | the 1.2 GHz grade's design file, `design.json` with the grade's period |
| `doc/` | specification, interface, design review, integration notes, release history |
| `runs/` | table of runs, run records, layout pictures and the sign-off figures |

## Status

Release 2.3 is the current release. The 1.05 GHz block is the default build (`make`, `build/`,
level `kolda_ipr`), and the 1.2 GHz grade builds with `GRADE=1200` (`build/1200`, level
`kolda_ipr_1200`). Both come from the RTL frozen at a24a718, on release 2.0's outline and pins,
with release 2.2's flow, which both grades share. The candidates on fresh clones of a24a718 ended SIGNOFF PASS at both
levels with 29 checks in the `func`, `shift` and `capture` modes and both faults caught. All eight
project scripts passed at 1.05 GHz and seven at 1.2 GHz, where the placed floorplan check fails on
the synthesized utilization: 0.529 against the 0.52 +/- 0.005 that it holds, because the grade's
synthesis of the new RTL puts 12,823 um2 of cells in the outline fixed at release 2.0 (placed
utilization 0.613, under 0.70). `make views` passed at both grades, the 1.2 GHz port comparison
included, and both abstract LEFs equal release 2.0's (run record "Release 2.3"). The release runs of
2d591e3 gave the same figures and final DEF and netlist files, their mutant check caught 100% and
85% on the release's cases, and CI on 2d591e3 passed 13 of 13 steps in 876 s (run record "Release
2.3: sign-off and views on a clean checkout").
`tb/pending`, the one list of open items, holds one row of the project's own: the locked `[power]
macro_mw`, which sign-off adds to each macro's own power where the specification gives it as the
macro's whole power for the IR analysis (run record "Power on the workload, by part"). Release 2.2 (3a86dac), release 2.1 (1855cc2), release
2.0 (31b7136) and releases 1.4 (8a7d274), 1.3 (51809fa), 1.2 (f187156), 1.1 (c09ee53) and 1.0
(34cbc46) stay buildable from their commits. The release history gives each release's changes, runs
and results. No release since 2.0 needed an ECO. The metal-only ECO stage and its trial patches
(`make metal_eco`, `tests/eco/`, `signoff/kolda_ipr_metal_trial.toml`) are outside the build and
CI, and the trial ran on the layout of 95e4dd5 (run record "Metal-only ECO trial on the spare
cells").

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
- Power on the workload by part, with each macro clock pin's access rate and the register clock gates' duty, measured on release 2.1 before any change (run record "Power on the workload, by part")
- Macro clock gating: each SRAM macro clock pin is clocked only in a cycle that reads or writes it, which takes the six macros from 14.30 to 1.43 mW at 1.05 GHz, with a monitor that checks every access and every read's data on the RTL and the final netlist (run record "Release 2.2")
- The 1.05 GHz block's leakage after recovery and hold buffers, back under release 2.0's: scan flops stay barred from repair at 952 ps, and the recovery counts a cell's own pins, keeps the electrical limits and runs down to 13 ps (run record "Release 2.2")
- A block's corner from reconstructed samples only, in every order that the specification allows, with the reported streams and the stored spares' cases in the testbench (run record "Release 2.3"; design review, B30)
- `recon_last` low from the first edge of a reset, which the locked testbench now checks (B31)
- A CfL Cr block's average from its own group (B32)

Open and known weaknesses:

- Three control mutants survive the sign-off draw, `g_left_we[26].in_edge` and `g_left_we[57].in_edge` stuck at 1 and `s1_left` stuck at 1. Unit-level miter proofs decide parts of `g_left_we[26].in_edge`, four end undecided at their 20-minute limit, and the `s1_left` miter now ends in a counterexample at the neighbour store's outputs, since the left column has a second reader whose values reach the line spares, so a better top-level test may exist for it (run records "Proofs for two surviving mutants" and "Release 2.3")
- The line spare drop changes no output since release 2.3, by reasoning and 20 tried streams, not by proof: an unknown valid bit that reaches the corner candidate flops is known again before the block is released. The reset X bench watches those flops, and the single terms of the drop were not measured again on the new corner logic (run record "Release 2.3")
- The corner of a block whose corner sample lies in a third block is defined only for the orders in the specification's rule, since the stores cannot keep every corner for every order (specification, "Function"; design review, B30)
- 33 gcells (1.05 GHz) and 38 (1.2 GHz) over the capacity that global routing may fill, none past the reserve; on release 2.2's layouts (21 and 28) they lay in the edge unit's selection band, at the CfL buffers and in the centre, and no region was tried for the selection band (run record "Placement regions for the SRAM channels and the output ports")
- The metal-only ECO stage's router stop was seen to fail only on a one-line violation report in a scratch session: the router cleared every patch that it was given, also with its iterations capped at one and at none (run record "Metal-only ECO trial on the spare cells")
- The trial's DRC covered only part of its wires in sign-off's windows; the rest was checked by the flow's deck on a clip (same run record)
- The flow's port slack can differ from sign-off's by a few ps either way, since a session with several corners loaded picks another register as the ports' reference (design review, B18)
- Port register skew in capture mode is 16.9 ps at 1.05 GHz and 23.6 ps at 1.2 GHz, within 47.6 and 41.65 ps, and it was 31.4 ps on release 2.2's 1.05 GHz layout: the SRAM channel gates' own buffers are balanced on placement estimates, and their flops come 2 to 30 ps from those estimates on routed wires (run record "Release 2.2"; design review, B29)
- The locked `[power] macro_mw` is added to each macro's own power, so sign-off's power and IR figures count every macro twice (`tb/pending`; design review, B23)
- The 1.2 GHz Liberty views of release 2.2's layout read `recon_ready` setup 4.15 ps (SS) to 4.71 ps (TT) better than flat timing, over the 1.0 ps that `make views` allows; release 2.3's 1.2 GHz views match within 1.0 ps at every port, and the cause on release 2.2's layout is not traced (run record "Release 2.2", "Hand-off views")
- At 1.2 GHz the placed floorplan check (`make GRADE=1200 final_floorplan`) fails on the synthesized utilization, 0.529 against 0.52 +/- 0.005, since the grade's synthesis of release 2.3's RTL holds 12,823 um2 of cells (1.05 GHz: 12,618 um2, 0.523) in release 2.0's fixed outline (run record "Release 2.3")
- The 1.2 GHz grade's setup at SS is +5.1 ps (release 2.2: +11.0 ps), on a path from a chroma line word's spare bits through the corner candidates to the edge output's valid flop, and its layout closed at +13.98 ps in the flow (run record "Release 2.3")
- The spare mix holds fewer full adders and OR2 in the west regions (66 each) than a fix as large as release 1.4's used (design review, B17)
- Cell count of 78,772 synthesized and 90,892 placed at 1.05 GHz, and 80,679, 93,687 at 1.2 GHz, over the 50,000 estimate and within the 100,000 ceiling (specification, "Sizes and margins")
- `LANES` = 4 only (an elaboration check), because a beat is one aligned quad of a row and a line word is two beats (specification, "Units")
- Hold at FF +10.6 ps (1.05 GHz) and +9.0 ps (1.2 GHz) inside the block, which a top's flat timing may read a few ps worse (integration, "Known limitations and open items")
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
