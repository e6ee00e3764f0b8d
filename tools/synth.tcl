# Synthesis of kolda_ipr for gatesyn
# gatesyn tools/synth.tcl FILE_LIST SDC NETLIST THREADS [COUNTS]
# With COUNTS, the units of the top stay apart and their cell counts go to that file.

lassign $argv file_list sdc netlist threads counts
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $threads

# Libraries, slow corner
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
# The macros come last, since the first library sets the units.
lappend libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty {*}$libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef

# Cells that layout can't use or scan can't replace
# Flops without a scan twin are barred, so that every register maps to DFFHQN or DFFLQN.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Units kept apart for the count only, since the layout netlist is flat
if {$counts ne ""} {
    set_keep_hierarchy {ipr_desc_if ipr_res_if ipr_ctrl ipr_edge ipr_lanes ipr_cfl ipr_nbr_store ipr_recon ipr_out_if}
}

# Sources
set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim [regsub {//.*|#.*} $line {}]]
    if {$line ne ""} {
        lappend files $line
    }
}
close $list
read_rtl -top kolda_ipr {*}$files
link_design kolda_ipr

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc

# The inner stages guide the equivalence checker and leave the netlist as it is. With SYNTH_LIKE,
# the operators are built as in the run that wrote that choices file, so that a netlist of changed RTL
# stays close to the one that a layout was built from.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like [list -like $::env(SYNTH_LIKE)]
}
if {$counts eq ""} {
    synthesize -stages [file dirname $netlist]/stages {*}$like
    report_choices > [file dirname $netlist]/choices.txt
} else {
    synthesize {*}$like
}
report_results
write_netlist $netlist
if {$counts ne ""} {
    report_cell_usage > $counts
}
