# Top-level constraints shared by the modes, in ps and fF. The mode file sets
# clk_period, hclk_period and scan_enable first.

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Scan enable
# scan_en is static in each mode, 0 in func and 1 in shift. Shift paths keep
# their SI checks in func, because the scan flops' checks are unconditional.
set_case_analysis $scan_enable [get_ports scan_en]

# Port groups
set dsp_ports {cap_out_* ren_in_*}
set audio_ports {cap_in_* ren_out_* ts_*}
set ahb_ports {ahb_* hresetn}

# Chains 0 to 18 shift on clk (lanes 0 to 7, then the top's eleven) and
# chain 19 on hclk.
set scan_clk_ports {scan_en}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend scan_clk_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_hclk_ports {scan_in[19] scan_out[19]}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

proc budget {reference patterns delay} {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $delay $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $delay $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

budget $outside $dsp_ports 380
budget $outside $audio_ports 470
budget $fabric $ahb_ports 1000

# Scan ports serve only in shift, where the tester drives them slowly. A
# quarter of the period outside leaves the west-edge pins time to reach the
# far lanes, 300 um away.
budget $outside $scan_clk_ports [expr {$clk_period / 4.0}]
budget $fabric $scan_hclk_ports [expr {$hclk_period / 4.0}]

# Core reset
# rst_n is asynchronous at its pin and reaches only the first stage of its
# synchronizer, so its delay is bounded to one clk period and not held. The
# zero input delay only gives the bound a start.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# The bridge handshake passes req, ack, ready and hresetn through two-stage
# synchronizers, and the address, data and read data it qualifies are held
# stable until the other side has seen the toggle. One clk period of data
# delay keeps the held words settled before the synchronized toggle arrives.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
# The same crossings have no hold relation, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# hresetn reaches the clk synchronizer straight from its pin, so its bound
# starts after the AHB budget outside.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk] [expr {1000 + $clk_period}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
