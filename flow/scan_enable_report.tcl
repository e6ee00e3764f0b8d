# Insertion delay of the scan enable tree at one corner (CORNER slow, typical or fast): the delay
# from the scan_en pin to every SE pin of the scan flops and clock gates, for a rising and a falling
# scan_en, in capture mode, on the wires that the clock report extracted and without derates.
# The delay counts from the input delay's point, so it includes the SDC's driving cell at the pin.
# Every SE pin must have an arrival from the pin, or the report fails.

set corners [list $::env(CORNER)]
set ::clock_tree_built 1
source flow/setup.tcl
set stage $::env(STAGE)
read_stage $stage

read_strict_sdc constraints/${design}_capture.sdc
source $platform/setRC.tcl
if {$stage in {route eco fill final metal_eco}} {
    set spef $build/clock_report/$::env(CORNER).spef
    if {![file exists $spef]} {
        error "no extracted wires at $spef: run the clock report first"
    }
    read_spef $spef
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires estimated
}
unset_timing_derate

proc valid {value what} {
    if {![string is double -strict $value] || abs($value) > 1e9} {
        error "no arrival from scan_en at $what"
    }
    return $value
}

set port [get_ports scan_en]
set pins [get_pins */SE]
if {[llength $pins] == 0} {
    error "no SE pins"
}

set report [open $build/clock_report/$::env(CORNER)_scan_enable.rpt w]
puts $report "corner $::env(CORNER), stage $stage, $wires wires, no derates, capture mode"
foreach edge {rise fall} {
    set start [valid [get_property $port arrival_max_$edge] "the scan_en pin"]
    set delays {}
    foreach pin $pins {
        lappend delays [expr {[valid [get_property $pin arrival_max_$edge] [get_full_name $pin]] - $start}]
    }
    set sorted [lsort -real $delays]
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    set direction [expr {$edge eq "rise" ? "rising (0 to 1, after the capture edge)" : "falling (1 to 0, before the launch edge)"}]
    puts $report [format "scan_en %s: pin to %d SE pins: earliest %.1f, mean %.1f, latest %.1f ps" \
        $direction [llength $delays] [lindex $sorted 0] $mean [lindex $sorted end]]
}

# The tree's buffers by level, from their names
set levels {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^scan_enable_(root|trunk|stem|branch|leaf)(_\d+)?$} [$inst getName] -> level]} {
        dict incr levels $level
    }
}
set counts {}
foreach level {root trunk stem branch leaf} {
    lappend counts "$level [expr {[dict exists $levels $level] ? [dict get $levels $level] : 0}]"
}
puts $report "tree buffers: [join $counts {, }]"
close $report
