# Hold buffers by kind
# A hold buffer is on a shift path when every pin that it reaches through
# other buffers is a scan input (SI), and on a functional path otherwise.
proc hold_buffer_kinds {} {
    set shift 0
    set functional 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set pending [list [[$inst findITerm Y] getNet]]
        set ends {}
        while {$pending ne {}} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {$net eq "NULL"} continue
            if {[$net getBTermCount] > 0} {
                lappend ends port
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[string match hold* [$load getName]] || [regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                    lappend pending [[$load findITerm Y] getNet]
                } else {
                    lappend ends [[$iterm getMTerm] getName]
                }
            }
        }
        if {$ends ne {} && [lsearch -all -inline -not -exact $ends SI] eq {}} {
            incr shift
        } else {
            incr functional
        }
    }
    puts "hold buffers: [expr {$shift + $functional}], $shift on shift paths, $functional on functional paths"
}
