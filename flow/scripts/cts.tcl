# Clock tree, timing repair after it, and the SRAM clock pins
source flow/scripts/setup.tcl
load_stage 3_2_place
estimate_parasitics -placement
set block [ord::get_db_block]

# SRAM clock pins
# The tree builder puts the SRAMs on a macro tree of their own and pads the
# free branch to their latency. We take their clock pins off the tree here
# and hang each one on a trunk buffer after it, about one stage ahead of the
# flops that write it, so that its 50 ps input hold costs few buffers.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
}

# Tree
# The tree builder pads the free branch to the latency of the gated ones,
# so that the port registers on both come out near the mean arrival that
# the port budgets count from.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable

# Trunk buffers of the free clock: every tree buffer on the clk net's own
# tree except the leaves
proc trunk_buffers {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match clkbuf_* $name] && ![string match *leaf* $name] && [regexp {_clk$} $name]} {
            lappend result $inst
        }
    }
    return $result
}

proc distance {inst iterm} {
    lassign [$inst getLocation] x y
    lassign [$iterm getAvgXY] found px py
    return [expr {abs($x - $px) + abs($y - $py)}]
}

set trunk [trunk_buffers]
foreach pin $sram_pins {
    set nearest [lindex [lsort -integer -index 0 [lmap buffer $trunk {
        list [distance $buffer $pin] $buffer
    }]] 0 1]
    $pin connect [[$nearest findITerm Y] getNet]
    puts "[[$pin getInst] getName] clock hangs on [$nearest getName]"
}

set_propagated_clock [all_clocks]
detailed_placement

# Port budgets count from the mean arrival at the port registers, which the
# tree has only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "hold buffers: [llength [get_cells -quiet hold*]]"

global_connect
save_stage 4_cts
