# Threshold swap on the routed database, second session: the swaps that
# eco.tcl chose, made on the routed database as detailed routing left it
source flow/scripts/setup.tcl
load_stage 5_2_route
set block [ord::get_db_block]

set count 0
set list [open $build/5_3_swaps.txt]
while {[gets $list line] >= 0} {
    lassign [split $line " "] name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        # The timer prints names without the escapes of the database.
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the routed database"
    }
    if {[[$inst getMaster] getName] ne $from} {
        error "$name is [[$inst getMaster] getName], not $from"
    }
    $inst swapMaster [[ord::get_db] findMaster $to]
    incr count
}
close $list
puts "cells swapped: $count"
save_stage 5_3_eco
