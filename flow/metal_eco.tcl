# Metal-only ECO on the final database: a gate-level patch on the spare cells, routed on M1 to M7

set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
read_stage final
read_constraints

set stage metal_eco
set patch $::env(ECO_PATCH)
file mkdir $build/$stage

# A stopped run must leave no layout of this stage, neither its own nor an earlier patch's, since
# sign-off can judge the stage's DEF.
proc drop_outputs {} {
    foreach suffix {odb def v} {
        file delete $::build/$::stage/$::design.$suffix
    }
    file delete $::build/$::stage/wires.spef
}
drop_outputs
set block [ord::get_db_block]
set report [open $build/$stage/metal_eco.rpt w]

proc corner_lines {label} {
    set lines {}
    foreach corner $::corners {
        lappend lines [format "%-8s %-5s setup %8.2f ps  tns %9.2f ps  hold %8.2f ps  tns %8.2f ps" $label $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    return [join $lines \n]
}

# Layout names in the patch
# The database keeps the brackets of a flat name escaped, as the netlist's escaped names do not.
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "metal ECO: the layout has no cell $name"
    }
    return $inst
}

proc find_net {name} {
    set slash [string last / $name]
    if {$slash > 0} {
        set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "metal ECO: no net on the pin $name"
        }
        return [$iterm getNet]
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "metal ECO: the layout has no net $name"
    }
    return $net
}

proc centre {box} {
    set dbu [$::block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    return [format "%.3f %.3f" $x $y]
}

# Nets and pins that the patch names, and the spares
exec python3 flow/metal_eco.py references --patch $patch --out $build/$stage/references.txt
set dump [open $build/$stage/layout.txt w]
set references [open $build/$stage/references.txt]
foreach line [split [string trim [read $references]] \n] {
    if {[lindex $line 0] eq "net"} {
        set name [lindex $line 1]
        set net [find_net $name]
        set place ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set place [centre [$iterm getBBox]]
            }
        }
        foreach bterm [$net getBTerms] {
            set place [centre [$bterm getBBox]]
        }
        if {$place eq ""} {
            error "metal ECO: the net $name has no driver"
        }
        puts $dump "net $name [$net getName] $place"
    } else {
        lassign $line kind name pin
        set inst [find_inst $name]
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "metal ECO: no net on the pin $name/$pin"
        }
        set master [[$inst getMaster] getName]
        puts $dump "pin [$inst getName] $pin $master [[$iterm getNet] getName] [centre [$iterm getBBox]]"
    }
}
close $references

foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set output -
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                set output [$net getName]
            }
            continue
        }
        set tie -
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set tie [[[$other getInst] getMaster] getName]
                }
            }
        }
        lappend inputs "[[$iterm getMTerm] getName]:[expr {$net eq "NULL" ? "-" : [$net getName]}]:$tie"
    }
    puts $dump "spare [$inst getName] [[$inst getMaster] getName] [centre [$inst getBBox]] $output [join $inputs]"
}
close $dump

# Spares for the new gates
# A gate goes to the nearest free spare that implements it within 20 um (Manhattan) of the centroid
# of the pins that it connects. The clusters of the dense regions stand on lattices of at most
# 18 um, so every point there has a cluster within 18 um. The detour of up to 40 um of wire adds
# about 7 fF, some 40 ps at SS on a gate of the smallest drive. On the 36 um floor lattice a patch
# may find nothing in reach, and ECO_REACH then sets a longer one.
set reach [expr {[info exists ::env(ECO_REACH)] ? $::env(ECO_REACH) : 20}]
exec python3 flow/metal_eco.py map --patch $patch --layout $build/$stage/layout.txt --liberty $platform/lib/NLDM \
    --reach $reach --plan $build/$stage/plan.tcl --report $build/$stage/plan.rpt
source $build/$stage/plan.tcl
puts $report [exec cat $build/$stage/plan.rpt]

# Base timing
# The moved pins end every path of the patch, so the paths through them give its figures before
# and after.
proc patch_lines {label pins} {
    set lines {}
    foreach corner $::corners {
        set setup [find_timing_paths -path_delay max -corner $corner -through $pins -group_path_count 1]
        set hold [find_timing_paths -path_delay min -corner $corner -through $pins -group_path_count 1]
        lappend lines [format "%-8s %-5s through the moved pins: setup %8.2f ps  hold %8.2f ps" $label $corner \
            [get_property $setup slack] [get_property $hold slack]]
    }
    return [join $lines \n]
}

set moved_pins [get_pins [lmap move $eco_moves {string cat [lindex $move 0] / [lindex $move 1]}]]
extract_wires $build/$stage/base.spef
budgets_on_wires
puts $report [corner_lines base]
puts $report [patch_lines base $moved_pins]
foreach corner $corners {
    dict set base_slack $corner [list [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}

# Reconnection
# Spares and their tie nets are dont_touch, which also bars new connections, so each loses the
# mark while its pins move and gets it back after.
set touched {}
proc move_pin {iterm net} {
    set old [$iterm getNet]
    set held {}
    foreach item [list [$iterm getInst] $old] {
        if {$item ne "NULL" && [$item isDoNotTouch]} {
            $item setDoNotTouch 0
            lappend held $item
        }
    }
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
    foreach item $held {
        $item setDoNotTouch 1
    }
}

global_route -start_incremental

foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "metal ECO: the new net $name is already in the layout"
    }
    odb::dbNet_create $block $name
}
set spares {}
foreach gate $eco_gates {
    lassign $gate label name inputs output_pin output_net
    set inst [$block findInst $name]
    foreach {pin net_name} [concat $inputs [list $output_pin $output_net]] {
        move_pin [$inst findITerm $pin] [$block findNet $net_name]
    }
    lappend spares $name
}
foreach move $eco_moves {
    lassign $move name pin net_name
    move_pin [[$block findInst $name] findITerm $pin] [$block findNet $net_name]
}

# Wires of the touched nets
set touched_file [open $build/$stage/touched.txt w]
foreach name [lsort [dict keys $touched]] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $touched_file $name
}
close $touched_file
puts $report "nets touched: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $report "  $name"
}

global_route -end_incremental
detailed_route -output_drc $build/$stage/violations.rpt -bottom_routing_layer M2 -top_routing_layer M7

# Router violations and antennas
# An empty violation report is the router's clean result. Any line in it fails the stage, read or not.
if {![file exists $build/$stage/violations.rpt]} {
    error "metal ECO: the router wrote no violation report"
}
set violations [llength [regexp -all -inline -line {^.+$} [exec cat $build/$stage/violations.rpt]]]
set antennas [check_antennas -report_file $build/$stage/antennas.rpt]
puts $report "router violation report lines: $violations"
puts $report "antenna violations: $antennas"
if {$violations > 0 || $antennas != 0} {
    close $report
    error "metal ECO: $violations lines of router violations and $antennas antenna violations, see $build/$stage"
}

extract_wires $build/$stage/wires.spef
budgets_on_wires
puts $report [corner_lines patched]
puts $report [patch_lines patched $moved_pins]

write_stage $stage
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/$stage/$design.v

# Cells, pins, supply and wires against the final stage's DEF
set compared [catch {exec python3 flow/metal_eco.py compare --before $build/final/$design.def \
    --after $build/$stage/$design.def --touched $build/$stage/touched.txt --report $build/$stage/wires.rpt} message]
puts $report [exec cat $build/$stage/wires.rpt]
close $report
if {$compared} {
    drop_outputs
    error "metal ECO: the DEF comparison failed, see $build/$stage/wires.rpt\n$message"
}

# Routed timing from extracted wires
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
set spare_pins [get_pins -of_objects [get_cells $spares]]
foreach corner $corners {
    report_checks -path_delay max -corner $corner -through $spare_pins -group_path_count 4 >> $report
    report_checks -path_delay min -corner $corner -through $spare_pins -group_path_count 4 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# A patch that leaves setup or hold missed, where the base met it, stops the build here.
foreach corner $corners {
    lassign [dict get $base_slack $corner] base_setup base_hold
    set setup [sta::worst_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    if {($setup < 0 && $setup < $base_setup) || ($hold < 0 && $hold < $base_hold)} {
        drop_outputs
        error "metal ECO: setup $setup ps, hold $hold ps at $corner after the patch"
    }
}
