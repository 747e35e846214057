# SLVT share and utilization of both levels from their final databases:
# openroad -no_init -exit scripts/check_cells.tcl
set lane_path build/asrc_lane/6_final.odb
if {[info exists ::env(CELLS_LANE_DB)]} {
    set lane_path $::env(CELLS_LANE_DB)
}
set top_path build/chasm_asrc/6_final.odb
if {[info exists ::env(CELLS_TOP_DB)]} {
    set top_path $::env(CELLS_TOP_DB)
}

proc load {path} {
    if {![file readable $path]} {
        puts "cell checks: FAIL, $path can't be read"
        exit 1
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
        puts "cell checks: FAIL, $path is not a database ($message)"
        exit 1
    }
    return [[$db getChip] getBlock]
}

# Cells, SLVT cells, cell area and macro area of a block. Taps, fill and
# decaps are no cells here, and a lane is counted apart.
proc survey {block} {
    set figures {cells 0 slvt 0 cell_area 0.0 macro_area 0.0 lanes 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
        if {[$master getName] eq "asrc_lane"} {
            dict incr figures lanes
        } elseif {[$master isBlock]} {
            dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
        } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            dict incr figures cells
            dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                dict incr figures slvt
            }
        }
    }
    return $figures
}

set lane_block [load $lane_path]
set top_block [load $top_path]
set lane [survey $lane_block]
set top [survey $top_block]
set lanes [dict get $top lanes]

# Utilization
# A lane's standard cells count against its rows beside the history macro.
# At the top, each lane counts with its own cells and macro, and the whole
# design against the core, as the outline was derived from 46%.
set row_area 0.0
foreach row [$lane_block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] * 1e-6}]
}
set core [$top_block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] * 1e-6}]
set flat_area [expr {[dict get $top cell_area] + [dict get $top macro_area]
    + $lanes * ([dict get $lane cell_area] + [dict get $lane macro_area])}]
if {$row_area <= 0 || $core_area <= 0} {
    puts "cell checks: FAIL, no rows in $lane_path or no core in $top_path"
    exit 1
}
set lane_utilization [expr {100 * [dict get $lane cell_area] / $row_area}]
set top_utilization [expr {100 * $flat_area / $core_area}]

# SLVT share
set whole_cells [expr {[dict get $top cells] + $lanes * [dict get $lane cells]}]
set whole_slvt [expr {[dict get $top slvt] + $lanes * [dict get $lane slvt]}]
set slvt_limit 25.0
set start_utilization 0.46
set failures 0
puts [format "%-30s %8s %6s %7s  %s" level cells SLVT share utilization]
foreach {name cells slvt utilization} [list \
    asrc_lane [dict get $lane cells] [dict get $lane slvt] [format "%.1f%% of its rows" $lane_utilization] \
    chasm_asrc [dict get $top cells] [dict get $top slvt] "" \
    "whole design ($lanes lanes)" $whole_cells $whole_slvt \
    [format "%.1f%% of the core (%.0f%% before placement)" $top_utilization [expr {100 * $start_utilization}]]] {
    set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
    puts [format "%-30s %8d %6d %6.1f%%  %s" $name $cells $slvt $share $utilization]
    if {$cells == 0} {
        puts "FAIL: $name has no standard cells"
        incr failures
    } elseif {$share > $slvt_limit} {
        puts [format "FAIL: %s has %.1f%% SLVT cells, over the specification's %.0f%%" $name $share $slvt_limit]
        incr failures
    }
}

if {$failures} {
    puts "cell checks: FAIL"
    exit 1
}
puts "cell checks: PASS"
