# Clock pins of the routed level at one corner (VIEW_CORNER): the slew at
# every clock pin and the spread of the port registers' arrivals
source flow/scripts/setup.tcl
set ::clock_tree_built 1
load_stage 6_final
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
set corner $::env(VIEW_CORNER)

set slews {}
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
        lappend slews [list $slew [get_full_name $pin]]
    }
}
set slews [lsort -real -decreasing -index 0 $slews]
set count_over 0
foreach entry $slews {
    if {[lindex $entry 0] > 60.0} {
        incr count_over
    }
}
puts [format "%s: %d clock pins, worst slew %.1f ps at %s, %d over 60 ps" $corner \
    [llength $slews] {*}[lindex $slews 0] $count_over]
foreach entry [lrange $slews 0 9] {
    puts [format "  %6.1f  %s" {*}$entry]
}

if {$level eq "chasm_asrc"} {
    source flow/scripts/port_registers.tcl
    set arrivals {}
    foreach name [dict keys [port_registers]] {
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq ""} continue
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time]} {
            lappend arrivals [list $time $name]
        }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set times [lmap entry $arrivals {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%s: %d port registers, clock arrival %.1f to %.1f ps, mean %.1f ps" $corner \
        [llength $times] [lindex $times 0] [lindex $times end] $mean]
    puts [format "  earliest %s, latest %s" [lindex $arrivals 0 1] [lindex $arrivals end 1]]
}
