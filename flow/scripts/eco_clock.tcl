# Threshold swap on the routed database, clock pins: the choice at TT
# Clock pin slew is held to 60 ps at TT. A gated leaf of 24 flops behind
# an ICGx4 reads about 52 ps at the gate's output on its routed wire, and
# a leaf whose wire runs long adds some 10 ps to its farthest pins: in
# top-route-14 two gate copies of the capture queue put 12 pins at up to
# 62.9 ps at TT (62.948 ps in sign-off). The driver of every clock pin
# over 57 ps at TT, read in a session of TT alone on eco.tcl's extraction,
# takes the next lower threshold of the same cell (RVT to LVT, LVT to
# SLVT). The variants share their footprint and pins, so no wire changes;
# on top-route-14's final database the swap of the two copies to SLVT took
# the worst pin to 58.4 ps. The swaps are added to the list that
# eco_apply.tcl makes on the routed database, after eco.tcl's, and a pin
# still over 57 ps is printed.
source flow/scripts/setup.tcl
# Port budgets count from the tree's mean arrival from here on.
set ::clock_tree_built 1
load_stage 5_2_route
set_propagated_clock [all_clocks]
read_spef $build/5_3_eco_routed.spef

set limit 57.0
set corner $::env(VIEW_CORNER)

# The swaps that eco.tcl chose come first, so that the masters here are
# those that eco_apply.tcl will have made.
set masters [dict create]
set list [open $build/5_3_swaps.txt]
while {[gets $list line] >= 0} {
    lassign [split $line " "] name from to
    dict set masters $name $to
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        # A name with brackets is a pattern to the timer.
        set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$cell eq ""} {
        error "eco.tcl swapped $name, which the timer does not find"
    }
    replace_cell $cell [lindex [get_lib_cells */$to] 0]
}
close $list
puts "swaps of eco.tcl made first: [dict size $masters]"

proc over_limit {} {
    global limit
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $limit} {
            lappend pins [list $slew [get_full_name $pin]]
        }
    }
    return [lsort -real -decreasing -index 0 $pins]
}

proc worst_slew {} {
    set worst 0.0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

puts [format "%s: worst clock pin slew %.1f ps, %d pins over %.0f ps" $corner [worst_slew] [llength [over_limit]] $limit]

set swaps {}
for {set round 0} {$round < 2} {incr round} {
    set drivers [dict create]
    foreach entry [over_limit] {
        set pin [get_pins [lindex $entry 1]]
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set count 0
    foreach name [dict keys $drivers] {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
            set other ${base}_ASAP7_75t_L
        } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
            set other ${base}_ASAP7_75t_SL
        } else {
            continue
        }
        set lib_cell [lindex [get_lib_cells -quiet */$other] 0]
        if {$lib_cell eq ""} continue
        replace_cell $cell $lib_cell
        lappend swaps [list $name $master $other]
        incr count
    }
    puts [format "round %d: %d drivers swapped, worst clock pin slew %.1f ps" $round $count [worst_slew]]
    if {$count == 0} break
}

foreach entry [over_limit] {
    puts [format "still over %.0f ps: %.1f ps at %s" $limit {*}$entry]
}
set out [open $build/5_3_swaps.txt a]
foreach entry $swaps {
    puts "  [join $entry {  }]"
    puts $out [join $entry " "]
}
close $out
puts "clock drivers swapped: [llength $swaps]"
