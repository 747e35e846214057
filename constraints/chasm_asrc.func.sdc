# Top level, functional mode
set clk_period 943
set hclk_period 2500
set scan_enable 0
source [file join [file dirname [info script]] chasm_asrc.sdc]
