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

# SRAM and lane clock pins
# The tree builder puts macros on a tree of their own and pads the
# registers' tree to their latency, which at the top took every register
# to about 700 ps. An SRAM is wanted one stage (40 ps) ahead of the mean
# arrival at the registers, so that its 50 ps input hold costs few buffers.
# In a lane, the SRAM's clock pin is taken off the tree here and hung on
# the tree afterwards, on the buffer whose output arrival is nearest that
# target, counting 3 um of wire as 1 ps. At the top the SRAMs and the lanes
# get branches of their own below instead: eight lanes hung on one buffer
# slowed the whole branch behind it by about 100 ps (top-cts-3), and an SRAM
# hung 160 ps of wire away from its buffer saw 374 ps of slew (top-cts-4).
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {$level eq "chasm_asrc"} continue
    set pin [$inst findITerm clk]
    lappend macro_pins $pin
    $pin disconnect
}

# The lane's own insertion delay at the slow corner, midway between the
# shortest and the longest clock path of its view. A lane is wanted that
# much and 25 ps more ahead of the mean arrival at the registers, so that
# its registers meet ours, 25 ps early because a lane clocked late needs
# hold buffers on every pin that the top drives.
set lane_insertion 0
if {$level eq "chasm_asrc"} {
    set view [read [open build/asrc_lane/asrc_lane_slow.lib]]
    regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view -> shortest
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view -> longest
    set lane_insertion [expr {($shortest + $longest) / 2.0}]
}
set lane_lead [expr {$lane_insertion + 25.0}]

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

proc iterm_names {iterms} {
    return [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# get_pins takes names with escaped brackets one at a time only
proc sta_pins {iterms} {
    return [lmap name [iterm_names $iterms] {get_pins $name}]
}

# The driver of the net on an instance pin, after insert_buffer, which
# numbers the names that it is given
proc driver_of {iterm} {
    set net [$iterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "no driver on the net of $pin_name"
}

# Top clock branches
# At the top the registers stand in a north and a south band with the lane
# row between them, and the clock enters on the west edge. One tree over
# all of them put its root in the lane row and left wires of up to 250 ps
# of slew where a branch crossed it (top-cts-2). So the clock is buffered
# at its pin and split into branches that the tree builder treats one at
# a time: the port registers of the streams and timestamps (one early,
# ungated branch, as the port budgets count from their mean arrival), the
# other registers south of the lanes, those north of them, and the drift
# estimator's clock gate. Each branch gets a tree of its own, and the
# branches are balanced afterwards.
set branches {}
if {$level eq "chasm_asrc"} {
    set core [$block getCoreArea]
    set core_left [expr {[$core xMin] * 1e-3}]
    set lane_bottom 1e9
    set lane_top -1e9
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "asrc_lane"} continue
        set box [$inst getBBox]
        set lane_bottom [expr {min($lane_bottom, [$box yMin] * 1e-3)}]
        set lane_top [expr {max($lane_top, [$box yMax] * 1e-3)}]
    }
    set lane_middle [expr {($lane_bottom + $lane_top) / 2.0}]

    # A strong buffer at each clock pin, so that the outside driver sees
    # one pin instead of a wire across the core (138 ps at the clk port
    # in top-cts-2)
    foreach port {clk hclk} {
        set box [[$block findBTerm $port] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net $port \
            -location [list [expr {$core_left + 2.0}] $y] \
            -buffer_name ${port}_root -net_name ${port}_root
    }
    set root_buffer [[lindex [[$block findNet clk] getITerms] 0] getInst]
    set root_net [[$root_buffer findITerm Y] getNet]

    # Port registers
    source flow/scripts/port_registers.tcl
    set port_regs [port_registers]
    puts "port registers: [dict size $port_regs]"

    set groups [dict create ports {} south {} north {} gate {} lanes {} rams {}]
    set gated {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master eq "asrc_lane"} {
            dict lappend groups lanes $iterm
        } elseif {[string match fakeram* $master]} {
            dict lappend groups rams $iterm
        } elseif {[string match ICG* $master]} {
            dict lappend groups gate $iterm
            # The gate's registers, whose mean arrival the gate's branch
            # is balanced by
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend gated $load
                }
            }
        } elseif {[dict exists $port_regs $name]} {
            dict lappend groups ports $iterm
        } else {
            lassign [$inst getLocation] x y
            if {$y * 1e-3 < $lane_middle} {
                dict lappend groups south $iterm
            } else {
                dict lappend groups north $iterm
            }
        }
    }

    # Each branch starts at a buffer in the middle of its registers.
    dict for {branch iterms} $groups {
        if {$iterms eq {}} continue
        set xs {}
        set ys {}
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            lappend xs [expr {$x * 1e-3}]
            lappend ys [expr {$y * 1e-3}]
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        # Not inside the lane row, where no cell may stand
        if {$y > $lane_bottom - 1.0 && $y < $lane_top + 1.0} {
            if {$branch in {south ports}} {
                set y [expr {$lane_bottom - 3.0}]
            } else {
                set y [expr {$lane_top + 3.0}]
            }
        }
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [sta_pins $iterms] \
            -location [list $x $y] -buffer_name clkbranch_$branch -net_name clk_$branch
        set head [driver_of [lindex $iterms 0]]
        set sinks $iterms
        if {$branch eq "gate"} {
            set sinks $gated
        }
        lappend branches $branch $head [iterm_names $sinks]
        puts [format "branch %-6s %5d sinks, starts at (%.1f, %.1f)" $branch [llength $sinks] $x $y]
    }
    detailed_placement

    # Trunks
    # The root buffer drove every branch's first buffer directly, 170 to
    # 330 um away, and extraction read 630 to 770 ps of slew at those pins
    # at SS (top-route-5; the resizer's long-wire repair had buffered them
    # before). Each branch therefore gets a trunk of BUFx12f at most 50 um
    # apart, up the west strip beside the lane row and then along its band.
    lassign [[$root_buffer findITerm Y] getAvgXY] found root_x root_y
    set corner_x [expr {$root_x + 2000}]
    foreach {branch head names} $branches {
        lassign [$head getLocation] head_x head_y
        set rise [expr {abs($head_y - $root_y)}]
        set run [expr {abs($head_x - $corner_x)}]
        set length [expr {$rise + $run}]
        set count [expr {int($length / 50000)}]
        set first $head
        for {set j $count} {$j >= 1} {incr j -1} {
            set along [expr {$length * $j / ($count + 1.0)}]
            if {$along <= $rise} {
                set x $corner_x
                set y [expr {$root_y + ($head_y > $root_y ? $along : -$along)}]
            } else {
                set x [expr {$corner_x + ($head_x > $corner_x ? 1 : -1) * ($along - $rise)}]
                set y $head_y
            }
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$first getName]/A] \
                -location [list [expr {$x * 1e-3}] [expr {$y * 1e-3}]] \
                -buffer_name clktrunk_$branch -net_name clk_${branch}_trunk
            set first [driver_of [$first findITerm A]]
        }
        puts [format "branch %-6s trunk of %d buffers over %.0f um" $branch $count [expr {$length * 1e-3}]]
    }
    detailed_placement
}

# Tree
# The tree builder takes a net that one of its own buffer cells drives for
# one that is built already (CTS-0105), so the branches start at a BUFx12f,
# which it does not use, and their nets, the gate's and hclk's are named
# to it.
set tree_nets {}
if {$level eq "chasm_asrc"} {
    foreach {branch head names} $branches {
        lappend tree_nets [[[$head findITerm Y] getNet] getName]
    }
    lappend tree_nets u_drift_est/gclk
    lappend tree_nets [[[[[lindex [[$block findNet hclk] getITerms] 0] getInst] findITerm Y] getNet] getName]
    set tree_nets [list -clk_nets $tree_nets]
    puts "tree nets: $tree_nets"
}
# Sink clustering only in the lane
# At the top the tree builder's clusters ignored their diameter limit: with
# 20 um asked, the port branch along the south band got leaves of 30
# registers up to 144 um wide, whose far clock pins saw 121 ps of slew at
# SS, and its registers' arrivals spread over 56 ps. Without clustering,
# the H-tree's own regions make the leaves, and the port registers came
# within 13 ps of each other.
set cluster_args {-sink_clustering_enable}
if {$level eq "chasm_asrc"} {
    set cluster_args {}
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    {*}$cluster_args {*}$tree_nets

# Wide leaves
# Where the registers are sparse, an H-tree region still holds a few of
# them far apart: 7 registers over 117 um in the north band, whose reset
# synchronizer saw 119 ps of clock slew at SS. At the top a leaf wider than
# 20 um is therefore split into groups at most 14 um across, each driven
# by a copy of the leaf buffer on the same input net, so that every
# register keeps its depth in the tree.
proc sink_groups {iterms axis span} {
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend points [list [expr {$axis eq "x" ? $x : $y}] $iterm]
    }
    set groups {}
    set group {}
    set start {}
    foreach point [lsort -integer -index 0 $points] {
        lassign $point position iterm
        if {$group ne {} && $position - $start > $span} {
            lappend groups $group
            set group {}
        }
        if {$group eq {}} {
            set start $position
        }
        lappend group $iterm
    }
    lappend groups $group
    return $groups
}

proc centroid {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The driving instance of a net and its sink pins
proc driver_and_sinks {net} {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend sinks $iterm
        }
    }
    return [list $driver $sinks]
}

if {$level eq "chasm_asrc"} {
    set span 14000
    set split 0
    set copies 0
    foreach net [$block getNets] {
        if {![string match *leaf_* [$net getName]]} continue
        lassign [driver_and_sinks $net] driver sinks
        if {$driver eq "" || [llength $sinks] < 2} continue
        set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
        set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$width + $height <= 20000} continue
        set leaf_groups {}
        foreach column [sink_groups $sinks x $span] {
            lappend leaf_groups {*}[sink_groups $column y $span]
        }
        set parent [[$driver findITerm A] getNet]
        lassign [centroid [lindex $leaf_groups 0]] x y
        $driver setLocation [expr {int($x)}] [expr {int($y)}]
        foreach group [lrange $leaf_groups 1 end] {
            incr copies
            set copy [odb::dbInst_create $block [$driver getMaster] clksplit_$copies]
            set output [odb::dbNet_create $block clknet_split_$copies]
            $output setSigType CLOCK
            [$copy findITerm A] connect $parent
            [$copy findITerm Y] connect $output
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $output
            }
            lassign [centroid $group] x y
            $copy setLocation [expr {int($x)}] [expr {int($y)}]
            $copy setPlacementStatus PLACED
        }
        incr split
    }
    puts "wide leaves split: $split, leaf buffer copies: $copies"

    # Far leaf drivers
    # Without clustering, the tree builder leaves each leaf buffer at its
    # H-tree point, which can lie well away from the registers that its
    # region holds: the north band's clknet_8_97 leaf buffer stood 22.9 um
    # east of its 12 registers, whose clock pins saw 98.9 ps of slew at SS
    # on the routed top (top-route-6), and 10 other leaves stood 6 to 29 um
    # off theirs. A leaf driver that lies more than 3 um outside the box of
    # its registers is moved to their centre; its input wire grows by as
    # much, on the stronger upper levels of the tree.
    set moved 0
    foreach net [$block getNets] {
        if {![string match *leaf_* [$net getName]] && ![string match clknet_split_* [$net getName]]} continue
        lassign [driver_and_sinks $net] driver sinks
        if {$driver eq "" || $sinks eq ""} continue
        set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
        set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
        lassign [[$driver findITerm Y] getAvgXY] found dx dy
        set outside_x [expr {max(0, [tcl::mathfunc::min {*}$xs] - $dx, $dx - [tcl::mathfunc::max {*}$xs])}]
        set outside_y [expr {max(0, [tcl::mathfunc::min {*}$ys] - $dy, $dy - [tcl::mathfunc::max {*}$ys])}]
        if {$outside_x + $outside_y <= 3000} continue
        lassign [centroid $sinks] x y
        $driver setLocation [expr {int($x)}] [expr {int($y)}]
        $driver setPlacementStatus PLACED
        incr moved
    }
    puts "far leaf drivers moved to their registers: $moved"
    detailed_placement
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Branch balance
# Every branch of registers is brought to the latest one's mean arrival by
# clock buffers in front of its first buffer, one at a time, each measured,
# the lanes' branch to the lane lead ahead of that, and the SRAMs' branch
# to 40 ps ahead of it.
# The resizer's long-wire repair of clock nets is left out: on the port
# branch it put a BUFx24 that drove six leaf buffers and a register's clock
# pin directly (141.9 ps of slew at the typical corner in top-route-4).
if {$branches ne {}} {

    # A buffer beside each macro's clock pin: the tree builder's last
    # buffer on the SRAMs' and lanes' branches stood up to 160 um away,
    # which gave the SRAMs' clock pins (25 fF each) 140 to 244 ps of slew
    # and the lanes' up to 112 ps at the typical corner (top-cts-5).
    foreach iterm [concat [dict get $groups rams] [dict get $groups lanes]] {
        set box [[$iterm getInst] getBBox]
        lassign [$iterm getAvgXY] found x y
        set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
            [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
        set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
        set x [expr {$x * 1e-3}]
        set y [expr {$y * 1e-3}]
        switch $side {
            0 {set x [expr {[$box xMin] * 1e-3 - 2.0}]}
            1 {set x [expr {[$box xMax] * 1e-3 + 2.0}]}
            2 {set y [expr {[$box yMin] * 1e-3 - 2.0}]}
            3 {set y [expr {[$box yMax] * 1e-3 + 2.0}]}
        }
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [sta_pins [list $iterm]] \
            -location [list $x $y] -buffer_name clkpin_buf -net_name clkpin_net
    }
    detailed_placement
    estimate_parasitics -placement
    set means {}
    foreach {branch head names} $branches {
        dict set means $branch [mean_arrival [lmap name $names {get_pins $name}]]
        puts [format "branch %-6s mean arrival %.1f ps after the tree" $branch [dict get $means $branch]]
    }
    # Delay buffers can only make a branch later, so the registers' target
    # is late enough for the lanes' and the SRAMs' branches to lead it as
    # wanted (the lanes' branch came out 53 ps late in top-cts-6).
    set latest [tcl::mathfunc::max {*}[dict values [dict remove $means lanes rams]]]
    if {[dict exists $means lanes]} {
        set latest [expr {max($latest, [dict get $means lanes] + $lane_lead)}]
    }
    if {[dict exists $means rams]} {
        set latest [expr {max($latest, [dict get $means rams] + 40.0)}]
    }
    foreach {branch head names} $branches {
        set count 0
        set target $latest
        if {$branch eq "lanes"} {
            set target [expr {$latest - $lane_lead}]
        } elseif {$branch eq "rams"} {
            set target [expr {$latest - 40.0}]
        }
        while {1} {
            set mean [mean_arrival [lmap name $names {get_pins $name}]]
            set short [expr {$target - $mean}]
            if {$short < 12.0 || $count >= 20} break
            incr count
            lassign [$head getLocation] x y
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
                -load_pins [get_pins [$head getName]/A] \
                -location [list [expr {$x * 1e-3}] [expr {$y * 1e-3}]] \
                -buffer_name clkdelay_${branch}_$count -net_name clk_${branch}_delay$count
            set head [driver_of [$head findITerm A]]
            estimate_parasitics -placement
        }
        puts [format "branch %-6s mean arrival %.1f ps, %d delay buffers, target %.1f ps" \
            $branch [mean_arrival [lmap name $names {get_pins $name}]] $count $target]
    }
    detailed_placement
    estimate_parasitics -placement
}

set arrivals {}
foreach clock_pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set time [arrival $clock_pin]
    if {$time ne ""} {
        lappend arrivals $time
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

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
# No repair after this point may buffer a clock net or size a tree cell,
# so every net and cell from the clock ports down to the clock pins is
# marked dont_touch, which the database keeps for the later stages. The
# supplies are connected first, because global_connect skips a dont_touch
# cell.
global_connect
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
proc is_register_cell {inst} {
    return [regexp {^(SDF|DFF|ASYNC|DHL|DLL)} [[$inst getMaster] getName]]
}
foreach port {clk hclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} continue
    puts "$port: [freeze_clock_network [$bterm getNet]] tree cells frozen"
}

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
# At the top, hold is repaired with the kit's delay cells as well, which
# the platform's *xp* bar holds back; one of them does the work of several
# buffers.
if {$level eq "chasm_asrc"} {
    unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
}
# At the top, global route's parasitics read up to 66 ps less hold on 512
# endpoints than this session, and repairing them there took more than a
# quarter of an hour (top-grt-2), so the top keeps 20 ps.
set hold_margin [expr {$level eq "chasm_asrc" ? 20 : 10}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20} message]} {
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
