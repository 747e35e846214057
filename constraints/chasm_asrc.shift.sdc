# Top level, scan shift at 100 MHz on both clocks
set clk_period 10000
set hclk_period 10000
set scan_enable 1
source [file join [file dirname [info script]] chasm_asrc.sdc]
