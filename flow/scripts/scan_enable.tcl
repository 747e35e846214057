# Scan enable tree
# scan_en reaches every flop and clock gate. The resizer buffers such a net
# as a chain (25 buffers deep in the lane, far more at the top), which
# would not settle within a shift cycle. The tree is built here by location
# instead: a leaf buffer for each 12 um square of loads, a branch buffer for
# each 60 um square of leaves, and one root buffer at the port. The net is
# kept from the resizer until then. A square holds at most max_loads loads:
# a fuller one is cut by x into equal parts, since in the lane one BUFx6f
# leaf beside an SRAM drove 85 flops (80 to 101 fF) and read 327.8 ps of
# slew at SS against 320 at sign-off (top-route-7).
set max_loads 48
set block [ord::get_db_block]
set db [ord::get_db]

proc buffer_loads {net loads size master prefix {max_loads 0}} {
    set block [ord::get_db_block]
    set groups {}
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        if {!$found} {
            set box [[$load getInst] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
        }
        dict lappend groups "[expr {$x / $size}],[expr {$y / $size}]" [list $load $x $y]
    }
    if {$max_loads > 0} {
        set split {}
        dict for {key members} $groups {
            set count [llength $members]
            set parts [expr {($count + $max_loads - 1) / $max_loads}]
            if {$parts <= 1} {
                dict set split $key $members
                continue
            }
            set members [lsort -integer -index 1 $members]
            set per [expr {($count + $parts - 1) / $parts}]
            for {set part 0} {$part < $parts} {incr part} {
                dict set split "$key,$part" [lrange $members [expr {$part * $per}] [expr {($part + 1) * $per - 1}]]
            }
        }
        set groups $split
    }
    set buffers {}
    set index 0
    dict for {key members} $groups {
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        set count [llength $members]
        set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
        # The net is not named like its buffer, because a SPEF reader takes
        # "NAME:node" of a net named like an instance for a pin.
        set output [odb::dbNet_create $block "${prefix}_net_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach member $members {
            set load [lindex $member 0]
            $load disconnect
            $load connect $output
        }
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        lappend buffers [$buffer findITerm A]
        incr index
    }
    return $buffers
}

unset_dont_touch [get_nets scan_en]
set scan_net [$block findNet scan_en]
set loads {}
foreach iterm [$scan_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}

set leaves [buffer_loads $scan_net $loads 12000 [$db findMaster BUFx6f_ASAP7_75t_L] scan_enable_leaf $max_loads]
set branches [buffer_loads $scan_net $leaves 60000 [$db findMaster BUFx12f_ASAP7_75t_L] scan_enable_branch]
set root [buffer_loads $scan_net $branches 100000000 [$db findMaster BUFx16f_ASAP7_75t_L] scan_enable_root]
set port [[$block findBTerm scan_en] getBBox]
[[lindex $root 0] getInst] setLocation [$port xMin] [$port yMin]
set largest 0
foreach leaf $leaves {
    set fanout [expr {[llength [[[[$leaf getInst] findITerm Y] getNet] getITerms]] - 1}]
    set largest [expr {max($largest, $fanout)}]
}
puts "scan_en tree: [llength $loads] loads, [llength $leaves] leaves (at most $largest loads), [llength $branches] branches"
