# ECO on the routed design: the last timing misses, then leakage recovery

set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
read_stage route
read_constraints
set_dont_use $dont_use_cells
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

file mkdir $build/eco
extract_wires $build/eco/routed.spef

# Margins kept at the slow and the fast corner
# The sign-off extraction read setup up to 10 ps better than this one on the earlier layouts, and
# hold within 3 ps.
set setup_margin 10
set hold_margin 5

proc timing_line {label} {
    return [format "%-22s setup %8.2f ps  tns %10.2f ps  hold %8.2f ps" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

set report [open $build/eco/eco.rpt w]
puts $report [timing_line "routed"]

# Last misses
# The repair on extracted wires, with its rerouting, is the router's own command, kept with the
# tool settings.
if {[sta::worst_slack -max] < $setup_margin || [sta::worst_slack -min] < $hold_margin} {
    source tools/eco_repair.tcl
    extract_wires $build/eco/repaired.spef
}
puts $report [timing_line "after repair"]
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/eco/closure.v

# Leakage recovery
# A cell of the low or super-low threshold flavour moves to its regular twin, and a super-low cell
# that can't, to its low twin. Twins have the same footprint and pins, so the wires stay as they
# are, and the slower twin only adds hold slack, so setup at the slow corner alone decides. Cells
# are taken in rounds from the most slack down. A round that leaves the design short of the margin
# gives back its cells on the failing paths until the margin holds again. The clock tree keeps
# its cells.
set block [ord::get_db_block]
set to_regular {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem flavour]} {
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
        lappend to_regular [list [$inst getName] [$master getName] ${stem}R]
    }
}
puts $report "recovery candidates: [llength $to_regular] cells of the L and SL flavours off the clock tree"

# A swapped cell also loads its drivers with a different input capacitance, so a path through one
# of its drivers counts too.
proc cell_slack {name} {
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin direction] eq "output"} {
            set reach [list $pin]
        } else {
            set reach [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        }
        foreach other $reach {
            set pin_slack [get_property $other slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
    }
    return $slack
}

proc recover {label candidates} {
    set swapped {}
    foreach threshold {250 150 100 70 50 35 25} {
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
        set returned 0
        for {set pass 0} {$pass < 20 && [sta::worst_slack -max] < $::setup_margin} {incr pass} {
            set still {}
            foreach candidate $round {
                lassign $candidate name original twin
                if {[cell_slack $name] < $::setup_margin} {
                    replace_cell [get_cells $name] $original
                    lappend remaining $candidate
                    incr returned
                } else {
                    lappend still $candidate
                }
            }
            set round $still
        }
        # A flop's clock pin load moves the clock arrival of its neighbours, which no pin slack of
        # its own shows. Where that holds the margin back, the whole round is given back.
        if {[sta::worst_slack -max] < $::setup_margin} {
            foreach candidate $round {
                lassign $candidate name original twin
                replace_cell [get_cells $name] $original
                lappend remaining $candidate
                incr returned
            }
            set round {}
        }
        if {[sta::worst_slack -max] < $::setup_margin} {
            error "leakage recovery: the margin of $::setup_margin ps is not restored after the round at $threshold ps"
        }
        lappend swapped {*}$round
        set candidates $remaining
        puts $::report [format "%s, round at %3d ps: %6d cells, %5d given back, %s" $label $threshold \
            [llength $round] $returned [timing_line ""]]
    }
    return [list $swapped $candidates]
}

lassign [recover "to RVT" $to_regular] regular left
set to_low {}
foreach candidate $left {
    lassign $candidate name original twin
    if {[string match *_SL $original]} {
        lappend to_low [list $name $original [regsub {_SL$} $original _L]]
    }
}
lassign [recover "SLVT to LVT" $to_low] low left
puts $report "recovery: [llength $regular] cells to RVT, [llength $low] from SLVT to LVT, [llength $left] SLVT cells stay"
puts $report [timing_line "after recovery"]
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
