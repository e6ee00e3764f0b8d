# Global route with antenna repair

set corners {slow fast}
set ::clock_tree_built 1
source flow/setup.tcl
read_stage hold
read_constraints
set_dont_use $dont_use_cells
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

file mkdir $build/global_route
set congestion_report $build/global_route/congestion.rpt
file delete $congestion_report

# A fifth of each layer is kept back for detailed routing. The kit's usual quarter left four
# gcells in the edge banks one track over, with free tracks in each.
set_global_routing_layer_adjustment M2-M7 0.20

# Repair on the wires of a first route, then the route again over the repaired cells
global_route -congestion_iterations 100 -allow_congestion
estimate_parasitics -global_routing
budgets_on_wires
repair_design
repair_timing -hold_margin 10
merge_hold_chains 10
estimate_parasitics -global_routing
repair_design
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

global_route -congestion_report_file $congestion_report -guide_file $build/global_route/route.guide \
    -congestion_iterations 100 -allow_congestion -verbose

# Detailed routing starts only from a global route whose every gcell stays within the reserve.
# The report lists each gcell over the adjusted capacity, with capacity and usage summed over the
# layers of its direction, so a gcell two tracks over can be two layers one track over each. A
# gcell fails the stage where its usage passes its whole capacity, the reserve included, and a
# congested route is kept apart for its pictures. Each layer's capacity is cut by the reserve and
# rounded down, so the whole capacity is at least the reported one over 0.8, rounded up: a gcell under
# an M6 strap over a macro reports 1 for a whole capacity of 2.
set reserve 0.20
set over_adjusted 0
set over_one 0
set over_reserve 0
if {[file exists $congestion_report]} {
    set file [open $congestion_report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
            incr over_adjusted
            if {$usage - $capacity > 1} {
                incr over_one
            }
            if {$usage > ceil($capacity / (1.0 - $reserve) - 1e-9)} {
                incr over_reserve
            }
        } elseif {[regexp {^\s*comment:} $line]} {
            error "unparsed line in $congestion_report: $line"
        }
    }
    close $file
}
puts "global route: $over_adjusted gcells over the adjusted capacity, $over_one of them by more than one track,\
    $over_reserve past the reserve"
if {$over_reserve > 0} {
    write_db $build/global_route/congested.odb
    write_def $build/global_route/congested.def
    error "global route overflows the reserve in $over_reserve gcells, see $congestion_report"
}

repair_antennas -ratio_margin 10

write_stage global_route

set report $build/global_route/timing.rpt
estimate_parasitics -global_routing
budgets_on_wires
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 >> $report
