# Clock tree of the lane, for its early abstract
source flow/scripts/setup.tcl
load_stage 3_2_place
estimate_parasitics -placement

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets count from the mean arrival at the registers, which the tree
# has only now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
# The datapath sits behind two levels of clock gating, and the tree builder
# pads the ungated pin registers and the SRAM with delay buffers to match.
# At FF those branches come out about 40 ps late, so every input and SRAM pin
# needs hold buffers, more than the resizer's default share allows.
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

global_connect
save_stage 4_cts
