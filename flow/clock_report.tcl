# Clock insertion delay and skew of the built tree at one corner (CORNER slow, typical or fast)

set corners [list $::env(CORNER)]
set ::clock_tree_built 1
source flow/setup.tcl
set stage $::env(STAGE)
read_stage $stage

# Functional mode, with scan enable held low as in operation
read_strict_sdc constraints/${design}_func.sdc
source $platform/setRC.tcl
if {$stage in {route eco fill final metal_eco}} {
    extract_wires $build/clock_report/$::env(CORNER).spef
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires estimated
}

# The tree's own delays, without the derates of the SDC
unset_timing_derate

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc spread {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [lindex $sorted 0] $mean [lindex $sorted end]
}

# Every register and macro clock pin
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    dict set arrivals [get_full_name $pin] [arrival $pin]
}
lassign [spread [dict values $arrivals]] earliest mean latest

# Registers on the functional ports' paths
set inputs {}
set outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[regexp {^(clk|scan_)} $name]} continue
    if {[get_property $port direction] eq "input"} {
        lappend inputs $port
    } else {
        lappend outputs $port
    }
}
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
    dict set registers [get_full_name $cell] 1
}
set port_arrivals {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {![dict exists $registers $name]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[dict exists $arrivals [get_full_name $pin]]} {
            dict set port_arrivals [get_full_name $pin] [dict get $arrivals [get_full_name $pin]]
        }
    }
}
if {[dict size $port_arrivals] == 0} {
    error "no registers found on the port paths"
}
lassign [spread [dict values $port_arrivals]] port_earliest port_mean port_latest
set port_offset [expr {max($port_latest - $mean, $mean - $port_earliest)}]

file mkdir $build/clock_report
set report [open $build/clock_report/$::env(CORNER).rpt w]
puts $report "corner $::env(CORNER), stage $stage, $wires wires, no derates, rising edges"
puts $report [format "insertion delay at %d clock pins: earliest %.1f, mean %.1f, latest %.1f ps, skew %.1f ps" \
    [dict size $arrivals] $earliest $mean $latest [expr {$latest - $earliest}]]
puts $report [format "port registers (%d clock pins): %.1f to %.1f ps, at most %.1f ps from the mean of all" \
    [dict size $port_arrivals] $port_earliest $port_latest $port_offset]
foreach pin [lsort [dict keys $arrivals]] {
    if {[string match *u_macro/* $pin]} {
        puts $report [format "macro %s: %.1f ps" $pin [dict get $arrivals $pin]]
    }
}
close $report
report_clock_skew -clock clk
