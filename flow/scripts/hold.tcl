# Hold repair on the routed database, second session: delay cells on the
# failing paths at FF, then the touched nets routed again
# FF is timed alone (VIEW_CORNER=fast), as sign-off times it, and setup at
# SS is kept by the slacks that hold_setup.tcl wrote in a session of SS
# alone (see there for why one corner a session).
source flow/scripts/setup.tcl
if {[llength [dict keys $corners]] != 1 || [lindex $corners 0] ne "fast"} {
    error "hold.tcl times FF alone: run it with VIEW_CORNER=fast"
}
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

# Setup slack at SS of the endpoints near failing; the rest have 250 ps or
# more.
set setup_ss [dict create]
set file [open $build/5_4_setup_slack.txt]
while {[gets $file line] >= 0} {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        error "5_4_setup_slack.txt: unparsed line: $line"
    }
    dict set setup_ss {*}$line
}
close $file
puts "setup slack at SS read for [dict size $setup_ss] endpoints"

proc report_state {when} {
    puts "--- $when"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}
report_state "routed, extracted"

# Hold margin
# Flat timing read the lane outputs into the top's queues 4 ps worse than
# the top's run with the lane's view (top-route-11: -3.3 ps flat against
# +0.8 ps at sign-off), and this extraction reads the port paths up to
# 11 ps worse than sign-off's, so hold at FF is repaired to 10 ps.
set hold_margin 10.0

# Delay cells
# The kit's delay cells, one in front of each short endpoint a round,
# beside its cell, so that no other endpoint of the net is delayed. An
# endpoint takes one only while its setup slack at SS stays 60 ps above
# the cell's delay there (HB1xp67: 22 to 34 ps at SS at the loads of
# these pins, counted as 35), counting the cells that it already took. Unchanged cells are locked, so that only the new
# ones are legalized.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
source flow/scripts/route_check.tcl
global_route -start_incremental
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
set taken [dict create]
set refused [dict create]
for {set round 0} {$round < 6} {incr round} {
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {[$pin is_top_level_port]} {
            dict set refused $name "an output port"
            continue
        }
        set cells [expr {[dict exists $taken $name] ? [dict get $taken $name] : 0}]
        set slack [expr {[dict exists $setup_ss $name] ? [dict get $setup_ss $name] : 250.0}]
        if {$slack - 35.0 * ($cells + 1) < 60.0} {
            dict set refused $name "setup slack at SS $slack ps with $cells delay cells"
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        if {!$found} {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        }
        insert_buffer -buffer_cell $delay_cell -load_pins $pin \
            -location [list [expr {$x * 1e-3}] [expr {$y * 1e-3}]] \
            -buffer_name hold_eco -net_name hold_eco_net
        dict set taken $name [expr {$cells + 1}]
        dict unset refused $name
        incr count
    }
    puts "delay cell round $round: $count inserted"
    if {$count == 0} break
}
puts "endpoints with delay cells: [dict size $taken]"
dict for {name reason} $refused {
    puts "left short: $name ($reason)"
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
