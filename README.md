# Kolda-IPR

Kolda-IPR is the AV1 intra prediction and reconstruction block of one decode pipe of a TV SoC's video
decoder. It takes transform-block descriptors from the parser and residuals from the inverse
transform, predicts every AV1 intra mode (DC, V, H, the directional modes with angle deltas and edge
filtering, the smooth modes, Paeth and CfL), takes palette and filter-intra predictions from their
own unit, adds the residuals and sends the reconstructed samples to the loop filter, four a cycle.
It is one flat level in ASAP7 with four 256x128 line SRAMs and two 64x64 CfL buffers, built in two
speed grades from the same RTL, outline and pins: the 1.05 GHz block (952 ps at SS, level
`kolda_ipr`, the default build) and the 1.2 GHz grade (833 ps at SS, level `kolda_ipr_1200`). The
current release is 2.2 (commit 3a86dac), which clocks each SRAM macro only in a cycle that reads or
writes it and brings the 1.05 GHz block's leakage and hold buffers back under release 2.0's.

| 1.05 GHz | 1.2 GHz |
|---|---|
| ![final layout at 1.05 GHz](runs/routed.png) | ![final layout at 1.2 GHz](runs/routed_1200.png) |

## Targets and results

The RTL in `rtl/` is frozen at commit bc1f8a2 and is the RTL of both layouts: make synthesizes it and
builds each layout from that synthesis, with no patch. The 1.05 GHz figures below come from `make
signoff SIGNOFF_ARGS=--record` on a fresh clone of dfd61f1 beside the project with an empty build
folder, whose layout fef9f15 rebuilds byte for byte, and the 1.2 GHz figures from the same run on a
fresh clone of fef9f15 (run record "Release 2.2", figures in `runs/signoff.csv`), unless the row
names another run. Release 2.1's figures (1855cc2) stand beside them. Paths through the SRAMs, the
power and the IR drop rest on the SRAMs' typical-only views and are estimates.

| target | requirement | 1.05 GHz | 1.2 GHz | release 2.1, 1.05 / 1.2 GHz | run |
|---|---|---|---|---|---|
| setup at SS, func | 952 ps (1.2 GHz: 833 ps), 30 ps uncertainty, 5% OCV | +11.3 ps, TNS 0 | +11.0 ps, TNS 0 | +14.4 / +13.5 ps | sign-off slack |
| hold at FF (and SS, TT) | met, 8 ps uncertainty | +11.1 ps (+28.8, +17.8) | +9.7 ps (+25.6, +16.7) | +10.0 / +9.7 ps | sign-off slack |
| hold at FF into a line SRAM | met | +45.3 ps, an estimate | +39.3 ps, an estimate | +33.4 / +37.3 ps | sign-off slack |
| scan shift at 200 MHz | met | setup +1,138.2 ps | setup +1,112.4 ps | +1,094.4 / +1,127.3 ps | sign-off slack, mode shift |
| at-speed capture | met at SS, TT and FF | setup +11.3 ps, hold +11.1 ps | setup +11.0 ps, hold +9.7 ps | met / met | sign-off slack, mode capture |
| `scan_en` to 19,822 SE pins | two functional periods outside (1,904 ps; 1,666 ps), multicycle 3 (setup) and 2 (hold) | setup +225.8, +428.4, +540.7 ps; hold +190.9, +137.2, +99.9 ps at SS, TT, FF | setup +91.0, +311.3, +433.8 ps; hold +202.1, +155.8, +119.9 ps | setup +274.3 / +147.0 ps at SS, hold +78.7 / +100.5 ps at FF | sign-off timing, mode capture |
| `scan_en` delay, pin to SE pins | (none) | latest 414.2 ps rising, 389.4 ps falling at SS | 432.7, 411.2 ps | 393.4 / 416.3 ps rising | `make clock_report`, extracted wires |
| final netlist equal to the synthesis of `rtl/` | proved | 126 of 126 outputs, 19,252 of 19,252 registers, 844 of 844 macro inputs | the same counts on the grade's synthesis | the same counts with 19,245 registers | sign-off equiv |
| valid output beats in four states, RTL | no unknown bit | 12 of 12 bench runs pass | (same RTL) | | `make check_four_state` |
| control outputs and beats in four states, gate level | no unknown control output after reset, every transferred bit known and equal to the model | all 12 bench runs and the control bench pass on the final netlist and on the plain synthesis; both sign-off faults fail it | the same on the grade's netlists | the same | `make reset_x`; sign-off faults |
| at-speed capture on the final netlist | every flop equal to the RTL, schedule kept | 16 random states, 0 mismatches | 16 states, 0 mismatches, at 833 ps | the same | `make scan_capture` |
| every macro access performed, read data held | (none) | all 8 clock pins, every access with its edge and every read checked, on the RTL and the final netlist | the same on the grade's netlist | | `make macro_access`, `macro_access_gates` |
| skew at port registers | at most 5% of the period (47.6 ps; 41.65 ps) | 10.6 ps in func, 31.4 ps in capture at SS | 14.0 ps in func, 21.2 ps in capture | 31.7, 35.3 / 12.0, 28.1 ps | sign-off clocks |
| static IR drop | at most 2% a rail, macros at 3 and 1.5 mW (1.2 GHz: 3.43 and 1.71 mW) added to their own power | 0.88% VDD | 1.00%  | 1.22% / 1.39% | sign-off ir |
| macro power, workload at TT | at most 15.0 mW (1.2 GHz: 17.14 mW), the IR analysis's figures | 1.43 mW, 0.64 mW of it at the clock pins | 1.52 mW, 0.73 mW of it at the clock pins | 14.30 / 16.21 mW | `make power_parts` |
| power, workload at TT | (none) | 33.99 mW by sign-off, 18.99 mW without the 15.00 mW that the limits add to the macros | 38.20 mW by sign-off, 21.06 mW without the 17.14 mW added | 46.97 / 54.08 mW (31.97 / 36.94 mW) | sign-off power, `make power_parts` |
| power by part, workload at TT | (none) | macros 1.43, clock network 6.20, registers 6.74, logic 4.63 mW | macros 1.52, clock network 6.18, registers 7.97, logic 5.40 mW | 14.30, 6.16, 6.92, 4.58 / 16.21, 7.15, 8.09, 5.48 mW | `make power_parts` |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 2.6%, RVT 78.1% | SLVT 6.6%, RVT 64.3% | SLVT 4.5%, RVT 72.2% / 10.6%, 65.4% | `make vt_mix` |
| TT leakage, closure and after recovery | after recovery at most release 2.0's 99.13 uW (1.2 GHz: release 2.1's 230.50 uW) | 227.21 uW, 84.44 uW | 425.70 uW, 168.88 uW | 244.25, 122.58 / 437.49, 230.50 uW | `make vt_mix` |
| hold buffers | at most release 2.0's 975 at 1.05 GHz, none on a line SRAM input | 957, none on the line SRAM inputs | 1,099, none on the line SRAM inputs | 1,350 / 1,045, none | `make hold_classes` |
| global route | within the reserve | 21 gcells over the adjusted capacity, none within 2 um of a line SRAM, none past the reserve | 28, none past the reserve, two at the outer edge of u_line_y1 | 20 / 15 | flow log, global route stage |
| DRC | no class beyond a stock block's | 0 markers in the judged rules; 55,778 markers in rules that stock blocks also break, not judged | 0 judged; 57,307 stock markers | 0; 56,077 / 55,817 | sign-off drc |
| LVS | clean | 7 of 7 items | 7 of 7 items | 7 of 7 | sign-off lvs |
| 8K60 workload rate | at least 2.9 samples a cycle | 3.538 | 3.538 | 3.538 | bench `+test=workload` |
| stress stream rate | at least 2.9 samples a cycle | 2.964 | 2.964 | 2.964 | bench `+test=stress` |
| neighbour loop gap | 10 cycles to the next prediction plus the reconstruction stage, at most 11 | 11 (9 for square 8x8 blocks) | 11 | 11 | bench `+test=latency` |
| CfL gap | at most 11 cycles | 9 | 9 | 9 | bench `+test=latency` |
| 4-sample-wide blocks | none (known limit) | 1.949 samples a cycle | 1.949 | 1.949 | bench `+test=narrow` |
| RTL coverage | 90% of lines and branches | 100% lines, 99.2% branches | the same | the same | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 100%, 90%, two survivors | 100%, 90%, the same two | the same | sign-off mutants |
| outline, pins and abstract | 1.5:1 at 52% starting utilization, die at most 37,448 um2, release 2.0's pins | die 235.872 x 158.760 um (37,447 um2), abstract LEF equal to release 2.0's byte for byte | the same die and LEF | release 2.0's | sign-off goals; `make views` |
| scan chains | 16, balanced within one flop | 1,202 to 1,203 flops, all shift | the same | the same | `make scan_shift` |
| cell count | about 50,000 | 77,954 synthesized, 91,309 placed with 2,170 spare cells | 77,595, 93,367 | 77,658, 91,031 / 78,082, 92,446 | sign-off size, placement |
| metal-only ECO stops | each seen to fail | timing stop fails on a patch (setup -39.10 ps); router stop only on a one-line report | | the same | run record "Metal-only ECO trial on the spare cells" |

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
    make formal     # miter proofs of two mutant survivors (three end undecided and fail)
    make hold_classes cell_classes   # hold buffers by class, placed cells by class

`make signoff` takes about 75 minutes for either grade: 10 to 15 minutes of synthesis, layout and the GDS at 8
threads from a clean checkout, most of it in leakage recovery, then sign-off at 4 cores in three
modes and the project's own scripts. The two grades' runs went side by side (run record "Release
2.2"). The scripts are the placed floorplan check on the final layout, which also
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
| `tb/` | top-level testbench, models of the SRAM macros and of the clock-gate cell, and `tb/pending`, the one list of open items (two rows) |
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

Release 2.2 is the current release. The 1.05 GHz block is the default build (`make`, `build/`,
level `kolda_ipr`), and the 1.2 GHz grade builds with `GRADE=1200` (`build/1200`, level
`kolda_ipr_1200`). Both come from the RTL frozen at bc1f8a2, which adds a clock gate to each of the
eight SRAM macro clock pins, on release 2.0's outline and pins, with a flow that both grades share.
The 1.05 GHz candidate, a fresh clone of dfd61f1, and the 1.2 GHz candidate, a fresh clone of
fef9f15, both ended SIGNOFF PASS with 29 checks in the `func`, `shift` and `capture` modes, both
faults caught and all eight project scripts passed. `make views` passed for the 1.05 GHz block and
failed at 1.2 GHz on one port of its Liberty-against-flat comparison, which `tb/pending` lists (run
record "Release 2.2"). The release runs of 3a86dac ended SIGNOFF PASS at both levels with the same
figures and final DEF and netlist files, `make views` gave the same results, and CI on 3a86dac passed
13 of 13 steps in 736 s (run record "Release 2.2: sign-off and views on a clean checkout").
`tb/pending`, the one list of open items, holds two rows of the project's own: the locked `[power]
macro_mw`, which sign-off adds to each macro's own power where the specification gives it as the
macro's whole power for the IR analysis (run record "Power on the workload, by part"), and the 1.2
GHz views' port comparison at `recon_ready`. Release 2.1 (1855cc2), release 2.0
(31b7136) and releases 1.4 (8a7d274), 1.3 (51809fa), 1.2 (f187156), 1.1 (c09ee53) and 1.0
(34cbc46) stay buildable from their commits. The release history gives each release's changes, runs
and results.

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

Open and known weaknesses:

- Two mutants survive the sign-off draw, `g_left_we[26].in_edge` and `s1_left` stuck at 1. Unit-level miter proofs decide parts of each, three proofs end undecided at their 20-minute limit, and neither is proved unobservable at the block's outputs (run record "Proofs for two surviving mutants")
- The line spare drop at the top level: the case `line_spare` with the other runs catches eight of thirteen single terms removed, and `rc_last`, `flag_above[0]`, `bypass_we_above[0]` and `!bypass_event` removed are caught by no run (run record "Directed cases for a scoreboard survivor and the line spare drop")
- 21 gcells (1.05 GHz) and 28      (1.2 GHz) over the capacity that global routing may fill, none past the reserve, in the edge unit's selection band, at the CfL buffers and in the centre; no region was tried for the selection band (run record "Placement regions for the SRAM channels and the output ports")
- The metal-only ECO stage's router stop was seen to fail only on a one-line violation report in a scratch session: the router cleared every patch that it was given, also with its iterations capped at one and at none (run record "Metal-only ECO trial on the spare cells")
- The trial's DRC covered only part of its wires in sign-off's windows; the rest was checked by the flow's deck on a clip (same run record)
- The flow's port slack can differ from sign-off's by a few ps either way, since a session with several corners loaded picks another register as the ports' reference (design review, B18)
- Port register skew in capture mode at 1.05 GHz stays at 31.4 ps (release 2.0: 20.6 ps), within 47.6 ps: the SRAM channel gates' own buffers are balanced on placement estimates, and their flops come 2 to 30 ps from those estimates on routed wires (run record "Release 2.2"; design review, B29)
- The locked `[power] macro_mw` is added to each macro's own power, so sign-off's power and IR figures count every macro twice (`tb/pending`; design review, B23)
- The 1.2 GHz Liberty views read `recon_ready` setup 4.15 ps (SS) to 4.71 ps (TT) better than flat timing of the views, over the 1.0 ps that `make views` allows, so `make GRADE=1200 views` fails its port comparison; the cause is not traced (`tb/pending`; run record "Release 2.2", "Hand-off views")
- The spare mix holds fewer full adders and OR2 in the west regions (66 each) than a fix as large as release 1.4's used (design review, B17)
- Cell count of 77,954 synthesized and 91,309 placed at 1.05 GHz, and 77,595, 93,367 at 1.2 GHz, over the 50,000 estimate and within the 100,000 ceiling (specification, "Sizes and margins")
- `LANES` = 4 only (an elaboration check), because a beat is one aligned quad of a row and a line word is two beats (specification, "Units")
- Hold at FF +11.1 ps (1.05 GHz) and +9.7 ps (1.2 GHz) inside the block, which a top's flat timing may read a few ps worse (integration, "Known limitations and open items")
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
