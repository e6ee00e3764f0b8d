# Repair after the functional patch, sourced by flow/functional_eco.tcl
# The patch loads nets of the lanes' late arithmetic, so the repair may spend more area for time.
# Cells don't move and the clock tree stays, since the base layout is frozen but for the patch.
# The patch leaves hold as it was, so hold and the late nets' layers are left alone: a hold pass
# here buffered SRAM and scan inputs far from the patch, one of them over the slew limit.
set_opt_config -area_per_period 20
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -more_rounds -skip_hold -skip_layers \
    -repair_args {-skip_cell_moves -skip_last_gasp} \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
