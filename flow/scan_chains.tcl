# Scan stitching by location into 16 chains balanced to within one flop. The flops are sorted
# into 16 vertical strips of equal count, and each chain runs down the west half of its strip and
# back up the east half, so that both of its ends lie near the scan pins on the north edge.
# SDFH has only QN, so every hop inverts the shifted data.

source flow/setup.tcl
read_stage global_place
read_constraints

set block [ord::get_db_block]
set chain_count 16

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by location
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops [list $inst {*}[centre $inst]]
    }
}
set flop_count [llength $flops]
set flops [lsort -integer -index 1 $flops]

# Chain ports from west to east
set ports {}
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set box [$scan_in getBBox]
    lappend ports [list $index [$box xMin]]
}
set ports [lsort -integer -index 1 $ports]

# Net of an output pin, made if the pin drives nothing yet
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set start 0
set lengths {}
for {set strip 0} {$strip < $chain_count} {incr strip} {
    set end [expr {($strip + 1) * $flop_count / $chain_count}]
    set members [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $members] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $members $half end]]
    set order [concat $down $up]
    lappend lengths [llength $order]

    set index [lindex $ports $strip 0]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    # Scan input to the first flop
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach entry $order {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $net
        set net [output_net $flop QN]
    }

    # Last flop to the scan output, through the port buffer that synthesis left on the tie cell
    set port_net [$scan_out getNet]
    set driver NULL
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        [[$driver getInst] findITerm A] connect $net
    } else {
        if {$port_net ne "NULL"} {
            $scan_out disconnect
        }
        $scan_out connect $net
    }
}

# Tie cells that drove only the scan outputs. Held tie cells are the spares' own and stay.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

puts "scan chains: $flop_count flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

write_stage scan_chains
