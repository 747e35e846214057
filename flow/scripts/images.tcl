# Placement picture of a level
# Runs in openroad -gui (QT_QPA_PLATFORM=offscreen without a display).
set level $::env(LEVEL)
set build build/$level
read_db $build/3_2_place.odb

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] * 1e-3}] [expr {[$die yMax] * 1e-3}]]
set width [expr {$level eq "asrc_lane" ? 300 : 800}]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
save_image -area $area -width $width $build/3_place.png
