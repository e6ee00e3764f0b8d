# Timing view of the final layout at one corner (CORNER slow, typical or fast)

# Each view loads its own corner alone, so that no other corner's delays can reach its arcs.
set corner $::env(CORNER)
set corners [list $corner]
set ::clock_tree_built 1
set ::timing_view 1
source flow/setup.tcl
read_stage $::env(STAGE)

# Functional mode without the driving cell, on extracted wires
read_strict_sdc constraints/${design}_func.sdc
source $platform/setRC.tcl
extract_wires $build/views/wires_$corner.spef

file mkdir $build/views
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
