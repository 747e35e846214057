# Top functional constraints with a 300 ps clock, which the longer paths of
# the design can't meet, so flat timing must report negative setup slack
set clk_period 300
set hclk_period 2500
set scan_enable 0
source constraints/chasm_asrc.sdc
