Top sign-off runs
=================

top-route-1
-----------

The first full ``signoff run signoff/chasm_asrc.toml -j 12 --record`` on
the top's routed database (top-route-1: 1fec341 flow, fb48bde RTL, lane
views of lane-route-4) took 39 minutes. Its pending list was still the
one written before the top was routed, so every check that passed apart
from its pending row reads FAIL with ``nothing fails under the pending
row``; those rows are removed since. The tool's lines, each check's first
line and its failures other than the pending rows:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 59 s
   OPEN  crossings    4 of 6 items passed, 71 s
           fail unlisted/func: 76 crossings with no [[crossing]] entry: u_ahb_bridge.addr[11] (hclk) to u_regs.access_word[9] (clk), u_ahb_bridge.req (hclk) to u_regs.req_sync2.meta (clk), u_ahb_bridge.wdata[9] (hclk) to u_regs.coef_wdata[9] (clk) and 2 more.
           fail synchroniser/u_bridge.req*: u_bridge.req*: matches no crossing that an earlier entry has not taken
   OPEN  structure    5 of 6 items passed, 77 s
           fail unread_input: 88 unread inputs not listed under [[allow]] what = "unread_input": ahb_hburst[0], ahb_hburst[1], ahb_hburst[2], ahb_hprot[0], ahb_hprot[1] and 83 more
   OPEN  electrical   7 of 13 items passed, 160 s
           fail slew/func/SS: 211 pins over; worst place4257/Y 0.4038 ns (at most 0.32), place4350/Y 0.3972 ns (at most 0.32)
           fail slew/func/TT: 8 pins over; worst u_ratio_tracker/_5864_/A1 0.323 ns (at most 0.32)
           fail slew/func/FF: 5 pins over; worst u_ratio_tracker/_5864_/A1 0.321 ns (at most 0.32)
           (the same three in mode shift)
   OPEN  slack        35 of 36 items passed, 162 s
           fail setup/func/SS: -0.00951 ns (at least 0), u_regs/access_word[0]$_DFFE_PP_/QN to u_regs/rdata[2]$_DFFE_PP_/D; 1 of 16349 endpoints miss, by 0.00951 ns in all
   PASS  bench        16 of 16 items passed, 824 s
   PASS  coverage     3 of 3 items passed, 1310 s
   OPEN  ir           1 of 2 items passed, 1359 s
           fail drop/VDD: 2.275 % (at most 2), 15.9 mV at wire5577 (161.568, 168.75)
   PASS  mutants      2 of 2 items passed, 2018 s
   OPEN  rtl          3 of 6 items passed, 2345 s
           fail outputs: 64 of 296 outputs differ from the RTL: cap_out_tdata[23], cap_out_tdata[24], cap_out_tdata[25], cap_out_tdata[26], cap_out_tdata[27] and 59 more
           fail registers: 6921 of 7263 registers' next states differ from the RTL: u_drift_est.pick_sample[0], u_drift_est.pick_sample[10], ...
           fail macros: 51 of 1890 macro inputs differ from the RTL: u_coef_interp.bank[3].sram.u_macro/addr_in[0], ...
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_frame_cycles=24576 synth_cells=47711 die_area_um2=74736 core_area_um2=72333 cell_area_um2=7253.1 wire_length_um=4.6686e+05 power_mw=110.78 period_ns=0.943 setup_slack_ns=-0.00951 hold_slack_ns=0.001232 timed_endpoints=33330 exceptions=8 excepted_endpoints=322 max_delays_ns=23.886

size, placement, grid, equiv, parasitics, corners, lvs, power,
exceptions, constrained, clocks, sdc, routing, macros, gatesim, drc,
levels, faults and record failed on their pending rows alone, so each
passed on the layout itself; antenna has nothing to judge (the kit has
no antenna rules). DRC noted 82,405 markers in 17 rules that stock blocks
break too, which it does not judge. The clocks check passed, port skew
included, on the branches of top-cts-8.

What followed:

- crossings: the configuration named the bridge ``u_bridge`` where the
  design has ``u_ahb_bridge``, and the request and read words had no
  entry. They are now listed, the words as qualified by the request and
  acknowledge synchronizers.
- structure: the 88 unread inputs are the ignored bits [31:24] of each
  input stream slot (Chasm-ASRC interface, section Stream beats), the
  upper 16 timestamp bits (deltas stay below 65,536 cycles, section Ratio
  tracker), and the AHB-Lite burst, protection and htrans[0] inputs,
  which a slave of single-word registers does not need. Each is listed
  under [[allow]] with its reason.
- electrical and slack: the global routing stage now repairs inside an
  incremental global route, with a 20% slew margin and 10 ps of setup
  margin (top-route-2).
- ir: the top grid needs more metal in the north band; that rebuilds the
  top from its grid and is left for the next run of the flow.
- rtl: points.txt sorts the misses into 34 registers that differ (24 of
  them ``u_drift_est.pick_sample``, the capture pick loaded from the
  lanes' results, the rest the output queues' full flags, the bank
  select, the decimators' counts and a few drift and divider registers),
  6,887 unmatched registers, 305 registers in one design only, 2
  undecided, 64 unmatched outputs (the sign copies in bits [31:23] of the
  output slots among them) and 51 SRAM inputs. Equivalence of the final
  netlist with the synthesized one passes, and so do the gate-level runs
  and the bench; the lane passes the same check at its own level. The
  cause is not found yet.

Own scripts on top-route-1:

.. code-block:: text

   scan shift: PASS, 20 chains, 12656 flops            (make scan-shift-chasm_asrc, 572 s of simulation)
   flat timing: FAIL, func setup at SS: worst slack -9.5 ps, TNS -9.5 ps, 0 nets partly annotated
   flat timing: PASS, func hold at FF: worst slack 1.1 ps, TNS 0.0 ps, 0 nets partly annotated
   flat timing: PASS, shift setup at SS: worst slack 6917.1 ps, TNS 0.0 ps, 0 nets partly annotated
   flat timing: PASS, shift hold at FF: worst slack 1.2 ps, TNS 0.0 ps, 0 nets partly annotated
   cell checks: PASS                                   (SLVT 0% at both levels)
   drop split: FAIL, 1 limits missed                   (VDD: top 2.275% over 2%)

top-route-2
-----------

On the database of top-route-2 with the 22 threshold swaps (stage
5_3_eco), ``signoff run signoff/chasm_asrc.toml -j 12 --record`` took 27
minutes and gave SIGNOFF OPEN. Its lines, each check's first line and
the two open checks' failures:

.. code-block:: text

   PASS lock 2 of 2 items passed,
   N/A frozen the configuration freezes nothing 
   N/A rebuilt no [[rebuilt]] view is listed
   N/A antenna the kit has no antenna
   PASS size 2 of 2 items passed,
   PASS placement 4 of 4 items passed,
   PASS structure 7 of 7 items passed,
   PASS crossings 8 of 8 items passed,
   PASS grid 7 of 7 items passed,
   PASS design 14 of 14 items passed,
   PASS equiv 6 of 6 items passed,
   PASS parasitics 3 of 3 items passed,
   PASS electrical 13 of 13 items passed,
   PASS slack 36 of 36 items passed,
   PASS corners 11 of 11 items passed,
   PASS lvs 7 of 7 items passed,
   PASS exceptions 3 of 3 items passed,
   PASS clocks 16 of 16 items passed,
   PASS constrained 19 of 19 items passed,
   PASS sdc 21 of 21 items passed,
   PASS power 4 of 4 items passed,
   PASS bench 16 of 16 items passed,
   PASS macros 15 of 15 items passed,
   PASS coverage 3 of 3 items passed,
   OPEN ir 1 of 2 items passed,
   PASS routing 6 of 6 items passed,
   PASS gatesim 24 of 24 items passed,
   PASS drc 3 of 3 items passed,
   PASS mutants 2 of 2 items passed,
   OPEN rtl 3 of 6 items passed,
   PASS levels 1 of 1 items passed,
   PASS goals 1 of 1 items passed,
   N/A faults no [[fault]] is listed for
   N/A record 14 figures were written to
           fail drop/VDD: 2.2629 % (at most 2), 15.8 mV at wire5577 (161.568, 168.75)
           fail outputs: 64 of 296 outputs differ from the RTL: cap_out_tdata[23], cap_out_tdata[24], ...
           fail registers: 6911 of 7263 registers' next states differ from the RTL: u_drift_est.pick_sample[0], ...
           fail macros: 51 of 1890 macro inputs differ from the RTL: u_coef_interp.bank[3].sram.u_macro/addr_in[0], ...
   figures: bench_frame_cycles=24576 synth_cells=47711 die_area_um2=74736 core_area_um2=72333 cell_area_um2=7292.1 wire_length_um=4.6686e+05 power_mw=110.78 period_ns=0.943 setup_slack_ns=0.014266 hold_slack_ns=0.000518 timed_endpoints=33330 exceptions=8 excepted_endpoints=322 max_delays_ns=23.886
   SIGNOFF OPEN chasm_asrc (not signed off): 27 passed; open: rtl, ir; not applicable: frozen, antenna, rebuilt, faults, record

From its report: clock latency 484 ps, skew 85.8 ps, port skew 39.8 ps
(within 5% of the period of the port registers' mean), clock pin slew
51.0 ps at typical (limit 60), hold at FF +0.5 ps, setup at SS +14.3 ps,
power 110.8 mW at the workload with the lanes, of which the SRAMs 94.7
mW. The RTL comparison's points.txt has the same make-up as in
top-route-1 (34 registers differ, 6,877 unmatched, 305 in one design
only).

An earlier database of the swaps lost 8 small M2 shapes between the
database and the GDS (LVS: ``gds/wires: 8 wires, vias or pins of the
database are missing from the GDS``), because it was saved after an
extraction in the same session, which rewrote the wires (its DEF had
197,486 segments against 1,129,232). That run was stopped; the swaps are
now chosen in one session and made in a second on the routed database.

Own scripts on top-route-2:

.. code-block:: text

   scan shift: PASS, 20 chains, 12656 flops            (make scan-shift-chasm_asrc, 367 s of simulation)
   flat timing: PASS, func setup at SS: worst slack 14.1 ps, TNS 0.0 ps, 0 nets partly annotated
   flat timing: PASS, func hold at FF: worst slack 0.5 ps, TNS 0.0 ps, 0 nets partly annotated
   flat timing: PASS, shift setup at SS: worst slack 6920.3 ps, TNS 0.0 ps, 0 nets partly annotated
   flat timing: PASS, shift hold at FF: worst slack 0.5 ps, TNS 0.0 ps, 0 nets partly annotated
   cell checks: PASS                                   (SLVT 0% at both levels, 52,825 top cells)
   drop split: FAIL, 1 limits missed                   (VDD: lane 0.187%, top 2.263%, sum 2.449%)

top-route-3
-----------

The sign-off run inside ``make signoff`` on the clean checkout of 85c2977
(``runs/top_route.rst``), with the lane's run going at the same time. The
clone had no lock of the limits beside it, so the lock check read N/A.
Its lines:

.. code-block:: text

   FAIL slack 34 of 36 items passed
           fail hold/func/FF: -0.003865 ns (at least 0), cap_in_tvalid to u_cap_in/pin_take$_SDFF_PN0_/D; 1 of 16345 endpoints miss, by 0.003865 ns in all
           fail hold/shift/FF: the same path
   FAIL clocks 12 of 16 items passed
           fail port_skew/func/SS/clk: 0.062342 ns (at most 0.04715), u_regs/access_word[7]$_DFFE_PP_/CLK at 0.5381, mean 0.4757; 2 of 447 port registers over
           fail slew/func/TT: 63.299 ps (at most 60), u_coef_interp/window_word[42]$_SDFFE_PN0P_/CLK; 1 of 7248 pins over
           fail port_skew/func/TT/clk: 0.04973 ns (at most 0.04715), u_regs/access_word[7]$_DFFE_PP_/CLK at 0.418, mean 0.3683; 1 of 447 port registers over
           fail slew/shift/TT: the same pin
   FAIL ir 2 of 3 items passed
           fail pending/*: nothing fails under the pending row chasm_asrc:ir: remove the row
   FAIL routing 5 of 6 items passed
           fail rules/Corner_Spacing/M2: 1 in build/signoff/chasm_asrc/routing/violations.txt: scan_enable_leaf_net_160 at 71.271 23.157 um
   FAIL drc 3 of 4 items passed
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (71.27, 23.16) in chasm_asrc; stock blocks have none
   OPEN rtl 3 of 6 items passed
           fail registers: 6911 of 7263 registers' next states differ from the RTL: u_drift_est.pick_sample[0], ...
   FAIL levels 0 of 1 items passed
           fail asrc_lane: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL record 15 of 16 items passed
           fail power_mw: 50.954, recorded as 110.78 (within 2.22)
   SIGNOFF FAIL chasm_asrc (not signed off): 21 passed; failed: routing, ir, drc, slack, clocks, levels, record; open: rtl; not applicable: lock, frozen, antenna, rebuilt, faults

Setup was +5.9 ps at SS, as the swap stage had read it. The drop (1.148%,
8.0 mV) and the power (50.95 mW) left out the lanes, whose own run had
not finished, so neither stands; the estimate on top-route-2's database
with the new grid and the lanes' power was 1.27% on VDD. The lane's run
alone gave SIGNOFF PASS, 27 checks, with the figures of lane-route-4.
The changes that followed are listed in ``runs/top_route.rst``.

top-route-4
-----------

The sign-off run inside ``make signoff`` on the clean checkout of
``runs/top_route.rst`` (bd1a427), after the lane's own run had given
SIGNOFF PASS (28 checks) on the same lane. It took 31 minutes. Its
lines, and the failures and notes that matter:

.. code-block:: text

   N/A rebuilt no [[rebuilt]] view is listed
   PASS lock 2 of 2 items passed
   N/A frozen the configuration freezes nothing
   N/A antenna the kit has no antenna rules
   PASS size 2 of 2 items passed
   PASS placement 4 of 4 items passed
   PASS structure 7 of 7 items passed
   PASS design 14 of 14 items passed
   PASS crossings 8 of 8 items passed
   PASS grid 7 of 7 items passed
   PASS equiv 6 of 6 items passed
   PASS parasitics 3 of 3 items passed
   PASS electrical 13 of 13 items passed
   FAIL slack 34 of 36 items passed
   PASS corners 11 of 11 items passed
   PASS lvs 7 of 7 items passed
   PASS macros 15 of 15 items passed
   PASS bench 16 of 16 items passed
   PASS exceptions 3 of 3 items passed
   FAIL clocks 11 of 16 items passed
   PASS constrained 19 of 19 items passed
   PASS sdc 21 of 21 items passed
   PASS power 4 of 4 items passed
   PASS coverage 3 of 3 items passed
   PASS routing 6 of 6 items passed
   FAIL gatesim 23 of 24 items passed
   PASS ir 2 of 2 items passed
   PASS drc 3 of 3 items passed
   PASS mutants 2 of 2 items passed
   PASS rtl 7 of 7 items passed
   PASS levels 1 of 1 items passed
   PASS goals 1 of 1 items passed
   N/A faults no [[fault]] is listed for this run
   FAIL record 15 of 16 items passed
           fail hold/func/FF: -0.004117 ns (at least 0), cap_in_tdata[5] to u_cap_in/pin_data[5]$_SDFF_PN0_/D; 3 of 16383 endpoints miss, by 0.004283 ns in all
           fail port_skew/func/SS/clk: 0.057141 ns (at most 0.04715), u_ratio_tracker/stamp[4]$_SDFF_PN0_/CLK at 0.5449, mean 0.4878; 7 of 448 port registers over
           fail slew/func/TT: 141.89 ps (at most 60), u_ratio_tracker/stamp_valid$_SDFF_PN0_/CLK; 40 of 7267 pins over
           fail final/test=resets,seed=3: fails from seed3, ones: BENCH FAIL cap_out: tvalid dropped before the beat was accepted (t=91433000)
           fail power_mw: 107.56, recorded as 110.78 (within 2.22)
           note: not a full proof: 2 of 24086 compare points rest on 20000 random cycles (u_ahb_bridge.addr[0], u_ahb_bridge.addr[1])
   figures: bench_frame_cycles=24576 synth_cells=47726 die_area_um2=74736 core_area_um2=72333 cell_area_um2=7148.6 wire_length_um=4.6622e+05 power_mw=107.56 period_ns=0.943 setup_slack_ns=0.006438 hold_slack_ns=-0.004117 timed_endpoints=33406 exceptions=8 excepted_endpoints=322 max_delays_ns=23.886
   SIGNOFF FAIL chasm_asrc (not signed off): 26 passed; failed: gatesim, slack, clocks, record; not applicable: frozen, antenna, rebuilt, faults

The drop is now 1.223% (8.56 mV) with the lanes' power, against 2.263%
on the old mesh. The RTL comparison passes, with two points on random
runs, the router's checker and the DRC deck find nothing, and equivalence,
crossings, LVS and the bench pass. Clock latency 488 ps, port skew 57.1
ps, 107.6 mW, of which the macros 94.7 mW, 51,743 cells placed.

The open checks stand in ``signoff/pending``. The hold misses are under
5 ps; the worst is an input path that the swap stage can no longer slow. The clock
pin slew comes from a long-wire buffer that the repair put on the port
branch, which drives a register's clock pin besides six leaf buffers; the
worst port skew is in the same group of registers (the ratio tracker's
timestamp capture). The gate-level miss is new: the synthesized netlist passes the
same runs, so the difference lies between synthesis and the final
netlist, from a start state that equivalence does not cover.

Own scripts on top-route-4 (inside the same make signoff, all of them
run):

.. code-block:: text

   scan shift: PASS, 1 chains, 676 flops
   scan shift: PASS, 20 chains, 12675 flops
   flat timing: PASS, func setup at SS: worst slack 6.4 ps, TNS 0.0 ps, 0 nets partly annotated
   flat timing: FAIL, func hold at FF: worst slack -5.0 ps, TNS -6.8 ps, 0 nets partly annotated
   flat timing: PASS, shift setup at SS: worst slack 6883.0 ps, TNS 0.0 ps, 0 nets partly annotated
   flat timing: PASS, shift hold at FF: worst slack 2.6 ps, TNS 0.0 ps, 0 nets partly annotated
   cell checks: PASS
   drop split: PASS                                    (VDD: lane 0.187%, top 1.223%, sum 1.410%; VSS: 0.201%, 1.186%, 1.387%)

The floorplan and scan check, the bad inputs of the project's scripts
and the four-state simulation passed too. Flat timing reads the func
hold 0.9 ps below sign-off's and the shift hold above zero where
sign-off reads the same -4.1 ps path in both modes; both are listed.
