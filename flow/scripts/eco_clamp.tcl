# Drift clamp ECO on the routed top
source flow/scripts/setup.tcl
# Port budgets count from the tree's mean arrival from here on.
set ::clock_tree_built 1
load_stage 6_final
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set logic_file $::env(ECO_LOGIC)
# Logs and results of this stage go to the eco build folder.
set build $::env(ECO_BUILD)

proc report_state {when} {
    puts "--- $when"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}
estimate_parasitics -placement
report_state "base, placement parasitics"

# Incremental global route
# Every net that the change touches is routed again at the end. The
# layers are those of the routing stage.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
source flow/scripts/route_check.tcl
global_route -start_incremental

# Base registers by their RTL names, without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
    dict set registers $name $inst
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco: no register $name in the base database"
    }
    return [dict get $registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc register_nets {name width pin} {
    set nets {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend nets [pin_net [register "$name\[$bit\]"] $pin]
    }
    return $nets
}

# The copy of a unit's reset that its own logic reads: of the nets in the
# buffer and inverter tree below the reset register that carry the reset
# active high, as its QN does, the one with the most loads in the unit
proc unit_reset {name prefix} {
    set best ""
    set best_count -1
    set queue [list [pin_net [register $name] QN] 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match "${prefix}*" [$inst getName]]} {
                incr count
            }
            switch -glob -- [[$inst getMaster] getName] {
                BUF* {lappend queue [[$inst getFirstOutput] getNet] $inverted}
                INV* {lappend queue [[$inst getFirstOutput] getNet] [expr {!$inverted}]}
            }
        }
        if {!$inverted && $count > $best_count} {
            set best $net
            set best_count $count
        }
    }
    puts "$prefix reset taken from [$best getName], $best_count loads in the unit"
    return $best
}

# Mapped clamp logic
# One model of the BLIF that eco_clamp_map.tcl writes is added under a
# prefix. Its input ports take the given nets, except clk and the scan
# pins, which are joined after placement. The new output nets are
# returned by port.
set added {}
set net_count 0
proc add_logic {model prefix inputs} {
    global block logic_file added net_count
    set stream [open $logic_file]
    set text [read $stream]
    close $stream
    if {![regexp "\n\\.model $model\n(.*?)\n\\.end" $text -> body]} {
        error "eco: $logic_file holds no model $model"
    }
    set ports [dict create]
    set aliases [dict create]
    set cells {}
    foreach line [split $body "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            .inputs {
                foreach port [lrange $words 1 end] {
                    if {[dict exists $inputs $port]} {
                        dict set ports $port [dict get $inputs $port]
                    } elseif {$port ni {clk scan_en scan_in}} {
                        error "eco: no net for input $port of $model"
                    }
                }
            }
            .outputs {
                set outputs [lrange $words 1 end]
            }
            .subckt {
                lappend cells [lrange $words 1 end]
            }
            .cname {
                lset cells end [linsert [lindex $cells end] 0 [lindex $words 1]]
            }
            .conn {
                dict set aliases [lindex $words 2] [lindex $words 1]
            }
        }
    }

    set nets $ports
    set count 0
    foreach cell $cells {
        lassign $cell name master
        if {[string index $name 0] eq "\$"} {
            set name "clamp_eco_[incr count]"
        }
        # Brackets and dots of the mapped names (bits[31].operand) are
        # taken out: written raw into the database, they left 245 nets on
        # such cells without parasitics in sign-off's extraction of the eco
        # top (eco-top-2), although the flow had routed and extracted them.
        set name [string map {[ _ ] _ . _} $name]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $prefix$name]
        if {$inst eq "NULL"} {
            error "eco: cannot add $prefix$name ($master)"
        }
        lappend added $inst
        foreach connection [lrange $cell 2 end] {
            lassign [split $connection =] pin signal
            while {[dict exists $aliases $signal]} {
                set signal [dict get $aliases $signal]
            }
            if {$signal in {clk scan_en scan_in}} continue
            if {![dict exists $nets $signal]} {
                set net_name "${prefix}clamp_eco_net_[incr net_count]"
                dict set nets $signal [odb::dbNet_create $block $net_name]
            }
            [$inst findITerm $pin] connect [dict get $nets $signal]
        }
    }
    return [dict filter $nets script {port net} {expr {$port in $outputs}}]
}

proc bus {name width nets} {
    set result [dict create]
    for {set bit 0} {$bit < $width} {incr bit} {
        dict set result "$name\[$bit\]" [lindex $nets $bit]
    }
    return $result
}

# Loop filter
# The base D nets of the integrator and d stay as inputs of the new
# logic, so that the saturation of the sum is not built twice.
set filter u_drift_est/u_filter/
set integ_d_pins {}
set d_d_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend integ_d_pins [[register "${filter}integ\[$bit\]"] findITerm D]
    lappend d_d_pins [[register "${filter}d\[$bit\]"] findITerm D]
}
set integ_n [register_nets ${filter}integ 32 QN]
set inputs [dict merge \
    [bus step_n 3 [register_nets ${filter}step 3 QN]] \
    [bus total_n 35 [register_nets ${filter}total 35 QN]] \
    [bus integ_n 32 $integ_n] \
    [bus d_n 32 [register_nets ${filter}d 32 QN]] \
    [bus integ_next 32 [lmap pin $integ_d_pins {$pin getNet}]] \
    [bus d_next 32 [lmap pin $d_d_pins {$pin getNet}]]]
dict set inputs reset [unit_reset {unit_rst_n[11]} $filter]
set filter_out [add_logic clamp_filter_logic $filter $inputs]

# New next states of the integrator and d
set replaced {}
for {set bit 0} {$bit < 32} {incr bit} {
    foreach {pin port} [list [lindex $integ_d_pins $bit] integ_d [lindex $d_d_pins $bit] d_d] {
        lappend replaced [$pin getNet]
        $pin disconnect
        $pin connect [dict get $filter_out "$port\[$bit\]"]
    }
}

# Clock gates of d and of the integrator
# From release 1.1 synthesis puts each of the two behind a gate of its own,
# open in step 5 (d) or step 3 (integ) and in a reset, and the tree copies
# each gate per leaf. Without new enables the eco's d missed its step 3
# write and the integrator its step 5 write (64 registers' next states
# differ in sign-off's proof, top-route-11's eco top). Every copy that
# clocks the group takes the new enable, and a copy that also clocks any
# other register stops the change, since that register's enable would
# change with it. The old enable nets join the replaced ones, so that
# logic left without a load goes.
proc register_gates {name width} {
    set gates [dict create]
    for {set bit 0} {$bit < $width} {incr bit} {
        set register [register "$name\[$bit\]"]
        set gate [[[pin_net $register CLK] getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "eco: $name\[$bit\] is clocked by [$gate getName], not by a clock gate"
        }
        dict set gates $gate 1
    }
    foreach gate [dict keys $gates] {
        foreach iterm [[pin_net $gate GCLK] getITerms] {
            set sink [$iterm getInst]
            if {$sink eq $gate} continue
            regsub {\$.*$} [string map {\\ {}} [$sink getName]] {} sink_name
            if {![string match "${name}\\\[*" $sink_name]} {
                error "eco: gate [$gate getName] of $name also clocks $sink_name"
            }
        }
    }
    return [dict keys $gates]
}

set rewired {}
proc gate_enable {gates enable} {
    global replaced rewired
    foreach gate $gates {
        set pin [$gate findITerm ENA]
        set old [$pin getNet]
        set touch [$gate isDoNotTouch]
        $gate setDoNotTouch 0
        $pin disconnect
        $pin connect $enable
        $gate setDoNotTouch $touch
        if {$old ne "NULL"} {
            lappend replaced $old
            lappend rewired [$old getName]
        }
    }
}
set d_gates [register_gates ${filter}d 32]
set integ_gates [register_gates ${filter}integ 32]
gate_enable $d_gates [dict get $filter_out d_enable]
gate_enable $integ_gates [dict get $filter_out integ_enable]
puts "clock gates given a new enable: [llength $d_gates] of d, [llength $integ_gates] of integ"

# Every other register that the patched filter reaches through its
# cones is unchanged, so a base gate on integ belongs to the adder exactly
# when all it reaches is total.
proc reached_registers {start} {
    set seen [dict create $start 1]
    set found [dict create]
    set queue [list $start]
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                set master [$next getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    if {[[$load getMTerm] getName] eq "D"} {
                        regsub {\$.*$} [string map {\\ {}} [$next getName]] {} name
                        dict set found $name 1
                    }
                    continue
                }
                if {![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend queue $next
                }
            }
        }
    }
    return [dict keys $found]
}

# A load that reaches total and other registers is followed through a
# buffer or inverter (synthesis sometimes shares integ's output inverter
# with the adder), and the adder's loads behind an inverter get an
# inverted copy of the new operand.
proc move_adder_loads {net bit inverted} {
    global filter filter_out added block
    set moved 0
    foreach load [$net getITerms] {
        set inst [$load getInst]
        set master [$inst getMaster]
        if {![$load isInputSignal] || $inst in $added || [$master isSequential]} continue
        set reached [reached_registers $inst]
        set adder [llength [lsearch -all -glob $reached "${filter}total\\\[*"]]
        if {$adder == 0} continue
        if {$adder != [llength $reached]} {
            set output [[$inst getFirstOutput] getNet]
            switch -glob -- [$master getName] {
                BUF* {incr moved [move_adder_loads $output $bit $inverted]}
                INV* {incr moved [move_adder_loads $output $bit [expr {!$inverted}]]}
                default {
                    error "eco: [$inst getName] on integ\[$bit\] reaches total and\
                        [lsearch -all -inline -not -glob $reached "${filter}total\\\[*"]"
                }
            }
            continue
        }
        set operand [dict get $filter_out "addend_n\[$bit\]"]
        if {$inverted} {
            set name "${filter}clamp_eco_operand_$bit"
            set inverter [$block findInst $name]
            if {$inverter eq "NULL"} {
                set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] $name]
                lappend added $inverter
                [$inverter findITerm A] connect $operand
                [$inverter findITerm Y] connect [odb::dbNet_create $block "${name}_net"]
            }
            set operand [[$inverter findITerm Y] getNet]
        }
        $load disconnect
        $load connect $operand
        incr moved
    }
    return $moved
}

set operands 0
for {set bit 0} {$bit < 32} {incr bit} {
    set moved [move_adder_loads [lindex $integ_n $bit] $bit 0]
    if {$moved == 0} {
        error "eco: no adder input found on integ\[$bit\]"
    }
    incr operands $moved
}
puts "adder inputs moved to the new operand: $operands"

# Register file
set regs u_regs/
set rdata_pin [[register "${regs}rdata\[31\]"] findITerm D]
# Taps on the register file's registers
# The new decode reads the state, ten access_word bits and two held write
# copies, which also start the base read multiplexer's paths, the top's
# thinnest. Loaded with the new logic's wire, access_word[7] alone lost
# 62 ps to rdata[16], -37.1 ps at SS in sign-off of top-route-11's eco top
# against +25.5 ps in its base. Each tap therefore goes through one buffer
# that is placed at its register, so that the base path sees one pin.
#
# Where the register's output already drives a base buffer, the tap is
# taken at that buffer's output instead, and the register's own net is
# left as it was: every net on a new cell is routed again, and in
# top-route-14b the rerouted output of u_regs/coef_write, with its tap,
# read 345 ps of slew at SS, over the 320 ps limit.
set taps [dict create]
proc tap {net} {
    global block added taps regs
    set source [[$net getFirstOutput] getInst]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^BUFx[0-9]+f?_ASAP7} [[$load getMaster] getName]] && [[$load findITerm Y] getNet] ne "NULL"} {
            set source $load
            set net [[$load findITerm Y] getNet]
            break
        }
    }
    set name "${regs}clamp_eco_tap_[dict size $taps]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    lappend added $buffer
    [$buffer findITerm A] connect $net
    set copy [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $copy
    dict set taps $buffer [$source getLocation]
    puts "tap $name on [$net getName], beside [$source getName]"
    return $copy
}
set inputs [dict merge \
    [bus state_n 2 [lmap net [register_nets ${regs}state 2 QN] {tap $net}]] \
    [bus access_word_n 10 [lmap net [register_nets ${regs}access_word 10 QN] {tap $net}]]]
# Synthesis names the held access copies after the coefficient port
# outputs that they drive as well.
dict set inputs access_write_n [tap [pin_net [register ${regs}coef_write] QN]]
dict set inputs access_wdata_31_n [tap [pin_net [register "${regs}coef_wdata\[31\]"] QN]]
dict set inputs clamped_n [dict get $filter_out clamped_n]
dict set inputs rdata_31_next [$rdata_pin getNet]
dict set inputs reset [unit_reset {unit_rst_n[8]} $regs]
set regs_out [add_logic clamp_regs_logic $regs $inputs]
lappend replaced [$rdata_pin getNet]
$rdata_pin disconnect
$rdata_pin connect [dict get $regs_out rdata_31_d]

# The two registers take the names that synthesis of the patched RTL
# gives them, so that the proofs pair them by name.
foreach {name full} [list ${filter}clamped ${filter}clamped\$_SDFF_PN0_ ${regs}clamp_flag ${regs}clamp_flag\$_SDFF_PN0_] {
    [$block findInst $name] rename $full
}
global_connect

# Dead gates
# A base gate whose output lost its last load goes, and so do gates that
# fed only it.
# The queue holds names, since a net may stand in it twice (integ and d
# share their base D nets, and gate copies their enable) and is gone after
# its first visit.
set removed 0
set queue [lmap net $replaced {$net getName}]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq "" || [[$driver getMaster] isSequential]} continue
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [[$iterm getNet] getName]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
}
puts "cells added: [llength $added], base cells removed: $removed"

# Placement
# Each new cell starts at the mean of the cells it connects to, the base
# ones fixed and the new ones as they move, and is then legalized with
# every base cell locked. Nets of more than 40 pins (the reset copies) do
# not pull. A new cell that drives a base register's D pin starts at that
# register instead: it follows the base's own next-state logic, which has
# the least slack, and placed at the mean, the AO21 in front of
# u_regs/rdata[31] stood away from it and drove 9.5 fF, and with the base
# gate before it, loaded by the same wire, the path missed setup by 41.7 ps
# on the routed eco top (eco-top-4).
remove_fillers
set dbu [$block getDbUnitsPerMicron]
set position [dict create]
set anchored [dict create]
foreach inst $added {
    dict set position $inst {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {$register in $added || ![[$register getMaster] isSequential]} continue
            if {[[$load getMTerm] getName] eq "D"} {
                dict set anchored $inst [$register getLocation]
            }
        }
    }
}
puts "new cells placed at the register whose D pin they drive: [dict size $anchored]"
dict for {inst point} $taps {
    dict set anchored $inst $point
}
puts "tap buffers placed at their registers: [dict size $taps]"
dict for {inst point} $anchored {
    dict set position $inst $point
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $added {
        if {[dict exists $anchored $inst]} continue
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $position $neighbour]} {
                    set point [dict get $position $neighbour]
                } else {
                    set point [$neighbour getLocation]
                }
                if {$point eq ""} continue
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
                incr count
            }
        }
        if {$count > 0} {
            dict set position $inst [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
        }
    }
}
dict for {inst point} $position {
    if {$point eq ""} {
        error "eco: [$inst getName] connects to nothing placed"
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}

legalize_new [dict keys $position]

set worst 0.0
dict for {inst point} $position {
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
}
puts [format "legalization moved the new cells by at most %.1f um" $worst]

# A new buffer or delay cell (A to Y) between a pin and its net, on a net
# of its own beside the pin: behind a driver's output, or ahead of a load's
# input. It stands at the pin's cell, to be legalized.
proc splice {iterm master name} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set inner [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    $iterm connect $inner
    if {[$iterm isOutputSignal]} {
        [$cell findITerm A] connect $inner
        [$cell findITerm Y] connect $net
    } else {
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $inner
    }
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    return $cell
}

# Long nets from new cells
# A new cell starts at the mean of its connections, so it can stand far
# from a load that is anchored at its register: in the eco top of the
# release run top-route-16, an AND4x1 drove an AO21 113 um away, with
# 341.4 ps of slew at SS (limit 320). Each net that a new cell drives
# over more than 60 um (half perimeter of its pins) gets a BUFx4f beside
# that driver, unless the driver is a strong buffer already.
set drive_buffers {}
foreach inst $added {
    if {[regexp {^BUFx([4-9]|1[0-9]|2[0-9])f?_ASAP7} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} continue
        set xs {}
        set ys {}
        foreach other [$net getITerms] {
            lassign [[$other getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$span <= 60.0} continue
        regexp {^(.*/)?[^/]*$} [$inst getName] all prefix
        set name "${prefix}clamp_eco_drive_[llength $drive_buffers]"
        lappend drive_buffers [splice $iterm BUFx4f_ASAP7_75t_L $name]
        puts [format "%s drives %s from %s over %.1f um" $name [$net getName] [$inst getName] $span]
    }
}
if {$drive_buffers ne {}} {
    lappend added {*}$drive_buffers
    legalize_new $drive_buffers
}
puts "drive buffers on long new nets: [llength $drive_buffers]"

# Clock leaf and scan chain
# A new register joins the clock leaf, among those of its unit's own
# registers, whose driver is nearest, and enters the scan chain just ahead
# of the nearest register on that leaf. Both then share the leaf, so the
# new shift path needs no hold buffer. Only a leaf on the free clock (a
# buffer, not a gate copy) is taken, since the new registers can change in
# any cycle, and where the unit has none, the nearest free leaf of any
# unit.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set opened_leaves {}
proc join_tree {register prefix} {
    global registers opened_leaves
    set best ""
    foreach owner [list $prefix ""] {
        set leaves [dict create]
        dict for {name inst} $registers {
            if {[string match "${owner}*" $name]} {
                dict set leaves [pin_net $inst CLK] 1
            }
        }
        foreach leaf [dict keys $leaves] {
            set driver [[$leaf getFirstOutput] getInst]
            if {[string match ICG* [[$driver getMaster] getName]]} continue
            if {$best eq "" || [distance $register $driver] < [distance $register $best_driver]} {
                set best $leaf
                set best_driver $driver
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        error "no free clock leaf for [$register getName]"
    }
    # The clock tree stage marks every tree net dont_touch, which refuses
    # a new pin, so the leaf stays open until it is routed again.
    if {[$best isDoNotTouch]} {
        lappend opened_leaves $best
        $best setDoNotTouch 0
    }
    [$register findITerm CLK] connect $best

    set next ""
    foreach iterm [$best getITerms] {
        set sink [$iterm getInst]
        if {$sink eq $register || [$sink findITerm SI] eq "NULL" || [[$sink findITerm SI] getNet] eq "NULL"} continue
        if {$next eq "" || [distance $register $sink] < [distance $register $next]} {
            set next $sink
        }
    }
    set chain_in [[$next findITerm SI] getNet]
    [$register findITerm SE] connect [pin_net $next SE]
    [$register findITerm SI] connect $chain_in
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [pin_net $register QN]
    puts "[$register getName]: clock [$best getName], scan ahead of [$next getName]"
}

join_tree [$block findInst "${filter}clamped\$_SDFF_PN0_"] $filter
join_tree [$block findInst "${regs}clamp_flag\$_SDFF_PN0_"] $regs

# Hold at the new registers
# The placement estimate reads a new register's clock leaf earlier than
# routing does: in the eco top of top-route-21, u_regs/clamp_flag had
# +14.3 ps of hold at FF with placement parasitics and -13.5 ps routed
# (its leaf at 331 against 351 ps, the reset register that starts the
# path at 262 against 252 ps), the eco top's only hold miss. A new
# register whose D pin reads under 45 ps of hold here therefore gets
# delay cells (HB1xp67, one at a time, at most four) in front of D, while
# its setup keeps 100 ps. Hold is the least over the loaded corners, which
# is FF's.
set hold_margin 45.0
set hold_cells {}
foreach {prefix name} [list $filter "${filter}clamped\$_SDFF_PN0_" $regs "${regs}clamp_flag\$_SDFF_PN0_"] {
    set register [$block findInst $name]
    set d [$register findITerm D]
    for {set count 0} {1} {incr count} {
        estimate_parasitics -placement
        set pin [get_pins "$name/D"]
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold >= $hold_margin || $count == 4 || $setup < 100.0} {
            break
        }
        set cell_name "${prefix}clamp_eco_hold_[llength $hold_cells]"
        set cell [splice $d HB1xp67_ASAP7_75t_R $cell_name]
        legalize_new [list $cell]
        lappend hold_cells $cell
        lappend added $cell
    }
    puts [format "%s: %d delay cells, hold %.1f ps, setup %.1f ps with placement parasitics" \
        $name $count $hold $setup]
    if {$hold < $hold_margin} {
        puts "eco: hold at $name stays under $hold_margin ps"
    }
}

estimate_parasitics -placement
report_state "clamp placed, placement parasitics"
report_checks -path_delay max -through [get_pins ${filter}clamp_eco_*/*] -format end -group_path_count 5
report_checks -path_delay min -through [get_pins ${filter}clamp_eco_*/*] -format end -group_path_count 5

write_db $build/5_clamp_placed.odb

# Incremental routing
# Every net on a new cell loses its wires and is routed again, the clock
# leaves and scan nets that the new registers joined among them.
# The old gate enables that still drive a load lost a pin, and are routed
# again with them.
set kept {}
foreach name $rewired {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend kept $net
    }
}
puts "old gate enables kept, routed again: [llength $kept]"
set touched [route_new $added clamp_drc $kept]

# The router's checker around the new wires, as after the main route
set region {Inf Inf -Inf -Inf}
foreach net [dict values $touched] {
    lassign [net_region $net] x0 y0 x1 y1
    lassign $region rx0 ry0 rx1 ry1
    set region [list [expr {min($rx0, $x0)}] [expr {min($ry0, $y0)}] [expr {max($rx1, $x1)}] [expr {max($ry1, $y1)}]]
}
repair_routes [check_routes 30 [list $region]] 30 clamp_drc_repair
foreach leaf $opened_leaves {
    $leaf setDoNotTouch 1
}

# Filler, as in the final stage
set fillers {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
check_placement
global_connect

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_state "clamp routed, extracted"
