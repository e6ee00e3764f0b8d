# Final database, DEF and netlist, and the routed timing at both corners

set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
read_stage fill
read_constraints

write_stage final
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/final/$design.v

# Routed timing from extracted wires
extract_wires $build/final/wires.spef
budgets_on_wires
set report $build/final/timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_design_area >> $report
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 >> $report
    report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
