# Libraries, corner and wire settings shared by every layout stage

set platform $::env(FLOW_HOME)/platforms/asap7
set design kolda_ipr
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]

# Corners
# Stages up to placement time the slow corner alone. A stage that sets corners to {slow fast}
# before this file also gets the fast corner, for hold. The SRAMs have one typical view for both.
if {![info exists corners]} {
    set corners slow
}
set corner_files {slow SS fast FF typical TT}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set process [dict get $corner_files $corner]
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
        read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty {*}$options $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty {*}$options $platform/lib/NLDM/fakeregfile_64x64.lib
}

proc read_stage {stage} {
    read_db $::build/$stage/$::design.odb
    set_routing_layers -signal M2-M7 -clock M2-M7
}

proc write_stage {stage} {
    file mkdir $::build/$stage
    write_db $::build/$stage/$::design.odb
    write_def $::build/$stage/$::design.def
}

# Strict constraint reading
# The timer only warns where a query of the SDC matches nothing and then drops the constraint,
# so while an SDC is read each pattern of its own queries must match. Queries made inside
# procedures, such as the port budget helper's, are left alone.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc check_query {command arguments} {
    set flags {}
    set patterns {}
    set whole 0
    while {[llength $arguments] > 0} {
        set arguments [lassign $arguments word]
        switch -- $word {
            -regexp - -nocase - -hierarchical - -hier {
                lappend flags $word
            }
            -filter - -hsc {
                set arguments [lassign $arguments value]
                lappend flags $word $value
            }
            -of_objects - -quiet {
                set whole 1
                set arguments [lrange $arguments [string equal $word -of_objects] end]
            }
            default {
                lappend patterns {*}$word
            }
        }
    }
    if {$whole} return
    foreach pattern $patterns {
        if {[llength [::loose_$command -quiet {*}$flags $pattern]] == 0} {
            error "SDC: $command $pattern matches nothing"
        }
    }
}

proc read_strict_sdc {file} {
    foreach command $::sdc_queries {
        rename ::$command ::loose_$command
        proc ::$command {args} [format {
            set found [::loose_%1$s {*}$args]
            if {[info level] == 1} {
                check_query %1$s $args
            }
            return $found
        } $command]
    }
    set failed [catch {read_sdc $file} message]
    foreach command $::sdc_queries {
        rename ::$command {}
        rename ::loose_$command ::$command
    }
    if {$failed} {
        error $message
    }
}

proc read_constraints {} {
    read_strict_sdc constraints/kolda_ipr_func.sdc
    # Scan enable is left free in the layout, so that repair buffers its net and sees the shift paths.
    unset_case_analysis [get_ports scan_en]
    source $::platform/setRC.tcl
}

# Cells that layout must not add
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Extracted wires for timing
# The parasitics go through a SPEF file, which the timer then reads for every corner loaded.
proc extract_wires {spef} {
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
