Runs
====

Each row is one flow run that decided something. Timing is at SS for setup
and FF for hold, with scan flops, clock gates, 5% OCV (10% on the SRAMs),
and 30 ps and 8 ps of uncertainty. Up to top-cts-0 the clocks are ideal and
the parasitics are placement estimates, and the top rests on the lane's
early abstract. From lane-route-1 on, the figures of routed runs are the
sign-off command's own, on extracted parasitics. Every figure rests on the
SRAMs' typical-only view, so all of them are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL and flow
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - congestion
     - standard-cell area (um²), design area less macros and lane blocks
   * - lane-place-1
     - asrc_lane
     - 33b9d2a, flow in development
     - detailed placement
     - -793.1
     - -162,278.8
     - not read
     - not read
     - 688
   * - lane-place-2
     - asrc_lane
     - 3a311ac
     - detailed placement
     - +119.3
     - 0
     - -10.9 (before hold repair)
     - M3 43% at most, no overflow (estimate)
     - 679
   * - lane-cts-1
     - asrc_lane
     - 3a311ac
     - clock tree, hold repair
     - +63.1
     - 0
     - +4.9
     - not read
     - not read
   * - top-place-1
     - chasm_asrc
     - 33b9d2a to b5df50c
     - detailed placement
     - -411.3
     - -36,570.8
     - -71.6 (corners mixed, see record)
     - not read
     - 6,360
   * - top-place-2
     - chasm_asrc
     - 3a311ac
     - detailed placement
     - +5.8
     - 0
     - -11.6 (before hold repair)
     - M2 17.5% at most, no overflow (estimate)
     - 6,180
   * - top-place-3
     - chasm_asrc
     - 798cead, flow 3d447dd
     - detailed placement
     - -24.2
     - -51.1
     - -11.5 (before hold repair)
     - not read
     - 6,171

   * - lane-route-1
     - asrc_lane
     - 81b4467
     - routed, GDS, full sign-off run
     - +22.8 (sign-off, SS)
     - 0
     - +3.1 (sign-off, FF)
     - no overflow; 0 router violations
     - 774
   * - top-cts-0
     - chasm_asrc
     - fe1313e, flow 81b4467
     - clock tree, global routing (stopped)
     - +0.7 (after the tree)
     - 0
     - repaired with 3,118 buffers
     - one net over a lane overflowed on M7
     - not read
   * - lane-route-2
     - asrc_lane
     - 71edef2
     - routed, GDS, full sign-off run
     - +64.5 (sign-off, SS)
     - 0
     - -2.9 (sign-off, FF, two endpoints)
     - no overflow; 0 router violations, 0 DRC beyond stock markers
     - 787
   * - top-cts-1
     - chasm_asrc
     - 71edef2
     - clock tree (stopped in hold repair)
     - not read
     - not read
     - -532.2 before repair; repair stopped at 10,116 buffers
     - not reached
     - not read
   * - lane-route-3
     - asrc_lane
     - 7e23234
     - routed, GDS, full sign-off run
     - +73.4 (sign-off, SS)
     - 0
     - +8.0 (sign-off, FF)
     - no overflow; 0 router violations, 0 DRC beyond stock markers
     - 791
   * - top-cts-2
     - chasm_asrc
     - 7e23234 (SRAM and lane hang as in the next commit)
     - clock tree
     - -42.5 (after the tree, placement parasitics)
     - not read
     - +7.3 after 6,868 hold buffers
     - not reached
     - not read
   * - lane-route-4
     - asrc_lane
     - ecef2f3
     - routed, GDS, full sign-off run
     - +54.9 (sign-off, SS)
     - 0
     - +3.6 (sign-off, FF)
     - no overflow; 0 router violations, 0 DRC beyond stock markers
     - 804
   * - top-grt-1
     - chasm_asrc
     - beb0526
     - global routing (stopped, not converging)
     - not read
     - not read
     - not read
     - 28,519 overflow, vertical on M3 and M5 over the lane row; M7 0.17% used
     - not read
   * - top-grt-2
     - chasm_asrc
     - beb0526, two short global routes on top-cts-2
     - global routing, two congestion iterations
     - not read
     - not read
     - not read
     - M2 to M7: 28,519 overflow; M2 to M8: 1
     - not read
   * - top-cts-4
     - chasm_asrc
     - fb48bde RTL, clock branches (lanes' own branch)
     - clock tree
     - -0.0 (placement parasitics)
     - -0.0
     - +9.9 after 2,330 hold buffers
     - not reached
     - not read
   * - top-grt-3
     - chasm_asrc
     - top-cts-5 (SRAMs' branch)
     - global routing, repair
     - -63.5 (global routing parasitics)
     - -249.9
     - +6.4
     - no overflow; 484 slew violations (scan enable tree)
     - not read
   * - top-cts-8
     - chasm_asrc
     - 1fec341
     - clock tree
     - -0.4 (placement parasitics)
     - -0.6
     - +19.4 (20 ps margin)
     - not reached
     - not read
   * - top-grt-4
     - chasm_asrc
     - 1fec341, 12 threads
     - global routing, repair
     - -0.0 (global routing parasitics)
     - -0.0
     - +10.1
     - no overflow; 111 slew violations, the worst 443 ps against 320
     - not read
   * - top-route-1
     - chasm_asrc
     - 1fec341, 14 threads
     - routed, GDS, full sign-off run
     - -9.5 (sign-off, SS)
     - -9.5
     - +1.2 (sign-off, FF)
     - 0 router violations; DRC 0 beyond stock markers; 211 slew misses
     - 7,253
   * - top-route-2
     - chasm_asrc
     - the commit that adds this row, 12 threads, 22 threshold swaps after routing
     - routed, GDS, full sign-off run
     - see runs/top_signoff.rst
     - 0
     - see runs/top_signoff.rst
     - 0 router violations; DRC 0 beyond stock markers; no slew miss
     - see runs/top_signoff.rst
   * - top-route-3
     - chasm_asrc
     - 85c2977 from a clean checkout by make signoff, 12 threads
     - routed, GDS, full sign-off run
     - +5.9 (sign-off, SS)
     - 0
     - -3.9 (sign-off, FF)
     - 0 router violations; 1 marker at sign-off (same-net corner spacing, M2)
     - 7,302
   * - top-route-4
     - chasm_asrc
     - bd1a427 by make signoff, from a clean checkout of 1774c31 updated before the clock tree, 12 threads
     - routed, GDS, full sign-off run
     - +6.4 (sign-off, SS)
     - 0
     - -4.1 (sign-off, FF)
     - 0 router violations; DRC and the router's checker clean at sign-off
     - 7,149
   * - top-route-5
     - chasm_asrc
     - ebdc6dc by make signoff from a clean checkout, 12 threads, nothing by hand
     - swap stage; stopped in the hold stage's detailed route (DRT-1231)
     - +19.2 (flow's extraction, SS)
     - 0
     - +2.4 (flow's extraction, FF, after the swaps)
     - 0 router violations, no overflow; router's checker: 0 of 414 markers confirmed
     - not read
   * - top-route-6
     - chasm_asrc
     - f830a66 by make signoff from a clean checkout, 12 threads, nothing by hand
     - routed, hold stage (one DRT-1231 retry), GDS, full sign-off run
     - +18.2 (sign-off, SS)
     - 0
     - +8.6 (sign-off, FF)
     - 0 router violations in the main route; router's checker: 0 of 397 confirmed; DRC clean at sign-off
     - 7,336
   * - top-route-7
     - both levels
     - d768d48 by make signoff from a clean checkout, 12 threads; stopped at the top's global route (DRT-9419) and continued in the same clone at da0de25
     - lane: full sign-off run, SIGNOFF FAIL (electrical: scan enable slew); top: routed, hold stage, GDS; its sign-off run was cut off by a machine restart
     - lane +46.1 (sign-off, SS); top +10.8 (flow's extraction, SS, after the swaps)
     - 0
     - lane +6.5 (sign-off, FF); top +4.0 (flow's extraction, FF, before the hold stage's 10 buffers)
     - 0 router violations; router's checker: 0 of 427 confirmed
     - not read
   * - top-route-8
     - both levels
     - 3f1450f by make signoff from a clean checkout, 12 threads (lane 8), nothing by hand
     - routed, hold stage (one DRT-1231 retry), GDS, full sign-off runs (--release): SIGNOFF PASS at both levels
     - lane +46.8, top +13.1 (sign-off, SS); flat +13.1
     - 0
     - lane +5.3, top +7.3 (sign-off, FF); flat +1.6
     - 0 router violations; router's checker: 0 of 417 confirmed; DRC clean at sign-off
     - 7,316.6
   * - top-route-9
     - both levels and the eco revision
     - 35132ea by make signoff from a clean checkout, 12 threads (lane 8, eco lane 4), nothing by hand; release 1.0
     - routed, hold stage, GDS, eco lane and eco top by script, full sign-off runs (--release) of all four configurations: SIGNOFF PASS at each, every own script passed
     - lane +46.8, top +13.1, eco lane +47.0, eco top +6.6 (sign-off, SS); flat +13.1
     - 0
     - lane +5.3, top +7.3, eco lane +6.3, eco top +6.5 (sign-off, FF); flat +1.6
     - 0 router violations; router's checker: 0 of 417 confirmed; DRC clean at sign-off; databases equal top-route-8's
     - 7,316.6 (eco top 7,340.7)
   * - lane-eco-1
     - asrc_lane, eco
     - d5593e1, on the lane built in top-route-5 (ebdc6dc)
     - round half to even by script, routed, GDS, full sign-off run
     - +53.9 (sign-off, SS)
     - 0
     - +3.2 (sign-off, FF)
     - 0 router violations; 0 DRC beyond stock markers
     - 806
   * - lane-eco-2
     - asrc_lane, eco
     - f830a66, on the lane of a clean make signoff of f830a66 (top-route-6)
     - as lane-eco-1, full sign-off run with --record: SIGNOFF PASS
     - +53.9 (sign-off, SS)
     - 0
     - +3.2 (sign-off, FF)
     - 0 router violations; 0 DRC beyond stock markers
     - 806
   * - eco-top-2
     - chasm_asrc, eco
     - 87e7407 (scripts of f830a66) on top-route-6's database, with lane-eco-2
     - routed (366 nets), GDS, sign-off run: parasitics fail on the new cells' names
     - not counted (245 nets without sign-off parasitics)
     - 0
     - +6.8 (flow's extraction, FF)
     - 0 router violations; router's checker: 0 of 114 confirmed
     - not read
   * - lane-eco-3
     - asrc_lane, eco
     - 3f1450f, inside top-route-8's make signoff
     - round half to even by script, routed, GDS, full sign-off run (--release): SIGNOFF PASS
     - +47.0 (sign-off, SS)
     - 0
     - +6.3 (sign-off, FF)
     - 0 router violations; router's checker: 0 of 75 confirmed
     - 805.4
   * - lane-eco-4
     - asrc_lane, eco
     - 35132ea, inside top-route-9's make signoff
     - round half to even by script, routed, GDS, full sign-off run (--release): SIGNOFF PASS
     - +47.0 (sign-off, SS)
     - 0
     - +6.3 (sign-off, FF)
     - 0 router violations; router's checker: 0 of 75 confirmed; database equals lane-eco-3's
     - 805.4
   * - eco-top-3
     - chasm_asrc, eco
     - 3f1450f, inside top-route-8's make signoff
     - routed (365 nets), GDS; sign-off stopped
     - -20.1 (flow's extraction, SS; the clamp's RVT operand path)
     - -40.1
     - +6.4 (flow's extraction)
     - 0 router violations; router's checker: 0 of 122 confirmed
     - not read
   * - eco-top-4
     - chasm_asrc, eco
     - 645b328 (LVT mapping), on a copy of top-route-8's build
     - routed, GDS; not signed off
     - -41.7 (flow's extraction, SS; the read bit's gate far from rdata[31])
     - -41.7
     - +6.0 (flow's extraction)
     - 0 router violations; router's checker: 0 of 117 confirmed
     - not read
   * - eco-top-5
     - chasm_asrc, eco
     - 17a47ba (new gates at the registers they feed), on a copy of top-route-8's build
     - routed (366 nets), GDS, full sign-off run with --record: SIGNOFF PASS
     - +6.6 (sign-off, SS)
     - 0
     - +6.5 (sign-off, FF)
     - 0 router violations; router's checker: 0 of 125 confirmed; DRC clean at sign-off
     - 7,340.7 (177 cells added)
   * - eco-top-6
     - chasm_asrc, eco
     - 35132ea, inside top-route-9's make signoff
     - routed (366 nets), GDS, full sign-off run (--release): SIGNOFF PASS
     - +6.6 (sign-off, SS)
     - 0
     - +6.5 (sign-off, FF)
     - 0 router violations; router's checker: 0 of 125 confirmed; DRC clean at sign-off; database equals eco-top-5's
     - 7,340.7 (177 cells added)
   * - eco-top-1
     - chasm_asrc, eco
     - the drift clamp script on the top-route-4 database, base lane views
     - legalized, new registers on the clock and scan nets; not routed
     - +2.7 (placement parasitics; base +2.6 alike)
     - 0
     - -24.9 (placement parasitics, as the base)
     - not read
     - 7,173 (177 cells, 24 um² added)
   * - top-cts-9 to -11
     - chasm_asrc
     - be7cfc4 with inferred gates and cts_top.tcl in development, CTS_TREE_ONLY=1
     - clock tree, no repair
     - not read
     - not read
     - not read
     - not reached
     - not read
   * - top-cts-12
     - chasm_asrc
     - as top-cts-11, whole stage (the first attempt stopped on RSZ-3006, gate copies dont_touch)
     - clock tree and repair
     - -2.1 (placement parasitics)
     - -3.5
     - +19.7 (3,949 hold buffers, 3,360 on shift paths)
     - not reached
     - not read
   * - top-cts-13
     - chasm_asrc
     - e725c56 (scan inputs repaired with 8 ps)
     - clock tree and repair
     - -1.8 (placement parasitics)
     - -2.5
     - +8.1 (266 hold buffers, 21 on shift paths)
     - not reached
     - not read
   * - top-cts-14
     - chasm_asrc
     - 2251746 (release 1.1 RTL), own synthesis and placement
     - clock tree and repair
     - -0.6 (placement parasitics)
     - -0.6
     - +8.4 (280 hold buffers, 30 on shift paths)
     - not reached
     - not read
   * - top-route-10
     - chasm_asrc
     - 0e98511, make NUM_CORES=12 signoff in a fresh clone without locked limits
     - global route (-29.1 / +7.2 in the flow's two-corner session), detailed route 0 violations; stopped by hand
     - not read
     - not read
     - not read
     - 0 router violations
     - not read
   * - top-route-11
     - chasm_asrc
     - a7c25f6, make NUM_CORES=12 signoff in a fresh clone without locked limits
     - GDS; the top's sign-off beside the run (timing, layout, project): goals (die area) and record fail
     - +16.5 (sign-off, SS)
     - 0
     - +0.8 (sign-off, FF; 368 hold buffers, 53 on shift paths)
     - 0 router violations
     - 6,141.9
   * - eco-top-6
     - chasm_asrc, eco
     - a7c25f6, by hand on top-route-11's results, sign-off run (--release) in the copy
     - eco lane SIGNOFF PASS (29 passed); eco top SIGNOFF FAIL: equiv (64 registers of d and integ), rtl, gatesim (clamp, drift_step), slack, goals, record
     - eco lane +47.0, eco top -37.1 (sign-off, SS)
     - -37.1
     - eco lane +6.3, eco top +1.8 (sign-off, FF)
     - 0 router violations
     - 6,165.9
   * - top-route-12
     - chasm_asrc
     - 8ac2cac, make NUM_CORES=12 signoff in a fresh clone without locked limits
     - killed for want of memory in the top's detailed route; nothing kept
     - not read
     - not read
     - not read
     - not read
     - not read
   * - top-route-13
     - both levels
     - a6282fe, make NUM_CORES=12 signoff in a fresh clone without locked limits
     - stopped by hand in the lane's detailed route to carry the eco fix; nothing kept
     - not read
     - not read
     - not read
     - not read
     - not read
   * - top-route-14
     - both levels
     - 9a054ae, make NUM_CORES=12 signoff in a fresh clone without locked limits
     - GDS; the top's release run fails clocks (pin slew 62.9 ps at TT), levels (the lane's run not ended), goals (pending row met) and record; stopped in the eco top's routing
     - +15.9 (sign-off, SS)
     - 0
     - +7.9 (sign-off, FF; 11 delay cells in the hold stage)
     - 0 router violations
     - 6,163.0
   * - top-route-14b
     - both levels and the eco revision
     - 1181c5d, make NUM_CORES=12 signoff in top-route-14's clone, from the threshold swap stage
     - lane, eco lane SIGNOFF PASS; top SIGNOFF FAIL on the record only (28 passed); eco top (eco-top-7) fails electrical (slew 345 ps) and slack (hold -0.3 ps); flat shift hold -0.6 ps
     - lane +46.8, top +15.9, eco lane +47.0, eco top +15.9 (sign-off, SS); flat +15.9
     - 0
     - lane +5.3, top +7.9, eco lane +6.3, eco top -0.3 (sign-off, FF); flat func +7.9, shift -0.6
     - 0 router violations
     - 6,163.0 (eco top 6,187.8)
   * - eco-top-8
     - chasm_asrc, eco
     - f72f1b4, by hand on top-route-14b's base, release run and record run
     - eco top SIGNOFF FAIL on electrical only (slew 333.6 ps inside the new logic); the record rows written
     - +15.9 (sign-off, SS)
     - 0
     - +7.9 (sign-off, FF)
     - 0 router violations
     - 6,187.9
   * - top-route-14c
     - chasm_asrc
     - 92c5fbf, by hand in top-route-14's clone from the tree stage; sign-off with --only timing,layout
     - GDS; slack passes, clocks fails on port skew (47.5 ps at SS, limit 47.2); flat shift hold +8.5 ps
     - +20.2 (sign-off, SS)
     - 0
     - +9.5 (sign-off, FF)
     - 0 router violations
     - not read
   * - top-route-15
     - both levels
     - 19895bc, make NUM_CORES=12 signoff in a fresh clone; stopped after the eco synthesis step failed on a race between makes (fixed in 343e60b)
     - GDS; the top's timing read by hand: slack, clocks (port skew 27.1 ps at SS) pass
     - +10.2 (sign-off, SS)
     - 0
     - +10.1 (sign-off, FF)
     - 0 router violations
     - not read
   * - top-route-16
     - both levels, both revisions
     - 343e60b, the release run (make NUM_CORES=12 signoff in a fresh clone, nothing by hand, 2 h 59 min)
     - lane, top and eco lane SIGNOFF PASS; eco top SIGNOFF FAIL on one slew pin (341.4 ps at SS in the new logic); every own script passed
     - +10.2 (top), +10.3 (eco top)
     - 0
     - +10.1 (top), +7.8 (eco top)
     - 0 router violations
     - 6,117.7 (top), 6,142.7 (eco top)
   * - eco-top-9
     - chasm_asrc.eco
     - 524c5f4's clamp script by hand on top-route-16's base; release sign-off at 12 jobs
     - GDS; every check passes but record (eco_cells 203 against 197, renewed since)
     - +10.3 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0 router violations
     - 6,143.3

   * - top-route-17
     - both levels, both revisions
     - eef6d09, the release run of release 1.1 (make NUM_CORES=12 signoff in a fresh clone without locked limits, nothing by hand, 3 h 11 min); tagged release-1.1
     - SIGNOFF PASS at asrc_lane, chasm_asrc, asrc_lane.eco and chasm_asrc.eco; every own script passed, flat timing on both revisions
     - +10.2 (top), +10.3 (eco top)
     - 0
     - +10.1 (top), +8.1 (eco top)
     - 0 router violations
     - 6,117.7 (top), 6,143.3 (eco top)

   * - top-route-18
     - both levels, both revisions
     - 2f81982, the first repairs (make NUM_CORES=12 signoff in a fresh clone, a preview of the release run)
     - GDS at both levels; lane and eco lane SIGNOFF PASS, top and eco top SIGNOFF FAIL (slack, record)
     - -60.1 (top), -60.0 (eco top), from cap_in_tvalid into the capture sequencer
     - -651.3 (flat)
     - +10.0 (top)
     - 0 router violations
     - 6,214.9 (top), 6,240.2 (eco top)

   * - top-route-19
     - both levels, both revisions
     - bf7e9c1, the first two of release 1.2's repairs (make NUM_CORES=12 signoff in a fresh clone without locked limits)
     - SIGNOFF PASS at all four levels, every own script passed (every step passed at 22:40:36); hand-off views of both revisions; lacks the restart repairs of 7a758b9, so not a release
     - +15.8 (top)
     - 0
     - +9.2 (top)
     - 0 router violations
     - 6,165.7 (top)

   * - top-route-20
     - both levels, both revisions
     - 7a758b9, all four repairs (make NUM_CORES=12 signoff in a fresh clone without locked limits)
     - both levels built; cut off during the sign-off steps by the end of the machine's session, no verdict
     - +19.7 (top, flow's reading after routing)
     - not run
     - +8.2 (top, flow's reading at global route)
     - not read
     - not read

   * - top-route-21
     - both levels, both revisions
     - 8b9eb02, all four repairs (make NUM_CORES=12 signoff in a fresh clone without locked limits), 15:30:38 to 21:04 on 31 December
     - both levels and the eco revision built; the eco top misses hold at FF at u_regs/clamp_flag; stopped by hand during the lane's sign-off, no verdict
     - +19.7 (top, written function-mode SDC session)
     - not run
     - -13.5 (eco top, FF alone, u_regs/clamp_flag); +7.7 (top, written SDC session)
     - 0 router violations (flow)
     - not read

   * - top-route-22
     - both levels, both revisions
     - 3460fd5, all four repairs (make NUM_CORES=12 signoff in a fresh clone without locked limits, nothing by hand), 06:28:39 to 12:06:47 on 1 January 2027; tagged release-1.2
     - SIGNOFF PASS at all four levels, every own script passed; hand-off views of both revisions; release 1.2's release run
     - +19.7 (top), +16.5 (eco top)
     - 0
     - +10.3 (top), +8.6 (eco top)
     - 0 router violations
     - 6,221.9 (top), 6,247.3 (eco top)

Records
-------

.. toctree::

   synthesis
   lane_place
   top_place
   lane_cts
   lane_route
   top_cts
   top_route
   top_signoff
   eco_rtl
   eco_lane
   eco_top
   repairs
   handoff
   signoff_script
