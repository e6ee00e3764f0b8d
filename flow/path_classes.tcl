# Setup at SS in functional mode on a stage's database, by class of path
# STAGE names the stage. Wires come from the stage's extraction, or are estimated from the global
# route or from placement. The report gives the worst and total negative slack, the failing endpoints by unit,
# and the worst paths (one an endpoint) by class, each with its delay split into cells and wires and
# its cell delay by threshold voltage. It goes to $build/$STAGE/path_classes.rpt.
#
# Classes, first match wins:
#   ports        the path starts or ends at a port of the block
#   clock gates  the path ends at a clock gate's enable
#   line SRAM    the path starts at a line SRAM's read data
#   CfL          the path starts or ends in the CfL unit or at a CfL buffer
#   loop         the path starts and ends in the units of the neighbour loop: edge unit, lanes,
#                reconstruction and neighbour store
#   other        the rest

set ::clock_tree_built [expr {[lsearch {floorplan taps grid scan_swap spares global_place scan_chains scan_enable repair place} $::env(STAGE)] < 0}]
source flow/setup.tcl
set stage $::env(STAGE)
read_stage $stage
read_constraints
set_case_analysis 0 [get_ports scan_en]
if {[file exists $build/$stage/wires.spef]} {
    read_spef $build/$stage/wires.spef
    set wires "extraction"
} elseif {$stage in {global_route route eco fill final} && ![catch {estimate_parasitics -global_routing}]} {
    set wires "global route"
} else {
    estimate_parasitics -placement
    set wires "placement"
}

# The port budgets count from the mean clock arrival, which the constraints take as they are read,
# so they are read again on the wires above.
read_constraints
set_case_analysis 0 [get_ports scan_en]
set worst_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 20}]

proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
        return $unit
    }
    return top
}

proc is_port {pin} {
    return [expr {[string first / [get_full_name $pin]] < 0 && [llength [get_ports -quiet [get_full_name $pin]]] > 0}]
}

proc vt_of {inst} {
    set master [get_property [get_cells $inst] ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        return [dict get {SL SLVT L LVT R RVT} $vt]
    }
    return macro
}

proc path_class {start end} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[is_port $start] || [is_port $end]} {
        return ports
    }
    set end_cell [get_cells -quiet -of_objects $end]
    if {$end_cell ne "" && [string match ICG* [get_property $end_cell ref_name]]} {
        return "clock gates"
    }
    set start_cell [get_cells -quiet -of_objects $start]
    if {$start_cell ne "" && [get_property $start_cell ref_name] eq "fakeram_256x128"} {
        return "line SRAM"
    }
    set start_unit [unit_of $start_name]
    set end_unit [unit_of $end_name]
    if {$start_unit eq "u_cfl" || $end_unit eq "u_cfl"} {
        return CfL
    }
    set loop {u_edge u_lanes u_recon u_nbr_store}
    if {$start_unit in $loop && $end_unit in $loop} {
        return loop
    }
    return other
}

# Failing endpoints
set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set by_unit {}
foreach path_end $failing {
    set endpoint [get_property $path_end endpoint]
    set unit [expr {[is_port $endpoint] ? "port" : [unit_of [get_full_name $endpoint]]}]
    dict incr by_unit $unit
}

set report [open $build/$stage/path_classes.rpt w]
puts $report "Setup at SS, functional mode, stage $stage, wires from $wires, clock tree [expr {$::clock_tree_built ? {built} : {ideal, 50 ps skew allowance in the uncertainty}}]"
puts $report [format "period %s ps, worst slack %.1f ps, total negative slack %.1f ps, failing endpoints %d" \
    $::period_ps [sta::worst_slack -max] [sta::total_negative_slack -max] [llength $failing]]
puts $report ""
puts $report "Failing endpoints by unit"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
    puts $report [format "  %-14s %6d" $unit $count]
}
puts $report ""

# Worst paths
set paths [find_timing_paths -path_delay max -group_path_count $worst_count -endpoint_path_count 1]
set classes {}
set lines {}
set index 0
foreach path_end $paths {
    incr index
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set class [path_class $start $end]
    dict incr classes $class
    set points [get_property $path_end points]
    set cell 0.0
    set wire 0.0
    set vt_delay {SLVT 0.0 LVT 0.0 RVT 0.0 macro 0.0}
    set stages 0
    set previous ""
    set previous_arrival 0.0
    set first_arrival ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$first_arrival eq ""} {
            # A register's or macro's clock to output counts as a cell stage.
            set first_arrival $arrival
            set previous $pin
            set previous_arrival $arrival
            if {![is_port $pin]} {
                set launch [get_cells -of_objects $pin]
                set clock_arrival 0.0
                if {$::clock_tree_built} {
                    set clock_pin [lindex [get_pins -of_objects $launch -filter "is_clock"] 0]
                    set clock_arrival [get_property $clock_pin arrival_max_rise]
                    if {![string is double -strict $clock_arrival] || $clock_arrival < 0 || $clock_arrival > $::period_ps} {
                        error "path classes: no clock arrival at [get_full_name $clock_pin] ($clock_arrival)"
                    }
                }
                set delay [expr {$arrival - $clock_arrival}]
                set cell [expr {$cell + $delay}]
                set vt [vt_of [get_full_name $launch]]
                dict set vt_delay $vt [expr {[dict get $vt_delay $vt] + $delay}]
                incr stages
            }
            continue
        }
        set delay [expr {$arrival - $previous_arrival}]
        set name [get_full_name $pin]
        set previous_name [get_full_name $previous]
        if {![is_port $pin] && ![is_port $previous] && [get_property $pin direction] eq "output"
                && [get_cells -of_objects $pin] eq [get_cells -of_objects $previous]} {
            set cell [expr {$cell + $delay}]
            set vt [vt_of [get_full_name [get_cells -of_objects $pin]]]
            dict set vt_delay $vt [expr {[dict get $vt_delay $vt] + $delay}]
            incr stages
        } else {
            set wire [expr {$wire + $delay}]
        }
        set previous $pin
        set previous_arrival $arrival
    }
    set total [expr {$cell + $wire}]
    set share [expr {$total > 0 ? 100.0 / $total : 0}]
    lappend lines [format "%2d %8.1f %-12s %5.0f %3.0f%% %3.0f%% | SLVT %3.0f%% LVT %3.0f%% RVT %3.0f%% macro %3.0f%% | %3d | %s -> %s" \
        $index [get_property $path_end slack] $class $total [expr {$cell * $share}] [expr {$wire * $share}] \
        [expr {[dict get $vt_delay SLVT] * $share}] [expr {[dict get $vt_delay LVT] * $share}] \
        [expr {[dict get $vt_delay RVT] * $share}] [expr {[dict get $vt_delay macro] * $share}] \
        $stages [get_full_name $start] [get_full_name $end]]
}
puts $report "Worst $worst_count paths, one an endpoint: slack (ps), class, data delay from the launching clock pin (ps),"
puts $report "its share in cells and wires, the cell delay's share by threshold voltage, cell stages, start -> end"
foreach line $lines {
    puts $report $line
}
puts $report ""
puts $report "Worst $worst_count paths by class"
foreach {class count} $classes {
    puts $report [format "  %-12s %3d" $class $count]
}

# Cells on the worst paths by threshold voltage, each cell counted once
set critical [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1]
set seen {}
foreach path_end $critical {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[is_port $pin]} continue
        dict set seen [get_full_name [get_cells -of_objects $pin]] 1
    }
}
set by_vt {SLVT 0 LVT 0 RVT 0 macro 0}
foreach name [dict keys $seen] {
    dict incr by_vt [vt_of $name]
}
puts $report ""
puts $report [format "Cells on the %d worst paths (one an endpoint, slack up to %.1f ps): %d, SLVT %d, LVT %d, RVT %d, macros %d" \
    [llength $critical] [get_property [lindex $critical end] slack] [dict size $seen] [dict get $by_vt SLVT] \
    [dict get $by_vt LVT] [dict get $by_vt RVT] [dict get $by_vt macro]]

# Worst path of each class among the worst endpoints
set sample [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1]
set first {}
foreach path_end $sample {
    set class [path_class [get_property $path_end startpoint] [get_property $path_end endpoint]]
    if {![dict exists $first $class]} {
        dict set first $class [format "%8.1f  %s -> %s" [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
}
puts $report ""
puts $report "Worst path of each class among the [llength $sample] worst endpoints: slack (ps), start -> end"
foreach class {ports "clock gates" "line SRAM" CfL loop other} {
    set line [expr {[dict exists $first $class] ? [dict get $first $class] : "       -  none among them"}]
    puts $report [format "  %-12s %s" $class $line]
}
close $report
puts "path classes: $build/$stage/path_classes.rpt"
