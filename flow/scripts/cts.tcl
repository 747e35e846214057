# Port buffers, clock tree, and timing repair after it
source flow/scripts/setup.tcl
load_stage 3_2_place
estimate_parasitics -placement
set block [ord::get_db_block]

# Port buffers
# Every port that switches gets a buffer of its own, so that the outside
# driver and load see one pin and no port wire reaches deep into logic.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
detailed_placement

# SRAM and lane clock pins
# The tree builder puts macros on a tree of their own and pads the
# registers' tree to their latency, which at the top took every register
# to about 700 ps. We take the SRAMs' and the lanes' clock pins off the
# tree here and hang each on the free clock's tree afterwards, on the
# buffer whose output arrival is nearest its target, counting 3 um of wire
# as 1 ps. An SRAM is
# wanted one stage (40 ps) ahead of the mean arrival at the registers, so
# that its 50 ps input hold costs few buffers. A lane is wanted its own
# insertion delay ahead of that mean, so that its registers meet ours.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_pins $pin
    $pin disconnect
}

# Tree
# The tree builder pads the free branch to the latency of the gated ones,
# so that the port registers on both come out near the mean arrival that
# the port budgets count from.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time]} {
        return $time
    }
    return ""
}

set arrivals {}
foreach clock_pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set time [arrival $clock_pin]
    if {$time ne ""} {
        lappend arrivals $time
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# The lane's own insertion delay at the slow corner, midway between the
# shortest and the longest clock path of its view
set lane_insertion 0
if {$level eq "chasm_asrc"} {
    set view [read [open build/asrc_lane/asrc_lane_slow.lib]]
    regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view -> shortest
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view -> longest
    set lane_insertion [expr {($shortest + $longest) / 2.0}]
}
puts [format "mean arrival at the registers %.1f ps, lane insertion %.1f ps" $mean $lane_insertion]

# Buffers of the free clock's tree, leaves included. A tree buffer's name
# ends in the name of the clock net it was built for, which for the free
# clock is clk, or clk_regs where the tree builder splits the registers
# from a clock gate that it takes for a macro. Delay buffers are left out,
# because they sit in chains inside one branch.
set candidates {}
foreach inst [$block getInsts] {
    set net ""
    regexp {^clkbuf(?:_leaf)?_[0-9_]*(?:f_)?(.*)$} [$inst getName] -> net
    if {$net in {clk clk_regs}} {
        set time [arrival [get_pins [$inst getName]/Y]]
        if {$time ne ""} {
            lappend candidates [list $inst $time]
        }
    }
}

proc distance {inst iterm} {
    lassign [$inst getLocation] x y
    lassign [$iterm getAvgXY] found px py
    return [expr {abs($x - $px) + abs($y - $py)}]
}

foreach pin $macro_pins {
    if {[string match fakeram* [[[$pin getInst] getMaster] getName]]} {
        set target [expr {$mean - 40.0}]
    } else {
        # 25 ps early, because a lane clocked late needs hold buffers on
        # every pin that the top drives
        set target [expr {$mean - $lane_insertion - 25.0}]
    }
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
        lassign $candidate buffer time
        # 1 ps of arrival weighs as much as 3 um of wire
        set cost [expr {abs($time - $target) + [distance $buffer $pin] * 3.3e-4}]
        if {$cost < $best_cost} {
            set best $buffer
            set best_cost $cost
            set best_time $time
        }
    }
    $pin connect [[$best findITerm Y] getNet]
    puts [format "%s clock hangs on %s at %.1f ps, target %.1f ps" \
        [[$pin getInst] getName] [$best getName] $best_time $target]
}

set_propagated_clock [all_clocks]
detailed_placement

# Port budgets count from the mean arrival at the port registers, which the
# tree has only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
# Sign-off read hold at the lane's pin registers 3 ps worse than this
# session, so hold is repaired with 10 ps to spare.
# A repair that runs out of buffers leaves the rest to the later stages
# and the report, instead of stopping the flow.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 20} message]} {
    puts "hold repair stopped: $message"
}
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "hold buffers: [llength [get_cells -quiet hold*]]"

global_connect
save_stage 4_cts
