# Scan chains by location
# One chain per clock domain slice: the flops of a clock are cut into
# slices from west to east, and each slice is walked in 10 um bands from
# south to north, alternating direction. The first stage of every
# synchronizer is followed straight by its second stage, so that it feeds
# nothing else and no chain ends on it. SDFH has only QN, so each chain
# inverts at every flop.
source flow/scripts/scan_chains.tcl
set block [ord::get_db_block]
set longest_chain 700
set band 10000

# The clock port that reaches a pin, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Walk order of a slice: bands from south to north, alternating direction
proc walk {flops} {
    global band
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# The net on a flop's pin or a port, made if there is none
proc net_of {term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# The RTL ties each scan_out low until the chain is stitched. The tie cell
# and the buffer that synthesis put behind it drive nothing afterwards, and
# are removed with their nets.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set next "NULL"
        if {$driver ne "NULL"} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set next [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

proc stitch {flops first last} {
    set block [ord::get_db_block]
    set input [$block findBTerm $first]
    set output [$block findBTerm $last]
    set previous [net_of $input $first]
    foreach inst $flops {
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $previous
        set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_out"]
    }
    set old [$output getNet]
    $output disconnect
    $output connect $previous
    remove_dead_drivers $old
    puts [format "chain %-12s -> %-12s %4d flops" $first $last [llength $flops]]
}

# Flops by clock, and synchronizer pairs
set domains {}
set second_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "[$inst getName] has no clock port behind it"
    }
    dict lappend domains $clock $inst
    if {[regexp {^(.*)\.q\$} [$inst getName] -> prefix]} {
        dict set second_stages $prefix $inst
    }
}

# The clock gate in front of a flop, or "" for one on the free clock
proc gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [[$other getInst] getName]
        }
    }
    return ""
}

# A slice's walk, with each second stage moved behind its first stage.
# The flops behind one clock gate are walked together, because the gated
# branches of the tree arrive up to 300 ps apart and every shift path that
# crosses between them needs hold buffers.
proc chain_order {flops} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [gate_of $inst] $inst
    }
    set walked {}
    foreach gate [lsort [dict keys $groups]] {
        lappend walked {*}[walk [dict get $groups $gate]]
    }
    return [with_second_stages $walked]
}

proc slices {flops count} {
    set sorted [lsort -command {apply {{a b} {expr {[centre $a] - [centre $b]}}}} $flops]
    set size [expr {int(ceil([llength $sorted] / double($count)))}]
    set result {}
    for {set i 0} {$i < $count} {incr i} {
        lappend result [lrange $sorted [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
    }
    return $result
}

set chains {}
if {$level eq "asrc_lane"} {
    lappend chains [list [chain_order [dict get $domains clk]] scan_in scan_out]
} else {
    # Chains 0 to 7 run through the lanes, the clk chains follow, and the
    # last chain is the hclk one.
    set width [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
    set index 8
    source flow/scripts/port_registers.tcl
    set port_names [port_registers]
    foreach slice [slices [dict get $domains clk] [expr {$width - 9}]] {
        lappend chains [list [ends_on_ports [chain_order $slice]] "scan_in\[$index\]" "scan_out\[$index\]"]
        incr index
    }
    set last [expr {$width - 1}]
    lappend chains [list [chain_order [dict get $domains hclk]] "scan_in\[$last\]" "scan_out\[$last\]"]
}
if {[dict size $domains] != ($level eq "asrc_lane" ? 1 : 2)} {
    error "unexpected clock domains: [dict keys $domains]"
}

foreach chain $chains {
    lassign $chain flops first last
    stitch $flops $first $last
    if {[llength $flops] > $longest_chain} {
        puts "Warning: the chain from $first holds [llength $flops] flops, over the $longest_chain allowed"
    }
}
