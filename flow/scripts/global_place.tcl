# Global placement, scan chains and the scan enable tree
source flow/scripts/setup.tcl
load_stage 2_5_pdn
set block [ord::get_db_block]

set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density 0.55

# Port registers in the south band
# The timing-driven placer drew the timestamp registers 90 to 120 um north
# to the ratio tracker's logic, so that the port registers' clock branch
# spanned the lane row, took a long-wire buffer and missed the port skew
# (top-route-4). At the top every port register that lies above the south
# band is therefore moved under the pins that reach it, and legalization
# places it. Holding all of them under their pins through global placement
# stretched the stream units along their pins and left setup at -135 ps
# after placement, against -44 ps.
if {$level eq "chasm_asrc"} {
    source flow/scripts/port_registers.tcl
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set band_top 1e12
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "asrc_lane"} {
            set band_top [expr {min($band_top, [[$inst getBBox] yMin] - 1000)}]
        }
    }
    set moved 0
    dict for {name bterms} [port_registers] {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        if {$y + $row_height <= $band_top} continue
        set xs [lmap bterm $bterms {
            set box [$bterm getBBox]
            expr {([$box xMin] + [$box xMax]) / 2}
        }]
        set x [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set width [[$inst getMaster] getWidth]
        set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
        set y [expr {[$core yMin] + (2 + 2 * ($moved % 4)) * $row_height}]
        puts [format "%s moved from (%.1f, %.1f) to (%.1f, %.1f)" $name \
            [expr {[lindex [$inst getLocation] 0] * 1e-3}] [expr {[lindex [$inst getLocation] 1] * 1e-3}] \
            [expr {$x * 1e-3}] [expr {$y * 1e-3}]]
        $inst setLocation $x $y
        incr moved
    }
    puts "port registers moved into the south band: $moved"
}

source flow/scripts/scan_stitch.tcl
source flow/scripts/scan_enable.tcl

global_connect
save_stage 3_1_gplace
