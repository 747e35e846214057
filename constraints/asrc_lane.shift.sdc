# MAC lane, scan shift at 100 MHz
set clk_period 10000
set scan_enable 1
source [file join [file dirname [info script]] asrc_lane.sdc]
