# Floorplan: core outline, macros, keep-outs and pins

source flow/setup.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_verilog $build/synth/$design.v
link_design $design
read_constraints

# Core size
# The outline is fixed at RTL freeze. It was derived from the frozen RTL's synthesized cells and
# macros at 52% utilization and 1.5:1, width rounded to the site and height to the row. The
# utilization of the netlist at hand is printed against it.
set core_width 231.552
set core_height 154.440
set margin 2.16
set site_width 0.054
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.3f" \
    $cell_area $macro_area $core_width $core_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# Macros
# fakeram pins all lie on the west edge of the unrotated macro, so the west macro of each
# pair is mirrored (MY) and both face the 20 um channel between them.
set channel 20.0
set block [ord::get_db_block]
set core_east [expr {$margin + $core_width}]
set core_north [expr {$margin + $core_height}]
proc find_macro {master_name path} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match *$path* [$inst getName]]} {
            return $inst
        }
    }
    error "no $master_name under $path"
}
set line_width [expr {[[[find_macro fakeram_256x128 u_line_y0] getMaster] getWidth] / 1000.0}]
set line_height [expr {[[[find_macro fakeram_256x128 u_line_y0] getMaster] getHeight] / 1000.0}]
set cfl_width [expr {[[[find_macro fakeregfile_64x64 u_cfl_buf0] getMaster] getWidth] / 1000.0}]

# Luma pair, south-west corner
place_macro -macro_name [[find_macro fakeram_256x128 u_line_y0] getName] \
    -location [list $margin $margin] -orientation MY
place_macro -macro_name [[find_macro fakeram_256x128 u_line_y1] getName] \
    -location [list [expr {$margin + $line_width + $channel}] $margin] -orientation R0

# Chroma pair, south-east corner
place_macro -macro_name [[find_macro fakeram_256x128 u_line_c0] getName] \
    -location [list [expr {$core_east - 2 * $line_width - $channel}] $margin] -orientation MY
place_macro -macro_name [[find_macro fakeram_256x128 u_line_c1] getName] \
    -location [list [expr {$core_east - $line_width}] $margin] -orientation R0

# CfL buffers, west of the centre above the luma pair, facing each other across the CfL logic
# Reconstruction follows the residual port to the west side and the CfL logic follows it there.
# At 62% of the width the buffers stood in the edge unit's dense east half, and global routing
# overflowed over them.
set cfl_channel 12.0
set cfl_x [expr {$margin + round(0.21 * $core_width / $site_width) * $site_width}]
set cfl_y [expr {$margin + $line_height + 8.0}]
place_macro -macro_name [[find_macro fakeregfile_64x64 u_cfl_buf0] getName] \
    -location [list $cfl_x $cfl_y] -orientation MY
place_macro -macro_name [[find_macro fakeregfile_64x64 u_cfl_buf1] getName] \
    -location [list [expr {$cfl_x + $cfl_width + $cfl_channel}] $cfl_y] -orientation R0

# Keep-outs
# A hard halo keeps cells off the macro edges, where the pins need the M4 tracks. The SRAM
# channels keep a lane of 5 um beside each pin edge for the interface flops and their hold
# buffers, and a soft blockage over the middle keeps other logic out of the channel.
set halo 1.08
set lane 5.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo_dbu [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}
foreach west [list [expr {$margin + $line_width}] [expr {$core_east - $line_width - $channel}]] {
    set channel_blockage [odb::dbBlockage_create $block \
        [expr {round(($west + $lane) * $dbu)}] [expr {round($margin * $dbu)}] \
        [expr {round(($west + $channel - $lane) * $dbu)}] [expr {round(($margin + $line_height) * $dbu)}]]
    $channel_blockage setSoft
}

# Pins
# Every signal pin keeps its place from release 1.4, so that a top built around that abstract takes
# this layout unchanged. M4 carries the pins of the west and east edges and M5 those of the north
# edge, each within the bands of the specification's pin table. The table was written from release
# 1.4's final DEF by flow/pin_places.py.
source flow/pin_places.tcl

write_stage floorplan
