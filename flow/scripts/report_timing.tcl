# Placement report in a session of one corner (VIEW_CORNER): setup, cells
# and congestion at slow, hold at fast. A macro's clock tree delay is taken
# from the first corner's view when both are loaded, which put hold at the
# top 130 ps off.
source flow/scripts/setup.tcl
load_stage 3_2_place
estimate_parasitics -placement

# RTL unit of a pin: the first level of its instance path
proc unit {pin} {
    set name [get_full_name $pin]
    if {[regexp {^([^/]+)/} $name -> top]} {
        return $top
    }
    global level
    return $level
}

# One line per worst path: slack, units, logic levels and buffers
proc summarize {corner side count} {
    puts [format "%8s  %-5s %-6s %-22s %-22s %s" slack levels bufs from to endpoint]
    foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count $count -sort_by_slack] {
        set levels 0
        set buffers 0
        set pins [[$path_end path] pins]
        foreach pin $pins {
            if {[$pin is_driver] && ![$pin is_top_level_port]} {
                set cell [get_property [get_cells -of_objects $pin] ref_name]
                if {[regexp {^(BUF|HB)} $cell]} {
                    incr buffers
                } else {
                    incr levels
                }
            }
        }
        # The launching flop's output is not a logic level, and the path
        # starts where its clock ends.
        set start [lindex $pins end]
        foreach pin [lreverse $pins] {
            if {[get_full_name $pin] ni {clk hclk} && ![string match -nocase */clk [get_full_name $pin]]} {
                set start $pin
                break
            }
        }
        if {![$start is_top_level_port]} {
            incr levels -1
        }
        puts [format "%8.1f  %-5d %-6d %-22s %-22s %s" [expr {[$path_end slack] * 1e12}] $levels $buffers \
            [unit $start] [unit [lindex $pins 0]] [get_full_name [lindex $pins 0]]]
    }
}

if {$::env(VIEW_CORNER) eq "fast"} {
    puts "\n== Hold at FF (fast corner), ideal clocks"
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    summarize fast min 10
    report_checks -path_delay min -corner fast -digits 1
} else {
    puts "\n== Setup at SS (slow corner), ideal clocks"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    summarize slow max 20
    report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1

    puts "\n== Cells"
    report_design_area
    set total 0
    set slvt 0
    set flops 0
    set buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match TAPCELL* $name]} continue
        incr total
        if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
        if {[string match SDFH* $name]} { incr flops }
        if {[string match BUF* $name]} { incr buffers }
    }
    puts [format "standard cells %d (scan flops %d, buffers %d), SLVT %.1f%%" $total $flops $buffers [expr {100.0 * $slvt / $total}]]

    puts "\n== Congestion (global route estimate)"
    set_routing_layers -signal M2-$signal_top_layer
    set_global_routing_layer_adjustment M2-$signal_top_layer 0.2
    global_route -allow_congestion -verbose -congestion_report_file $build/congestion.rpt
}
