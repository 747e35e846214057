# Round half to even on the routed lane, as a new carry in each rounding instance
source flow/scripts/setup.tcl
set ::clock_tree_built 1
# The change starts from the signed-off final database, which is also the
# start of the eco configuration's frozen check.
load_stage 6_final
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Results go to the eco revision's build folder, logs too.
set build $::env(ECO_BUILD)
file mkdir $build/logs

proc report_state {when} {
    puts "--- $when"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}
report_state "base, extracted"

# Accumulator bit of a rounding instance
# Instance s rounds acc[3 - s], which is bits 48 (3 - s) up of the flat
# acc bus. The net is the inverted QN of the bit's flop.
proc acc_net {slot bit} {
    set block [ord::get_db_block]
    set index [expr {48 * (3 - $slot) + $bit}]
    set net [$block findNet "acc\\\[$index\\\]"]
    if {$net eq "NULL"} {
        error "no net acc\[$index\]"
    }
    set source ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    foreach pin [[$input getNet] getITerms] {
                        if {[$pin isOutputSignal]} {
                            set source [[$pin getInst] getName]
                        }
                    }
                }
            }
        }
    }
    if {![string match {INV*} [[$driver getMaster] getName]] || $source ne "acc\\\[$index\\\]\$_DFFE_PP_"} {
        error "acc\[$index\] is not the inverted output of its flop"
    }
    return $net
}

# New gate driving a new net, with its inputs on the given nets
# The cell takes the net's name with a suffix, because a net named like an
# instance breaks the SPEF.
proc add_gate {prefix name master inputs} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}${name}_cell]
    set net [odb::dbNet_create $block $prefix$name]
    foreach pin {A B C D E} input $inputs {
        if {$input eq ""} break
        [$inst findITerm $pin] connect $input
    }
    [$inst findITerm Y] connect $net
    return $inst
}

# Centre of the other pins on an instance's nets, in dbu
proc pin_centre {inst} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {[[$other getInst] getPlacementStatus] eq "NONE"} continue
            lassign [$other getAvgXY] found x y
            if {$found} {
                incr xs $x
                incr ys $y
                incr count
            }
        }
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

set fillers [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]] : [continue]}
}]

source flow/scripts/route_check.tcl
global_route -start_incremental

# Carry of round half to even
# round_up = acc[16] && (acc[17] || acc[15:0] != 0), from three OR5 on
# acc[14:0], one OR5 that adds acc[15] and acc[17], and an AND2 with acc[16].
# The mapped module reads acc[16] only as the increment's carry in, so its
# pins on acc[16] move to round_up and nothing else in it changes.
set or_cell OR5x1_ASAP7_75t_L
set and_cell AND2x2_ASAP7_75t_L
set added {}
set rewired 0
for {set slot 0} {$slot < 4} {incr slot} {
    set prefix "g_round\\\[$slot\\\].u_round/"
    set carry [acc_net $slot 16]
    set loads [lmap iterm [$carry getITerms] {
        expr {[string first $prefix [[$iterm getInst] getName]] == 0 ? $iterm : [continue]}
    }]
    if {[llength $loads] == 0} {
        error "no pin of [string map {\\ {}} $prefix] reads acc\[16\]"
    }

    set low {}
    foreach group {0 1 2} {
        set inputs {}
        for {set bit [expr {5 * $group}]} {$bit < 5 * $group + 5} {incr bit} {
            lappend inputs [acc_net $slot $bit]
        }
        set inst [add_gate $prefix round_low$group $or_cell $inputs]
        lappend low [[$inst findITerm Y] getNet]
        lappend added $inst
    }
    set inst [add_gate $prefix round_any $or_cell [list {*}$low [acc_net $slot 15] [acc_net $slot 17]]]
    lappend added $inst
    set round_up [add_gate $prefix round_up $and_cell [list [[$inst findITerm Y] getNet] $carry]]
    lappend added $round_up

    set net [[$round_up findITerm Y] getNet]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
        incr rewired
    }
}
puts "cells added: [llength $added]"
puts "carry pins moved to round_up: $rewired"

# Placement
# Filler is taken out and every placed cell locked, so that legalization
# finds free sites for the new cells alone, each started at the centre of
# the pins it connects. They are placed from the carry back, so that each
# cell's centre counts the gate it drives.
remove_fillers
foreach inst [lreverse $added] {
    lassign [pin_centre $inst] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
legalize_new $added
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "placed %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Touched nets
# Every net on a new cell loses its wires and is routed again, the
# accumulator bits among them.
set touched [route_new $added eco_round_drc]

# The router's checker over the whole lane, as after the main route. The
# lane is three tiles, fewer than the touched nets' own regions.
repair_routes [check_routes 40] 40 eco_round_drc_repair

# Filler
# The same cells as the final stage, placed again in every gap.
set filler_cells {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $filler_cells
check_placement
global_connect

set refilled [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set refilled [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]] 1
    }
}
set lost 0
foreach filler $fillers {
    if {![dict exists $refilled $filler]} {
        incr lost
    }
}
puts "filler: [llength $fillers] before, [dict size $refilled] after, $lost of the old ones not placed again"

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/6_final.v

# Extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_state "eco, extracted"
