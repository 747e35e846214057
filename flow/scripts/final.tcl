# Filler, final database, DEF and netlist, and extracted parasitics
source flow/scripts/setup.tcl
# Port budgets count from the tree's mean arrival from here on.
set ::clock_tree_built 1
# The top starts from its hold repair on the routed database.
load_stage [expr {$level eq "chasm_asrc" ? "5_4_hold" : "5_2_route"}]
set_propagated_clock [all_clocks]

# Filler
# Each threshold flavour has its own implant layer, so each gets its own
# filler and decap cells.
set fillers {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
check_placement
global_connect

# Nets named like an instance break the SPEF, whose readers take
# "NAME:node" for a pin of that instance. Such nets get a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_net"
    }
}

save_stage 6_final
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/6_final.v

# Extracted timing, one corner at a time in the report stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
