# Detailed routing
source flow/scripts/setup.tcl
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

global_connect
save_stage 5_2_route
