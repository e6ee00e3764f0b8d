# Global placement, timing driven

source flow/setup.tcl
read_stage spares
read_constraints
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Placement regions
# Each line SRAM pair's address and write register, its clock gate and enables, and each macro's
# read capture with its gate stay in the channel between the two macros. The output ports' registers
# and skid FIFOs stay at their pins, so that a ready pin steers registers beside it and the wire
# across the die lies on a register-to-register path, which has the whole period. The odb keeps
# names with escaped brackets, so members are matched on the name with the escapes taken out: a
# match on the plain name finds no cell, and the placer then sees only the top-level region.
proc region_box {name x0 y0 x1 y1 patterns} {
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set members 0
    foreach inst [$::block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[regexp $pattern $plain]} {
                $region addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "global placement: the region $name has no member"
    }
    puts [format "global placement: region %s, %d cells, (%.2f, %.2f) to (%.2f, %.2f) um" $name $members \
        [expr {$x0 / double($::dbu)}] [expr {$y0 / double($::dbu)}] [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}]]
}

# SRAM channels, between the pin edges of each pair
set luma_edges {}
set chroma_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    set sram_bottom [$box yMin]
    set sram_top [$box yMax]
    if {[string match *u_line_y* [$inst getName]]} {
        lappend luma_edges [$box xMin] [$box xMax]
    } else {
        lappend chroma_edges [$box xMin] [$box xMax]
    }
}
set luma_edges [lsort -integer $luma_edges]
set chroma_edges [lsort -integer $chroma_edges]
region_box luma_channel [lindex $luma_edges 1] $sram_bottom [lindex $luma_edges 2] $sram_top {
    {^u_nbr_store\.g_channel\[[01]\]\.}
    {^u_nbr_store\.g_pair\[0\]\.}
    {^u_nbr_store\.ram_(ce|we)\[[01]\]}
    {^u_nbr_store\.u_line_y[01]\.u_clock_gate\.}
}
region_box chroma_channel [lindex $chroma_edges 1] $sram_bottom [lindex $chroma_edges 2] $sram_top {
    {^u_nbr_store\.g_channel\[[23]\]\.}
    {^u_nbr_store\.g_pair\[1\]\.}
    {^u_nbr_store\.ram_(ce|we)\[[23]\]}
    {^u_nbr_store\.u_line_c[01]\.u_clock_gate\.}
}

# Output ports, a band along the edge over the span of the port's pins
proc pin_span {pattern} {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach bterm [$::block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    if {$x1 < $x0} {
        error "global placement: no pin matches $pattern"
    }
    return [list $x0 $y0 $x1 $y1]
}

# The sample port's pins span 6.5 um on the east edge, so its band reaches 10 um above and below
# them. It starts above the chroma pair's halo.
set band [expr {round(14.0 * $dbu)}]
set reach [expr {round(10.0 * $dbu)}]
lassign [pin_span recon_*] x0 y0 x1 y1
region_box recon_port [expr {[$core xMax] - $band}] [expr {max($y0 - $reach, $sram_top + round(1.08 * $dbu))}] \
    [$core xMax] [expr {$y1 + $reach}] {{^u_out_if\.}}
lassign [pin_span edge_*] x0 y0 x1 y1
region_box edge_port [expr {$x0 - $reach}] [expr {[$core yMax] - $band}] [expr {$x1 + $reach}] [$core yMax] \
    {{^u_edge_out\.}}

# The placer judges congestion from global routes, so it gets the capacity that the global
# route stage allows.
set_global_routing_layer_adjustment M2-M7 0.20

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

write_stage global_place
