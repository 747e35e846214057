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
set route_check_tile [expr {$level eq "asrc_lane" ? 40 : 30}]
set markers [check_routes $route_check_tile]
if {$markers ne ""} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets [marker_nets $markers]
    set regions {}
    foreach name $nets {
        set net [$block findNet $name]
        odb::dbWire_destroy [$net getWire]
        set box [$net getTermBBox]
        lappend regions [list [expr {double([$box xMin]) / $dbu - 2}] [expr {double([$box yMin]) / $dbu - 2}] \
            [expr {double([$box xMax]) / $dbu + 2}] [expr {double([$box yMax]) / $dbu + 2}]]
    }
    puts "Route check: routing again [join $nets {, }]"
    detailed_route -output_drc $build/logs/route_drc_repair.rpt \
        -droute_end_iter 64 -verbose 1
    if {![design_is_routed]} {
        error "Design has unrouted nets after the repair."
    }
    set left [check_routes $route_check_tile $regions]
    if {$left ne ""} {
        error "[llength $left] router markers remain after the repair."
    }
}

global_connect
save_stage 5_2_route
