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
# At the top, M7 is the only layer that crosses the lanes. The global
# router takes a block's obstructions on M6 and below, together with M7
# being its top layer, for a wall over the block and gives M7 no capacity
# there either (top-grt-1: 28,519 overflow, vertical, over the lane row).
# M8 is therefore handed to the global router with all of its capacity
# taken away, so that M7 is no longer its top layer and no signal guide
# reaches M8, which carries power only (top-grt-2).
if {$signal_top_layer eq "M7"} {
    set_routing_layers -signal M2-M8 -clock M4-M7
    set_global_routing_layer_adjustment M7 0.0
    set_global_routing_layer_adjustment M8 1.0
}

# The router's pin access is computed ahead of global routing in the lane
# only. At the top it registers a callback on every cell move, which
# stopped the hold repair below with DRT-9419 (an instance moved by the
# repair's legalization was not in its table, top-route-7); the global
# router then takes the pins from their shapes, and the detailed router
# computes its own pin access as before.
if {$level ne "chasm_asrc"} {
    pin_access
}
global_route -congestion_iterations 30 \
    -congestion_report_file $build/logs/congestion.rpt \
    -allow_congestion
estimate_parasitics -global_routing

# Repair with routed wires
# At the top, the repairs run inside an incremental global route, so that
# every net they change is routed again, and keep margins for the
# extracted wires, which read 211 pins over the slew limit at SS (up to
# 404 ps against 320) and setup 9.5 ps short where the global routes had
# met both (top-route-1).
set slew_margin 0
set setup_margin 0
if {$level eq "chasm_asrc"} {
    set slew_margin 20
    set setup_margin 10
    global_route -start_incremental
}
# With scan_en free, as after the clock tree
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
if {$level eq "chasm_asrc"} {
    # The kit's delay cells, as after the clock tree
    unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
if {$level ne "chasm_asrc"} {
    global_route -start_incremental
}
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
