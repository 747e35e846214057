# Hand-off views of a routed level: LEF, Liberty at one corner
# (VIEW_CORNER) or the constraints of one mode (MODE)
source flow/scripts/setup.tcl
set out $::env(HANDOFF_OUT)
read_db $build/6_final.odb

# Abstract
if {![info exists ::env(VIEW_CORNER)] && ![info exists ::env(MODE)]} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    exit
}

read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Constraints of one mode
# The mode files source the sign-off's budget procedures, which hang each
# port budget on the register nearest the tree's mean arrival. write_sdc
# gives the result as plain commands with that register's clock pin as
# reference, so the written file needs nothing else.
if {[info exists ::env(MODE)]} {
    write_sdc -no_timestamp $out/$level.$::env(MODE).sdc
    report_checks -path_delay max -corner slow -format end -digits 1
    report_checks -path_delay min -corner fast -format end -digits 1
    exit
}

# Timing model
# For the Liberty, HANDOFF_SDC is a filtered copy of the function mode
# without set_driving_cell, because write_timing_model counts a clock
# port's driving cell into every arc.
write_timing_model -library_name ${level}_$::env(VIEW_CORNER) -cell_name $level \
    $out/${level}_$::env(VIEW_CORNER).lib
