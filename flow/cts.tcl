# Clock tree, timing repair against the built tree, and detailed placement

set corners {slow fast}
source flow/setup.tcl
read_stage place
read_constraints
set_dont_use $dont_use_cells

# Port buffers
# Every switching port needs a cell of its own at the edge. Repair left recon_ready and rst_n
# driving logic straight from the pin.
buffer_ports -inputs -outputs

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Line SRAM gates off the clock
# Each line SRAM is clocked through a clock gate of its own. The tree builder would give the gates a
# subtree of their own and balance the SRAMs like flops, so the gates are taken off clk here and hung
# on the register tree below, ahead of the registers that launch into the SRAMs.
set line_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set gate NULL
        foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "[$inst getName]/clk has no clock gate of its own"
        }
        set pin [$gate findITerm CLK]
        if {[$pin getNet] ne $clock_net} {
            error "[$gate getName]/CLK is not on clk"
        }
        $pin disconnect
        lappend line_srams [list $inst $gate]
    }
}

# Tree from the clk pin at the middle of the north edge
# The 25 ps bound keeps the registers at the ports within 30 ps of the mean arrival, with room
# for routing. Wires are estimated on M5, where the trunks run.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -max_skew 25 -apply_ndr none

# Line SRAMs onto the register tree
# Each SRAM's gate sits beside the SRAM's clock pin and gets a buffer of its own, fed from the net of
# the ungated tree that brings the pin closest to its target. A bare pin on a leaf net arrived 55 ps
# late with a slew of 110 ps.
# The target is 100 ps at SS, about 50 ps at FF, before the mean arrival at the registers that
# launch into the SRAM. Hung at the mean arrival of all registers, a pin was clocked up to 32 ps
# after its write register at FF, and the SRAM's 50 ps of hold cost over 250 hold buffers. The
# early clock comes out of the SRAM paths' slack at SS, at least 372 ps of setup into the SRAM and
# 124 ps of hold out of it.
set sram_advance 100.0
estimate_parasitics -placement

# Nets of the ungated tree, with the places of their drivers
set tree_nets {}
set pending [list $clock_net]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                set driver_arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
                lappend tree_nets [list $output {*}[$inst getLocation] $driver_arrival]
                lappend pending $output
            }
        }
    }
}

set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set sram_clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# SRAM channel clock gates
# The write gate of each pair and the capture gate of each macro drive 128 to 136 flops spread
# along an 84 um channel, so the tree builder gives each a subtree of three levels below the gate
# and hangs the gate on a leaf. At 833 ps the chroma write register then came 42 ps after the mean
# arrival at SS, and every flop is a port register of scan_en in capture mode, whose limit is 5% of
# the period. Each such gate whose flops arrive more than 10 ps after the mean of all registers
# gets a buffer of its own, fed from the tree net that brings its flops closest to that mean. The
# buffer stands beside the driver of that net and drives the long wire to the gate. Beside the gate
# it loaded the tree net with that wire, and on routed wires the gates' flops then came 30 ps
# earlier to 9 ps later than the placement estimate, the earliest registers of all in capture mode
# at 952 ps. This runs before the SRAMs are hung, whose targets follow their write registers.
proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > -1e9 && $arrival < 1e9} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "cts: no clock arrival among [llength $pins] pins"
    }
    return [expr {$sum / $count}]
}

proc gated_sinks {gate} {
    set sinks {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match *u_macro* [get_full_name $pin]]} {
        lappend register_clocks $pin
    }
}
set register_mean [mean_arrival $register_clocks]
foreach gate [$block getInsts] {
    set plain [string map {\\ {}} [$gate getName]]
    if {![regexp {^u_nbr_store\.(g_pair\[[01]\]\.u_write_gate|g_channel\[[0-3]\]\.u_capture_gate)\.} $plain]} continue
    set sinks [gated_sinks $gate]
    set late [expr {[mean_arrival $sinks] - $register_mean}]
    if {$late <= 10.0} {
        puts [format "cts: %s flops %.1f ps after the mean, left on the tree" $plain $late]
        continue
    }
    set pin [$gate findITerm CLK]
    set old_net [$pin getNet]
    set gate_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    lassign [$gate getLocation] x y
    set name [string map {. _ [ _ ] _ \\ {}} [$gate getName]]
    set buffer [odb::dbInst_create $block $sram_clock_buffer ${name}_clock_buffer]
    $buffer setPlacementStatus PLACED
    set gate_net [odb::dbNet_create $block ${name}_clock]
    $gate_net setSigType CLOCK
    [$buffer findITerm Y] connect $gate_net
    $pin disconnect
    $pin connect $gate_net

    set candidates {}
    foreach entry $tree_nets {
        lassign $entry net net_x net_y driver_arrival
        if {[string is double -strict $driver_arrival] && $driver_arrival < $gate_arrival - $late + 10.0} {
            lappend candidates [list $net [expr {abs($net_x - $x) + abs($net_y - $y)}] $net_x $net_y]
        }
    }
    set candidates [lrange [lsort -integer -index 1 $candidates] 0 11]
    set best_net NULL
    set best_error 1e12
    foreach candidate $candidates {
        lassign $candidate net distance net_x net_y
        $buffer setLocation $net_x $net_y
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set error [expr {abs([mean_arrival $sinks] - $register_mean)}]
        if {$error < $best_error} {
            set best_error $error
            set best_net $net
            set best_place [list $net_x $net_y]
        }
        [$buffer findITerm A] disconnect
    }
    if {$best_net eq "NULL"} {
        error "cts: no tree net times $plain"
    }
    $buffer setLocation {*}$best_place
    [$buffer findITerm A] connect $best_net
    estimate_parasitics -placement
    puts [format "cts: %s flops %.1f ps after the mean, now %.1f ps by its own buffer on %s" $plain $late \
        [expr {[mean_arrival $sinks] - $register_mean}] [$best_net getName]]
}
estimate_parasitics -placement

foreach pair $line_srams {
    lassign $pair sram gate
    set pin [$sram findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name [string map {. _} [$sram getName]]

    # Target from the registers that launch into the SRAM
    set inputs {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
            lappend inputs [$sram getName]/[[$iterm getMTerm] getName]
        }
    }
    set arrivals {}
    foreach start [get_fanin -to [get_pins $inputs] -startpoints_only -flat] {
        set arrival [get_property $start arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > -1e9 && $arrival < 1e9} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        error "no register launches into [$sram getName]"
    }
    set launch [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set target [expr {$launch - $sram_advance}]

    # Gate and a buffer after it next to the pin
    # The gate's x1 output took 205 ps and a slew of 384 ps to drive the SRAM's 25 fF clock pin.
    set gap [expr {round(1.2 * $dbu)}]
    set gate_width [[$gate getMaster] getWidth]
    set drive_width [$sram_buffer getWidth]
    if {[$sram getOrient] eq "MY"} {
        set drive_x [expr {[$box xMax] + $gap}]
        set gate_x [expr {$drive_x + $drive_width}]
    } else {
        set drive_x [expr {[$box xMin] - $gap - $drive_width}]
        set gate_x [expr {$drive_x - $gate_width}]
    }
    $gate setLocation $gate_x $y
    $gate setPlacementStatus PLACED
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    set drive [odb::dbInst_create $block $sram_buffer ${name}_gated_clock_buffer]
    $drive setLocation $drive_x $y
    $drive setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block ${name}_gated_clock]
    $pin_net setSigType CLOCK
    $pin disconnect
    [$drive findITerm A] connect $gated_net
    [$drive findITerm Y] connect $pin_net
    $pin connect $pin_net

    # Buffer beside the driver of the tree net, so that it drives the long wire to the gate. Beside
    # the gate, the buffer's input loaded the tree net with that wire, and a pin arrived 100 ps after
    # its target.
    set buffer [odb::dbInst_create $block $sram_clock_buffer ${name}_clock_buffer]
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block ${name}_clock]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    [$gate findITerm CLK] connect $sram_net

    # Candidates: the nearest tree nets early enough for the buffer and the gate, tried one by one
    set candidates {}
    foreach entry $tree_nets {
        lassign $entry net net_x net_y driver_arrival
        if {[string is double -strict $driver_arrival] && $driver_arrival < $target - 60.0} {
            lappend candidates [list $net [expr {abs($net_x - $x) + abs($net_y - $y)}] $net_x $net_y]
        }
    }
    set candidates [lrange [lsort -integer -index 1 $candidates] 0 19]
    set best_net NULL
    set best_error 1e12
    foreach candidate $candidates {
        lassign $candidate net distance net_x net_y
        $buffer setLocation $net_x $net_y
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
        if {abs($arrival - $target) < $best_error} {
            set best_error [expr {abs($arrival - $target)}]
            set best_net $net
            set best_arrival $arrival
            set best_place [list $net_x $net_y]
        }
        [$buffer findITerm A] disconnect
    }
    if {$best_net eq "NULL"} {
        error "no tree net times [$sram getName]/clk"
    }
    $buffer setLocation {*}$best_place
    [$buffer findITerm A] connect $best_net
    puts [format "cts: %s/clk on %s by its own buffer, arrival %.1f ps, launch %.1f ps, target %.1f ps" \
        [$sram getName] [$best_net getName] $best_arrival $launch $target]
}
global_connect
detailed_placement

# Trunk rule
# Clock nets that drive only tree cells get double width and spacing. The nets at the registers
# keep the default rule, where pin access needs the tracks.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks 0
set pending [list $clock_net]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set leaf 0
    set below {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend below $output
            }
        } else {
            set leaf 1
        }
    }
    if {!$leaf && [llength $below] > 0} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
    lappend pending {*}$below
}
puts "cts: $trunks trunk nets on the non-default rule"

# Constraints again, now against the built tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

estimate_parasitics -placement
budgets_on_wires
repair_timing -setup
detailed_placement
check_placement

write_stage cts

# Timing after the tree
set report $build/cts/timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_clock_latency -clock clk >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
