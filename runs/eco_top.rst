Drift clamp on the routed top (eco-top-1)
=========================================

The clamp is made by ``flow/scripts/eco_clamp.tcl`` on the routed base top,
``build/chasm_asrc/6_final.odb``. We start from the final database rather
than from the hold stage, because the frozen table and the goal
``eco_cells`` compare with it. Its filler is removed before legalization
and placed again at the end, and the sign-off counts neither. The script
writes ``5_clamp_placed.odb`` once the cells are legal and joined to the
clock and scan nets, then routes, fills, extracts and writes
``6_final.odb``, DEF, netlist and SPEF into ``build/eco/tree/build/eco/chasm_asrc``.
``make eco-top`` runs it after the patched RTL's synthesis and streams the
GDS with the eco lane.

No tool computes the change. ``eco/clamp_logic.v`` states it as logic
around the base registers: its inputs are their QN nets and the nets that
drove the D pins of ``integ`` and ``d`` in the base. The base integrator
update of step 3 is exactly what ``d`` takes in step 3 now, and the base
``d`` update still gives the unclamped sum and the hold, so neither
saturation is built again and no base gate becomes dead. The per-bit cells
are instantiated by hand, and ``eco_clamp_map.tcl`` maps the comparisons
and decodes with the top's synthesis settings. The script finds every base
object by register name and by tracing, never by place.

This run used the top-route-4 database (commit 6bc1bbb, RTL as frozen)
and the base lane's views, since the eco lane was not ready. Its LEF is
the same, which the eco lane's make rule checks.

Cells
-----

.. list-table::
   :header-rows: 1

   * - group
     - cells
   * - adder operand (``d`` in step 4, ``integ`` in step 2), AO22 a bit
     - 32
   * - inverted operand for the two adder inputs behind ``integ``'s output
       inverter (bits 7 and 31)
     - 2
   * - integrator next state, AOI221 a bit
     - 32
   * - ``d`` next state, AO221 a bit
     - 32
   * - step 4 decode and the select buffers
     - 14
   * - limit comparisons, step 3 and 5 decodes, clamp strobe register
     - 51
   * - register file: flag register, clear decode, ``DRIFT_STATUS`` read
     - 14
   * - added in all
     - 177
   * - base cells moved or removed
     - 0

117 base adder inputs on the 32 ``integ`` QN nets moved to the new
operand. A gate on ``integ`` counts as the adder's when every register it
reaches is a bit of ``total``, and the script stops on a gate that reaches
both. Legalization with every base cell locked moved the new cells by at
most 9.0 um from the mean of their neighbours. The filter's cells landed
within x = 188 to 246 um and y = 157 to 166 um, inside the loop filter's
own spread, and the register file's 14 within x = 120 to 186 um beside
``u_regs``, where their inputs are.

The strobe ``u_drift_est/u_filter/clamped$_SDFF_PN0_`` hangs on
``clknet_leaf_20_clk_north5513`` and sits in the chain just ahead of
``u_regs/ren_inc_set[10]``. The flag ``u_regs/clamp_flag$_SDFF_PN0_``
hangs on ``clknet_leaf_18_clk_north5513`` just ahead of
``u_coef_interp/slot[0]``. The names are those of the patched RTL's
synthesis, which the configuration's exception matches.

The clock tree stage of the current flow marks every tree net and cell
dont_touch, which top-route-4 predates, and the database then refuses a
new pin on a leaf (``ODB-0373``). The script opens the two leaves for
the new clock pins and marks them again once they are routed. We tried
it on a copy of the top-route-4 database with its tree frozen as the
clock tree stage does, and the cells, leaves and scan positions came out
as above.

Cause and fix: the adder operand
--------------------------------

The first version picked the adder's operand with ``step[2]`` alone, which
is enough since ``total`` is written only in steps 2 and 4, and which
kept the decode off the adder path. The netlist proofs passed, but the
RTL comparison left ``total[30]`` to ``total[33]`` undecided and then
paired none of the registers after the ratio correction::

   FAIL  rtl          4 of 6 items passed, 311 s
         fail registers: 742 of 7361 registers' next states differ from the RTL: u_drift_est.ref_hold[0], ...
         note: 89 registers of the RTL have no partner: u_cap_in.pop_ptr[0], u_cap_in.fill[1], ...

The patched RTL's own synthesis, linked unplaced, passed the same check,
and the base netlist against the base RTL passed as well. The operand is
now picked by the exact step 4 decode, two gates from the step register
and a buffer, and the check passes as the base does::

   PASS  rtl          7 of 7 items passed, 318 s
         note: not a full proof: 2 of 24092 compare points rest on 20000 random cycles (u_ahb_bridge.addr[0], u_ahb_bridge.addr[1])

Results on the legalized database
---------------------------------

``signoff run signoff/chasm_asrc.eco.toml --only equiv,rtl,frozen,goals``,
and then ``--only structure,crossings``, ran in the copy on ``5_clamp_placed.odb`` put in place of the final
database, with the base lane's views in the eco lane's folder.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equiv (against the patched RTL's synthesis)
     - pass, 6 of 6
   * - rtl
     - pass, 7 of 7, the base's two random points
   * - frozen
     - pass, 8 of 8, clock tree changed only by the two new registers
   * - structure, crossings
     - pass, 7 of 7 and 8 of 8
   * - goal ``eco_cells``
     - 177 (at most 300)
   * - other goals
     - not measured by these groups
   * - scan shift (``scripts/scan_shift``) on the placed netlist
     - pass, 20 chains, 12,677 flops, chains 11 and 12 at 654

We also simulated the patched synthesis of ``asrc_drift_filter`` against
its RTL in Icarus for 400,000 cycles of random windows and shifts (25,397
updates of ``d``, 14,911 of them clamped), with no mismatch.

Timing, with placement parasitics on both sides, since the new nets have
no wires yet:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - clamp placed
   * - setup WNS at SS (ps)
     - +2.6
     - +2.7
   * - setup TNS (ps)
     - 0
     - 0
   * - hold WNS at FF (ps)
     - -24.9
     - -24.9
   * - worst setup slack through the new cells (ps)
     -
     - +131.9 (``d[25]``)
   * - worst hold slack through the new cells (ps)
     -
     - +64.4 (``clamped``)

The hold figure is the base's own under this estimate, and sign-off read
the routed base at -4.1 ps.

Not run
-------

Incremental routing was not run, so the eco database, its GDS, DEF and
SPEF do not exist yet. The global route of the 365 touched nets did run
(``-start_incremental`` and ``-end_incremental``, 2.3 GB), and every one
of them, the two opened leaves among them, got guides. Detailed routing,
the route check, fill and extraction wait for the memory that a
top-level detailed route needs. No timing on extracted wires, no layout
check and no full sign-off run exist for the eco top.

eco-top-2: routed on top-route-6
--------------------------------

``make eco-top`` at 87e7407 on the base top and lane of top-route-6
(f830a66's scripts, copied into a second checkout so that it ran beside
the base sign-off), 12 threads, then ``make eco-top-scan-shift``, ``make
check-grid-eco`` and ``signoff run signoff/chasm_asrc.eco.toml -j 4
--record`` in the patched copy, with the eco lane of lane-eco-2:

.. code-block:: text

   --- base, placement parasitics: worst slack max -15.0, worst slack min 15.2
   cells added: 177, base cells removed: 0
   legalization moved the new cells by at most 8.9 um
   u_drift_est/u_filter/clamped$_SDFF_PN0_: clock clknet_8_211__leaf_clk_north5541,
     scan ahead of u_regs/thresh\[2\]$_SDFFE_PN0P_
   u_regs/clamp_flag$_SDFF_PN0_: clock clknet_8_118__leaf_clk_north5541,
     scan ahead of u_regs/ren_inc_set\[6\]$_SDFFE_PN0P_
   nets routed again: 366
   detailed route: 875, 227, 184, 10, 1, 1, 0 violations; 36 min 45 s, peak 30.8 GB
   Route check: 0 of 114 markers confirmed, 139 s in all
   --- clamp routed, extracted: worst slack max 1.8, worst slack min 6.8
   scan shift: PASS, 20 chains, 12677 flops (7,269 at the top, two more than the base)
   grid: 119708 supply shapes in build/chasm_asrc/6_final.odb, 119708 in the eco top:
     the supply wires are the same (and 7,239 alike in the lanes)

No DRT-1231 stop this time. Sign-off's first checks on the eco top:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   FAIL  parasitics   0 of 3 items passed
           fail SS: 245 of 53809 loaded nets have no or partial parasitics (unrouted or open?):
             u_drift_est/u_filter/_0022_, u_drift_est/u_filter/_0023_, ... and 240 more
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed

The 245 nets are routed in the eco database (none of its signal nets
lacks a wire, and the DEF gives ``u_drift_est/u_filter/_0022_`` its
ROUTED section), and the flow's own extraction wrote them to its SPEF.
They are the nets on the mapped clamp cells, which the script named after
the mapped netlist with raw brackets and dots
(``u_drift_est/u_filter/bits[31].operand``), where every other name of the
database escapes them. Sign-off's extraction has no entry for these nets,
so its slack on this database leaves the clamp's nets without wire load
and does not count as the eco top's timing. The script now takes
brackets and dots out of the new cells' names; the eco top has to be
routed again with it. The eco revision is therefore not signed off, and
the rows that this run records are not taken into runs/signoff.csv.

eco-top-3: on top-route-8, missed setup by 20.1 ps
---------------------------------------------------

``make eco-top`` inside top-route-8's ``make signoff`` (3f1450f), 12
threads, on its base top and with its eco lane (20 cells added, 92 nets
routed again, 0 router violations, 0 of 75 checker markers confirmed,
setup +47.0 ps and hold +6.7 ps on the flow's extraction):

.. code-block:: text

   --- base, placement parasitics: worst slack max -3.9, worst slack min 15.7
   adder inputs moved to the new operand: 117
   cells added: 177, base cells removed: 0
   legalization moved the new cells by at most 10.0 um
   --- clamp placed, placement parasitics: worst slack max -7.0, worst slack min 14.9
   nets routed again: 365
   detailed route: 0 violations, 25 min 8 s, peak 30.6 GB
   Route check: 0 of 122 markers confirmed, 110 s in all
   --- clamp routed, extracted: worst slack max -20.1, worst slack min 6.4, tns max -40.1

The base top reads +13.1 ps on the same extraction. In a session of the
slow corner alone, with the eco lane's views, the worst path is the
clamp's own:

.. code-block:: text

   u_drift_est/u_filter/step[1]$_SDFFE_PN0P_/QN (SDFHx1_L)   137.7  (16.5 fF)
   u_drift_est/u_filter/operand_low/Y (NAND2x1_ASAP7_75t_R)     67.8
   u_drift_est/u_filter/operand_decode/Y (NOR2x1_ASAP7_75t_R)   53.8
   u_drift_est/u_filter/operand_buffer/Y (BUFx4f_ASAP7_75t_R)   78.0
   u_drift_est/u_filter/bits_14__operand/Y (AO22x1_ASAP7_75t_R) 80.6
   ... the integrator's adder ...
   u_drift_est/u_filter/total[27]$_SDFFE_PN0P_/D        slack -20.1 (VIOLATED)

The new operand (the integrator's addend, zero while the clamp acts)
sits between the filter's step register and its adder, which had little
slack to give, and every gate of it was RVT: the instantiated gates of
``eco/clamp_logic.v`` were written in RVT, and ABC, mapping the logic on
its own, does not see how late its inputs arrive and took RVT where it
could. The placement estimate had shown it only as -7.0 ps against the
base's -3.9 ps, and the script's report of the paths through the new
cells named only the ``clamp_eco_*`` cells, so the operand cells were not
in it. 38ba613 and the next commit map the clamp logic in LVT only, the
instantiated gates and tie cells included. The sign-off run of this eco
top was stopped two minutes in, since its setup was known to fail.

eco-top-4: LVT, missed setup by 41.7 ps elsewhere
-------------------------------------------------

``make eco-top`` at the LVT mapping (the commit after 38ba613), 12
threads, at 645b328, in a second checkout that holds a copy of top-route-8's build
folder, so that only the clamp map and the eco top were made again (the
base top and the eco lane are top-route-8's, byte for byte). The mapped
clamp logic has 175 cells, all LVT. Placed, the eco top read -3.8 ps on
placement parasitics (the base -3.9 ps); routed and extracted, -41.7 ps,
in a session of the slow corner alone on another path of the clamp:

.. code-block:: text

   u_regs/coef_write$_DFFE_PP_/QN ... base read multiplexer ...
   u_regs/_4090_/Y (OA222x2_ASAP7_75t_L)    142.2  (8.0 fF)
   u_regs/clamp_eco_8/Y (AO21x1_ASAP7_75t_L)  75.6  (9.5 fF, 123.3 ps slew)
   u_regs/rdata[31]$_DFFE_PP_/D              7.2   slack -41.7 (VIOLATED)

``clamp_eco_8`` puts the sticky flag into bit 31 of the read word after
the base's own read multiplexer, whose neighbour ``rdata[30]`` is the
base top's worst setup path (+13.1 ps). The script started each new cell
at the mean of the cells it connects to, which put the AO21 well away
from ``rdata[31]``, so both it and the base gate in front of it drove a
long wire. With RVT cells the same placement had happened to sit closer
(eco-top-3's worst path was the operand one). The next commit starts
every new cell that drives a base register's D pin at that register (65
cells: the 32 integrator and 32 correction next states and the read
bit).

eco-top-5: the clamp at its registers
-------------------------------------

``make eco-top`` at 17a47ba, in the same checkout, 12 threads:

.. code-block:: text

   --- base, placement parasitics: worst slack max -3.9, worst slack min 15.7
   adder inputs moved to the new operand: 117
   cells added: 177, base cells removed: 0
   new cells placed at the register whose D pin they drive: 65
   legalization moved the new cells by at most 9.9 um
   u_drift_est/u_filter/clamped$_SDFF_PN0_: clock clknet_8_208__leaf_clk_north5559,
     scan ahead of u_regs/rdata\[14\]$_DFFE_PP_
   u_regs/clamp_flag$_SDFF_PN0_: clock clknet_split_46, scan ahead of u_regs/rdata\[15\]$_DFFE_PP_
   --- clamp placed, placement parasitics: worst slack max -3.8, worst slack min 15.5
   nets routed again: 366
   detailed route: 0 violations, 25 min 20 s, peak 30.9 GB
   Route check: 0 of 125 markers confirmed, 111 s in all
   --- clamp routed, extracted: worst slack max 6.6, worst slack min 6.0

The placement estimate reads the same for all three eco tops (-3.8 to
-7.0 ps), so it does not show the routed clamp's paths; only the routed
and extracted reading does.

Then the whole sign-off run of this eco top with ``--record``, in the
patched copy of the same checkout (``signoff run
signoff/chasm_asrc.eco.toml -j 12 --record``, 2,230 s, its lock compared
from the checkout first: PASS), with lane-eco-3's report:

.. code-block:: text

   PASS  frozen       8 of 8 items passed (ports, pins, pin_order, outline, clock_tree,
                      layer/M8, layer/M9: 0 changes; frozen.except allows 2 changes)
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
           setup/func/SS : 0.006568 ns, u_regs/coef_index[0]$_SDFFE_PN0P_/QN to u_regs/rdata[13]$_DFFE_PP_/D
   PASS  clocks       16 of 16 items passed (port skew 38.2 ps at SS; 7283 clock pins)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed (eco_cells : 177, at most 300)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=48056 cell_area_um2=7340.7 wire_length_um=4.6899e+05 power_mw=112.65
     setup_slack_ns=0.006568 hold_slack_ns=0.006463 timed_endpoints=33414 eco_cells=177
   SIGNOFF PASS chasm_asrc.eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

   scan shift: PASS, 20 chains, 12677 flops
   grid: 119708 supply shapes in the base top, 119708 in the eco top: the supply wires are the same
     (7239 alike in the lanes); grid-moved: failed as expected (supply wires differ)

The eco top's setup went from +13.1 ps (base) to +6.6 ps, at
``u_regs/rdata[13]``, a base path beside the read bit that the clamp
changes; hold from +7.3 to +6.5 ps. Its rows are the first for
``chasm_asrc.eco`` in ``runs/signoff.csv``, so this run's record check
wrote them and compared nothing. This eco top was not made by a clean
``make signoff``: it was built in a second checkout over a copy of
top-route-8's build folder, so it is the eco revision's best result and
not its release run.

eco-top-6: in top-route-9, the release run
------------------------------------------

``make eco-top`` inside top-route-9's ``make signoff`` (35132ea), 12
threads, on that run's base top and lane-eco-4, beside the lane's
sign-off; then ``signoff run signoff/chasm_asrc.eco.toml -j 12
--release`` in the patched copy (its lock compared from the checkout
first: PASS), with lane-eco-4's report. The scripts are eco-top-5's and
the base is top-route-8's byte for byte, so the eco top came out the same:
its final DEF has eco-top-5's MD5 sum.

.. code-block:: text

   u_drift_est/u_filter/clamped$_SDFF_PN0_: clock clknet_8_208__leaf_clk_north5559,
     scan ahead of u_regs/rdata\[14\]$_DFFE_PP_
   u_regs/clamp_flag$_SDFF_PN0_: clock clknet_split_46, scan ahead of u_regs/rdata\[15\]$_DFFE_PP_
   --- clamp placed, placement parasitics: worst slack max -3.8, worst slack min 15.5
   nets routed again: 366
   detailed route: 0 violations, 17 min 17 s, peak 30.8 GB
   Route check: 0 of 125 markers confirmed, 75 s in all
   --- clamp routed, extracted: worst slack max 6.6, worst slack min 6.0

   PASS  frozen       8 of 8 items passed (ports, pins, pin_order, outline, clock_tree,
                      layer/M8, layer/M9: 0 changes)
   PASS  slack        36 of 36 items passed
           setup/func/SS : 0.006568 ns, u_regs/coef_index[0]$_SDFFE_PN0P_/QN to u_regs/rdata[13]$_DFFE_PP_/D
           hold/func/FF : 0.006463 ns, u_regs/coef_index[9]$_SDFFE_PN0P_/QN to u_regs/coef_index[11]$_SDFFE_PN0P_/D
   PASS  clocks       16 of 16 items passed (port skew 38.2 ps at SS; clock pin slew 46.3 ps at TT,
                      0 of 7269 pins over)
   PASS  ir           2 of 2 items passed (VDD 1.2906 %, VSS 1.2687 %, at most 2)
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed (eco_cells : 177, at most 300)
   PASS  record       17 of 17 items passed
   figures: synth_cells=48056 cell_area_um2=7340.7 wire_length_um=4.6899e+05 power_mw=112.65
     setup_slack_ns=0.006568 hold_slack_ns=0.006463 timed_endpoints=33414 eco_cells=177
   SIGNOFF PASS chasm_asrc.eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

   scan shift: PASS, 20 chains, 12677 flops
   grid: 119708 supply shapes in the base top, 119708 in the eco top: the supply wires are the same

The sign-off ran from 17:55 to 18:19. Its record, the first compared for
this configuration, is within 2% of eco-top-5's rows (the figures are
the same). This is the eco top of release 1.0: 177 cells added, none
moved, setup +6.6 ps at SS and hold +6.5 ps at FF.

eco-top-7 is the eco top of top-route-14b (1181c5d): the clamp script
on the base top of release 1.1 with the new gate enables and the
buffered taps (9a054ae). It gave two copies of each of the gates of
``d`` and the integrator the new enables, added 196 cells, removed the 2
cells of the old enables and routed 353 nets again (0 violations). Its
release run (18:04, 12 jobs):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  frozen       8 of 8 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 5 pins over; worst u_regs/_1354_/A 0.3451 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000291 ns, u_drift_est/u_filter/clamped$_SDFF_PN0_/QN
                to u_regs/clamp_flag$_SDFF_PN0_/D
   figures: cell_area_um2=6187.8 power_mw=100.98 setup_slack_ns=0.015944 wire_length_um=4.1865e+05

The function is right on the gated base: the proof pairs every register
and the bench's clamp and drift cases pass at gate level. Two misses
remain. The tap on ``u_regs/coef_write`` put a new pin on the register's
own output net, which was routed again and read 345 ps of slew at SS;
and the clamp strobe reaches the sticky flag on a short path between two
leaves, 0.3 ps short of hold at FF. f72f1b4 takes a tap from a base
buffer's output where the register drives one (10 of the 14 taps on
top-route-14b's base, ``coef_write`` among them), so that the register's
net is not touched, and puts a delay cell (HB1xp67, LVT) on the strobe
into the flag, 197 cells in all; placed on the same base, the flag's D
pin read +35.1 ps of hold on placement parasitics. Not yet routed or
signed off.

eco-top-8 is the clamp script of f72f1b4 on top-route-14b's base, run by
hand in its clone (``make eco-top``, 18:51 to 19:21), then the eco top's
release run (12 jobs) and a ``--record`` run of placement, routing,
power, slack, size, constrained and exceptions beside it, which wrote the
eco top's rows of ``runs/signoff.csv`` (84193a2). 10 of the 14 taps sat
on a base buffer's output; 197 cells were added, the 2 cells of the old
gate enables removed, and 354 nets routed again (0 violations).

.. code-block:: text

   PASS  slack        36 of 36 items passed (setup +15.9 ps at SS, hold +7.9 ps at FF)
   PASS  equiv, rtl, gatesim, frozen, bench, coverage, mutants, power, routing, ir, drc,
         clocks, lvs, macros, sdc, constrained, exceptions
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_regs/clamp_eco_8/A2 0.3336 ns (at most 0.32),
                u_regs/clamp_eco_13/B1 0.3226 ns
   FAIL  record       release 1.0's rows in that clone (renewed since)
   figures: cell_area_um2=6187.9 wire_length_um=4.1845e+05 power_mw=100.98
            setup_slack_ns=0.015944 hold_slack_ns=0.007867 eco_cells=197
   SIGNOFF FAIL chasm_asrc.eco (not signed off): 28 passed; failed: electrical, record

The eco_cells row was written by a further ``--record`` run of the frozen
table and the goals on the same results, in the copy.

Both misses of eco-top-7 are gone. The one left is inside the new
logic: one AND5x1 decodes the status word for the flag's clear and for
the read, which stand apart. c9593fd puts a BUFx4f after the decode
(mapped: 16 cells in the register file's part, 198 in all); it has not
been routed or signed off.

Flat timing of the eco revision on eco-top-8 and the eco lane
(``make flat-timing-eco``): func setup +15.9 ps at SS, func hold +6.8 ps
at FF, shift setup +6.95 ns, shift hold -0.6 ps at FF on the same hclk
scan input path as the base (``scan_in[19]`` to
``u_ahb_bridge.state[0]/SI``).

The eco top of top-route-16 (343e60b, inside its release run) is
c9593fd's clamp script on top-route-16's base: 198 cells added, 2
removed, none moved or resized, 397 nets routed again, 0 router
violations. Its sign-off:

.. code-block:: text

   PASS  slack (setup +10.3 ps at SS, hold +7.8 ps at FF), equiv, rtl, gatesim, frozen,
         bench, coverage, mutants, power (100.96 mW), routing, ir, drc, clocks, lvs,
         macros, sdc, constrained, exceptions, goals, record (17 of 17)
   FAIL  electrical   slew/func/SS and slew/shift/SS: 1 pin over;
                      worst u_regs/clamp_eco_4/A2 0.3414 ns (at most 0.32)
   figures: cell_area_um2=6142.7 wire_length_um=4.1901e+05 eco_cells=198
   SIGNOFF FAIL chasm_asrc.eco (not signed off): 29 passed; failed: electrical

c9593fd's buffer cleared eco-top-8's two pins; the pin over now is
another long net inside the register file's part: the AND4x1
``u_regs/clamp_eco_3``, placed at the mean of its connections
(x = 139 um), drives the AO21 ``u_regs/clamp_eco_4``, anchored at the
register it feeds (x = 26 um). Flat timing of the eco revision passed
(func setup +10.3 ps, func hold +3.7 ps, shift hold +4.2 ps).

eco-top-9 is 524c5f4's clamp script (a BUFx4f beside the driver of every
new net whose pins span more than 60 um) on the same base, run by hand in
top-route-16's clone (``make NUM_CORES=12 eco-top``, then the eco top's
release sign-off at 12 jobs), started at 02:30.
The script put five BUFx4f on new nets of 60.7 to 115.5 um (the one that
failed, 115.5 um from ``u_regs/clamp_eco_3``, among them): 203 cells
added, 2 removed, none moved or resized, 400 nets routed again, 0 router
violations. Its release sign-off (02:48 to 03:21):

.. code-block:: text

   PASS  electrical (13 of 13; worst slew 319.9 ps at SS on the base's u_cap_in/_2407_/Y),
         slack (setup +10.3 ps at SS, hold +8.1 ps at FF), frozen, equiv, rtl, gatesim,
         bench, coverage, mutants, power (100.96 mW), routing, ir, drc, clocks, lvs,
         macros, sdc, constrained, exceptions, goals (6 of 6)
   FAIL  record       16 of 17 items passed
           fail eco_cells: 203, recorded as 197 (within 3.94)
   figures: cell_area_um2=6143.3 eco_cells=203
   SIGNOFF FAIL chasm_asrc.eco (not signed off): 29 passed; failed: record

The slew miss is gone. The record's eco_cells row (eco-top-8's 197) was
renewed to 203 by a ``--record --only frozen,goals`` run on the same
results in the copy. Being run by hand on top-route-16's clone, eco-top-9
does not count as a release run; a release run of main is still to be
made.

eco-top-10 is the eco top of the release run top-route-17 (eef6d09),
the same clamp script as eco-top-9 on the same base database (MD5 equal
to top-route-16's), made and signed off by ``make signoff`` with nothing
done by hand:

.. code-block:: text

   figures: cell_area_um2=6143.3 power_mw=100.96 setup_slack_ns=0.010343
            hold_slack_ns=0.008104 eco_cells=203
   frozen: 203 cells added, 2 removed, none moved
   SIGNOFF PASS chasm_asrc.eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

eco-top-11 (2543c8b's clamp script on top-route-21's base)
-----------------------------------------------------------

eco-top-11 is the clamp script of 08d1067 (2543c8b writes the same edits
once, with one splicing procedure) run by hand at 12 threads on
top-route-21's routed base top, in a scratch checkout whose base build
folders are top-route-21's, from 20:30. Before routing it read:

.. code-block:: text

   u_drift_est/u_filter/clamped   0 delay cells, hold +62.7 ps, setup +296.5 ps (placement parasitics)
   u_regs/clamp_flag              3 delay cells (HB1xp67), hold +52.3 ps, setup +248.2 ps
   whole top                      worst setup +1.4 ps, worst hold +9.3 ps (placement parasitics,
                                  slow and fast corners in one session)

It ended at 21:24 with 0 router violations, 203 cells added (198 of the
clamp, 2 drive buffers, 3 delay cells) and 2 base cells removed. The
script's own reading after extraction, slow and fast corners in one
session, is setup +16.5 ps and hold -0.9 ps. A session of FF alone on
the routed result (its SPEF, the function-mode constraints) reads:

.. code-block:: text

   u_regs/clamp_flag/D             hold +26.7 ps (-13.5 ps without the delay cells), setup +576.8 ps
   u_drift_est/u_filter/clamped/D  hold +59.8 ps
   worst hold of the top           +8.6 ps (u_ren_in/wr_addr[5], a base path, as in the base top)

The ``signoff`` command's slack and electrical checks on it (``signoff
run signoff/chasm_asrc.eco.toml --only slack,electrical -j 4``, in a
scratch copy of the patched tree):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.943 setup_slack_ns=0.016521 hold_slack_ns=0.008608
   SIGNOFF PARTIAL chasm_asrc.eco (not signed off): 2 passed

and its placement, frozen, corners and clocks checks (``--only
frozen,clocks,corners,placement,goals -j 4``):

.. code-block:: text

   PASS  placement    4 of 4 items passed      cell area 6,247.3 um2, 41,873 placed cells
   PASS  frozen       8 of 8 items passed      203 cells added, 2 removed, 0 moved, 409 nets routed again
   PASS  corners      11 of 11 items passed
   PASS  clocks       16 of 16 items passed    mean clk arrival 428.9 ps at SS, clock pin slew 59.8 ps
   ERROR goals        4 of 6 items passed      no bench_frame_cycles or power_mw figure in a run
                                               without the bench and power checks
   SIGNOFF FAIL chasm_asrc.eco (not signed off): 4 passed; failed: goals

The goals check fails there only because the partial run measured
neither figure; it judges them in a whole run. The mean clk arrival of
this layout (428.9 ps at SS) is over release 1.1's 425.6 ps.

The placed estimate at ``u_regs/clamp_flag`` (+52.3 ps) was 25.6 ps
above the routed reading, against 27.8 ps without the delay cells. It is
a trial of the script, not a release: the release runs the script inside
``make signoff``.

The eco top of top-route-22 (release 1.2)
-----------------------------------------

In top-route-22 (3460fd5, release 1.2's release run) the clamp script
ran inside ``make signoff`` on that run's routed base top, whose flow
readings equal top-route-21's, and its readings equal eco-top-11's:

.. code-block:: text

   u_drift_est/u_filter/clamped   0 delay cells, hold +62.7 ps, setup +296.5 ps (placement parasitics)
   u_regs/clamp_flag              3 delay cells, hold +52.3 ps, setup +248.2 ps
   after routing                  0 router violations; setup +16.5 ps, hold -0.9 ps
                                  (slow and fast corners in one session)
   FF alone, routed               u_regs/clamp_flag/D +26.7 ps, u_drift_est/u_filter/clamped/D +59.8 ps

Its sign-off, as a release (12:02:22):

.. code-block:: text

   figures: cell_area_um2=6247.3 power_mw=101.1 setup_slack_ns=0.016521
            hold_slack_ns=0.008608 eco_cells=203
   frozen: 203 cells added, 2 removed, none moved, 409 nets routed again
   clocks: mean clk arrival 428.9 ps at SS, port skew 22.9 ps, clock pin slew 59.8 ps at TT
   SIGNOFF PASS chasm_asrc.eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
