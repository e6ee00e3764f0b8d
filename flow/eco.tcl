# ECO on the routed design: the last timing misses, then leakage recovery

set corners {slow typical fast}
set ::clock_tree_built 1
source flow/setup.tcl
read_stage route
read_constraints
set_dont_use $dont_use_cells
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

file mkdir $build/eco
set spef $build/eco/routed.spef
extract_wires $spef
budgets_on_wires

# Margins kept at every corner
# The sign-off extraction read setup up to 10 ps better than this one on the earlier layouts, and
# hold within 3 ps.
set setup_margin 10
set hold_margin 5

proc timing_line {label} {
    return [format "%-22s setup %8.2f ps  tns %10.2f ps  hold %8.2f ps" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

proc corner_lines {label} {
    set lines {}
    foreach corner $::corners {
        lappend lines [format "%-15s %-7s setup %8.2f ps  tns %10.2f ps  hold %8.2f ps  tns %8.2f ps" $label $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    return [join $lines \n]
}

set report [open $build/eco/eco.rpt w]
puts $report "Timing on the flow's own extraction, one SPEF read for the corners slow (SS), typical (TT) and fast (FF)"
puts $report [timing_line "routed"]

# Last misses
# The repair on extracted wires, with its rerouting, is the router's own command, kept with the
# tool settings.
if {[sta::worst_slack -max] < $setup_margin || [sta::worst_slack -min] < $hold_margin} {
    source tools/eco_repair.tcl
    set spef $build/eco/repaired.spef
    extract_wires $spef
    budgets_on_wires
}
puts $report [corner_lines "at closure"]
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/eco/closure.v

# Recovery floors
# Where the repair ends under a margin, the recovery spends nothing below what the repair reached,
# less 0.01 ps of the timer's rounding. A 1.2 GHz layout closed at +8.08 ps, and with the margin as
# its floor the recovery stopped the build before it had swapped a cell.
set setup_floor [expr {min($setup_margin, [sta::worst_slack -max] - 0.01)}]
set hold_floor [expr {min($hold_margin, [sta::worst_slack -min] - 0.01)}]
puts $report [format "recovery floors: setup %.2f ps, hold %.2f ps" $setup_floor $hold_floor]

# Electrical limits
# A slower twin drives its net with a longer transition, and sign-off allows no pin over its
# Liberty limit (320 ps). On a 1.2 GHz candidate with the recovery on the cell's own pins,
# an INVx1 driving three INVx11 went from SLVT to RVT and put five pins at 361 ps.
proc electrical_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
set electrical_floor [electrical_violations]
set slew_limit [sta::max_slew_check_limit]
puts $report [format "electrical violations at closure: %d, slew limit %.1f ps" $electrical_floor $slew_limit]

proc drives_slow_pin {name} {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net] {
            set slew [get_property $load slew_max]
            if {$slew ne "" && $slew > $::slew_limit} {
                return 1
            }
        }
    }
    return 0
}

# Leakage recovery
# A cell moves to its twin of the next higher threshold voltage: SLVT to LVT in a first pass over
# the whole design, LVT to RVT in a second. Each step cuts a cell's typical leakage about ten
# times, so the slack goes furthest on the SLVT cells. Twins have the same footprint and pins, so
# the wires stay as they are. The clock tree keeps its cells, and held cells such as the spares
# keep their flavour.
proc twins {from to} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp "^(.*_ASAP7_75t_)${from}\$" [$master getName] -> stem]} {
            continue
        }
        if {[$inst isDoNotTouch]} {
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP|ICG)} [$master getName]]} {
            continue
        }
        set clock_cell 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
                set clock_cell 1
            }
        }
        if {!$clock_cell} {
            lappend found [list [$inst getName] [$master getName] ${stem}${to}]
        }
    }
    return $found
}

# Slack of the paths that a swap can slow: through the cell, and into a flop's data pins. Its
# drivers can only gain, since at SS the slower twin's input capacitance is below the faster one's
# at every one of the kit's 1,414 pin pairs. Counting the drivers' own slack, as release 2.1 did,
# kept a cell fast wherever any path through a driver was critical, and left 4,076 SLVT cells at
# 952 ps. With stages above 0 it also takes the cells that the output drives, stage by stage. The
# timer keeps the worst slew at each pin, whichever input it came through, so a slower twin also
# slows paths that join its fanout at another input.
proc cell_slack {name {stages 0}} {
    set front {}
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} {
            set slack $pin_slack
        }
        if {[get_property $pin direction] eq "output"} {
            lappend front $pin
        }
    }
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set next {}
        foreach pin $front {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} {
                set slack $pin_slack
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$stage == $stages || $net eq ""} {
                continue
            }
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {![get_property $cell is_sequential] && ![get_property $cell is_memory]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
        set front [lsort -unique $next]
    }
    return $slack
}

# The timer's incremental update after many swaps was seen to read a port path 6.6 ps better than a
# fresh session on the same wires, so every margin check below follows a full timing from the
# extraction, which reading it again forces.
proc retime {} {
    read_spef $::spef
}

# Cells are taken in rounds from the most slack down to 13 ps, just above the setup margin, since the
# rounds that stopped at 25 ps left 4,076 SLVT cells at 952 ps. A round that leaves setup under the margin
# gives back its cells whose reach fails, first one stage beyond the cell, then up to four, and
# the whole round only where that is not enough or hold falls under its margin. A round that adds
# a slew or capacitance violation gives back its cells that drive a pin over the slew limit, and
# the whole round if that is not enough.
proc recover {label candidates} {
    set swapped {}
    foreach threshold {250 150 100 70 50 35 25 20 16 13} {
        set round {}
        set remaining {}
        foreach candidate $candidates {
            lassign $candidate name original twin
            if {[cell_slack $name] >= $threshold} {
                replace_cell [get_cells $name] $twin
                lappend round $candidate
            } else {
                lappend remaining $candidate
            }
        }
        retime
        set returned 0
        set stages 1
        while {$stages <= 4 && [sta::worst_slack -max] < $::setup_floor} {
            set still {}
            set back 0
            foreach candidate $round {
                lassign $candidate name original twin
                if {[cell_slack $name $stages] < $::setup_floor} {
                    replace_cell [get_cells $name] $original
                    lappend remaining $candidate
                    incr back
                } else {
                    lappend still $candidate
                }
            }
            set round $still
            incr returned $back
            if {$back == 0} {
                incr stages
            }
            retime
        }
        set reach [expr {$returned == 0 ? "" : $stages == 1 ? " within 1 stage" : " within $stages stages"}]
        if {[electrical_violations] > $::electrical_floor} {
            set still {}
            foreach candidate $round {
                lassign $candidate name original twin
                if {[drives_slow_pin $name]} {
                    replace_cell [get_cells $name] $original
                    lappend remaining $candidate
                    incr returned
                } else {
                    lappend still $candidate
                }
            }
            set round $still
            append reach ", slew"
            retime
        }
        if {[sta::worst_slack -max] < $::setup_floor || [sta::worst_slack -min] < $::hold_floor
                || [electrical_violations] > $::electrical_floor} {
            foreach candidate $round {
                lassign $candidate name original twin
                replace_cell [get_cells $name] $original
                lappend remaining $candidate
                incr returned
            }
            set round {}
            set reach ", the whole round"
            retime
        }
        if {[sta::worst_slack -max] < $::setup_floor || [sta::worst_slack -min] < $::hold_floor
                || [electrical_violations] > $::electrical_floor} {
            error "leakage recovery: the floors of $::setup_floor ps setup, $::hold_floor ps hold and $::electrical_floor electrical violations are not restored after the round at $threshold ps"
        }
        lappend swapped {*}$round
        set candidates $remaining
        puts $::report [format "%s, round at %3d ps: %6d cells, %5d given back%s, setup %.2f ps, hold %.2f ps" \
            $label $threshold [llength $round] $returned $reach [sta::worst_slack -max] [sta::worst_slack -min]]
    }
    return [list $swapped $candidates]
}

set candidates [twins SL L]
puts $report "SLVT to LVT: [llength $candidates] candidates off the clock tree"
lassign [recover "SLVT to LVT" $candidates] low slvt_left
set candidates [twins L R]
puts $report "LVT to RVT: [llength $candidates] candidates off the clock tree"
lassign [recover "LVT to RVT" $candidates] regular
puts $report "recovery: [llength $low] cells from SLVT to LVT, [llength $regular] from LVT to RVT,\
    [llength $slvt_left] SLVT cells stay"
puts $report [corner_lines "after recovery"]
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/eco/recovered.v

# Vt mix and leakage
file delete $build/eco/vt_mix.rpt
if {[catch {exec python3 flow/vt_mix.py --netlist $build/eco/recovered.v --closure $build/eco/closure.v \
        --label "after recovery" --report $build/eco/vt_mix.rpt 2>@1} mix]} {
    puts $report $mix
    close $report
    error "leakage recovery: the Vt mix fails or its script did not run, see $build/eco/eco.rpt"
}
puts $report $mix
close $report

write_stage eco

set report $build/eco/timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_design_area >> $report
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 >> $report
    report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 >> $report
}
