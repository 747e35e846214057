# MAC lane, functional mode
set clk_period 943
set scan_enable 0
source [file join [file dirname [info script]] asrc_lane.sdc]
