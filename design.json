{
 "top": "chasm_asrc",
 "files": [
  "rtl/asrc_ahb_bridge.sv",
  "rtl/asrc_carry_save.sv",
  "rtl/asrc_clock_gate.sv",
  "rtl/asrc_coef_interp.sv",
  "rtl/asrc_divider.sv",
  "rtl/asrc_drift_corr.sv",
  "rtl/asrc_drift_decim.sv",
  "rtl/asrc_drift_est.sv",
  "rtl/asrc_drift_filter.sv",
  "rtl/asrc_drift_peak.sv",
  "rtl/asrc_lane.sv",
  "rtl/asrc_lane_round.sv",
  "rtl/asrc_mul24x18.sv",
  "rtl/asrc_ratio_tracker.sv",
  "rtl/asrc_regs.sv",
  "rtl/asrc_sequencer.sv",
  "rtl/asrc_sram_256x128.sv",
  "rtl/asrc_sram_256x64.sv",
  "rtl/asrc_stream_in.sv",
  "rtl/asrc_stream_out.sv",
  "rtl/asrc_sync2.sv",
  "rtl/chasm_asrc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "chasm_asrc_tb",
  "files": [
   "tb/asrc_tb_ahb_master.sv",
   "tb/asrc_tb_stream_source.sv",
   "tb/asrc_tb_stream_sink.sv",
   "tb/chasm_asrc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=fold",
   "+test=drift +case=drift_step",
   "+test=drift +case=drift_ratio",
   "+test=startup",
   "+test=core_reset",
   "+test=ahb_reset",
   "+test=resets +seed=3",
   "+test=streams +seed=5",
   "+test=coef +case=fold_swap",
   "+test=tracker",
   "+test=enable"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/asrc_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "asrc_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/chasm_asrc/config.mk",
  "sdc": [
   "constraints/chasm_asrc.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_frame_cycles",
  "claimed": 24576
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}