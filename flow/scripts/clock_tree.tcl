# Procedures shared by the tree stages

proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time]} {
        return $time
    }
    return ""
}

proc mean_arrival {pins} {
    set times {}
    foreach pin $pins {
        set time [arrival $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {$times eq {}} {
        error "no clock arrival at any of [llength $pins] pins"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc is_register_cell {inst} {
    return [regexp {^(SDF|DFF|ASYNC|DHL|DLL)} [[$inst getMaster] getName]]
}

# Tree frozen
# No repair after the tree may buffer a clock net or size a tree cell, so
# every net and cell from a clock port down to the clock pins is marked
# dont_touch, which the database keeps for the later stages. Returns the
# number of cells marked.
proc freeze_clock_network {net} {
    set count 0
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [is_register_cell $inst]} continue
        $inst setDoNotTouch 1
        incr count
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                incr count [freeze_clock_network [$output getNet]]
            }
        }
    }
    return $count
}
