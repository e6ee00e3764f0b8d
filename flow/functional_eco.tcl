# Functional ECO on a routed database
# The patch comes from the layout netlist and the synthesis of the changed RTL. Only its cells are
# added, removed or reconnected, the new cells are placed with every other cell locked, and only
# the nets that it touches lose their wires and are routed again. By default it is the ECO of
# release 1.2 on the final stage of release 1.1; ECO_BASE, ECO_STAGE, ECO_SYNTH, ECO_PREFIX and
# ECO_OPTIONS name another base stage, stage, synthesized netlist, prefix of new names and options of
# the patch script, ECO_BUFFER_SLACK the setup slack below which a base net that the patch reads
# gets a buffer, ECO_MARGIN_FROM_BASE the margins, and ECO_REPAIR the kind of repair.

set corners {slow typical fast}
set ::clock_tree_built 1
source flow/setup.tcl
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set base [setting ECO_BASE final]
set stage [setting ECO_STAGE functional_eco]
set synth [setting ECO_SYNTH $build/eco_synth/$design.v]
set prefix [setting ECO_PREFIX eco_]
set options [setting ECO_OPTIONS ""]
read_stage $base
read_constraints
set_dont_use $dont_use_cells
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

file mkdir $build/$stage
set block [ord::get_db_block]
set report [open $build/$stage/eco.rpt w]

# Margins kept at every corner, as in the closure of the base layout. With ECO_MARGIN_FROM_BASE set,
# a margin that the base itself doesn't keep is lowered to the base's worst slack, so that the repair
# mends only what the patch made worse and leaves the base's own paths and wires alone.
set setup_margin 10
set hold_margin 5
set margin_from_base [setting ECO_MARGIN_FROM_BASE 0]

proc corner_lines {label} {
    set lines {}
    foreach corner $::corners {
        lappend lines [format "%-16s %-7s setup %8.2f ps  tns %10.2f ps  hold %8.2f ps  tns %8.2f ps" $label $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    return [join $lines \n]
}

extract_wires $build/$stage/base.spef
puts $report [corner_lines "base"]
if {$margin_from_base} {
    set setup_margin [expr {min($setup_margin, [sta::worst_slack -max])}]
    set hold_margin [expr {min($hold_margin, [sta::worst_slack -min])}]
    puts $report [format "margins kept: setup %.2f ps, hold %.2f ps" $setup_margin $hold_margin]
}

# Patch
# With ECO_BUFFER_SLACK (ps), a first pass lists the nets of the base that the patch reads, and only
# those whose setup slack at SS is below that figure get a buffer of their own for the new loads, so
# that the loads and their wires don't slow the base's paths where they have no time to give.
set buffer_slack [setting ECO_BUFFER_SLACK ""]
if {$buffer_slack ne ""} {
    exec python3 flow/functional_eco.py --layout $build/$base/$design.v --synth $synth --prefix $prefix {*}$options \
        --liberty $platform/lib/NLDM --patch $build/$stage/plan.tcl --report $build/$stage/plan.rpt \
        --reads $build/$stage/reads.txt
    set reads [open $build/$stage/reads.txt]
    set read_nets [split [string trim [read $reads]] \n]
    close $reads
    set chosen [open $build/$stage/buffer_nets.txt w]
    set slack_report [open $build/$stage/read_slack.rpt w]
    set buffered 0
    foreach name $read_nets {
        set net [get_nets -quiet $name]
        if {[llength $net] != 1} {
            error "functional ECO: no net $name in the timer"
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] == 0} {
            set drivers [get_ports -quiet -of_objects $net]
        }
        set slack ""
        foreach driver $drivers {
            set value [get_property $driver slack_max]
            if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} {
                set slack $value
            }
        }
        if {$slack eq ""} {
            error "functional ECO: no setup slack at the driver of $name"
        }
        set buffer [expr {$slack < $buffer_slack}]
        puts $slack_report [format "%-40s %10.2f ps %s" $name $slack [expr {$buffer ? "buffer" : ""}]]
        if {$buffer} {
            puts $chosen $name
            incr buffered
        }
    }
    close $chosen
    close $slack_report
    puts "[llength $read_nets] nets of the base read by the patch, $buffered with setup slack below $buffer_slack ps"
    lappend options --buffer-nets $build/$stage/buffer_nets.txt
}
exec python3 flow/functional_eco.py --layout $build/$base/$design.v --synth $synth --prefix $prefix {*}$options \
    --liberty $platform/lib/NLDM --patch $build/$stage/patch.tcl --report $build/$stage/patch.rpt
source $build/$stage/patch.tcl
puts $report [exec head -4 $build/$stage/patch.rpt]

# Every placed cell of the base is locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

global_route -start_incremental

# Nets that lose or gain a pin
set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

foreach name $eco_new_nets {
    odb::dbNet_create $block $name
}
set new_cells {}
foreach cell $eco_new_cells {
    lassign $cell name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "functional ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "functional ECO: no net $net_name for $name/$pin"
        }
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_cells $inst
}

foreach item $eco_reconnect {
    lassign $item name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
}

set removed {}
foreach name $eco_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "functional ECO: no cell $name to remove"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            touch [$iterm getNet]
        }
    }
    lappend removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}

# Nets left with no pin go; the others lose their wires and are routed again
set rerouted {}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr destroyed
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
global_connect

# New cells start at the mean place of the cells that they connect to. The fillers around that
# place make room for them and for the repair after them, and the gaps that are left get new
# fillers under names of their own.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set filler_cells {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
        set box [$inst getBBox]
        lappend filler_cells [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# A new cell that drives a register starts at that register, a buffer that the patch puts on a net of
# the base starts at that net's driver, so that the base keeps its wires, and one that connects only
# to other new cells is placed once they are.
set fillers_removed {}
set unplaced {}
set placed_new {}
foreach inst $new_cells {
    set sink NULL
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[[[$other getInst] getMaster] isSequential]} {
                set sink [$other getInst]
            }
        }
    }
    if {[string match ${prefix}buffer_* [$inst getName]]} {
        set input_net [[$inst findITerm A] getNet]
        foreach other [$input_net getITerms] {
            if {[$other isOutputSignal] && [$other getInst] ne $inst} {
                set sink [$other getInst]
            }
        }
    }
    if {$sink ne "NULL"} {
        set box [$sink getBBox]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        lappend placed_new $inst
    } else {
        lappend unplaced $inst
    }
}
while {[llength $unplaced] > 0} {
    set waiting {}
    set progress 0
    foreach inst $unplaced {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ([lsearch -exact $new_cells $other_inst] >= 0 &&
                        [lsearch -exact $placed_new $other_inst] < 0)} continue
                set box [$other_inst getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count == 0} {
            lappend waiting $inst
            continue
        }
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
        lappend placed_new $inst
        set progress 1
    }
    if {!$progress} {
        error "functional ECO: [llength $waiting] new cells connect to no placed cell"
    }
    set unplaced $waiting
}

foreach inst $new_cells {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]

    # fillers within a micron and a half and a row of that place
    set reach [expr {1500 + [[$inst getMaster] getWidth]}]
    set kept {}
    foreach item $filler_cells {
        lassign $item other x_min y_min x_max y_max
        if {$x_max < $x - $reach || $x_min > $x + $reach || $y_max < $y - $row_height || $y_min > $y + 2 * $row_height} {
            lappend kept $item
            continue
        }
        lappend fillers_removed [list [$other getName] [[$other getMaster] getName]]
        odb::dbInst_destroy $other
    }
    set filler_cells $kept
}
detailed_placement
check_placement

global_route -end_incremental
detailed_route -output_drc $build/$stage/violations.rpt -bottom_routing_layer M2 -top_routing_layer M7

extract_wires $build/$stage/patched.spef
puts $report [corner_lines "patched"]
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {cap slew fanout} \
    > $build/$stage/patched_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 >> $build/$stage/patched_paths.rpt

# Repair of what the patch broke, with every base cell still locked. The tie cells and their nets
# are held too, since the repair otherwise splits ties at the CfL buffers, far from the patch.
set ties [get_cells -filter "ref_name =~ TIE*" *]
set_dont_touch $ties
set_dont_touch [get_nets -of_objects [get_pins -of_objects $ties -filter "direction == output"]]
# With ECO_REPAIR=vt the repair only moves new cells on setup paths under the margin to their twin
# of the next lower threshold voltage (RVT to LVT to SLVT). Twins have the same footprint and pins,
# so no wire changes; the router's repair, which routes again, can change the wires of nets far from
# the patch.
proc vt_repair {prefix margin} {
    set swapped 0
    for {set round 1} {$round <= 8 && [sta::worst_slack -max] < $margin} {incr round} {
        set cells {}
        foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $margin] {
            foreach point [get_property $path points] {
                set name [get_full_name [get_property $point pin]]
                set slash [string last / $name]
                if {$slash > 0 && [string match ${prefix}* [string range $name 0 [expr {$slash - 1}]]]} {
                    dict set cells [string range $name 0 [expr {$slash - 1}]] 1
                }
            }
        }
        set count 0
        foreach name [dict keys $cells] {
            set master [get_property [get_cells $name] ref_name]
            if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
                replace_cell [get_cells $name] ${stem}[dict get {R L L SL} $flavour]
                incr count
            }
        }
        puts $::report [format "threshold voltage repair, round %d: %d new cells one step faster, setup %.2f ps" \
            $round $count [sta::worst_slack -max]]
        if {$count == 0} {
            break
        }
        incr swapped $count
    }
    return $swapped
}

set repair_kind [setting ECO_REPAIR full]
if {[sta::worst_slack -max] < $setup_margin || [sta::worst_slack -min] < $hold_margin} {
    if {$repair_kind eq "vt"} {
        puts $report "threshold voltage repair: [vt_repair $prefix $setup_margin] swaps"
    } else {
        source tools/functional_eco_repair.tcl
    }
    extract_wires $build/$stage/repaired.spef
    puts $report [corner_lines "repaired"]
}
set antennas [check_antennas]
puts $report "antenna violations: $antennas"

foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Fill
set fillers {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement -prefix FILLER_[string toupper $prefix] $fillers
global_connect
check_placement

extract_wires $build/$stage/wires.spef
puts $report [corner_lines "after the ECO"]

puts $report "cells added by the patch: [llength $new_cells]"
puts $report "cells removed by the patch: [llength $removed]"
foreach item $removed {
    puts $report "  removed [lindex $item 0] [lindex $item 1]"
}
puts $report "fillers removed for the new cells: [llength $fillers_removed]"
foreach item $fillers_removed {
    puts $report "  removed [lindex $item 0] [lindex $item 1]"
}
puts $report "nets rerouted: [llength $rerouted]"
puts $report "nets removed with the cells that they joined: $destroyed"
close $report

write_stage $stage
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/$stage/$design.v

set report $build/$stage/timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_design_area >> $report
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 >> $report
    report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 >> $report
}
report_checks -path_delay max -through [get_pins -of_objects [get_cells ${prefix}*]] -group_path_count 8 >> $report
report_checks -path_delay min -through [get_pins -of_objects [get_cells ${prefix}*]] -group_path_count 8 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# A patch that leaves setup or hold missed on the flow's extraction stops the build here.
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    file delete $build/$stage/$design.odb
    error "functional ECO: setup [sta::worst_slack -max] ps, hold [sta::worst_slack -min] ps after repair"
}
