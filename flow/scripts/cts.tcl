# Port buffers, clock tree, and timing repair after it, in the lane
source flow/scripts/setup.tcl
source flow/scripts/clock_tree.tcl
load_stage 3_2_place
estimate_parasitics -placement
set block [ord::get_db_block]

# Port buffers
# Every port that switches gets a buffer of its own, so that the outside
# driver and load see one pin and no port wire reaches deep into logic.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
detailed_placement

# Scan enable
# The constraints hold scan_en at 0, and the resizer leaves a constant net
# alone, so the top's scan enable tree kept up to 2 ns of slew at its
# branch buffers and 530 ps at the drift estimator's flops (top-grt-3,
# against 320 ps). It is repaired here with scan_en free, at both levels:
# in the lane, whose tree was left as scan_enable.tcl built it, one leaf
# buffer drove 85 flops beside the SRAM and read 327.8 ps at SS at sign-off
# (top-route-7).
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# SRAM clock pin
# The tree builder puts macros on a tree of their own and pads the
# registers' tree to their latency. An SRAM is wanted one stage (40 ps)
# ahead of the mean arrival at the registers, so that its 50 ps input hold
# costs few buffers, so its clock pin is taken off the tree here and hung
# on the tree afterwards, on the buffer whose output arrival is nearest
# that target, counting 3 um of wire as 1 ps.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend macro_pins $pin
    $pin disconnect
}

# Tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set arrivals {}
foreach clock_pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set time [arrival $clock_pin]
    if {$time ne ""} {
        lappend arrivals $time
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

puts [format "mean arrival at the registers %.1f ps" $mean]

# Buffers of the free clock's tree, leaves included. A tree buffer's name
# ends in the name of the clock net it was built for, which for the free
# clock is clk, or clk_regs where the tree builder splits the registers
# from a clock gate that it takes for a macro. Delay buffers are left out,
# because they sit in chains inside one branch.
set candidates {}
foreach inst [$block getInsts] {
    set net ""
    regexp {^clkbuf(?:_leaf)?_[0-9_]*(?:f_)?(.*)$} [$inst getName] -> net
    if {[regexp {^clk(_regs|_north[0-9]*|_south[0-9]*)?$} $net]} {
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
    set target [expr {$mean - 40.0}]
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

# Tree frozen
# The supplies are connected first, because global_connect skips a
# dont_touch cell.
global_connect
puts "clk: [freeze_clock_network [[$block findBTerm clk] getNet]] tree cells frozen"

# Port budgets count from the mean arrival at the port registers, which the
# tree has only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
# Sign-off read hold at the lane's pin registers 3 ps worse than this
# session, so hold is repaired with 10 ps to spare. A repair that runs out
# of buffers leaves the rest to the later stages and the report, instead
# of stopping the flow.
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
