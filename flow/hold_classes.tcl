# Hold buffers and fast-corner hold slack by class of endpoint
# The classes are the scan shift paths (SI and SE of the scan flops), the line SRAM inputs, the
# CfL buffer inputs and every other functional endpoint. A hold buffer is counted with the class
# of the endpoints that its chain of hold buffers reaches. Slack is read on wires estimated from
# placement, at the fast corner alone, against the hold stage's margin of 10 ps.

set corners fast
set ::clock_tree_built 1
source flow/setup.tcl
set stage $::env(STAGE)
read_stage $stage
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set margin 10
set classes {scan_in scan_enable line_sram cfl_buffer other}

proc pin_class {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master eq "fakeram_256x128"} {
        return line_sram
    }
    if {$master eq "fakeregfile_64x64"} {
        return cfl_buffer
    }
    if {[string match SDF* $master]} {
        switch -- $pin {
            SI { return scan_in }
            SE { return scan_enable }
        }
    }
    return other
}

# Endpoints and their slack
foreach class $classes {
    set endpoints($class) 0
    set short($class) 0
    set deficit($class) 0.0
    set worst($class) 1e9
    set buffers($class) 0
}
foreach pin [all_registers -data_pins] {
    lappend endpoint_pins $pin
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
                lappend endpoint_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}
foreach pin $endpoint_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set class [pin_class $iterm]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} continue
    incr endpoints($class)
    if {$slack < $worst($class)} {
        set worst($class) $slack
    }
    if {$slack < $margin} {
        incr short($class)
        set deficit($class) [expr {$deficit($class) + $margin - $slack}]
    }
}

# Hold buffers by the class of what their chain reaches
proc chain_classes {inst} {
    set found {}
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match hold* [$load getName]]} {
            lappend found {*}[chain_classes $load]
        } else {
            lappend found [pin_class $iterm]
        }
    }
    return [lsort -unique $found]
}

set mixed 0
set masters {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set reached [chain_classes $inst]
    if {[llength $reached] == 0} {
        set reached other
    }
    if {[llength $reached] > 1} {
        incr mixed
    }
    # A buffer that serves several classes counts once, with the first of them in this order
    foreach class $classes {
        if {$class in $reached} {
            incr buffers($class)
            dict incr masters "$class [[$inst getMaster] getName]"
            break
        }
    }
}

set report [open $build/$stage/hold_classes.rpt w]
puts $report "hold by class at stage $stage, fast corner, wires estimated from placement, margin $margin ps"
puts $report [format "%-12s %8s %10s %10s %12s %8s" class buffers endpoints "< margin" "worst (ps)" "deficit"]
set total 0
foreach class $classes {
    set worst_text [expr {$endpoints($class) > 0 ? [format %.2f $worst($class)] : "-"}]
    puts $report [format "%-12s %8d %10d %10d %12s %8.0f" $class $buffers($class) $endpoints($class) \
        $short($class) $worst_text $deficit($class)]
    incr total $buffers($class)
}
puts $report "hold buffers: $total, of which $mixed reach more than one class"
dict for {key count} $masters {
    puts $report "  $key: $count"
}

# Scan hops whose two flops hang on one clock net
set hops 0
set same_net 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net eq "NULL"} continue
    set source NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
        }
    }
    # Walk back over hold buffers to the launching flop
    while {$source ne "NULL" && [string match hold* [$source getName]]} {
        set input [[$source findITerm A] getNet]
        set source NULL
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
    }
    if {$source eq "NULL" || ![string match SDF* [[$source getMaster] getName]]} continue
    incr hops
    if {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        incr same_net
    }
}
puts $report "scan hops: $hops between flops, $same_net of them on one clock net"
close $report
puts [exec cat $build/$stage/hold_classes.rpt]
