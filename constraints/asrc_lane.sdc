# MAC lane constraints shared by the modes, in ps and fF. The mode file sets
# clk_period and scan_enable first.

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# scan_en is static in each mode, 0 in func and 1 in shift. Shift paths keep
# their SI checks in func, because the scan flops' checks are unconditional.
set_case_analysis $scan_enable [get_ports scan_en]

# Drivers and loads
# The ports get their driving cells everywhere but in the session that
# writes the lane's timing views, because write_timing_model would add
# those cells' delay to every arc.
set data_inputs [get_ports -filter "direction == input" {rst_n scan_* tap_* coef* wr_*}]
set data_outputs [get_ports -filter "direction == output" {scan_* res_*}]
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
}
set_load 2 $data_outputs

# Boundary budgets
# The top drives and samples every lane pin from its own registers, so each
# side gets half the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set boundary [expr {$clk_period / 2.0}]

set_input_delay {*}$outside -max $boundary $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $boundary $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The history macro has only a typical view, so it takes 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
