# Filler and decap cells in every gap of the rows

set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
read_stage eco

# Each threshold flavour has its own implant, so every gap needs fillers of its neighbours' flavour.
set fillers {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement

write_stage fill
