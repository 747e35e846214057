# Supply grid of an eco revision against its base
#
# The eco sign-off's frozen check keeps the layers that carry only the grid
# (M8 and M9). This check covers the rest of the grid: every shape and via
# of the supply nets' special wires on every layer, read from both routed
# databases (GRID_BASE and GRID_ECO), must be the same. The script fails on
# the first difference, and when a database cannot be read or holds no
# supply wire.
set platform $::env(FLOW_HOME)/platforms/asap7

proc grid_shapes {path} {
    if {![file readable $path]} {
        error "grid: $path cannot be read"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    set name [expr {$via ne "NULL" ? [$via getName] : [[$box getBlockVia] getName]}]
                    lappend shapes [list [$net getName] via $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                } else {
                    lappend shapes [list [$net getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    odb::dbDatabase_destroy $db
    if {$shapes eq ""} {
        error "grid: $path holds no supply wire"
    }
    return [lsort $shapes]
}

set base [grid_shapes $::env(GRID_BASE)]
set eco [grid_shapes $::env(GRID_ECO)]
puts "grid: [llength $base] supply shapes in $::env(GRID_BASE), [llength $eco] in $::env(GRID_ECO)"
set missing {}
set added {}
set i 0
set j 0
while {$i < [llength $base] || $j < [llength $eco]} {
    set a [lindex $base $i]
    set b [lindex $eco $j]
    if {$a eq $b} {
        incr i
        incr j
    } elseif {$b eq "" || ($a ne "" && [lsort [list $a $b]] eq [list $a $b])} {
        lappend missing $a
        incr i
    } else {
        lappend added $b
        incr j
    }
}
if {$missing ne "" || $added ne ""} {
    foreach shape [lrange $missing 0 9] {
        puts "  only in the base: $shape"
    }
    foreach shape [lrange $added 0 9] {
        puts "  only in the eco revision: $shape"
    }
    error "grid: the supply wires differ ([llength $missing] shapes only in the base, [llength $added] only in the eco revision)"
}
puts "grid: the supply wires are the same"
