# Scan chains of a level's final database, which the top stitches again
# after its clock tree: LEVEL names the level.
source flow/scripts/setup.tcl
set design $build/6_final.odb
if {[info exists ::env(CHECK_DESIGN)]} {
    set design $::env(CHECK_DESIGN)
}
read_db $design
set block [ord::get_db_block]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

source scripts/check_chains.tcl

if {$failures} {
    puts "$failures scan chain checks failed on $design"
    exit 1
}
puts "scan chain checks passed on $design"
