# Threshold swap on the routed database, first session: the choice
# The last setup and slew misses on the extracted routes are fixed by
# giving cells on the failing paths, and the drivers of the failing pins,
# the low-threshold variant of the same cell. The variants share their
# footprint and pins, so no wire changes; only the implant layers do, and
# the final stage places its filler afterwards.
# Extraction rewrites the database's wires (a database saved after it lost
# 8 small M2 shapes in the GDS and read 5 times fewer segments in its DEF),
# so this session only writes the list of swaps, and eco_apply.tcl makes
# them on the routed database as it was.
source flow/scripts/setup.tcl
# Port budgets count from the tree's mean arrival from here on.
set ::clock_tree_built 1
load_stage 5_2_route
set_propagated_clock [all_clocks]

# Extracted parasitics of the routed wires, for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_routed.spef
read_spef $build/5_3_eco_routed.spef

# The port budgets count from the mean clock arrival, which the constraints
# take when they are read, so they are read again on the extracted
# arrivals, and the parasitics after them for the loads they set. Read
# before extraction, they missed a -3.9 ps input hold at sign-off.
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/5_3_eco_routed.spef

proc report_state {when} {
    puts "--- $when"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

# A regular-threshold cell takes its low-threshold variant.
set swapped {}
proc swap {cell} {
    global swapped
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
        return 0
    }
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
        return 0
    }
    set other [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_L] 0]
    if {$other eq ""} {
        return 0
    }
    replace_cell $cell $other
    lappend swapped [list [get_full_name $cell] $master ${base}_ASAP7_75t_L]
    return 1
}

report_state "routed, extracted"

# Setup: cells on the worst paths, a round at a time
# Setup is judged with 5 ps to spare, for the difference between this
# extraction and sign-off's.
for {set round 0} {$round < 10} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 50 -slack_max 5.0]
    if {$paths eq {}} break
    # The paths are read in full before any swap, which leaves them stale.
    set cells {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell ne ""} {
                lappend cells $cell
            }
        }
    }
    set count 0
    foreach cell $cells {
        incr count [swap $cell]
    }
    puts "setup round $round: [llength $paths] paths, $count cells swapped"
    if {$count == 0} break
}

# Slew: the drivers of the pins over the limit, read from the report
for {set round 0} {$round < 5} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set count 0
    foreach line [split $report "\n"] {
        if {![string match "*VIOLATED*" $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [get_cells -quiet -of_objects $driver]
            if {$cell ne ""} {
                incr count [swap $cell]
            }
        }
    }
    puts "slew round $round: $count drivers swapped"
    if {$count == 0} break
}

# Hold: the low-threshold cells on the failing paths take the regular
# variant, which is slower, where setup has room. The launching register
# counts, the capturing one does not. Hold is judged with 2 ps to spare,
# since this extraction read the top's worst hold 1.5 ps below sign-off's.
proc slowest_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc slow_down {cell} {
    global swapped
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
        return 0
    }
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        return 0
    }
    set other [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_R] 0]
    if {$other eq "" || [slowest_slack $cell] < 30.0} {
        return 0
    }
    replace_cell $cell $other
    lappend swapped [list [get_full_name $cell] $master ${base}_ASAP7_75t_R]
    return 1
}

for {set round 0} {$round < 5} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 50 -slack_max 2.0]
    if {$paths eq {}} break
    set cells {}
    foreach path $paths {
        set endpoint [get_cells -quiet -of_objects [get_property $path endpoint]]
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq "" || [get_full_name $cell] eq [get_full_name $endpoint]} continue
            if {[string match clk* [get_full_name $cell]]} continue
            lappend cells $cell
        }
    }
    set count 0
    foreach cell $cells {
        incr count [slow_down $cell]
    }
    puts "hold round $round: [llength $paths] paths, $count cells swapped"
    if {$count == 0} break
}

report_state "after the swaps"
puts "cells swapped: [llength $swapped]"
set out [open $build/5_3_swaps.txt w]
foreach entry $swapped {
    puts "  [join $entry {  }]"
    puts $out [join $entry " "]
}
close $out
