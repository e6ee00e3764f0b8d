# Repair after the functional patch, sourced by flow/functional_eco.tcl
# The patch loads nets of the lanes' late arithmetic, so the repair may spend more area for time.
# Cells don't move and the clock tree stays, since the base layout is frozen but for the patch.
set_opt_config -area_per_period 20
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -more_rounds \
    -repair_args {-skip_cell_moves -skip_last_gasp} -hold_args {-skip_cell_moves} \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
