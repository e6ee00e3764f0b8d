# Scan chains reordered on the built clock tree
# A hop between flops on different clock leaves carries the skew between those leaves, which at
# the fast corner becomes hold buffers. The chains are therefore rebuilt so that each leaf's flops
# follow one another. The chain count, the strips from west to east, their balance within one flop
# and the run down the west half of a strip and back up its east half stay as stitched.

set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
read_stage cts

set block [ord::get_db_block]
set chain_count 16
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc is_repeater {inst} {
    regexp {^(BUF|HB[1-4]|INV)} [[$inst getMaster] getName]
}

# Chain ends
# The head of a chain is the net behind the scan_in port and its buffers. The tail is the input pin
# that carries the last flop's output towards the scan_out port. The walk back from the port stops
# at a net with other loads, since a repair buffer there also serves the flop's functional fanout.
set heads {}
set tails {}
for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while 1 {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq "NULL"} break
        set net $next
    }
    dict set heads $index $net

    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set tail NULL
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
        if {$tail ne "NULL" && [load_count $net] > 1} break
        set tail [[$driver getInst] findITerm A]
        set net [$tail getNet]
    }
    while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$tail eq "NULL" || $driver eq "NULL" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$index\] is not fed by a scan flop through buffers"
    }
    dict set tails $index $tail
}

# Scan flops with their clock leaf
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set leaf [[$inst findITerm CLK] getNet]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [$leaf getName]]
}
set flop_count [llength $flops]

# Leaf centres
foreach entry $flops {
    lassign $entry inst x y leaf
    dict lappend leaf_x $leaf $x
    dict lappend leaf_y $leaf $y
}
dict for {leaf xs} $leaf_x {
    dict set centre_x $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set ys [dict get $leaf_y $leaf]
    dict set centre_y $leaf [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Hop lengths of the chains as stitched
set old_total 0
foreach entry $flops {
    lassign $entry inst x y
    set net [[$inst findITerm SI] getNet]
    set driver [driver_of $net]
    while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver ne "NULL" && [string match SDF* [[[$driver getInst] getMaster] getName]]} {
        set box [[$driver getInst] getBBox]
        incr old_total [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    }
}

# Old scan connections off, and the buffers that served them alone removed
set removed 0
foreach entry $flops {
    [[lindex $entry 0] findITerm SI] disconnect
}
foreach index [dict keys $tails] {
    [dict get $tails $index] disconnect
}
set head_nets [dict values $heads]
set pending 1
while {$pending} {
    set pending 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB[1-4]|INV)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || $output in $head_nets || [$output getSigType] eq "CLOCK"} continue
        if {[llength [$output getBTerms]] > 0} continue
        set loads 0
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set pending 1
        }
    }
}

# Strips of equal count, with each leaf's flops kept together by sorting on the leaf's centre
set sorted {}
foreach entry $flops {
    lassign $entry inst x y leaf
    lappend sorted [list $inst $x $y $leaf [dict get $centre_x $leaf] [dict get $centre_y $leaf]]
}
set sorted [lsort -integer -index 1 $sorted]
set sorted [lsort -index 3 $sorted]
set sorted [lsort -integer -index 4 $sorted]

set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend ports [list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]]
}
set ports [lsort -integer -index 1 $ports]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Each half of a strip runs by leaves in the order of their centres, north to south down the west
# half and back up the east half. Within a leaf the chain goes each time to the nearest flop left,
# and that path is then shortened by reversing stretches of it while any reversal gains. Distance
# counts x twice, since the global route's congestion is horizontal.
proc distance {a b} {
    expr {2 * abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

proc shorten {path start} {
    set count [llength $path]
    set improved 1
    while {$improved} {
        set improved 0
        set points [concat [list $start] $path]
        for {set first 0} {$first < $count - 1 && !$improved} {incr first} {
            for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
                set before [lindex $points $first]
                set head [lindex $points [expr {$first + 1}]]
                set tail [lindex $points [expr {$last + 1}]]
                set old [distance $before $head]
                set new [distance $before $tail]
                if {$last + 2 <= $count} {
                    set after [lindex $points [expr {$last + 2}]]
                    incr old [distance $tail $after]
                    incr new [distance $head $after]
                }
                if {$new < $old} {
                    set path [concat [lrange $path 0 [expr {$first - 1}]] [lreverse [lrange $path $first $last]] \
                        [lrange $path [expr {$last + 1}] end]]
                    set improved 1
                    break
                }
            }
        }
    }
    return $path
}

proc walk {members x y} {
    set order {}
    foreach group [leaf_groups $members] {
        set start [list {} $x $y]
        set path {}
        while {[llength $group] > 0} {
            set best 0
            set best_distance 1e18
            set index 0
            foreach entry $group {
                set distance [distance $entry [list {} $x $y]]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set entry [lindex $group $best]
            set group [lreplace $group $best $best]
            lappend path $entry
            lassign $entry inst x y
        }
        set path [shorten $path $start]
        lappend order {*}$path
        lassign [lindex $path end] inst x y
    }
    return $order
}

proc leaf_groups {members} {
    set groups {}
    set current {}
    set leaf ""
    foreach entry $members {
        if {[lindex $entry 3] ne $leaf && [llength $current] > 0} {
            lappend groups $current
            set current {}
        }
        set leaf [lindex $entry 3]
        lappend current $entry
    }
    if {[llength $current] > 0} {
        lappend groups $current
    }
    return $groups
}

set start 0
set lengths {}
set hops 0
set same_leaf 0
set length_total 0
set length_max 0
set top [[$block getCoreArea] yMax]
for {set strip 0} {$strip < $chain_count} {incr strip} {
    set end [expr {($strip + 1) * $flop_count / $chain_count}]
    set members [lrange $sorted $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $members] / 2}]
    set down [lrange $members 0 [expr {$half - 1}]]
    set up [lrange $members $half end]
    set down [lsort -index 3 $down]
    set down [lsort -integer -decreasing -index 5 $down]
    set up [lsort -index 3 $up]
    set up [lsort -integer -index 5 $up]
    set order [walk $down [lindex $down 0 1] $top]
    set last [lindex $order end]
    set order [concat $order [walk $up [lindex $last 1] [lindex $last 2]]]
    lappend lengths [llength $order]

    set index [lindex $ports $strip 0]
    set net [dict get $heads $index]
    set previous {}
    foreach entry $order {
        lassign $entry inst x y leaf
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
        if {[llength $previous] > 0} {
            incr hops
            if {[lindex $previous 3] eq $leaf} {
                incr same_leaf
            }
            set length [expr {abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
            incr length_total $length
            if {$length > $length_max} {
                set length_max $length
            }
        }
        set previous $entry
    }
    [dict get $tails $index] connect $net
}

puts "scan order: $flop_count flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to\
    [tcl::mathfunc::max {*}$lengths], [dict size $leaf_x] clock leaves, $same_leaf of $hops hops within a leaf,\
    $removed scan buffers removed"
puts [format "scan order: hops of %.0f um in all (%.0f um as stitched), %.1f um at most" \
    [expr {double($length_total) / $dbu}] [expr {double($old_total) / $dbu}] [expr {double($length_max) / $dbu}]]

# Repair of the new scan nets
read_constraints
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
estimate_parasitics -placement
budgets_on_wires
repair_design
repair_timing -setup -few_cells
detailed_placement
check_placement
report_worst_slack -max
report_worst_slack -min

write_stage scan_order
