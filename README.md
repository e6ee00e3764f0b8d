# Kolda-IPR

Kolda-IPR is the AV1 intra prediction and reconstruction block of one decode pipe of a TV SoC's video
decoder. It takes transform-block descriptors from the parser and residuals from the inverse
transform, predicts every AV1 intra mode (DC, V, H, the directional modes with angle deltas and edge
filtering, the smooth modes, Paeth and CfL), takes palette and filter-intra predictions from their
own unit, adds the residuals and sends the reconstructed samples to the loop filter, four a cycle.
It is one flat level in ASAP7 at 1.05 GHz (952 ps at SS), with four 256x128 line SRAMs and two
64x64 CfL buffers. The current release is 1.4 (commit 8a7d274).

![final layout](runs/routed.png)

## Targets and results

The RTL is the frozen RTL of commit 826498e with the patches of releases 1.2 and 1.3 (`eco/`), and
the layout is release 1.1's with the functional ECOs of releases 1.2, 1.3 and 1.4. The figures below
come from `make signoff SIGNOFF_ARGS=--record` on a fresh clone of bfbb6db with an empty build folder,
which ended SIGNOFF PASS (run record "Release 1.4: sign-off of the functional ECO on release 1.3's
database", figures in `runs/signoff.csv`), unless the row names another run. Paths through the SRAMs,
the power and the IR drop rest on the SRAMs' typical-only views and are estimates.

| target | requirement | measured | run | commit |
|---|---|---|---|---|
| setup at SS, func | 952 ps, 30 ps uncertainty, 5% OCV | +13.9 ps, TNS 0 (from `recon_ready`) | sign-off slack | bfbb6db |
| hold at FF (and SS, TT) | met, 8 ps uncertainty | +10.4 ps (+29.4, +18.2), into a line SRAM, an estimate | sign-off slack | bfbb6db |
| scan shift at 200 MHz | met | setup +1,207.4 ps, hold +10.4 ps | sign-off slack, mode shift | bfbb6db |
| at-speed capture, 952 ps | met at SS, TT and FF | setup +13.9 ps, hold +10.4 ps (the functional paths' worst) | sign-off slack, mode capture | bfbb6db |
| `scan_en` to 19,814 SE pins | 1,904 ps outside, multicycle 3 (setup) and 2 (hold) | setup +262.6, +464.8, +572.2 ps; hold +200.0, +136.4, +96.1 ps at SS, TT, FF | sign-off timing, mode capture | bfbb6db |
| `scan_en` delay, pin to SE pins | (none) | latest 434.1 ps rising, 416.2 ps falling at SS | `make clock_report`, extracted wires | bfbb6db |
| ECO kept the base | no base cell moved or resized, ports, pins, outline, clock tree and M8 to M9 kept; goals from the ECO's plan | 252 cells added, 187 removed, 0 resized, 0 moved, 627 nets rerouted (goals 272, 187, 0, 0, 700); every kept item 0 changes | sign-off frozen, goals | bfbb6db |
| final netlist equal to the release 1.3 RTL's synthesis | proved | 126 of 126 outputs, 19,245 of 19,245 registers, 844 of 844 macro inputs | sign-off equiv | bfbb6db |
| valid output beats in four states, RTL | no unknown bit | 12 of 12 bench runs pass | `make check_four_state` | 5df9b4a (CI) |
| control outputs and beats in four states, gate level | no unknown control output after reset, every transferred bit known and equal to the model | all 12 bench runs and the 200-cycle control bench pass from an unknown start and a 4-cycle reset on the final netlist, and all 12 on the plain synthesis; two sign-off faults fail it (release 1.2's netlist: 7 of 12; six undriven corner product registers: 1 of 12) | `make reset_x`; sign-off faults | bfbb6db |
| at-speed capture on the final netlist | every flop equal to the RTL, schedule kept | 16 random states, 0 mismatches | `make scan_capture` | bfbb6db |
| skew at port registers | at most 47.6 ps | 14.3 ps | sign-off clocks | bfbb6db |
| static IR drop | at most 2% a rail | 1.23% VDD | sign-off ir | bfbb6db |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 4.3%, RVT 76.0%, LVT 19.6% | `make vt_mix` | bfbb6db |
| TT leakage, closure and after recovery | report both | 221.9 uW at closure, 101.87 uW after the ECOs, cell sum | `make vt_mix` | bfbb6db |
| DRC | no class beyond a stock block's | the deck's rules on 77 of the die's 384 windows: 0 markers in the judged rules; 54,927 markers in rules that stock blocks also break, not judged | sign-off drc | bfbb6db |
| LVS | clean | 7 of 7 items (no device extraction in the kit: metal and vias traced to the cells' pins) | sign-off lvs | bfbb6db |
| 8K60 workload rate | at least 2.9 samples a cycle | 3.538 | bench `+test=workload` | bfbb6db |
| stress stream rate | at least 2.9 samples a cycle | 2.964 | bench `+test=stress` | bfbb6db |
| neighbour loop gap | 10 cycles to the next prediction plus the reconstruction stage, at most 11 | 11 (9 for square 8x8 blocks) | bench `+test=latency` | bfbb6db |
| CfL gap | at most 11 cycles | 9 | bench `+test=latency` | bfbb6db |
| 4-sample-wide blocks | none (known limit) | 1.949 samples a cycle | bench `+test=narrow` | bfbb6db |
| RTL coverage | 90% of lines and branches | 100% lines, 99.2% branches | sign-off coverage | bfbb6db |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 90%, three survivors | sign-off mutants | bfbb6db |
| outline | 1.5:1 at 52% starting utilization, die at most 37,448 um2 | core 231.552 x 154.440 um (1.499:1, 52.0%), die 235.872 x 158.760 um (37,447 um2) | sign-off goals; `make check_floorplan` | bfbb6db |
| power, workload at TT | (none) | 46.06 mW, 29.3 mW of it in the macros | sign-off power | bfbb6db |
| scan chains | 16, balanced within one flop | 1,202 to 1,203 flops, all shift | `make scan_shift` | bfbb6db |
| cell count | about 50,000 | 77,759 synthesized from the release 1.3 RTL (78,265 from the frozen RTL, whose layout the ECOs changed), 88,057 placed | sign-off size, placement | bfbb6db |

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
    make gds        # layout through routing, ECO, fill, the functional ECOs and the GDS
    make signoff    # layout to GDS, the full sign-off run and the project's own scripts
    make views      # hand-off views in build/views
    make picture routed_picture
    make hold_classes cell_classes   # hold buffers by class, placed cells by class

`make signoff` takes about 65 minutes: nine minutes of synthesis, layout, the three functional ECOs
and the GDS at 8 threads from a clean checkout, then sign-off at 4 cores in three modes and the
project's own scripts (run record "Release 1.4: sign-off of the functional ECO on release 1.3's
database"). The scripts are the placed floorplan check on the final layout, the scan shift
simulation of all 16 chains, the protocol's at-speed capture from 16 random states, the four-state
reset bench with every run of the testbench on the final netlist and on the plain synthesis, the
Vt-mix report, and the clock report with the `scan_en` tree's delays. The SDC sets no slew limit on
clock paths, so there is no clock slew script of our own. The layout runs at `THREADS=8` (the default) and repeats exactly only at a fixed thread
count. Every stage's result lands in `build/`, which may be a link to a folder elsewhere. The
hand-off views, and the derate that a top must give the block's Liberty cell, are described in the
integration notes ("Views").

The repository holds these folders:

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module a file, `rtl/files.f` in dependency order |
| `eco/` | the RTL patches of releases 1.2 and 1.3, which make applies to copies of the frozen RTL |
| `tb/` | top-level testbench, models of the SRAM macros and of the clock-gate cell |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases (`tests/cases/`), unit testbenches (`tests/unit/`), gate-level benches (`tests/gates/`) |
| `constraints/` | SDC of the functional, scan shift and at-speed capture modes |
| `flow/` | layout scripts, one a stage, the hand-off views, the floorplan check and the Vt-mix report |
| `tools/` | everything that names a tool of the flow: synthesis script, make include, ECO hook, versions |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes, release history |
| `runs/` | table of runs, run records, layout pictures and the sign-off figures |

## Status

Release 1.4 is the current release. Its sign-off on a fresh clone of bfbb6db ended SIGNOFF PASS in
the `func`, `shift` and `capture` modes, with the lock, `frozen`, `equiv` deciding every output,
register and macro input, the goals set from the ECO's plan and the reset bench's fault, and all six
project scripts passed (run record "Release 1.4: sign-off of the functional ECO on release 1.3's
database"). `signoff/pending` is empty. The release run of 8a7d274 ended SIGNOFF PASS with both
faults caught, and gave the same figures and layout files (run record "Release 1.4: sign-off and
views on a clean checkout"). Releases 1.3 (51809fa), 1.2 (f187156), 1.1 (c09ee53) and 1.0
(34cbc46) stay buildable from their commits. The release history gives each release's changes, runs
and results.

Closed:

- Specification, interface and reference model with its cases (specification, "Test cases")
- Design review, with every finding closed (design review)
- RTL of every unit at full size, frozen at 826498e, with the patches of releases 1.2 and 1.3 (release history)
- Top-level testbench with its runs and cycle checks (integration, "Throughput")
- Constraints of the `func`, `shift` and `capture` modes (integration, "Clock")
- Flow from synthesis to GDS with scan stitched by clock leaf, the `scan_en` and clock trees, hold repair, routing, an ECO stage with leakage recovery and fill (run table "Runs"; release history, "Release 1.0")
- Test protocol with its bench, the capture mode and the timed `scan_en` tree (integration, "Test protocol"; release history, "Release 1.1")
- Unknown samples of release 1.1's RTL in four-state simulation, B11 (integration, "Four-state simulation")
- Unknown control outputs at gate level from line words read before the block above has written them, B12, and no wrong sample from a stale spare in any release (run records "Stale line spares and random SRAM contents at power-up" and "Release 1.3: the line spare read early, and the functional ECO on release 1.2's database")
- Hand-off views with the Vt-mix report, their timing checks and the STIL protocol, and the integration notes (integration, "Views")
- Sign-off of release 1.2 (release history, "Release 1.2")
- Functional ECO of release 1.3 on release 1.2's routed database (release history, "Release 1.3")
- Unknown CfL samples on a layout that carries the synthesized corner product, B13: a fault of the ECO script, not of the RTL, and the reset bench on the plain synthesis too (run record "The unknown CfL samples of the reformed corner product, traced")
- Equivalence of every register of the final netlist with the synthesis, by the functional ECO of release 1.4 (release history, "Release 1.4")
- Cause of release 1.3's 3,493 rerouted nets: the router's repair command, which release 1.4's ECO no longer uses (run record "Release 1.4: the CfL corner product in its synthesized form, by a functional ECO on release 1.3's database")

Open and known weaknesses:

- Cell count of 78,265 synthesized and 88,057 placed, over the 50,000 estimate and within the 100,000 ceiling (specification, "Sizes and margins")
- `LANES` = 4 only (an elaboration check), because a beat is one aligned quad of a row and a line word is two beats (specification, "Units")
- Three mutants survive the sign-off draw, none caught by a directed case or proved unobservable (release history, "Release 1.0")
- 35 gcells over the capacity that global routing may fill, none past the reserve, filled without a violation (release history, "Release 1.1")
- Hold at FF +10.4 ps inside the block, which a top's flat timing may read a few ps worse (integration, "Known limitations and open items")
- 210 hold buffers on the line SRAM inputs, whose growth at the global route's repair was not traced (release history, "Release 1.1")
- The release 1.3 logic that drops a line spare is seen only by the unit benches: with a term of it removed every top-level run still passes, and a last-beat event without its `rc_last` term is caught by no bench (release history, "Release 1.3")
- Gate-level four-state bench that cannot fail on release 1.1's netlist for B11 (release history, "Release 1.2")
- 4-sample-wide blocks at 1.949 samples a cycle, holding the line reads for up to about 400 cycles, with no target (integration, "Throughput")
- Rate of streams with palette or filter-intra blocks not measured (integration, "Throughput")
- SRAM paths, power and IR drop as estimates on typical-only views (integration, "SRAM views")
- Liberty views whose clock-to-output arcs carry no OCV derate, so the top must derate the block's cell (integration, "Views")
- DRC drawn on windows, so the top's full-chip DRC is the first of the whole block area (integration, "Known limitations and open items")
- Scan hand-off without pattern generation or fault coverage, with the SRAMs unknown in capture and no memory test (integration, "Test protocol" and "Scan")
- STIL file parsed outside the project during development only, not in the release's run (run record "Release 1.1: capture mode, timed scan enable and test protocol", "What was not run or checked")
- Scan capture bench without delays, with 121 RTL register bits set to 0 and its 3,286 flops that capture unknown SRAM data counted from 16 random states, not bounded (run record "Release 1.1: capture mode, timed scan enable and test protocol", "What was not run or checked")
- `scan_en` multicycle path that holds only under the protocol's schedule, asserted by the scan capture bench and not proved by sign-off (integration, "Test protocol")
- How sign-off's parasitics check reads a net named like an instance, not taken further (release history, "Release 1.1")
- The release 1.4 ECO's goal on rerouted nets, first set at 500 from a plan that left out the 225 nets removed with the old gates, now 700 (release history, "Release 1.4")
- Sign-off's equivalence check left 83 registers undecided in one run on release 1.3's layout, made while simulations and a layout build loaded the machine, against 7 in release 1.3's own runs; the cause was not pinned down, and the release 1.4 runs' equivalence checks ran with no other job on the machine (release history, "Release 1.4")
