# Port timing of the hand-off views at one corner (CORNER slow, typical or fast), from one side
# (SIDE model: the corner's Liberty view of the block under a wrapper of the same ports; SIDE flat:
# the views' netlist and SPEF). Both sides take the same plain constraints: the clock propagated, 0
# delay outside every port, 10 ps input slew and 5 fF loads, scan enable at 0, and the block's OCV
# derates. The flat side takes them from the functional SDC. The model side takes its plain cell and
# wire derate as a cell-delay derate on the block's Liberty cell, as a top would. Writes each port's
# worst setup and hold slack to views/ports_SIDE_CORNER.txt.
set corner $::env(CORNER)
set side $::env(SIDE)
set corners [list $corner]
source flow/setup.tcl
set views $build/views

# The functional SDC's derates
set file [open $views/${design}_func.sdc]
set derates [regexp -all -inline -line {^set_timing_derate .*$} [read $file]]
close $file
set plain {}
foreach line $derates {
    if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> kind value]} {
        dict set plain $kind $value
    }
}
if {[dict size $plain] != 2} {
    error "${design}_func.sdc: no plain early and late derate among: $derates"
}

if {$side eq "model"} {
    # A wrapper with the block's ports, taken from the netlist's port declarations
    set file [open $views/$design.v]
    set text [read $file]
    close $file
    set head [string range $text 0 [string first "\n\n" $text]]
    set names {}
    set body ""
    foreach {all direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $head] {
        lappend names $name
        append body "  $direction $range $name;\n"
    }
    if {[llength $names] < 2} {
        error "$design.v: no port declarations found"
    }
    set wrapper $views/ports_wrapper_$corner.v
    set file [open $wrapper w]
    puts $file "module views_ports([join $names {, }]);"
    puts -nonewline $file $body
    puts $file "  $design u_block([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $file "endmodule"
    close $file
    read_liberty $views/${design}_$corner.lib
    read_verilog $wrapper
    link_design views_ports
} elseif {$side eq "flat"} {
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/$design.spef
} else {
    error "SIDE must be model or flat"
}

create_clock -name clk -period $::env(PERIOD_PS) [get_ports clk]
set_propagated_clock [get_clocks clk]
if {$side eq "model"} {
    set cell [get_lib_cells */$design]
    set_timing_derate -early [dict get $plain early] -cell_delay $cell
    set_timing_derate -late [dict get $plain late] -cell_delay $cell
} else {
    foreach line $derates {
        eval $line
    }
}
set data_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
set_input_delay 0 -clock clk [get_ports $data_inputs]
set_output_delay 0 -clock clk [all_outputs]
set_input_transition 10 [all_inputs]
set_load 5 [all_outputs]
set_case_analysis 0 [get_ports scan_en]

set file [open $views/ports_${side}_$corner.txt w]
foreach name [concat $data_inputs [lmap port [all_outputs] {get_full_name $port}]] {
    if {$name eq "scan_en"} {
        continue
    }
    set key [expr {[lsearch -exact $data_inputs $name] >= 0 ? "-from" : "-to"}]
    set slacks {}
    foreach kind {max min} {
        set paths [find_timing_paths $key [get_ports $name] -path_delay $kind]
        lappend slacks [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $file "$name [join $slacks]"
}
close $file
