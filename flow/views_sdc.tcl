# Constraints of one mode (MODE func, shift or capture) as the timer holds them after the clock tree

# Both corners are loaded, as in the final stage, so the reference register of the port budgets lies
# near the mean clock arrival at each. The final stage's extraction is read first, since the register
# is picked as the constraints are read. Picked on no wires, it stood 28 ps after the mean at SS on a
# 1.2 GHz layout, and the views' flat timing read a port path 2.1 ps worse than the database.
set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
set mode $::env(MODE)
read_stage $::env(STAGE)
read_spef $build/$::env(STAGE)/wires.spef
read_strict_sdc constraints/${design}_$mode.sdc

# The port budgets become plain delays against a register's clock pin, so the file needs no helper.
file mkdir $build/views
write_sdc $build/views/${design}_$mode.sdc

# The timer names the library of each driving cell, which is the slow corner's, so a top timing the
# block at another corner could not read the file. Without the name, the cell comes from whichever
# corner's library is loaded. Every driving cell must lose its library name.
set path $build/views/${design}_$mode.sdc
set file [open $path]
set text [read $file]
close $file
set drivers [regexp -all -line {^set_driving_cell } $text]
set named [regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text]
if {$drivers == 0 || $named != $drivers || [regexp -line {^set_driving_cell .*-library} $text]} {
    error "${design}_$mode.sdc: $named of $drivers driving cells had a library name to remove"
}
set file [open $path w]
puts -nonewline $file $text
close $file
