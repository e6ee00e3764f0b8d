# Constraints of one mode (MODE func or shift) as the timer holds them after the clock tree

# Both corners are loaded, as in the final stage, so the reference register of the port budgets lies
# near the mean clock arrival at each.
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set mode $::env(MODE)
read_stage final
read_strict_sdc constraints/${design}_$mode.sdc

# The port budgets become plain delays against a register's clock pin, so the file needs no helper.
file mkdir $build/views
write_sdc $build/views/${design}_$mode.sdc
