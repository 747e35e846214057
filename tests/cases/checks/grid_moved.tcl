# Bad input of the grid comparison: the routed database GRID_FROM with one
# supply stripe above M1 moved by 0.5 um, written to GRID_TO
read_db $::env(GRID_FROM)
set block [ord::get_db_block]
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "POWER"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] ne "M1"} {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + 500}] \
                    [$box xMax] [expr {[$box yMax] + 500}] STRIPE
                odb::dbSBox_destroy $box
                set moved 1
                break
            }
        }
        if {$moved} break
    }
    if {$moved} break
}
if {!$moved} {
    error "grid_moved: no supply stripe above M1 in $::env(GRID_FROM)"
}
write_db $::env(GRID_TO)
