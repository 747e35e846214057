# Hold repair at the top, first session: setup slack at SS on the routed,
# extracted database, for the second session (hold.tcl at FF) to keep.
# Each corner is timed in a session of its own (VIEW_CORNER=slow here), as
# sign-off times them: with both corners loaded, the port budgets take
# their reference register from both corners at once, and top-route-11's
# hold stage read -21.6 ps where FF alone read the port paths 11 ps short
# and the lane outputs 4 ps long, so its repair added 4 buffers and flat
# timing missed hold by 3.3 ps at FF.
source flow/scripts/setup.tcl
if {[llength [dict keys $corners]] != 1 || [lindex $corners 0] ne "slow"} {
    error "hold_setup.tcl times SS alone: run it with VIEW_CORNER=slow"
}
set ::clock_tree_built 1
load_stage 5_3_eco
set_propagated_clock [all_clocks]
read_spef $build/5_3_eco_routed.spef
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/5_3_eco_routed.spef

report_worst_slack -max -digits 1
# Every endpoint within 250 ps of failing setup, with its slack in ps;
# an endpoint that is not listed has more.
set file [open $build/5_4_setup_slack.txt.new w]
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
        -slack_max 250] {
    set pin [get_property $path endpoint]
    puts $file "[get_full_name $pin] [format %.1f [get_property $path slack]]"
    incr count
}
close $file
file rename -force $build/5_4_setup_slack.txt.new $build/5_4_setup_slack.txt
puts "setup slack at SS written for $count endpoints under 250 ps"
