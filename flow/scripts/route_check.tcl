# Router's checker over the routed die, and the legalization and
# incremental routing of an edit on a routed database, sourced by the
# routing stages and the ECO scripts
#
# The detailed router drops a marker when a later worker whose check box
# covers it sees both shapes as fixed (a pin and a wire of a neighbouring
# worker's route box), so its own count can end at zero with a real
# violation left. We run its checker afresh in tiles and look at every
# marker again before we believe it, because a tiled check also reports
# false markers where its work regions meet.

# Read the markers of one checker report: type, layer, box in um, nets
proc read_markers {file} {
    set markers {}
    set stream [open $file]
    set text [read $stream]
    close $stream
    set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
        set nets {}
        foreach source $sources {
            if {[string match net:* $source]} {
                lappend nets [string range $source 4 end]
            }
        }
        lappend markers [list [string trim $type] $layer $x0 $y0 $x1 $y1 $nets]
    }
    return $markers
}

# Check one box (um) and return its markers
proc check_box {box tag} {
    global build
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set file $build/logs/route_check_$tag.rpt
    drt::check_drc -box [lmap value $box {expr {round($value * $dbu)}}] \
        -output_file $file -marker_name route_check_$tag
    set markers [read_markers $file]
    file delete $file
    odb::dbMarkerCategory_destroy [[ord::get_db_block] findMarkerCategory route_check_$tag]
    return $markers
}

proc same_marker {a b} {
    lassign $a type_a layer_a ax0 ay0 ax1 ay1
    lassign $b type_b layer_b bx0 by0 bx1 by1
    expr {$type_a eq $type_b && $layer_a eq $layer_b
          && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Markers of the checker in tiles of tile_size um over the given regions
# (the die by default), each kept only if a second check of its tile's
# markers, with the checker's work regions moved by half their size, finds
# it again.
proc check_routes {tile_size {regions {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
    if {$regions eq ""} {
        set regions [list $die_box]
    }
    set boxes {}
    foreach region $regions {
        lassign $region x0 y0 x1 y1
        set x0 [expr {max($x0, [lindex $die_box 0])}]
        set y0 [expr {max($y0, [lindex $die_box 1])}]
        set x1 [expr {min($x1, [lindex $die_box 2])}]
        set y1 [expr {min($y1, [lindex $die_box 3])}]
        for {set x $x0} {$x < $x1} {set x [expr {$x + $tile_size}]} {
            for {set y $y0} {$y < $y1} {set y [expr {$y + $tile_size}]} {
                lappend boxes [list $x $y [expr {min($x + $tile_size, $x1)}] [expr {min($y + $tile_size, $y1)}]]
            }
        }
    }

    set start [clock seconds]
    set candidates {}
    set groups {}
    set index 0
    foreach box $boxes {
        set group {}
        foreach marker [check_box $box tile$index] {
            if {[lsearch -exact $candidates $marker] < 0} {
                lappend candidates $marker
                lappend group $marker
            }
        }
        if {$group ne ""} {
            lappend groups $group
        }
        incr index
    }
    puts "Route check: [llength $candidates] candidate markers in [llength $boxes] tiles,\
        [expr {[clock seconds] - $start}] s"

    # The checker's work regions are seven GCells square and follow the GCell
    # grid, so the second look starts the grid half a region before the die
    # and puts it back afterwards.
    set grid [$block getGCellGrid]
    set patterns_x {}
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
        lappend patterns_x [$grid getGridPatternX $i]
    }
    set patterns_y {}
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
        lappend patterns_y [$grid getGridPatternY $i]
    }
    set step [lindex $patterns_x 0 2]
    $grid resetGrid
    foreach pattern $patterns_x {
        lassign $pattern origin count pitch
        $grid addGridPatternX [expr {$origin - 7 * $step / 2}] [expr {$count + 4}] $pitch
    }
    foreach pattern $patterns_y {
        lassign $pattern origin count pitch
        $grid addGridPatternY [expr {$origin - 7 * $step / 2}] [expr {$count + 4}] $pitch
    }

    set confirmed {}
    set index 0
    foreach group $groups {
        set x0 Inf
        set y0 Inf
        set x1 -Inf
        set y1 -Inf
        foreach marker $group {
            set x0 [expr {min($x0, [lindex $marker 2] - 1)}]
            set y0 [expr {min($y0, [lindex $marker 3] - 1)}]
            set x1 [expr {max($x1, [lindex $marker 4] + 1)}]
            set y1 [expr {max($y1, [lindex $marker 5] + 1)}]
        }
        set again [check_box [list $x0 $y0 $x1 $y1] look$index]
        foreach marker $group {
            foreach other $again {
                if {[same_marker $marker $other]} {
                    lappend confirmed $marker
                    break
                }
            }
        }
        incr index
    }

    $grid resetGrid
    foreach pattern $patterns_x {
        $grid addGridPatternX {*}$pattern
    }
    foreach pattern $patterns_y {
        $grid addGridPatternY {*}$pattern
    }

    puts "Route check: [llength $confirmed] of [llength $candidates] markers confirmed,\
        [expr {[clock seconds] - $start}] s in all"
    foreach marker $confirmed {
        lassign $marker type layer x0 y0 x1 y1 nets
        puts "  $type $layer ($x0, $y0) - ($x1, $y1) [join $nets]"
    }
    return $confirmed
}

# Signal nets named by markers
proc marker_nets {markers} {
    set block [ord::get_db_block]
    set names {}
    foreach marker $markers {
        foreach name [lindex $marker 6] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[lsearch -exact $names $name] < 0} {
                lappend names $name
            }
        }
    }
    return $names
}

# Area around a net's pins, in um
proc net_region {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$net getTermBBox]
    return [list [expr {double([$box xMin]) / $dbu - 2}] [expr {double([$box yMin]) / $dbu - 2}] \
        [expr {double([$box xMax]) / $dbu + 2}] [expr {double([$box yMax]) / $dbu + 2}]]
}

# The nets of confirmed markers lose their wires and are routed again, with
# every other net kept as it is, and checked once more around their pins.
proc repair_routes {markers tile_size report} {
    global build
    if {$markers eq ""} {
        return
    }
    set block [ord::get_db_block]
    set nets [marker_nets $markers]
    set regions {}
    foreach name $nets {
        set net [$block findNet $name]
        odb::dbWire_destroy [$net getWire]
        lappend regions [net_region $net]
    }
    puts "Route check: routing again [join $nets {, }]"
    route_again $report
    if {![design_is_routed]} {
        error "Design has unrouted nets after the repair."
    }
    set left [check_routes $tile_size $regions]
    if {$left ne ""} {
        error "[llength $left] router markers remain after the repair."
    }
}

# Detailed routing of a routed database whose changed nets have lost their
# wires. The router can stop with DRT-1231 on a pin of a net that was not
# touched (top-route-5's hold stage: a scan enable pin 130 um from every
# new cell), since the kept wires of that net and its neighbours take every
# access point. The nets of each such cell lose their wires as well and
# the route is run again, at most three times; a fourth stop fails.
proc route_again {report} {
    global build
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        set log $build/logs/${report}_$attempt.log
        # tee runs its command as given, without substitution.
        if {![catch {tee -file $log [list detailed_route -output_drc $build/logs/$report.rpt \
                -droute_end_iter 64 -verbose 1]} message]} {
            return
        }
        set stream [open $log]
        set text [read $stream]
        close $stream
        set pins [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
        if {$pins eq "" || $attempt > 3} {
            error "detailed route stopped on attempt $attempt: $message"
        }
        set nets {}
        foreach {- pin} $pins {
            set split [string last / $pin]
            set name [string range $pin 0 [expr {$split - 1}]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $name]]
            }
            if {$inst eq "NULL"} {
                error "DRT-1231 names $pin, whose cell is not in the database"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                lappend nets [$net getName]
            }
        }
        puts "Route again: DRT-1231 on [expr {[llength $pins] / 2}] pins, attempt $attempt; wires removed from [join [lsort -unique $nets] {, }]"
    }
}

# Legalization of new cells on a placed database: every other cell is
# locked around detailed placement, so that only the new ones move, and
# gets its status back afterwards.
proc legalize_new {added} {
    set new [dict create]
    foreach inst $added {
        dict set new $inst 1
    }
    set status [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $new $inst]} {
            dict set status $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst placement} $status {
        $inst setPlacementStatus $placement
    }
    check_placement
}

# Incremental routing after an edit inside global_route -start_incremental:
# every net on a new cell, and every net given, loses its wires, global
# routing ends, and the detailed router routes them (route_again). Returns
# the touched nets by name.
proc route_new {added report {nets {}}} {
    global signal_top_layer
    set touched [dict create]
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net $nets {
        dict set touched [$net getName] $net
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "nets routed again: [dict size $touched]"
    global_route -end_incremental
    set_routing_layers -signal M2-$signal_top_layer -clock M4-$signal_top_layer
    route_again $report
    if {![design_is_routed]} {
        error "Design has unrouted nets."
    }
    return $touched
}
