# Tool command lines of the build, included by the Makefile

THREADS ?= 8

# Synthesis
SYNTH = gatesyn tools/synth.tcl

# Layout stages, each one script
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Pictures and anything that needs the stock OpenROAD
OPENROAD = openroad -threads $(THREADS) -no_splash -exit

# Equivalence of a layout netlist with the RTL
EQUIV = tools/equivalence.sh

# Testbench runs of the RTL in four states, with {top}, {files} and the plusargs filled in by the script
SIM_RTL = poppy sim --threads 1 --timescale 1ns/1ps --top {top} -f {files}
# The same in two states, every register starting at 0, one build thread a run
SIM_RTL_ZERO = poppy sim --threads 1 --build-threads 1 --timescale 1ns/1ps --x-initial 0 --top {top} -f {files}

# Gate-level benches of the layout netlist, with no cell delays; the bench fills in {top} and {files}
SIM_GATES = poppy sim -nospecify --threads 2 --timescale 1ns/1ps --top {top} -f {files}
