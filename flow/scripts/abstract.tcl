# Early abstract of the lane: LEF and one Liberty view per corner
set ::writing_views 1
source flow/scripts/setup.tcl
load_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {[info exists ::env(VIEW_CORNER)]} {
    write_timing_model -library_name asrc_lane_$::env(VIEW_CORNER) -cell_name asrc_lane \
        $build/asrc_lane_$::env(VIEW_CORNER).lib
} else {
    write_abstract_lef -bloat_occupied_layers $build/asrc_lane.lef
}
