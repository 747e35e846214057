# Views of the eco lane, written as abstract.tcl writes the base lane's:
# LEF, or Liberty for one corner a session (VIEW_CORNER)
set ::writing_views 1
source flow/scripts/setup.tcl
set build $::env(ECO_BUILD)
load_stage 6_final
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

if {[info exists ::env(VIEW_CORNER)]} {
    read_spef $build/6_final.spef
    write_timing_model -library_name asrc_lane_$::env(VIEW_CORNER) -cell_name asrc_lane \
        $build/asrc_lane_$::env(VIEW_CORNER).lib.new
} else {
    write_abstract_lef -bloat_occupied_layers $build/asrc_lane.lef.new
}
