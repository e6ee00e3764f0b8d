# Libraries, corner and wire settings shared by every layout stage

set platform $::env(FLOW_HOME)/platforms/asap7
set design kolda_ipr
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]

# Corners
# Stages up to placement time the slow corner alone. A stage that sets corners to {slow fast}
# before this file also gets the fast corner, for hold. The SRAMs have one typical view for both.
if {![info exists corners]} {
    set corners slow
}
set corner_files {slow SS fast FF typical TT}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set process [dict get $corner_files $corner]
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
        read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty {*}$options $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty {*}$options $platform/lib/NLDM/fakeregfile_64x64.lib
}

proc read_stage {stage} {
    read_db $::build/$stage/$::design.odb
    set_routing_layers -signal M2-M7 -clock M2-M7
}

proc write_stage {stage} {
    file mkdir $::build/$stage
    write_db $::build/$stage/$::design.odb
    write_def $::build/$stage/$::design.def
}

# Strict constraint reading
# The timer only warns where a query of the SDC matches nothing and then drops the constraint,
# so while an SDC is read each pattern of its own queries must match. Queries made inside
# procedures, such as the port budget helper's, are left alone.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc check_query {command arguments} {
    set flags {}
    set patterns {}
    set whole 0
    while {[llength $arguments] > 0} {
        set arguments [lassign $arguments word]
        switch -- $word {
            -regexp - -nocase - -hierarchical - -hier {
                lappend flags $word
            }
            -filter - -hsc {
                set arguments [lassign $arguments value]
                lappend flags $word $value
            }
            -of_objects - -quiet {
                set whole 1
                set arguments [lrange $arguments [string equal $word -of_objects] end]
            }
            default {
                lappend patterns {*}$word
            }
        }
    }
    if {$whole} return
    foreach pattern $patterns {
        if {[llength [::loose_$command -quiet {*}$flags $pattern]] == 0} {
            error "SDC: $command $pattern matches nothing"
        }
    }
}

proc read_strict_sdc {file} {
    foreach command $::sdc_queries {
        rename ::$command ::loose_$command
        proc ::$command {args} [format {
            set found [::loose_%1$s {*}$args]
            if {[info level] == 1} {
                check_query %1$s $args
            }
            return $found
        } $command]
    }
    set failed [catch {read_sdc $file} message]
    foreach command $::sdc_queries {
        rename ::$command {}
        rename ::loose_$command ::$command
    }
    if {$failed} {
        error $message
    }
}

# The layout is timed in scan capture mode. It times every functional path as the functional mode
# does, and with scan_en free also the shift paths, for hold, and the scan_en tree itself.
proc read_constraints {} {
    read_strict_sdc constraints/kolda_ipr_capture.sdc
    source $::platform/setRC.tcl
    hold_nets
}

# Port budgets on the wires at hand
# The budgets count from the register whose clock arrives nearest the mean, which the constraints
# pick as they are read. Picked before the wires were estimated, that register made a port path read
# up to 7 ps better than sign-off, which reads the constraints on its own extraction. A stage
# therefore reads them again once its wires are estimated or extracted.
proc budgets_on_wires {} {
    read_strict_sdc constraints/kolda_ipr_capture.sdc
}

# Nets marked dont_touch in the database, such as the scan enable tree, are held in the timer too,
# since repair reads only the timer's marks.
proc hold_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            lappend names [$net getName]
        }
    }
    if {[llength $names] > 0} {
        set_dont_touch [get_nets $names]
        puts "[llength $names] nets held as they are"
    }
}

# Cells that layout must not add
# Below 952 ps the scan flops stay free, so that repair can size a flop or give it a faster threshold
# voltage. At 952 ps the block closes without that, and with them free repair left 517 SLVT flops
# and 375 more hold buffers for their faster clock-to-output, so there they stay as the scan swap
# made them. Repair adds no flop, and the scan swap gives every register its scan flop before any
# repair.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
if {$::env(PERIOD_PS) >= 952} {
    lappend dont_use_cells SDF*
}

# Extracted wires for timing
# The parasitics go through a SPEF file, which the timer then reads for every corner loaded.
proc extract_wires {spef} {
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# Hold buffer chains merged into delay cells
# Hold repair adds one cell at a time, mostly HB1, so an input that lacks 40 ps gets a chain of
# three or four. A chain of two or more is given the fewest delay cells whose delays at the fast
# corner add up to its own, all HB4 but the last, which is the smallest that covers the rest. The
# last cells of the chain, nearest its loads, change to those and the rest go. Where
# the chain's hold slack then falls under the margin, its last cell grows one size at a time.
# Hold repair afterwards mends any end that this leaves short. A delay cell is slower at the slow
# corner than the chain that it replaces, by up to a few tens of ps where it drives a side branch of
# a long path, so chains with less setup slack than 100 ps stay as they are.
set hold_merge_setup 100
set hold_cell_delays {HB4xp67_ASAP7_75t_R 36 HB3xp67_ASAP7_75t_R 28 HB2xp67_ASAP7_75t_R 20 HB1xp67_ASAP7_75t_R 13}
set hold_cell_sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc hold_chain_next {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return NULL
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match hold* [[lindex $loads 0] getName]]} {
        return [lindex $loads 0]
    }
    return NULL
}

proc hold_pin_value {pin properties} {
    set result 1e9
    foreach property $properties {
        set value [get_property [get_pins $pin] $property]
        if {[string is double -strict $value] && $value < $result} {
            set result $value
        }
    }
    return $result
}

proc merge_hold_chains {margin} {
    set block [ord::get_db_block]
    set followers {}
    set heads {}
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set next [hold_chain_next $inst]
        if {$next ne "NULL"} {
            dict set followers [$next getName] 1
        }
    }
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]] && ![dict exists $followers [$inst getName]]} {
            lappend heads $inst
        }
    }

    set chains 0
    set removed 0
    set short 0
    foreach head $heads {
        set chain [list $head]
        while {[set next [hold_chain_next [lindex $chain end]]] ne "NULL"} {
            lappend chain $next
        }
        if {[llength $chain] < 2} continue
        set last [lindex $chain end]
        set delay [expr {[hold_pin_value [$last getName]/Y {arrival_min_rise arrival_min_fall}] -
            [hold_pin_value [$head getName]/A {arrival_min_rise arrival_min_fall}]}]
        if {$delay <= 0 || $delay > 1e6} continue
        set hold_before [hold_pin_value [$last getName]/Y slack_min]
        if {[hold_pin_value [$last getName]/Y slack_max] < $::hold_merge_setup} continue

        set cells {}
        set left $delay
        while {$left > 36} {
            lappend cells HB4xp67_ASAP7_75t_R
            set left [expr {$left - 36}]
        }
        foreach {cell_delay cell} [lreverse $::hold_cell_delays] {
            if {$cell_delay >= $left} {
                lappend cells $cell
                break
            }
        }
        set keep [llength $cells]
        if {$keep >= [llength $chain]} continue

        # The last cells of the chain stay, nearest the loads, and take the chain's start net
        set drop [expr {[llength $chain] - $keep}]
        set first_kept [lindex $chain $drop]
        set start_net [[$head findITerm A] getNet]
        [$head findITerm A] disconnect
        [$first_kept findITerm A] disconnect
        foreach inst [lrange $chain 0 [expr {$drop - 1}]] {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
        [$first_kept findITerm A] connect $start_net
        foreach inst [lrange $chain $drop end] cell $cells {
            replace_cell [get_cells [$inst getName]] $cell
        }

        set size [lsearch $::hold_cell_sizes [lindex $cells end]]
        set target [expr {min($margin, $hold_before)}]
        while {[hold_pin_value [$last getName]/Y slack_min] < $target && $size < [llength $::hold_cell_sizes] - 1} {
            incr size
            replace_cell [get_cells [$last getName]] [lindex $::hold_cell_sizes $size]
        }
        if {[hold_pin_value [$last getName]/Y slack_min] < $target} {
            incr short
        }
        incr chains
    }
    puts "hold chains: $chains merged, $removed cells removed, $short left under the margin"
}
