# Probe: global placement with the luma channel's registers in a placement region
# REGION_MODE=group puts them in a database group on the region, REGION_MODE=region on the region
# itself. The report gives how many of them the placer left inside the channel.

source flow/setup.tcl
read_stage spares
read_constraints
set_dont_use $dont_use_cells
set_global_routing_layer_adjustment M2-M7 0.20

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode $::env(REGION_MODE)

# Luma channel, between the pair's pin edges
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match *u_line_y* [$inst getName]]} {
        set box [$inst getBBox]
        lappend edges [$box xMin] [$box xMax]
        set bottom [$box yMin]
        set top [$box yMax]
    }
}
set edges [lsort -integer $edges]
set x0 [lindex $edges 1]
set x1 [lindex $edges 2]
puts [format "probe: luma channel x %.2f to %.2f um, y %.2f to %.2f um" \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]

# Members: the luma read captures and the luma pair's address and write register
set members {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_nbr_store\.(g_channel\[[01]\]\.read_data|g_pair\[0\]\.(addr_q|data_q))} $name]} {
        lappend members $inst
    }
}

set region [odb::dbRegion_create $block luma_channel]
odb::dbBox_create $region $x0 $bottom $x1 $top
if {$mode eq "group"} {
    set group [odb::dbGroup_create $region luma_channel]
    foreach inst $members {
        $group addInst $inst
    }
} else {
    foreach inst $members {
        $region addInst $inst
    }
}
puts "probe: [llength $members] members, region type [$region getRegionType],\
    [llength [$region getRegionInsts]] instances on the region, [llength [$region getGroups]] groups"
foreach inst [lrange $members 0 2] {
    set member_region [$inst getRegion]
    puts "probe: [$inst getName] region [expr {$member_region eq "NULL" ? "none" : [$member_region getName]}],\
        group [expr {[$inst getGroup] eq "NULL" ? "none" : [[$inst getGroup] getName]}]"
}

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

set inside 0
set xs {}
foreach inst $members {
    lassign [$inst getLocation] x y
    lappend xs $x
    if {$x >= $x0 && $x < $x1 && $y >= $bottom && $y < $top} {
        incr inside
    }
}
set xs [lsort -integer $xs]
puts [format "probe: %d of %d members inside the channel, x from %.2f to %.2f um" $inside [llength $members] \
    [expr {[lindex $xs 0] / double($dbu)}] [expr {[lindex $xs end] / double($dbu)}]]
