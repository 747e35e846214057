# Macro placement, keep-outs and tap cells
source flow/scripts/setup.tcl
load_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] * 1e-3}]
set core_bottom [expr {[$core yMin] * 1e-3}]
set core_right [expr {[$core xMax] * 1e-3}]
set core_top [expr {[$core yMax] * 1e-3}]

# Keep-outs
# Rows stop 1 um short of a macro's sides, which leaves the router room to
# reach its M4 pins. In front of the pins a 2 um strip is closed to global
# placement but open to legalization, so that the hold buffers that the
# SRAM inputs need (50 ps of hold) land next to the pins.
set pin_halo 1.0
set buffer_strip 2.0

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "%-45s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# Soft blockage in front of the pin edge of an SRAM
proc buffer_strip {inst} {
    global pin_halo buffer_strip
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set x2 [expr {[$box xMin] - round($pin_halo * 1000)}]
        set x1 [expr {$x2 - round($buffer_strip * 1000)}]
    } else {
        set x1 [expr {[$box xMax] + round($pin_halo * 1000)}]
        set x2 [expr {$x1 + round($buffer_strip * 1000)}]
    }
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setSoft
}

if {$level eq "asrc_lane"} {
    # History bank
    # On the lane's east side, pins facing west into the lane's logic, and
    # on the M4 track grid (pins at 0.06 + 0.288k um).
    set history [lindex [macros_of fakeram_256x128] 0]
    set ram_width [expr {[[$history getMaster] getWidth] * 1e-3}]
    set ram_height [expr {[[$history getMaster] getHeight] * 1e-3}]
    set y [expr {floor(($core_bottom + $core_top - $ram_height) / 2 / 0.048) * 0.048}]
    place $history [expr {$core_right - $ram_width}] $y R0
    buffer_strip $history
} else {
    set lanes [macros_of asrc_lane]
    set lane_width [expr {[[[lindex $lanes 0] getMaster] getWidth] * 1e-3}]
    set lane_height [expr {[[[lindex $lanes 0] getMaster] getHeight] * 1e-3}]
    set ram_width [expr {[[[ord::get_db] findMaster fakeram_256x128] getWidth] * 1e-3}]
    set ram_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] * 1e-3}]

    # Lane row
    # Eight lanes abut in index order, capture lanes from the west, centred
    # under a 4 um channel below the north band. Their corners sit on a
    # 2.16 um grid, which keeps the lanes' pins on the top's M3 and M5
    # tracks and their rows on the top's rows.
    set grid 2.16
    set row_width [expr {[llength $lanes] * $lane_width}]
    set row_left [expr {$core_left + floor(($core_right - $core_left - $row_width) / 2 / $grid) * $grid}]
    set row_bottom [expr {$core_bottom + floor(($core_top - $ram_height - 4.0 - $lane_height - $core_bottom) / $grid) * $grid}]
    foreach lane $lanes {
        regexp {\[(\d+)\\?\]} [$lane getName] -> index
        place $lane [expr {$row_left + $index * $lane_width}] $row_bottom R0
    }
    puts [format "south band %.2f um, north channel %.2f um" [expr {$row_bottom - $core_bottom}] \
        [expr {$core_top - $ram_height - $row_bottom - $lane_height}]]

    # Coefficient banks
    # Two mirrored pairs around the interpolator, all pins facing it: banks
    # 0 and 1 turned MY west of it, banks 2 and 3 in R0 east of it. The
    # interpolator is centred above the middle of capture lanes 0 to 5,
    # where the capture broadcast starts. Each outer bank keeps its read
    # registers in the channel in front of its pins.
    set channel 8.0
    set interpolator 24.0
    set centre [expr {$row_left + 3 * $lane_width}]
    set ram_y [expr {$core_top - $ram_height}]
    set banks {}
    foreach inst [macros_of fakeram_256x128] {
        if {[string match *coef_interp* [$inst getName]]} {
            regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> index
            dict set banks $index $inst
        }
    }
    set inner_west [expr {$centre - $interpolator / 2 - $ram_width}]
    set inner_east [expr {$centre + $interpolator / 2}]
    place [dict get $banks 1] [expr {round($inner_west / 0.048) * 0.048}] $ram_y MY
    place [dict get $banks 0] [expr {round(($inner_west - $channel - $ram_width) / 0.048) * 0.048}] $ram_y MY
    place [dict get $banks 2] [expr {round($inner_east / 0.048) * 0.048}] $ram_y R0
    place [dict get $banks 3] [expr {round(($inner_east + $ram_width + $channel) / 0.048) * 0.048}] $ram_y R0

    # Drift estimator memories
    # Lag accumulators flush with the north-east corner and the delay line
    # west of them, both facing west to the estimator. The lag bank keeps
    # its registers in the channel between them.
    foreach inst [macros_of fakeram_256x128] {
        if {[string match *drift* [$inst getName]]} {
            set lags $inst
        }
    }
    set line [lindex [macros_of fakeram_256x64] 0]
    set line_height [expr {[[$line getMaster] getHeight] * 1e-3}]
    place $lags [expr {$core_right - $ram_width}] $ram_y R0
    place $line [expr {round(($core_right - 2 * $ram_width - $channel) / 0.048) * 0.048}] \
        [expr {$core_top - $line_height}] R0

    foreach inst [concat [dict values $banks] $lags $line] {
        buffer_strip $inst
    }
}

# Tap cells
# Rows are cut around every macro with the pin halo in x and none in y, so
# that the channels above and below keep their full height.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $pin_halo \
    -halo_width_y 0.01

save_stage 2_2_macros
