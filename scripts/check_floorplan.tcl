# Floorplan and scan checks on a placed level
# LEVEL names the level. CHECK_DESIGN may name another database or DEF of
# it (default build/LEVEL/3_2_place.odb). Every miss is printed and the
# script exits with status 1.
source flow/scripts/setup.tcl

set design $build/3_2_place.odb
if {[info exists ::env(CHECK_DESIGN)]} {
    set design $::env(CHECK_DESIGN)
}
if {[file extension $design] eq ".def"} {
    read_def $design
} else {
    read_db $design
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc um {dbu} {
    return [expr {$dbu * 1e-3}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start_utilization 0.46

# Limits
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
proc level_of {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Macros: orientation, placement and edges
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name is turned [$inst getOrient]; only R0 and MY are allowed"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set flush [expr {[$box xMin] == [$core xMin] || [$box xMax] == [$core xMax] || [$box yMax] == [$core yMax] || [$box yMin] == [$core yMin]}]
        if {!$flush} {
            fail "SRAM $name is not flush with a core edge"
        }
    }
}

# Keep-outs
# Each SRAM keeps rows and cells 1 um clear of its sides, and a soft
# blockage of 2 um in front of its pin edge (west in R0, east in MY).
set pin_halo 1000
set strip 2000
foreach inst $macros {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $pin_halo}]
    set right [expr {[$box xMax] + $pin_halo}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
            fail "row [$row getName] runs into the keep-out of [$inst getName]"
            break
        }
    }
    if {[$inst getOrient] eq "R0"} {
        set front [list [expr {[$box xMin] - $pin_halo - $strip}] [expr {[$box xMin] - $pin_halo}]]
    } else {
        set front [list [expr {[$box xMax] + $pin_halo}] [expr {[$box xMax] + $pin_halo + $strip}]]
    }
    set found 0
    foreach blockage [$block getBlockages] {
        set blockage_box [$blockage getBBox]
        if {[$blockage isSoft] && [$blockage_box xMin] == [lindex $front 0] && [$blockage_box xMax] == [lindex $front 1]
            && [$blockage_box yMin] <= [$box yMin] && [$blockage_box yMax] >= [$box yMax]} {
            set found 1
        }
    }
    if {!$found} {
        fail "SRAM [$inst getName] has no 2 um buffer strip in front of its pins"
    }
}

# Utilization
proc cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] * 1e-6}]
    }
    return $area
}
proc macro_area {block {skip ""}} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] ne $skip} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] * 1e-6}]
        }
    }
    return $area
}
set cells [cell_area $block]
if {$level eq "asrc_lane"} {
    # Standard cells against the rows beside the history macro
    set row_area 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_area [expr {$row_area + [um [$row_box dx]] * [um [$row_box dy]]}]
    }
    set utilization [expr {$cells / $row_area}]
    puts [format "standard cells %.1f um2 on %.1f um2 of rows: %.1f%%" $cells $row_area [expr {100 * $utilization}]]
} else {
    # The whole design, each lane counted by its own cells and macro, as the
    # outline was derived
    set lane_db [odb::dbDatabase_create]
    odb::read_db $lane_db build/asrc_lane/3_2_place.odb
    set lane_block [[$lane_db getChip] getBlock]
    set lanes [llength [lsearch -all -exact [lmap inst $macros {[$inst getMaster] getName}] asrc_lane]]
    set flat [expr {$cells + [macro_area $block asrc_lane] + $lanes * ([cell_area $lane_block] + [macro_area $lane_block])}]
    set utilization [expr {$flat / $core_area}]
    puts [format "whole design %.1f um2 in a core of %.1f um2: %.1f%%" $flat $core_area [expr {100 * $utilization}]]
    set height [um [$core dy]]
    set width [um [$core dx]]
    if {abs($width / $height - 1.6) > 0.05} {
        fail [format "core aspect %.2f is not about 1.6" [expr {$width / $height}]]
    }
    if {$height < 191.0} {
        fail [format "core height %.2f um is below 191 um" $height]
    }
}
if {$utilization > $start_utilization} {
    fail [format "utilization %.1f%% is over the starting %.0f%%" [expr {100 * $utilization}] [expr {100 * $start_utilization}]]
}

# Pins: sides, order and layers
proc side {term} {
    set die [[ord::get_db_block] getDieArea]
    set box [$term getBBox]
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return none
}
proc bus_key {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        return [list $base $index]
    }
    return [list $name -1]
}
set expected {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                set want [expr {$level eq "asrc_lane" ? "M6" : $top_supply_layer}]
                if {$layer ne $want} {
                    fail "supply pin $name has a shape on $layer, not $want"
                }
            }
        }
        continue
    }
    if {$level eq "asrc_lane"} {
        set want [expr {[regexp {^(wr_|res_)} $name] ? "south" : "north"}]
        set highest M6
    } else {
        set want [expr {[regexp {^(cap_in_|cap_out_|ren_in_|ren_out_|ts_)} $name] ? "south" : "west"}]
        set highest $top_layer
    }
    if {[side $term] ne $want} {
        fail "pin $name is on the [side $term] edge, not the $want edge"
    }
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[level_of $layer] < 2 || [level_of $layer] > [level_of $highest]} {
                fail "pin $name is on $layer, outside the signal layers M2 to $highest"
            }
        }
    }
}

if {$level eq "chasm_asrc"} {
    # South edge order: each stream's bus from bit 0, then its controls
    set order {}
    foreach stream {cap_in cap_out ren_in ren_out} {
        for {set bit 0} {$bit < 128} {incr bit} {
            lappend order "${stream}_tdata\[$bit\]"
        }
        lappend order ${stream}_tvalid ${stream}_tready ${stream}_tlast
    }
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend order "ts_value\[$bit\]"
    }
    lappend order ts_valid
    set placed {}
    foreach term [$block getBTerms] {
        if {[side $term] eq "south"} {
            lappend placed [list [[$term getBBox] xMin] [$term getName]]
        }
    }
    set found [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
    if {$found ne $order} {
        for {set i 0} {$i < [llength $order]} {incr i} {
            if {[lindex $found $i] ne [lindex $order $i]} break
        }
        fail "south edge order differs at position $i: [lindex $found $i] where [lindex $order $i] belongs"
    }
}

# Layers: the grid's straps and the flow's signal layers
set power_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} {
                dict set power_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
}
if {$level eq "chasm_asrc"} {
    foreach layer {M8 M9} {
        if {![dict exists $power_layers $layer]} {
            fail "the top's grid has no straps on $layer"
        }
    }
} else {
    foreach layer [dict keys $power_layers] {
        if {[level_of $layer] > [level_of M6]} {
            fail "the lane's grid reaches $layer, above its M6 supply pins"
        }
    }
}
if {[level_of $signal_top_layer] > [level_of $top_layer]} {
    fail "the flow routes signals up to $signal_top_layer, above the limit $top_layer"
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[level_of [[$shape getTechLayer] getName]] > [level_of $signal_top_layer]} {
            fail "signal net [$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}

source scripts/check_chains.tcl

if {$failures} {
    puts "$failures floorplan and scan checks failed on $design"
    exit 1
}
puts "floorplan and scan checks passed on $design"
