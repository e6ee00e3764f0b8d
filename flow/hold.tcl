# Hold repair at the fast corner

set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
read_stage scan_order
read_constraints
set_wire_rc -clock -layer M5

# The hold delay cells are freed here, since a line SRAM input can need several buffers of them.
set_dont_use $dont_use_cells
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# The SRAMs' 50 ps hold at every input comes from their Liberty, so it needs no margin of its own.
# A margin of 20 ps doubled the hold buffers to 9,300 and overflowed the global route at the SRAM
# pin edges.
estimate_parasitics -placement
budgets_on_wires
repair_timing -hold -hold_margin 10
merge_hold_chains 10
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

write_stage hold

set report $build/hold/timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 >> $report
report_checks -path_delay min -through [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] \
    -group_path_count 5 >> $report
