# Global placement, timing driven

source flow/setup.tcl
read_stage spares
read_constraints
set_dont_use $dont_use_cells

# The placer judges congestion from global routes, so it gets the capacity that the global
# route stage allows.
set_global_routing_layer_adjustment M2-M7 0.20

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

write_stage global_place
