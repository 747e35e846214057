# Procedures shared by the scan stitching stages

# Chain ends on port registers
# A chain's first and last flops sit on port paths (scan_in to SI, QN to
# scan_out), so sign-off holds them to the port registers' mean arrival.
# On the register branches one came 62 ps late against 47.2 ps allowed
# (top-route-3). At the top each clk chain therefore starts and ends on a
# register of the port branch, taken from its own slice.
proc ends_on_ports {order} {
    global port_names
    set ends {}
    foreach inst $order {
        if {[dict exists $port_names [$inst getName]] && ![regexp {\.(meta|q)\$} [$inst getName]]} {
            lappend ends $inst
        }
    }
    if {[llength $ends] < 2} {
        error "a chain has [llength $ends] port registers to start and end on"
    }
    set head [lindex $ends 0]
    set tail [lindex $ends end]
    set middle [lmap inst $order {expr {$inst eq $head || $inst eq $tail ? [continue] : $inst}}]
    return [concat [list $head] $middle [list $tail]]
}

# A walk with each second synchronizer stage (second_stages, by prefix)
# moved straight behind its first stage
proc with_second_stages {walked} {
    global second_stages
    set paired [dict values $second_stages]
    set order {}
    foreach inst $walked {
        if {$inst in $paired} continue
        lappend order $inst
        if {[regexp {^(.*)\.meta\$} [$inst getName] -> prefix]} {
            if {![dict exists $second_stages $prefix]} {
                error "[$inst getName] has no second stage"
            }
            lappend order [dict get $second_stages $prefix]
        }
    }
    return $order
}
