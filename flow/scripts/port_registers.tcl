# Port registers of the top: the registers that the stream and timestamp
# ports reach through at most five gates. Global placement holds them under
# their pins, and the clock tree gives them a branch of their own.

proc is_register {inst} {
    return [regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]
}

# Registers reached from a net, each with the number of gates on the way
proc reach {net forward depth} {
    set found {}
    if {$net eq "NULL" || $depth > 5} {
        return $found
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[[$inst getMaster] isBlock]} continue
        if {[is_register $inst]} {
            lappend found [list [$inst getName] $depth]
            continue
        }
        foreach other [$inst getITerms] {
            if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                lappend found {*}[reach [$other getNet] $forward [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc is_stream_port {name} {
    return [regexp {^(cap_in|cap_out|ren_in|ren_out|ts)_} $name]
}

# Register name to the ports that reach it in the fewest gates
proc port_registers {} {
    set nearest [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![is_stream_port [$bterm getName]]} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        foreach found [reach [$bterm getNet] $forward 0] {
            lassign $found name depth
            if {![dict exists $nearest $name] || $depth < [lindex [dict get $nearest $name] 0]} {
                dict set nearest $name [list $depth [list $bterm]]
            } elseif {$depth == [lindex [dict get $nearest $name] 0]} {
                dict set nearest $name [list $depth [lsort -unique [concat [lindex [dict get $nearest $name] 1] $bterm]]]
            }
        }
    }
    return [dict map {name entry} $nearest {lindex $entry 1}]
}
