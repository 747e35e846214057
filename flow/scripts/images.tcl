# Picture of a level at a stage (IMAGE_STAGE, default 3_2_place)
# Runs in openroad -gui (QT_QPA_PLATFORM=offscreen without a display).
set level $::env(LEVEL)
set build build/$level
set stage 3_2_place
if {[info exists ::env(IMAGE_STAGE)]} {
    set stage $::env(IMAGE_STAGE)
}
set view [expr {$stage eq "6_final" ? "routing" : "units"}]
if {[info exists ::env(IMAGE_VIEW)]} {
    set view $::env(IMAGE_VIEW)
}
set out [expr {$view eq "clock" ? "$build/${stage}_clock.png" : "$build/$stage.png"}]
if {[info exists ::env(IMAGE_OUT)]} {
    set out $::env(IMAGE_OUT)
}
read_db $build/$stage.odb
set block [ord::get_db_block]

set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] * 1e-3}] [expr {[$die yMax] * 1e-3}]]
set width [expr {$level eq "asrc_lane" ? 300 : 800}]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Clock" visible false
if {$view ne "routing"} {
    gui::set_display_controls "Nets/Signal" visible false
}

# Standard cells by unit
# The viewer leaves out a cell smaller than about a pixel unless it is
# highlighted, which at the top's width is every cell, so each unit (the
# first level of the instance name) is drawn as a highlight group. The
# viewer has 16 group colours. Units under 2% of the cells go unlabelled.
if {$view eq "units"} {
    set units [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set name [$inst getName]
        set unit [lindex [split $name /] 0]
        if {$unit eq $name} {
            set unit "top level"
        }
        dict lappend units $unit $inst
    }
    set sizes [lmap {unit insts} $units {list $unit [llength $insts]}]
    set cells [tcl::mathop::+ {*}[lmap size $sizes {lindex $size 1}]]

    set group 0
    foreach size [lsort -integer -decreasing -index 1 $sizes] {
        lassign $size unit count
        set sum_x 0.0
        set sum_y 0.0
        foreach inst [dict get $units $unit] {
            gui::highlight_inst [$inst getName] [expr {$group % 16}]
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        if {$count >= 0.02 * $cells} {
            set centre [list [expr {$sum_x / $count * 1e-3}] [expr {$sum_y / $count * 1e-3}]]
            add_label -position $centre -size 9 [string map {\\ ""} $unit]
        }
        incr group
    }
}

# Clock tree
# The tree is traced from each input port through buffers, inverters and
# the clock pins of clock gates, and a traced net group counts as the tree
# when it reaches a net marked as a clock. The port nets and the root
# buffers that the tree scripts insert are not marked themselves.
proc tree_input {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^ICG} $master]} {
        return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
    }
    return [regexp {^(BUF|INV|CKINV|HB)} $master]
}

if {$view eq "clock"} {
    set tree_nets {}
    set tree_cells [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set pending [list [$bterm getNet]]
        set nets {}
        set cells [dict create]
        set clock 0
        while {[llength $pending]} {
            set pending [lassign $pending net]
            lappend nets $net
            if {[$net getSigType] eq "CLOCK"} {
                set clock 1
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [dict exists $cells $inst] || ![tree_input $iterm]} {
                    continue
                }
                dict set cells $inst 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        if {$clock} {
            lappend tree_nets {*}$nets
            set tree_cells [dict merge $tree_cells $cells]
        }
    }
    if {[dict size $tree_cells] == 0} {
        error "images: no clock tree in $build/$stage.odb"
    }
    puts "images: clock tree of [dict size $tree_cells] cells and [llength $tree_nets] nets"

    # Later groups are drawn on top: the other cells in dark green, the
    # tree's nets in orange and its cells in turquoise, over the outlines
    # of the macros and lanes.
    gui::set_display_controls "Layers/*" visible false
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE" && ![dict exists $tree_cells $inst]} {
            gui::highlight_inst [$inst getName] 5
        }
    }
    foreach net $tree_nets {
        gui::highlight_net [$net getName] 8
    }
    foreach inst [dict keys $tree_cells] {
        gui::highlight_inst [$inst getName] 15
    }
}

# save_image only warns when it can't write the file.
file delete $out
save_image -area $area -width $width $out
if {![file exists $out]} {
    error "images: $out was not written"
}
