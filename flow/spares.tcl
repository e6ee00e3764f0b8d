# Spare cell clusters, placed and held ahead of global placement

source flow/setup.tcl
read_stage scan_swap
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
    expr {round($value * $::dbu)}
}

# Cluster mix
# Every cluster holds the same gates, all LVT, since a metal-only change can never swap their
# flavour. Spare inputs go to the cluster's two TIELO cells. The TIEHI output stays open for the
# change to use, where an AND-type spare serves a narrower function.
set flavour L
set mix {
    INV INVx2 3    NAND2 NAND2x1 2    NOR2 NOR2x1 2    AND2 AND2x2 2    OR2 OR2x2 2
    AND3 AND3x1 1  AND5 AND5x1 1      OR5 OR5x1 1      XOR2 XOR2x2 1    XNOR2 XNOR2x2 1
    FA FAx1 2      MAJ MAJx2 1        AO21 AO21x1 1    AOI21 AOI21x1 1  OAI21 OAI21x1 1
    AO32 AO32x1 2  AO221 AO221x1 1    OA22 OA22x2 1    BUF BUFx4f 2
}
foreach {function cell count} $mix {
    set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
        error "spares: no master ${cell}_ASAP7_75t_$flavour"
    }
    dict set spare_masters $function $master
}
set tie_low [$db findMaster TIELOx1_ASAP7_75t_$flavour]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_$flavour]

# Anchors
# Macros by master and place, ports by name. The line SRAM pairs stand in the south-west and
# south-east corners, the CfL buffers above the luma pair.
proc boxes_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set box [$inst getBBox]
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $found] == 0} {
        error "spares: no $master_name"
    }
    return $found
}

proc union {boxes} {
    list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
        [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
}

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set luma_boxes {}
set chroma_boxes {}
foreach box [boxes_of fakeram_256x128] {
    if {[lindex $box 2] < $centre_x} {
        lappend luma_boxes $box
    } else {
        lappend chroma_boxes $box
    }
}
set luma_pair [union $luma_boxes]
set chroma_pair [union $chroma_boxes]
set cfl_buffers [union [boxes_of fakeregfile_64x64]]

set descriptor_pins {}
foreach name {desc_valid desc_ready} {
    set box [[$block findBTerm $name] getBBox]
    lappend descriptor_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set descriptor_pins [union $descriptor_pins]

# Dense regions
# Line spare: every line word carries the corner spare, so its capture, drop and selection lie
# between the SRAM pairs, from the luma pair to past the middle of the gap, and from the south edge
# to above the SRAM tops, where the edge unit takes the gathered word.
lassign $luma_pair - - luma_east sram_top
lassign $chroma_pair chroma_west
set gap [expr {$chroma_west - $luma_east}]
dict set regions line [list [expr {$luma_east + [um 6]}] [$core yMin] \
    [expr {$luma_east + round(0.75 * $gap)}] [expr {$sram_top + [um 12]}]]

# Controller: it takes the descriptor stream, so it lies east of the descriptor pins and reaches
# down towards the luma pair, whose line waits it tracks.
lassign $descriptor_pins - pins_bottom - pins_top
dict set regions ctrl [list [$core xMin] [expr {$pins_bottom - [um 35]}] \
    [expr {[$core xMin] + [um 68]}] [expr {$pins_top + [um 12]}]]

# CfL capture: it writes the CfL buffers, so it lies between them, west of them towards
# reconstruction, and just below them.
lassign $cfl_buffers cfl_west cfl_bottom cfl_east cfl_top
dict set regions cfl [list [expr {$cfl_west - [um 36]}] [expr {$cfl_bottom - [um 15]}] \
    [expr {$cfl_east + [um 5]}] [expr {$cfl_top + [um 3]}]]

# Lanes: release 1.2's fix. Their predictions go to reconstruction on the west side, and the CfL
# unit adds its AC to their DC, so they lie over the CfL buffers up to the north edge.
dict set regions lanes [list [expr {$cfl_west - [um 5]}] [expr {$cfl_top + [um 3]}] \
    [expr {$cfl_east + [um 15]}] [$core yMax]]

# Keep-outs
# Besides every placed cell and blockage, spares keep 6 um from a line SRAM and 3 um from a CfL
# buffer, whose pin lanes the interface flops and hold buffers need.
set keep_outs {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set margin 0
    switch -- [[$inst getMaster] getName] {
        fakeram_256x128 { set margin [um 6] }
        fakeregfile_64x64 { set margin [um 3] }
    }
    lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# Free stretches of each row, on the site grid
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set levels {}
foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    set first [expr {max(0, ($y0 - [$core yMin]) / $row_height)}]
    set last [expr {($y1 - 1 - [$core yMin]) / $row_height}]
    for {set level $first} {$level <= $last} {incr level} {
        dict lappend levels $level $keep_out
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set free [list [list [$box xMin] [$box xMax]]]
    set level [expr {([$box yMin] - [$core yMin]) / $row_height}]
    set near [expr {[dict exists $levels $level] ? [dict get $levels $level] : {}}]
    foreach keep_out $near {
        lassign $keep_out x0 y0 x1 y1
        if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} continue
        set cut {}
        foreach stretch $free {
            lassign $stretch start end
            if {$x1 <= $start || $x0 >= $end} {
                lappend cut $stretch
                continue
            }
            if {$x0 > $start} {
                lappend cut [list $start $x0]
            }
            if {$x1 < $end} {
                lappend cut [list $x1 $end]
            }
        }
        set free $cut
    }
    lappend rows [list $row [$box xMin] [$box yMin] [$box yMax] $site_width [$row getOrient] $free]
}

# Nearest legal place for a cell of the given width to a point, within the rows near it. A row
# away costs three times its height, which keeps a cluster a few rows tall.
proc nearest_place {x y width} {
    set best {}
    set best_cost 1e18
    set index 0
    foreach entry $::rows {
        lassign $entry row row_x row_bottom row_top site orient free
        set row_centre [expr {($row_bottom + $row_top) / 2}]
        if {abs($row_centre - $y) > 20 * $::row_height} {
            incr index
            continue
        }
        foreach stretch $free {
            lassign $stretch start end
            set lowest [expr {int(ceil(double($start - $row_x) / $site))}]
            set highest [expr {int(floor(double($end - $width - $row_x) / $site))}]
            if {$lowest > $highest} continue
            set sites [expr {round(double($x - $width / 2 - $row_x) / $site)}]
            set sites [expr {min(max($sites, $lowest), $highest)}]
            set place_x [expr {$row_x + $sites * $site}]
            set cost [expr {abs($place_x + $width / 2 - $x) + 3 * abs($row_centre - $y)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $index $place_x]
            }
        }
        incr index
    }
    return $best
}

proc take_place {index place_x width} {
    set entry [lindex $::rows $index]
    set cut {}
    foreach stretch [lindex $entry 6] {
        lassign $stretch start end
        if {$place_x >= $start && $place_x + $width <= $end} {
            if {$place_x > $start} {
                lappend cut [list $start $place_x]
            }
            if {$place_x + $width < $end} {
                lappend cut [list [expr {$place_x + $width}] $end]
            }
        } else {
            lappend cut $stretch
        }
    }
    lset ::rows $index 6 $cut
}

proc place_spare {name master x y} {
    set width [$master getWidth]
    set place [nearest_place $x $y $width]
    if {[llength $place] == 0} {
        error "spares: no room for $name near ([expr {$x / $::dbu}], [expr {$y / $::dbu}])"
    }
    lassign $place index place_x
    take_place $index $place_x $width
    lassign [lindex $::rows $index] row row_x row_bottom row_top site orient
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation $place_x $row_bottom
    $inst setPlacementStatus FIRM
    return [list $inst $row_bottom]
}

# Cluster sites
# Each dense region gets a lattice of its own at 18 um, made finer until the region holds at least
# nine clusters (252 gates, more than the largest fix so far). The floor is a lattice at 36 um over
# the rest of the core. Region points inside a keep-out are dropped, since the clusters around them
# serve their area.
proc blocked {x y} {
    foreach keep_out $::keep_outs {
        if {[inside $x $y $keep_out]} {
            return 1
        }
    }
    return 0
}

proc free_points {box pitch} {
    lassign $box x0 y0 x1 y1
    set columns [expr {max(1, round(($x1 - $x0) / double($pitch)))}]
    set lines [expr {max(1, round(($y1 - $y0) / double($pitch)))}]
    set points {}
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {round($x0 + ($i + 0.5) * ($x1 - $x0) / $columns)}]
            set y [expr {round($y0 + ($j + 0.5) * ($y1 - $y0) / $lines)}]
            if {![blocked $x $y]} {
                lappend points [list $x $y]
            }
        }
    }
    return $points
}

set region_clusters 9
set sites {}
foreach {region box} $regions {
    set pitch [um 18]
    while {[llength [set points [free_points $box $pitch]]] < $region_clusters} {
        set pitch [expr {0.9 * $pitch}]
    }
    foreach point $points {
        lappend sites [list $region {*}$point]
    }
    dict set pitches $region $pitch
}

# A floor point that falls into a keep-out moves to the nearest free point within half its pitch,
# so that the cells beside an SRAM keep a cluster near them.
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc nearest_free {x y reach} {
    for {set distance 0} {$distance <= $reach} {incr distance [um 1]} {
        foreach {dx dy} {0 0 -1 0 1 0 0 -1 0 1 -1 -1 1 -1 -1 1 1 1} {
            set free_x [expr {$x + $dx * $distance}]
            set free_y [expr {$y + $dy * $distance}]
            if {[inside $free_x $free_y $::core_box] && ![blocked $free_x $free_y]} {
                return [list $free_x $free_y]
            }
        }
    }
    return {}
}

set floor_pitch [um 36]
lassign $core_box x0 y0 x1 y1
set columns [expr {round(($x1 - $x0) / double($floor_pitch))}]
set lines [expr {round(($y1 - $y0) / double($floor_pitch))}]
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {round($x0 + ($i + 0.5) * ($x1 - $x0) / $columns)}]
        set y [expr {round($y0 + ($j + 0.5) * ($y1 - $y0) / $lines)}]
        set dense 0
        foreach box [dict values $regions] {
            if {[inside $x $y $box]} {
                set dense 1
            }
        }
        set point [nearest_free $x $y [expr {$floor_pitch / 2}]]
        if {!$dense && [llength $point] > 0} {
            lappend sites [list floor {*}$point]
        }
    }
}

# Clusters
# Names are spare_REGION_NN_FUNCTION_K, with nets spare_REGION_NN_tie_K, so that a cluster or a
# function is found by name.
set order {}
foreach {function cell count} $mix {
    lappend order [list $function $count [[dict get $spare_masters $function] getWidth]]
}
set order [lsort -integer -decreasing -index 2 $order]
set numbers {}
foreach site $sites {
    lassign $site region x y
    dict incr numbers $region
    set cluster [format "spare_%s_%02d" $region [expr {[dict get $numbers $region] - 1}]]

    set placed {}
    foreach entry $order {
        lassign $entry function count
        set master [dict get $spare_masters $function]
        for {set k 0} {$k < $count} {incr k} {
            lappend placed [place_spare ${cluster}_${function}_$k $master $x $y]
        }
    }
    place_spare ${cluster}_TIEHI_0 $tie_high $x $y

    # Two tie cells, one for the south half of the cluster and one for the north half
    set placed [lsort -integer -index 1 $placed]
    set middle [expr {[llength $placed] / 2}]
    set halves [list [lrange $placed 0 [expr {$middle - 1}]] [lrange $placed $middle end]]
    set tie_index 0
    foreach half $halves {
        set tie_y [expr {([lindex $half 0 1] + [lindex $half end 1] + $row_height) / 2}]
        lassign [place_spare ${cluster}_TIELO_$tie_index $tie_low $x $tie_y] tie
        set net [odb::dbNet_create $block ${cluster}_tie_$tie_index]
        [$tie findITerm L] connect $net
        foreach entry $half {
            foreach iterm [[lindex $entry 0] getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
        }
        incr tie_index
    }
}

global_connect

# Held as placed and wired
# The marks go on once the cells are wired, since the database refuses to connect a held cell.
# Placement keeps FIRM cells where they are, and repair leaves held cells and nets alone.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Summary
set design_cells 0
set spare_cells {}
set spare_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
        dict incr spare_cells [lindex [split [$inst getName] _] 3]
        incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
    } elseif {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr design_cells
    }
}
set spare_count [tcl::mathop::+ {*}[dict values $spare_cells]]
puts "spares: [llength $sites] clusters, [join [lmap {region count} $numbers {list $count $region}] {, }]"
foreach {function count} $spare_cells {
    puts [format "spares: %-6s %5d" $function $count]
}
puts [format "spares: %d cells, %.0f um2, %.2f%% of the %d cells of the netlist" \
    $spare_count [expr {double($spare_area) / $dbu / $dbu}] [expr {100.0 * $spare_count / $design_cells}] $design_cells]
foreach {name box} $regions {
    puts [format "spares: region %-5s (%.1f, %.1f) to (%.1f, %.1f) um, lattice %.1f um" $name \
        {*}[lmap value $box {expr {double($value) / $dbu}}] [expr {[dict get $pitches $name] / $dbu}]]
}

write_stage spares
