# Detailed routing
source flow/scripts/setup.tcl
source flow/scripts/route_check.tcl
# Port budgets count from the tree's mean arrival from here on.
set ::clock_tree_built 1
load_stage 5_1_grt
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer

detailed_route -output_drc $build/logs/route_drc.rpt \
    -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
    error "Design has unrouted nets."
}

# Markers the router dropped
# Its own count ends at zero even where a later work region saw a pin and a
# neighbour's wire as fixed shapes. The nets named by a confirmed marker are
# routed again, with every other net kept as it is, and checked once more
# around their new wires.
set markers [check_routes [expr {$level eq "asrc_lane" ? 40 : 30}]]
repair_routes $markers [expr {$level eq "asrc_lane" ? 40 : 30}] route_drc_repair

global_connect
save_stage 5_2_route
