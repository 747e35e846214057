# Scan chains
# Each chain is followed from its scan_in port through SI pins, buffers and
# inverters to its scan_out port.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [$term getName]
            }
        }
        set next "NULL"
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                foreach pin {CLK A} {
                    set input [[$other getInst] findITerm $pin]
                    if {$input ne "NULL"} {
                        set next [$input getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}
proc follow {net} {
    set flops {}
    set ends {}
    foreach term [$net getBTerms] {
        if {[string match scan_out* [$term getName]]} {
            lappend ends [$term getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend flops $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lassign [follow [[$inst findITerm Y] getNet]] more_flops more_ends
            lappend flops {*}$more_flops
            lappend ends {*}$more_ends
        }
    }
    return [list $flops $ends]
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
if {$level eq "asrc_lane"} {
    set chain_ports {{scan_in scan_out}}
} else {
    set chain_ports {}
    set width [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
    for {set chain 8} {$chain < $width} {incr chain} {
        lappend chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    }
}
set longest 700
foreach ports $chain_ports {
    lassign $ports first last
    set net [[$block findBTerm $first] getNet]
    set length 0
    set clocks {}
    set previous ""
    while {1} {
        if {$net eq "NULL"} {
            fail "chain from $first is broken after [expr {$previous eq "" ? $first : $previous}]"
            break
        }
        lassign [follow $net] flops ends
        if {[llength $flops] + [llength $ends] != 1} {
            fail "chain from $first forks or stops after [expr {$previous eq "" ? $first : $previous}]"
            break
        }
        if {[llength $ends]} {
            if {[lindex $ends 0] ne $last} {
                fail "chain from $first ends at [lindex $ends 0], not $last"
            }
            if {[regexp {\.meta\$} $previous]} {
                fail "chain from $first ends on the synchronizer stage $previous"
            }
            break
        }
        set inst [lindex $flops 0]
        set previous [$inst getName]
        if {![dict exists $scan_flops $previous] || [dict get $scan_flops $previous]} {
            fail "chain from $first runs through $previous twice or through a non-scan cell"
            break
        }
        dict set scan_flops $previous 1
        dict set clocks [clock_root [$inst findITerm CLK]] 1
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    puts "chain $first: $length flops on [join [dict keys $clocks] {, }]"
    if {$length > $longest} {
        fail "chain from $first holds $length flops, over $longest"
    }
    if {[dict size $clocks] > 1} {
        fail "chain from $first mixes the clocks [dict keys $clocks]"
    }
}
set missing [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missing} {
    fail "$missing scan flops are on no chain"
}
