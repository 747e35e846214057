# Pin placement by edge, in a fixed order
source flow/scripts/setup.tcl
load_stage 2_2_macros
set block [ord::get_db_block]

# Bits of a bus in ascending order, or the port itself
proc bits {name} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" [$term getName] -> index]} {
            lappend found [list $index [$term getName]]
        }
    }
    if {![llength $found]} {
        return [list $name]
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc ordered {args} {
    set names {}
    foreach name $args {
        lappend names {*}[bits $name]
    }
    return $names
}

# Pins spread evenly along one edge between two offsets (um), in order from
# west to east or from south to north, taking the layers in turn. Each pin
# sits on its layer's nearest track, 0.2 um long from the die edge, which
# meets every layer's minimum area.
proc spread {names edge from to layers} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
    set position $from
    set turn 0
    foreach name $names {
        set layer [lindex $layers [expr {$turn % [llength $layers]}]]
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        set width [expr {[[$tech findLayer $layer] getWidth] * 1e-3}]
        if {$edge in {bottom top}} {
            set tracks [$grid getGridX]
        } else {
            set tracks [$grid getGridY]
        }
        set origin [expr {[lindex $tracks 0] * 1e-3}]
        set pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) * 1e-3}]
        set track [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
        switch $edge {
            bottom { set location [list $track [expr {[$die yMin] * 1e-3 + 0.1}]] }
            top { set location [list $track [expr {[$die yMax] * 1e-3 - 0.1}]] }
            left { set location [list [expr {[$die xMin] * 1e-3 + 0.1}] $track] }
            right { set location [list [expr {[$die xMax] * 1e-3 - 0.1}] $track] }
        }
        if {$edge in {bottom top}} {
            set size [list $width 0.2]
        } else {
            set size [list 0.2 $width]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        set position [expr {$position + $step}]
        incr turn
    }
}

if {$level eq "asrc_lane"} {
    # Lane
    # Commands, coefficients, clock and scan enter on the north edge, and
    # history writes and results cross the south edge, both over the logic
    # west of the history macro. M3 and M5 alternate, so that the 203 south
    # pins keep about 0.18 um between pins on one layer.
    set history [lindex [$block getInsts] [lsearch -exact [lmap inst [$block getInsts] {[$inst getMaster] getName}] fakeram_256x128]]
    set logic_right [expr {[[$history getBBox] xMin] * 1e-3 - 1.5}]
    spread [ordered scan_in scan_en rst_n tap_valid tap_first tap_last tap_addr clk coef scan_out] \
        top 0.5 $logic_right {M5 M3}
    spread [ordered wr_valid wr_addr wr_data res_data res_valid] bottom 0.5 $logic_right {M3 M5}
} else {
    # Top
    # The south edge carries the streams and timestamps in the DSP cluster's
    # order, each bus from bit 0 up with its control signals after bit 127.
    # The west edge carries the AHB-Lite port beside the bridge in the north
    # band, and the clocks, resets and scan below it.
    set core [$block getCoreArea]
    set core_left [expr {[$core xMin] * 1e-3}]
    set core_bottom [expr {[$core yMin] * 1e-3}]
    set core_right [expr {[$core xMax] * 1e-3}]
    set core_top [expr {[$core yMax] * 1e-3}]
    set ram_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] * 1e-3}]

    set south {}
    foreach stream {cap_in cap_out ren_in ren_out} {
        lappend south {*}[ordered ${stream}_tdata ${stream}_tvalid ${stream}_tready ${stream}_tlast]
    }
    lappend south {*}[ordered ts_value ts_valid]
    spread $south bottom [expr {$core_left + 1.0}] [expr {$core_right - 1.0}] M5

    set band_bottom [expr {$core_top - $ram_height}]
    spread [ordered hresetn hclk ahb_hresp ahb_hreadyout ahb_hrdata ahb_hready ahb_hwdata ahb_hprot \
        ahb_hburst ahb_hsize ahb_hwrite ahb_htrans ahb_haddr ahb_hsel] \
        left $band_bottom [expr {$core_top - 1.0}] M4
    spread [ordered scan_out scan_in scan_en rst_n clk] \
        left [expr {$core_bottom + 1.0}] [expr {$band_bottom - 4.0}] M4
}

save_stage 2_3_pins
