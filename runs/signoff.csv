name,figure,value
asrc_lane,bench_frame_cycles,24576
asrc_lane,cell_area_um2,803.154
asrc_lane,core_area_um2,3397.81
asrc_lane,die_area_um2,3428.4
asrc_lane,excepted_endpoints,0
asrc_lane,exceptions,1
asrc_lane,hold_slack_ns,0.005317
asrc_lane,period_ns,0.943
asrc_lane,power_mw,7.46513
asrc_lane,setup_slack_ns,0.046823
asrc_lane,synth_cells,5504
asrc_lane,timed_endpoints,3114
asrc_lane,wire_length_um,30522.5
asrc_lane.eco,bench_frame_cycles,24576
asrc_lane.eco,cell_area_um2,805.37
asrc_lane.eco,core_area_um2,3397.81
asrc_lane.eco,die_area_um2,3428.4
asrc_lane.eco,eco_cells,20
asrc_lane.eco,excepted_endpoints,0
asrc_lane.eco,exceptions,1
asrc_lane.eco,hold_slack_ns,0.006332
asrc_lane.eco,period_ns,0.943
asrc_lane.eco,power_mw,7.47159
asrc_lane.eco,setup_slack_ns,0.047043
asrc_lane.eco,synth_cells,5612
asrc_lane.eco,timed_endpoints,3114
asrc_lane.eco,wire_length_um,31217.2
chasm_asrc,bench_frame_cycles,24576
chasm_asrc,cell_area_um2,6162.98
chasm_asrc,core_area_um2,72332.7
chasm_asrc,die_area_um2,74736.4
chasm_asrc,excepted_endpoints,322
chasm_asrc,exceptions,8
chasm_asrc,hold_slack_ns,0.007923
chasm_asrc,max_delays_ns,23.886
chasm_asrc,period_ns,0.943
chasm_asrc,power_mw,100.919
chasm_asrc,setup_slack_ns,0.015944
chasm_asrc,synth_cells,38917
chasm_asrc,timed_endpoints,34216
chasm_asrc,wire_length_um,422658
chasm_asrc.eco,bench_frame_cycles,24576
chasm_asrc.eco,cell_area_um2,6187.9
chasm_asrc.eco,core_area_um2,72332.7
chasm_asrc.eco,die_area_um2,74736.4
chasm_asrc.eco,eco_cells,203
chasm_asrc.eco,excepted_endpoints,322
chasm_asrc.eco,exceptions,8
chasm_asrc.eco,hold_slack_ns,0.007867
chasm_asrc.eco,max_delays_ns,23.886
chasm_asrc.eco,period_ns,0.943
chasm_asrc.eco,power_mw,100.98
chasm_asrc.eco,setup_slack_ns,0.015944
chasm_asrc.eco,synth_cells,39208
chasm_asrc.eco,timed_endpoints,34224
chasm_asrc.eco,wire_length_um,425078
