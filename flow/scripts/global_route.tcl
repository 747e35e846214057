# Global routing and timing repair on its parasitics
source flow/scripts/setup.tcl
# Port budgets count from the tree's mean arrival from here on.
set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]

# Layers
# M1 carries only the cells' rails and pins. Clocks take M4 and above, so
# that their wires have the resistance that set_wire_rc -clock assumed.
set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
set_global_routing_layer_adjustment M2-$signal_top_layer 0.25
set_global_routing_layer_adjustment M2 0.5
# At the top, M7 is the only layer that crosses the lanes, and a net whose
# way north or south runs over a lane found no room there at 0.25.
if {$signal_top_layer eq "M7"} {
    set_global_routing_layer_adjustment M7 0.0
}

pin_access
global_route -congestion_iterations 30 \
    -congestion_report_file $build/logs/congestion.rpt \
    -allow_congestion
estimate_parasitics -global_routing

# Repair with routed wires
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/logs/congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
save_stage 5_1_grt
