# Global placement, scan chains and the scan enable tree
source flow/scripts/setup.tcl
load_stage 2_5_pdn

set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density 0.55
source flow/scripts/scan_stitch.tcl
source flow/scripts/scan_enable.tcl

global_connect
save_stage 3_1_gplace
