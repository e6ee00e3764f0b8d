# Kolda-IPR scan shift mode, in ps and fF

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Speed grade
# PERIOD_PS, the functional clock period in ps, selects the grade: 952 for the 1.05 GHz block, the
# default, and 833 for the 1.2 GHz grade. Sign-off sets it among each mode's variables and the
# Makefile in the environment of every tool. Each port budget keeps its share of the period: the
# 1.05 GHz block's budget scaled by the period, to the nearest ps (specification, "Port budgets").
if {[info exists ::env(PERIOD_PS)]} {
    set ::period_ps $::env(PERIOD_PS)
} else {
    set ::period_ps 952
}
proc kolda_share {budget} {
    return [expr {round($budget * $::period_ps / 952.0)}]
}

# Shift clock
create_clock -name clk -period 5000 [get_ports clk]

# The 50 ps skew allowance stands in for the tree until it is built, on setup only.
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set_clock_uncertainty -setup 30 [get_clocks clk]
} else {
    set_clock_uncertainty -setup 80 [get_clocks clk]
}
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held high while shifting, which selects every scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# A timing view must not count the driving cell into its arcs, so the views set ::timing_view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have typical views only, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains, north
# The protocol changes scan_in at the start of each 5 ns shift period, 3.5 ns after the edge before,
# and strobes scan_out 4.5 ns after the edge.
set_input_delay {*}$outside -max 3500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports keep their functional budgets.
set_input_delay {*}$outside -max [kolda_share 300] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max [kolda_share 430] [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -max [kolda_share 430] [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]
set_input_delay {*}$outside -max [kolda_share 619] [get_ports {res_valid res_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max [kolda_share 619] [get_ports res_ready]
set_output_delay {*}$outside -min 0 [get_ports res_ready]
set_input_delay {*}$outside -max [kolda_share 475] [get_ports {recon_ready ext_valid ext_data[*] edge_ready}]
set_input_delay {*}$outside -min 0 [get_ports {recon_ready ext_valid ext_data[*] edge_ready}]
set_output_delay {*}$outside -max [kolda_share 475] [get_ports {recon_valid recon_data[*] recon_last ext_ready edge_valid edge_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {recon_valid recon_data[*] recon_last ext_ready edge_valid edge_data[*]}]
