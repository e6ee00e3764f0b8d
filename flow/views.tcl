# Abstract and parasitics of the final layout

source flow/setup.tcl
read_stage $::env(STAGE)
file mkdir $build/views

# Abstract
# M1 to M7 are blocked over the whole die, and M8 and M9 only along the block's own straps, so the
# chip's grid can still cross between them and meet the supply pins on M9.
write_abstract_lef -edge_detail 0 $build/views/$design.lef

# Parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/$design.spef
