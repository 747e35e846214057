# Checks on the globally placed lane for CI: constraints, macros, cells and
# supplies. Every miss is printed and the script exits with status 1.
source flow/scripts/setup.tcl
read_db $build/3_1_gplace.odb

set block [ord::get_db_block]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# Constraints: nothing may match nothing, and every endpoint is timed.
sta::redirect_file_begin $build/ci_constraints.txt
read_constraints
sta::redirect_file_end
set stream [open $build/ci_constraints.txt]
foreach line [split [read $stream] "\n"] {
    if {[string match "*not found*" $line]} {
        fail "constraint matches nothing: $line"
    }
}
close $stream

check_setup -verbose > $build/ci_check_setup.txt
set stream [open $build/ci_check_setup.txt]
foreach line [split [string trim [read $stream]] "\n"] {
    if {$line ne ""} {
        fail "check_setup: $line"
    }
}
close $stream

# Macros: fixed, inside the core, R0 or MY, on the manufacturing grid, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# Standard cells legalize around the macros.
if {[catch {detailed_placement} message]} {
    fail "legalization failed: $message"
} elseif {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# Supplies: every supply pin on a net of its kind, and each grid in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

if {$failures} {
    puts "$failures CI flow checks failed"
    exit 1
}
puts "CI flow checks passed"
