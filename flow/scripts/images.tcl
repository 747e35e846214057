# Picture of a level at a stage (IMAGE_STAGE, default 3_2_place)
# Runs in openroad -gui (QT_QPA_PLATFORM=offscreen without a display).
set level $::env(LEVEL)
set build build/$level
set stage 3_2_place
if {[info exists ::env(IMAGE_STAGE)]} {
    set stage $::env(IMAGE_STAGE)
}
read_db $build/$stage.odb

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] * 1e-3}] [expr {[$die yMax] * 1e-3}]]
set width [expr {$level eq "asrc_lane" ? 300 : 800}]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Clock" visible false
if {$stage ne "6_final"} {
    gui::set_display_controls "Nets/Signal" visible false
}
save_image -area $area -width $width $build/$stage.png
