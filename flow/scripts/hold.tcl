# Hold repair on the routed database: delay cells on the failing paths,
# then the touched nets routed again
source flow/scripts/setup.tcl
# Port budgets count from the tree's mean arrival from here on.
set ::clock_tree_built 1
load_stage 5_3_eco
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extracted parasitics of the routed wires, which the swaps left as they
# were. The constraints are read again on the extracted arrivals, as in
# the swap stage.
read_spef $build/5_3_eco_routed.spef
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/5_3_eco_routed.spef

proc report_state {when} {
    puts "--- $when"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}
report_state "routed, extracted"

# Hold margin
# Flat timing read hold inside a block 4 to 6 ps worse than the block's
# own run, and top-route-4's extraction 0.3 ps better than sign-off's, so
# the top's hold is repaired to 8 ps.
set hold_margin 8.0

# Delay cells
# The kit's delay cells, as in the earlier repairs. Unchanged cells are
# locked, so that only the new ones are legalized.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
source flow/scripts/route_check.tcl
global_route -start_incremental
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5} message]} {
    puts "hold repair stopped: $message"
}

# An endpoint that the repair left short gets a delay cell in front of its
# pin, where it has 60 ps of setup slack to give.
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
for {set round 0} {$round < 3} {incr round} {
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin slack_max] < 60.0} continue
        set cell [get_cells -of_objects $pin]
        lassign [[sta::sta_to_db_inst $cell] getLocation] x y
        insert_buffer -buffer_cell $delay_cell -load_pins $pin \
            -location [list [expr {$x * 1e-3}] [expr {$y * 1e-3}]] \
            -buffer_name hold_eco -net_name hold_eco_net
        incr count
    }
    puts "delay cell round $round: $count inserted"
    if {$count == 0} break
}

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    }
}
puts "cells added: [llength $added]"
legalize_new $added

# Touched nets
# Every net on a new cell loses its wires and is routed again.
set touched [route_new $added hold_drc]

# The router's checker around the new wires, as after the main route,
# or over the whole die where they are many
set regions [lmap net [dict values $touched] {net_region $net}]
if {[llength $regions] > 40} {
    set regions {}
}
repair_routes [check_routes 30 $regions] 30 hold_drc_repair

estimate_parasitics -global_routing
report_state "after the delay cells, new nets estimated"

global_connect
save_stage 5_4_hold
