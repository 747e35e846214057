# Electrical repair and legalization
source flow/scripts/setup.tcl
load_stage 3_1_gplace

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

global_connect
save_stage 3_2_place
