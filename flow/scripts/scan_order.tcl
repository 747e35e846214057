# Top clk chains stitched again leaf by leaf, after the clock tree
source flow/scripts/scan_chains.tcl

# The leaves are cut into the chains by location from west to east, whole
# leaves to a chain. Within a chain they follow the tree's depth-first
# order (leaf_order), so that consecutive leaves share a parent buffer,
# and a leaf's flops follow each other. Every first synchronizer stage is
# followed straight by its second stage, and each chain starts and ends
# on a port register (port_regs).
set longest_chain 700

# Flops of the clk leaves, by leaf driver
set leaf_flops [dict create]
set leaf_x [dict create]
set second_stages [dict create]
set chained 0
foreach leaf $leaf_order {
    if {[[$leaf getMaster] isBlock]} continue
    set output [expr {[string match ICG* [[$leaf getMaster] getName]] ? "GCLK" : "Y"}]
    set flops {}
    set xs {}
    foreach iterm [[[$leaf findITerm $output] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lappend flops $inst
        lappend xs [lindex [$iterm getAvgXY] 1]
        if {[regexp {^(.*)\.q\$} [$inst getName] -> prefix]} {
            dict set second_stages $prefix $inst
        }
    }
    if {$flops eq {}} continue
    dict set leaf_flops $leaf $flops
    dict set leaf_x $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    incr chained [llength $flops]
}

# Within a leaf, flops in bands of 10 um from south to north
proc leaf_walk {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / 10000}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Chain ports: the net behind a scan_in port's buffer, and the pin that
# feeds a scan_out port, its buffer's input where there is one
proc scan_in_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc scan_out_pin {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [$inst findITerm A]
        }
    }
    return $bterm
}

proc qn_net {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $net
    }
    return $net
}

# Leaves to chains
set width [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
set chain_count [expr {$width - 9}]
set by_x [lsort -command {apply {{a b} {
    global leaf_x
    expr {[dict get $leaf_x $a] < [dict get $leaf_x $b] ? -1 : 1}
}}} [dict keys $leaf_flops]]
set chain_leaves [lrepeat $chain_count {}]
set taken 0
foreach leaf $by_x {
    set index [expr {min($chain_count - 1, int($taken * $chain_count / double($chained)))}]
    lset chain_leaves $index [concat [lindex $chain_leaves $index] [list $leaf]]
    incr taken [llength [dict get $leaf_flops $leaf]]
}

# Order within a chain, and its ends on port registers
set position [dict create]
set i 0
foreach leaf $leaf_order {
    dict set position $leaf [incr i]
}
set port_names $port_regs
set index 8
foreach leaves $chain_leaves {
    set leaves [lsort -command {apply {{a b} {
        global position
        expr {[dict get $position $a] - [dict get $position $b]}
    }}} $leaves]
    set walked {}
    foreach leaf $leaves {
        lappend walked {*}[leaf_walk [dict get $leaf_flops $leaf]]
    }
    set order [ends_on_ports [with_second_stages $walked]]

    set previous [scan_in_net "scan_in\[$index\]"]
    foreach inst $order {
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $previous
        set previous [qn_net $inst]
    }
    set out [scan_out_pin "scan_out\[$index\]"]
    $out disconnect
    $out connect $previous
    puts [format "chain %2d: %4d flops in %3d leaves" $index [llength $order] [llength $leaves]]
    if {[llength $order] > $longest_chain} {
        puts "Warning: chain $index holds [llength $order] flops, over the $longest_chain allowed"
    }
    incr index
}

# Buffers left without a load by the new order go, with their nets.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net ne "NULL" && ([$net getBTermCount] > 0 || [llength [lsearch -all -inline -not \
                [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set again 1
    }
}
puts "scan chains stitched by leaf, $removed buffers without a load removed"
