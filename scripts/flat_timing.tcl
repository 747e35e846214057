# Flat timing of the top with each lane linked as its own netlist, one corner
# and one mode a session: sta scripts/flat_timing.tcl
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
proc need {path} {
    if {![file readable $path]} {
        puts "flat timing: FAIL, $path is missing"
        exit 1
    }
    return $path
}

set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set estimate [expr {[setting FLAT_ESTIMATE 0] eq "1"}]
if {$corner ni {slow fast} || $mode ni {func shift}} {
    puts "flat timing: FAIL, FLAT_CORNER must be slow or fast and FLAT_MODE func or shift"
    exit 1
}
set process [dict get {slow SS fast FF} $corner]
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
# The sign-off runs whose netlists and extraction are read
set top_run [setting FLAT_TOP_RUN build/signoff/chasm_asrc]
set lane_run [setting FLAT_LANE_RUN build/signoff/asrc_lane]
set top_netlist [need [setting FLAT_TOP_NETLIST $top_run/layout/final.v]]
set lane_netlist [need [setting FLAT_LANE_NETLIST $lane_run/layout/final.v]]
set sdc [need [setting FLAT_SDC constraints/chasm_asrc.$mode.sdc]]
set top_spef [setting FLAT_TOP_SPEF [expr {$estimate ? "" : "$top_run/parasitics/$process.spef"}]]
set lane_spef [setting FLAT_LANE_SPEF [expr {$estimate ? "" : "$lane_run/parasitics/$process.spef"}]]
foreach path [list $top_spef $lane_spef] {
    if {$path ne ""} {
        need $path
    }
}

# Cell and macro views of the corner
# The lane's own Liberty views are not read, so that asrc_lane links to its
# netlist.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {L R SL} {
    foreach group {AO_ OA_ SIMPLE_} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}${flavour}VT_${process}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}VT_${process}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Netlists
read_verilog $lane_netlist
read_verilog $top_netlist
link_design chasm_asrc
set lanes [get_cells -filter "ref_name == asrc_lane" *]
if {[llength $lanes] != 8} {
    puts "flat timing: FAIL, the top holds [llength $lanes] lanes linked to their netlist, not 8"
    exit 1
}

# Parasitics
set parasitics {}
if {$top_spef ne ""} {
    read_spef $top_spef
    lappend parasitics $top_spef
}
if {$lane_spef ne ""} {
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] $lane_spef
    }
    lappend parasitics "$lane_spef (8 lanes)"
}

# A net whose loads are only partly in the parasitics is timed with part of
# its wire missing. This is how a name that the SPEF and the netlist spell
# differently shows, also at an instance path.
set partial 0
if {[llength $parasitics]} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set lines [split [sta::redirect_string_end] "\n"]
    set first [lsearch -regexp $lines {^Found \d+ partially}]
    if {![regexp {^Found (\d+) unannotated} [lindex $lines 0] -> unannotated]
        || ![regexp {^Found (\d+) partially} [lindex $lines $first] -> partial]} {
        puts "flat timing: FAIL, the parasitic annotation report can't be read"
        exit 1
    }
    puts "parasitics: $unannotated drivers without any, $partial with only part of their loads"
    puts [join [lrange $lines $first [expr {$first + 10}]] "\n"]
}

# Constraints
# An estimate keeps ideal clocks, since the placed top has no tree yet.
# Otherwise the clocks are propagated, and the port budgets count from the
# mean arrival over every register of the flat design, the lanes' included.
if {$estimate} {
    puts "ESTIMATE: ideal clocks, parasitics [expr {[llength $parasitics] ? [join $parasitics {, }] : {none}}]"
    read_sdc $sdc
} else {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# Slack
set worst [sta::worst_slack_cmd $side]
set total [sta::total_negative_slack_cmd $side]
if {$worst > 1.0} {
    puts "flat timing: FAIL, no path is timed"
    exit 1
}
puts "\n== [string totitle $check] at $process, $mode mode"
puts "WNS [sta::format_time [expr {min($worst, 0.0)}] 1] ps, TNS [sta::format_time $total 1] ps, worst slack [sta::format_time $worst 1] ps"
report_checks -path_delay $side -group_path_count 10 -format end -digits 1

puts "\n== Worst paths across the lane boundary"
set boundary [get_pins -of_objects $lanes]
report_checks -path_delay $side -through $boundary -group_path_count 10 -format end -digits 1
report_checks -path_delay $side -through $boundary -digits 1

# Flat timing reads hold inside a lane a few ps worse than the lane's own
# run, so the lanes' endpoints are listed apart.
puts "\n== Worst endpoints inside the lanes"
set inside {}
foreach pin [all_registers -data_pins] {
    foreach lane $lanes {
        if {[string first "[get_full_name $lane]/" [get_full_name $pin]] == 0} {
            lappend inside $pin
            break
        }
    }
}
report_checks -path_delay $side -to $inside -group_path_count 5 -format end -digits 1

set result [expr {$worst < 0 || ($partial && !$estimate) ? "FAIL" : "PASS"}]
puts [format "\nflat timing: %s, %s %s at %s: worst slack %s ps, TNS %s ps, %d nets partly annotated%s" \
    $result $mode $check $process [sta::format_time $worst 1] [sta::format_time $total 1] $partial \
    [expr {$estimate ? " (estimate)" : ""}]]
exit [expr {$result eq "PASS" ? 0 : 1}]
