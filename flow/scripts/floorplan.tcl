# Outline from the synthesized area
source flow/scripts/setup.tcl
read_verilog $build/1_synth.v
link_design $level
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set row_height 0.27
set site_width 0.054
set start_utilization 0.46
# Tree and repair buffers, on top of the synthesized cells
set growth 1.15

# Cell area of a block, with each flop at the size of the scan flop that
# will replace it
proc cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {[regsub {^DFFHQN} $name SDFH twin]} {
            set master [[ord::get_db] findMaster $twin]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] * 1e-6}]
    }
    return $area
}

proc macro_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] * 1e-6}]
        }
    }
    return $area
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

set cells [cell_area $block]
puts [format "cells %.1f um2 at scan size, macros %.1f um2" $cells [macro_area $block]]

if {$level eq "asrc_lane"} {
    # Lane tile
    # The history macro stands 1.5 um clear of the north and south edges, and
    # the standard cells fill 46% of the area beside it and its pin halo. The
    # width is a multiple of 0.432 um, which is a whole number of sites and of
    # M5 tracks, so that the tiles sit on grid at the top.
    set macro_master [$db findMaster fakeram_256x128]
    set macro_width [expr {[$macro_master getWidth] * 1e-3}]
    set macro_height [expr {[$macro_master getHeight] * 1e-3}]
    set pin_halo 1.0
    # The core stops one row short of the north and south edges and one site
    # short of the east and west edges, so that the rails and their vias stay
    # inside the die and give the lane no supply pins below M6.
    set die_height [snap_up [expr {$macro_height + 2 * 1.5}] $row_height]
    set core_height [expr {$die_height - 2 * $row_height}]
    set logic_width [expr {$cells * $growth / ($start_utilization * $core_height)}]
    set die_width [snap_up [expr {$macro_width + $pin_halo + $logic_width + 2 * $site_width}] 0.432]
    set die [list 0 0 $die_width $die_height]
    set core [list $site_width $row_height [expr {$die_width - $site_width}] [expr {$die_height - $row_height}]]
} else {
    # Top outline
    # The starting utilization counts every cell and macro of the whole
    # design, the lanes' own included, as the plan derives it.
    set lane_db [odb::dbDatabase_create]
    odb::read_db $lane_db build/asrc_lane/2_1_floorplan.odb
    set lane_block [[$lane_db getChip] getBlock]
    set lane_cells [cell_area $lane_block]
    set lane_macros [macro_area $lane_block]
    set lanes [llength [lsearch -all -exact [lmap inst [$block getInsts] {[$inst getMaster] getName}] asrc_lane]]
    set rams 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ne "asrc_lane"} {
            set rams [expr {$rams + [$master getWidth] * [$master getHeight] * 1e-6}]
        }
    }
    set flat [expr {($cells + $lanes * $lane_cells) * $growth + $rams + $lanes * $lane_macros}]
    set aspect 1.6
    if {[info exists ::env(CORE_ASPECT)]} {
        set aspect $::env(CORE_ASPECT)
    }
    set core_area [expr {$flat / $start_utilization}]
    # Height in steps of 2.16 um, a whole number of rows and of M4 tracks, so
    # that macros flush with the north edge have their pins on track.
    set core_height [snap_up [expr {sqrt($core_area / $aspect)}] 2.16]
    set core_width [snap_up [expr {$core_area / $core_height}] 0.432]
    puts [format "top cells %.1f um2, %d lanes of %.1f um2 cells and %.1f um2 macro, top macros %.1f um2" \
        $cells $lanes $lane_cells $lane_macros $rams]
    puts [format "whole design %.1f um2 at %.0f%% gives a core of %.1f um2 (%.3f x %.3f um)" $flat \
        [expr {100 * $start_utilization}] $core_area $core_width $core_height]

    # Frozen outline
    # The outline was fixed at RTL freeze from that netlist (core 338.256 x
    # 213.84 um), and the specification holds the die to it. The later
    # netlists are smaller (release 1.1's gates gave 336.96 x 216.0 um of
    # die in top-route-11), so the frozen core is kept.
    set core_width 338.256
    set core_height 213.84

    # Height needed by the bands: the lane row, the north macros with a
    # 4 um channel for the lanes' north-edge nets, and a south port band of
    # at least 16 um
    set lane_height [expr {[[$db findMaster asrc_lane] getHeight] * 1e-3}]
    set ram_height [expr {[[$db findMaster fakeram_256x128] getHeight] * 1e-3}]
    set minimum_height [expr {$lane_height + $ram_height + 4.0 + 16.0}]
    puts [format "core height %.2f um, the bands need %.2f um" $core_height $minimum_height]
    if {$core_height < $minimum_height} {
        puts [format "Error: core height %.2f um is below the %.2f um that the lane row, the north band and the south band need" \
            $core_height $minimum_height]
        exit 1
    }

    # Pin margin around the core
    set margin 2.16
    set core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
    set die [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
}

initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core_box [$block getCoreArea]
set width [expr {[$core_box dx] * 1e-3}]
set height [expr {[$core_box dy] * 1e-3}]
puts [format "core %.3f x %.3f um (%.1f um2), aspect %.2f" $width $height [expr {$width * $height}] [expr {$width / $height}]]
save_stage 2_1_floorplan
