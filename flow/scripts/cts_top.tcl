# Clock tree of the top, built leaf by leaf, and timing repair after it
source flow/scripts/setup.tcl
source flow/scripts/clock_tree.tcl
load_stage 3_2_place
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]

# Port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
detailed_placement

# Lane row
set core [$block getCoreArea]
set core_left [$core xMin]
set lane_bottom 1e12
set lane_top -1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "asrc_lane"} continue
    set box [$inst getBBox]
    set lane_bottom [expr {min($lane_bottom, [$box yMin])}]
    set lane_top [expr {max($lane_top, [$box yMax])}]
}
set lane_middle [expr {($lane_bottom + $lane_top) / 2}]

# The lane's insertion delay at SS, midway between the shortest and the
# longest clock path of its view. The lanes' pins lead the registers by
# that and 25 ps, so that a lane's registers meet ours a little early.
set view [read [open build/asrc_lane/asrc_lane_slow.lib]]
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view -> shortest
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $view -> longest
set lane_insertion [expr {($shortest + $longest) / 2.0}]
set lane_lead [expr {$lane_insertion + 25.0}]

# Root buffers
foreach port {clk hclk} {
    set box [[$block findBTerm $port] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net $port \
        -location [list [expr {$core_left * 1e-3 + 2.0}] $y] \
        -buffer_name ${port}_root -net_name ${port}_root
}
set root_buffer [[lindex [[$block findNet clk] getITerms] 0] getInst]
set root_net [[$root_buffer findITerm Y] getNet]

source flow/scripts/port_registers.tcl
set port_regs [port_registers]

# Registers on port paths
# Sign-off holds every register that a clk port reaches, through any
# number of gates, within 47.2 ps of the mean arrival. The five-gate set
# misses those behind repair buffers (u_ren_in/tready at six, and the
# reset synchronizer, 60 ps off the mean in top-route-10), so they join
# the port branch too.
set clk_ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {![string match ahb_* $name] && $name ni {hresetn scan_in[19] scan_out[19]}} {
        lappend clk_ports $port
    }
}
# Each search frees the paths of the one before, so each is read at once.
foreach {side end} {-from endpoint -to startpoint} {
    foreach path [find_timing_paths $side $clk_ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set cell [get_cells -quiet -of_objects [get_property $path $end]]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {![[$inst getMaster] isBlock]} {
            dict set port_regs [$inst getName] {}
        }
    }
}
puts "port registers: [dict size $port_regs]"

# Sinks by domain
# The free clock's registers go to the port branch or to the band they
# stand in. A gate's registers form a domain of their own, which its
# copies split by location below.
set free [dict create ports {} south {} north {}]
set gates {}
set lane_pins {}
set ram_pins {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "asrc_lane"} {
        lappend lane_pins $iterm
    } elseif {[string match fakeram* $master]} {
        lappend ram_pins $iterm
    } elseif {[string match ICG* $master]} {
        lappend gates $inst
    } elseif {[is_register_cell $inst]} {
        if {[dict exists $port_regs [$inst getName]]} {
            dict lappend free ports $iterm
        } elseif {[lindex [$iterm getAvgXY] 2] < $lane_middle} {
            dict lappend free south $iterm
        } else {
            dict lappend free north $iterm
        }
    } else {
        error "unexpected load of the clock: [$inst getName] ($master)"
    }
}

# Halving by location
# A group is cut across the longer side of its box until it holds at most
# limit pins within span (half-perimeter, dbu). Items are {x y payload}.
proc box_of {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc halve {items limit span} {
    lassign [box_of $items] x0 y0 x1 y1
    if {[llength $items] <= $limit && ($x1 - $x0) + ($y1 - $y0) <= $span} {
        return [list $items]
    }
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [halve [lrange $sorted 0 [expr {$middle - 1}]] $limit $span] \
        [halve [lrange $sorted $middle end] $limit $span]]
}

# Cuts items into parts groups of near equal size, by halving.
proc split_into {items parts} {
    if {$parts <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    lassign [box_of $items] x0 y0 x1 y1
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set first [expr {$parts / 2}]
    set count [expr {int(round([llength $sorted] * double($first) / $parts))}]
    set count [expr {max(1, min([llength $sorted] - 1, $count))}]
    return [concat [split_into [lrange $sorted 0 [expr {$count - 1}]] $first] \
        [split_into [lrange $sorted $count end] [expr {$parts - $first}]]]
}

proc pin_item {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y $iterm]
}

proc centre_of {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# No cell may stand in the lane row.
proc off_lane_row {y side} {
    global lane_bottom lane_top
    if {$y > $lane_bottom - 1500 && $y < $lane_top + 1500} {
        return [expr {$side eq "north" ? $lane_top + 3000 : $lane_bottom - 3000}]
    }
    return $y
}

set serial 0
proc new_cell {master name x y side} {
    global block db serial
    incr serial
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$serial]
    $inst setLocation [expr {int($x)}] [expr {int([off_lane_row $y $side])}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_clock_net {name} {
    global block serial
    set net [odb::dbNet_create $block ${name}_$serial]
    $net setSigType CLOCK
    return $net
}

# Drives the given pins from a new cell's output; returns the cell.
proc drive {inst output pins} {
    set net [new_clock_net [string map {clk clknet} [$inst getName]]]
    [$inst findITerm $output] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    return $inst
}

# Leaves
# A free leaf is driven by a buffer, a gated leaf by its own copy of the
# gate, each at its leaf's centre. leaf_input maps a leaf's driver to its
# clock input, and leaves lists them by branch.
set leaf_limit 24
set leaf_span 30000
# ICGx4 and BUFx8 differ by under 1 ps at SS and FF for a leaf of 16
# flops, and ICGx4 keeps its clock slew under 40 ps at TT for 24.
set leaf_buffer BUFx8_ASAP7_75t_L
set gate_master ICGx4_ASAP7_75t_L
set leaves [dict create ports {} south {} north {}]
set leaf_input [dict create]
set leaf_count 0
set gate_copies 0

dict for {branch pins} $free {
    foreach group [halve [lmap pin $pins {pin_item $pin}] $leaf_limit $leaf_span] {
        lassign [centre_of $group] x y
        set side [expr {$branch eq "north" ? "north" : "south"}]
        set inst [drive [new_cell $leaf_buffer clkleaf $x $y $side] Y [lmap item $group {lindex $item 2}]]
        dict lappend leaves $branch [$inst findITerm A]
        incr leaf_count
    }
}

set gated_flops 0
foreach gate $gates {
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    set output [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![is_register_cell [$iterm getInst]]} {
            error "[[$iterm getInst] getName] behind [$gate getName] is not a register"
        }
        lappend pins $iterm
    }
    incr gated_flops [llength $pins]
    foreach iterm $pins {
        if {[dict exists $port_regs [[$iterm getInst] getName]]} {
            puts "Warning: port register [[$iterm getInst] getName] is behind [$gate getName]"
        }
    }
    foreach group [halve [lmap pin $pins {pin_item $pin}] $leaf_limit $leaf_span] {
        lassign [centre_of $group] x y
        set branch [expr {$y < $lane_middle ? "south" : "north"}]
        set copy [new_cell $gate_master clkgate $x $y $branch]
        [$copy findITerm ENA] connect $enable
        [$copy findITerm SE] connect $test
        drive $copy GCLK [lmap item $group {lindex $item 2}]
        dict lappend leaves $branch [$copy findITerm CLK]
        incr gate_copies
    }
    [$gate findITerm CLK] disconnect
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $output
}
puts "leaves: $leaf_count free, $gate_copies gate copies of [llength $gates] gates over $gated_flops flops"

# Upper levels
# Each branch is built top down by halving its leaf inputs into at most
# eight groups a level, with the same number of levels everywhere, so
# that every leaf of a branch is at the same depth. Each group's buffer
# stands at the centre of the inputs it drives. leaf_order keeps the
# leaves in depth-first order, which the scan chains follow.
set leaf_order {}
proc upper_master {items} {
    lassign [box_of $items] x0 y0 x1 y1
    set span [expr {($x1 - $x0) + ($y1 - $y0)}]
    if {$span > 150000} {
        return BUFx16f_ASAP7_75t_L
    }
    return BUFx12f_ASAP7_75t_L
}

proc subtree {items levels fanout side name} {
    global leaf_order
    if {$levels <= 1} {
        foreach item $items {
            lappend leaf_order [[lindex $item 2] getInst]
        }
        set pins [lmap item $items {lindex $item 2}]
    } else {
        set parts [expr {int(ceil(pow([llength $items], 1.0 / $levels) - 1e-9))}]
        set parts [expr {max(1, min($fanout, $parts))}]
        set pins {}
        foreach part [split_into $items $parts] {
            set child [subtree $part [expr {$levels - 1}] $fanout $side $name]
            lappend pins [$child findITerm A]
        }
    }
    set children [lmap pin $pins {pin_item $pin}]
    lassign [centre_of $children] x y
    return [drive [new_cell [upper_master $children] $name $x $y $side] Y $pins]
}

proc build_branch {inputs fanout side name} {
    set levels 1
    while {pow($fanout, $levels) < [llength $inputs]} {
        incr levels
    }
    return [subtree [lmap pin $inputs {pin_item $pin}] $levels $fanout $side $name]
}

# A buffer beside a macro's clock pin, on the side nearest it
proc pin_buffer {iterm} {
    global lane_middle
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 {set x [expr {[$box xMin] - 2000}]}
        1 {set x [expr {[$box xMax] + 2000}]}
        2 {set y [expr {[$box yMin] - 2000}]}
        3 {set y [expr {[$box yMax] + 2000}]}
    }
    set side [expr {$y > $lane_middle ? "north" : "south"}]
    return [drive [new_cell BUFx12_ASAP7_75t_L clkpin $x $y $side] Y [list $iterm]]
}

set heads {}
foreach branch {ports south north} {
    set side [expr {$branch eq "north" ? "north" : "south"}]
    dict set heads $branch [build_branch [dict get $leaves $branch] 8 $side clk$branch]
}

# Lanes and SRAMs
# The lanes' pins are reached by a balanced trunk of strong buffers along
# the row, two inputs a level, whose last buffers stand between two lane
# pins, and the SRAMs by one of their own with a buffer beside each pin.
set lane_side [expr {[lindex [centre_of [lmap pin $lane_pins {pin_item $pin}]] 1] > $lane_middle ? "north" : "south"}]
dict set heads lanes [build_branch $lane_pins 2 $lane_side clklanes]
set ram_buffers [lmap iterm $ram_pins {[pin_buffer $iterm] findITerm A}]
dict set heads rams [build_branch $ram_buffers 2 north clkrams]
detailed_placement

# Trunks
# Each branch head is driven from a starter buffer beside the root buffer,
# so that the root drives five short wires, and from there by a trunk of
# BUFx16f at most 120 um apart, up the west strip beside the lane row and
# then along its band.
lassign [[$root_buffer findITerm Y] getAvgXY] found root_x root_y
set corner_x [expr {$root_x + 2000}]
dict for {branch head} $heads {
    lassign [$head getLocation] head_x head_y
    set rise [expr {abs($head_y - $root_y)}]
    set run [expr {abs($head_x - $corner_x)}]
    set length [expr {$rise + $run}]
    set count [expr {max(0, int(ceil($length / 120000.0)) - 1)}]
    set first $head
    for {set j $count} {$j >= 0} {incr j -1} {
        set along [expr {$length * $j / ($count + 1.0)}]
        if {$along <= $rise} {
            set x $corner_x
            set y [expr {$root_y + ($head_y > $root_y ? $along : -$along)}]
        } else {
            set x [expr {$corner_x + ($head_x > $corner_x ? 1 : -1) * ($along - $rise)}]
            set y $head_y
        }
        set side [expr {$y > $lane_middle ? "north" : "south"}]
        set first [drive [new_cell BUFx16f_ASAP7_75t_L clktrunk_$branch $x $y $side] Y [list [$first findITerm A]]]
    }
    [$first findITerm A] connect $root_net
    dict set heads $branch $first
    puts [format "branch %-6s trunk of %d buffers over %.0f um" $branch [expr {$count + 1}] [expr {$length * 1e-3}]]
}
detailed_placement

# hclk
# The bridge's small tree is left to the tree builder, which builds a net
# behind a gate only where it is listed.
set hclk_root [[[[lindex [[$block findNet hclk] getITerms] 0] getInst] findITerm Y] getNet]
set hclk_nets [list [$hclk_root getName]]
foreach iterm [$hclk_root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend hclk_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -clk_nets $hclk_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement


proc iterm_names {iterms} {
    return [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# Clock pins below a branch head
proc sinks_below {inst} {
    set found {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock] || [is_register_cell $load]} {
                lappend found $iterm
            } else {
                lappend found {*}[sinks_below $load]
            }
        }
    }
    return $found
}

# Port leaves
# The port branch's leaves spread over 55 ps at global route in
# top-route-10, against the 47.2 ps that every register on a port path may
# stand off the mean. Each port leaf that arrives more than 8 ps before
# the branch's latest gets BUFx2 in front of its driver, about 16 ps each.
proc leaf_mean {input} {
    set inst [$input getInst]
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    set pins {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return [mean_arrival $pins]
}
set padded 0
for {set round 0} {$round < 2} {incr round} {
    set means [lmap input [dict get $leaves ports] {leaf_mean $input}]
    set latest [tcl::mathfunc::max {*}$means]
    foreach input [dict get $leaves ports] mean $means {
        set count [expr {int(round(($latest - $mean) / 16.0))}]
        if {$latest - $mean < 8.0} continue
        for {set i 0} {$i < max(1, $count)} {incr i} {
            set net [$input getNet]
            lassign [[$input getInst] getLocation] x y
            set pad [drive [new_cell BUFx2_ASAP7_75t_L clkpad $x $y south] Y [list $input]]
            set input [$pad findITerm A]
            $input connect $net
            incr padded
        }
    }
    detailed_placement
    estimate_parasitics -placement
}
set means [lmap input [dict get $leaves ports] {leaf_mean $input}]
puts [format "port leaves padded with %d buffers, from %.1f to %.1f ps" $padded \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

set branch_pins [dict create]
dict for {branch head} $heads {
    dict set branch_pins $branch [iterm_names [sinks_below $head]]
}

# Leaf cells' own delay, gate copies against leaf buffers
proc leaf_delay {kind} {
    global block
    set delays {}
    foreach inst [$block getInsts] {
        if {![string match ${kind}_* [$inst getName]]} continue
        set input [expr {$kind eq "clkgate" ? "CLK" : "A"}]
        set output [expr {$kind eq "clkgate" ? "GCLK" : "Y"}]
        set from [arrival [get_pins [$inst getName]/$input]]
        set to [arrival [get_pins [$inst getName]/$output]]
        if {$from ne "" && $to ne ""} {
            lappend delays [expr {$to - $from}]
        }
    }
    if {$delays eq {}} {
        return "none"
    }
    return [format "%.1f ps mean of %d" [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] [llength $delays]]
}
puts "leaf cell delay at SS: gate copies [leaf_delay clkgate], leaf buffers [leaf_delay clkleaf]"

# Branch balance
# Every register branch is brought to the latest one's mean arrival by
# delay buffers in front of its trunk, the lanes' branch to the lane lead
# ahead of that, and the SRAMs' to 40 ps ahead of it.
# The port branch comes last. Sign-off holds each port register within
# 47.2 ps of the mean arrival at all the clock's flops (the mean that the
# port budgets count from), not of the port branch's own mean. In
# top-route-14c the port branch was balanced like the others, landed
# 10.2 ps after that mean on this stage's estimate and 21.5 ps after it
# routed, and its latest register read 47.5 ps off. So its target is the
# flops' mean less the 10 ps by which the routed branch read later than
# its estimate there, and it is trimmed to within 8 ps of it, with BUFx4
# steps (about 26 ps) and a last BUFx2 (about 16 ps).
set port_offset 10.0
set means {}
dict for {branch names} $branch_pins {
    dict set means $branch [mean_arrival [lmap name $names {get_pins $name}]]
    puts [format "branch %-6s mean arrival %.1f ps after the tree" $branch [dict get $means $branch]]
}
set latest [tcl::mathfunc::max {*}[dict values [dict remove $means lanes rams]]]
set latest [expr {max($latest, [dict get $means lanes] + $lane_lead, [dict get $means rams] + 40.0)}]
set flop_pins [lmap name [concat {*}[lmap branch {ports south north} {dict get $branch_pins $branch}]] {get_pins $name}]
foreach branch [concat [dict keys [dict remove $heads ports]] ports] {
    set head [dict get $heads $branch]
    set names [dict get $branch_pins $branch]
    set target $latest
    if {$branch eq "lanes"} {
        set target [expr {$latest - $lane_lead}]
    } elseif {$branch eq "rams"} {
        set target [expr {$latest - 40.0}]
    }
    set count 0
    while {$count < 20} {
        set mean [mean_arrival [lmap name $names {get_pins $name}]]
        if {$branch eq "ports"} {
            set target [expr {[mean_arrival $flop_pins] - $port_offset}]
            if {$target - $mean < 8.0} break
            set master [expr {$target - $mean >= 21.0 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
        } else {
            if {$target - $mean < 12.0} break
            set master BUFx4_ASAP7_75t_L
        }
        incr count
        lassign [$head getLocation] x y
        set head [drive [new_cell $master clkdelay_$branch $x $y \
            [expr {$y > $lane_middle ? "north" : "south"}]] Y [list [$head findITerm A]]]
        [$head findITerm A] connect $root_net
        estimate_parasitics -placement
    }
    set times [lsearch -all -inline -not -exact [lmap name $names {arrival [get_pins $name]}] ""]
    puts [format "branch %-6s mean arrival %.1f ps (%.1f to %.1f), %d delay buffers, target %.1f ps" \
        $branch [mean_arrival [lmap name $names {get_pins $name}]] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] $count $target]
}
puts [format "clk flops' mean arrival %.1f ps; port branch %+.1f ps from it" [mean_arrival $flop_pins] \
    [expr {[mean_arrival [lmap name [dict get $branch_pins ports] {get_pins $name}]] - [mean_arrival $flop_pins]}]]
detailed_placement
estimate_parasitics -placement

# Tree report
set registers [all_registers -clock_pins -clock [get_clocks clk]]
set times [lmap pin $registers {arrival $pin}]
set times [lsearch -all -inline -not -exact $times ""]
set tree_cells 0
foreach inst [$block getInsts] {
    if {[regexp {^clk(leaf|ports|south|north|lanes|rams|pin|trunk|delay|pad)_|^clk_root$} [$inst getName]]} {
        incr tree_cells
    }
}
puts [format "clk tree: %d cells, %d gate copies; registers' arrival mean %.1f ps, from %.1f to %.1f ps at SS" \
    $tree_cells $gate_copies [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]

# Tree frozen
# The supplies are connected first, because global_connect skips a
# dont_touch cell.
global_connect
foreach port {clk hclk} {
    puts "$port: [freeze_clock_network [[$block findBTerm $port] getNet]] tree cells frozen"
}

# The gate copies' enable nets need buffers in front of their ENA pins,
# which a dont_touch pin refuses. The copies stay free; every other ICG is
# barred from the resizer, so none is sized.
foreach inst [$block getInsts] {
    if {[string match clkgate_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

source flow/scripts/scan_order.tcl

if {[info exists ::env(CTS_TREE_ONLY)]} {
    save_stage 4_tree
    exit
}

# Port budgets count from the mean arrival at the port registers, which the
# tree has only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan enable and gate enables
# The constraints hold scan_en at 0, and the resizer leaves a constant net
# alone, so it is repaired with scan_en free. The gate copies' enable nets
# are repaired here too.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

repair_timing -setup
# At the top, hold is repaired with the kit's delay cells as well, which
# the platform's *xp* bar holds back. Global route's parasitics read up to
# 66 ps less hold on 512 endpoints than this session (top-grt-2), so the
# top keeps 20 ps.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
# A shift hop inside one leaf shares its clock up to the leaf cell, so
# routing changes its hold by a few ps only, and with 20 ps kept every such
# hop took a buffer (3,360 on shift paths in top-cts-12). Scan inputs keep
# 8 ps, in a second pass.
set shift_pins [get_pins -hierarchical */SI]
set_false_path -hold -to $shift_pins
if {[catch {repair_timing -hold -hold_margin 20 -max_buffer_percent 20} message]} {
    puts "hold repair stopped: $message"
}
unset_path_exceptions -hold -to $shift_pins
if {[catch {repair_timing -hold -hold_margin 8 -max_buffer_percent 20} message]} {
    puts "hold repair stopped: $message"
}

# Scan input ports
# A chain's first register takes its scan input from a port, whose budget
# counts from a reference register at the mean clock arrival of the
# macros' clock pins. The top's sign-off, where the lanes are macros, and
# the flat timing across the hierarchy, where they are flattened, choose
# different registers: for hclk 9 ps apart at FF in top-route-14b, whose
# flat reading missed shift hold on scan_in[19] by 0.6 ps with the 8 ps
# kept above. Each scan input port's path therefore takes one delay cell
# in front of its first register's SI, about 20 ps at FF; shift setup has
# about 7 ns to spare.
set scan_delays 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} continue
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend pending [[$load findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                set name "scan_in_delay_[incr scan_delays]"
                set delay [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R] $name]
                $iterm disconnect
                [$delay findITerm A] connect $net
                set copy [odb::dbNet_create $block "${name}_net"]
                [$delay findITerm Y] connect $copy
                $iterm connect $copy
                $delay setLocation {*}[$load getLocation]
                $delay setPlacementStatus PLACED
                puts "$name in front of [$load getName]/SI, from [$bterm getName]"
            }
        }
    }
}
puts "scan input delay cells: $scan_delays"
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
source flow/scripts/hold_report.tcl
hold_buffer_kinds

global_connect
save_stage 4_cts
