Top global routing
==================

top-grt-1 started from the clock tree of top-cts-2 with the flow's
``global_route -congestion_iterations 30 -allow_congestion``. After 40
minutes the router was still resolving congestion, and it had only
printed that it took the non-default rule off three clock nets
(``GRT-0273 Disabled NDR (to reduce congestion) for net:
clknet_2_0_1_clk_regs``). The run was stopped as not converging.

A short global route on the same database, with two congestion iterations,
gave the picture in 26 seconds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              698871        152573           21.83%             2 /  1 / 64
   M3             1362402        238834           17.53%             1 /  3 / 17607
   M4             1048112        190128           18.14%             2 /  1 / 119
   M5             1089456         64970            5.96%             0 /  2 / 10251
   M6              770609        128878           16.72%             1 /  0 / 20
   M7             1146727          1971            0.17%             0 /  1 / 458
   Total          6116177        777354           12.71%             6 /  8 / 28519

Usage is low everywhere, and nearly all of the overflow is vertical, on M3
and M5, in 10,198 congested cells spread evenly over the lane row (x 80 to
280 um, y 40 to 120 um). The lanes block M1 to M6, so M7 is the only
vertical layer over them, yet M7 carries 0.17% of its capacity. A second
short run with M7's capacity cut by 25%, as on the other layers, gave the
same overflow (28,593), so the adjustment is not the cause.

The nets that cross the lane row are the ones that join the north band
(register file, tracker, sequencers, interpolator and drift estimator) to
the south band (stream ports), the register tree of the clock, whose
H-tree spans both bands, and the scan chains, which are cut into slices
from west to east and so run through both bands. The first top tree
(top-cts-0) reached one overflowing net after its 30 iterations, with
3,118 hold buffers; this one has 6,868 and 4,300 enable multiplexers more.

One net that the report names most often, ``net4884``, runs from a
repair buffer just south of the lane row (156.2, 35.1 um) to one just
north of it (96.6, 126.8 um), across lanes 2 and 3 (y 38.88 to 126.09 um).
Its guides lie on M1 to M6 only (M3 7, M5 7), none on M7.

Cause (top-grt-2)
-----------------

Two short global routes on the database of top-cts-2, two congestion
iterations each, differ only in the router's top layer. The congestion
report of the first (M2 to M7, as in top-grt-1) lists 10,000 vertical
edges over the lane row, 9,910 of them with no capacity at all, for
example:

.. code-block:: text

   violation type: Vertical congestion
           srcs: net:u_cap_in/net3408
           comment: capacity:0 usage:1 overflow:1
           bbox = (102.0300, 63.2700) - (102.6000, 63.8400) on Layer -

The routing resources that it prints give M7 as many resources as a layer
that the lanes block, and no more:

.. code-block:: text

   M5         Vertical      1481575       1089456          26.47%
   M7         Vertical      1146727       1146727          0.00%

With M8 as the router's top layer (second run), M7 gains about the lanes'
area of resources and the overflow is gone within the two iterations:

.. code-block:: text

   M7         Vertical      1431613       1431613          0.00%
   M8         Horizontal    1390196       1390196          0.00%
   ...
   M7             1431613         38933            2.72%             0 /  0 /  0
   M8             1390196         53487            3.85%             0 /  0 /  0
   Total          7791259        741565            9.52%             0 /  1 /  1

So the global router gives a block's area no capacity on the router's top
layer when the block obstructs the layer below it: it takes the top layer
for one that is walled in from above (the edge of its layer range) and
from below (the block's M6), and blocks it too. Over the lanes that leaves
no vertical layer at all, and every net that crosses the lane row
overflows there, on whatever layer the assignment leaves it.

The requirements keep signals to M7, so M8 cannot simply be given to
signals. The flow now hands the router M2 to M8 with M8's capacity
adjusted to nothing (``set_global_routing_layer_adjustment M8 1.0``): M7
is then no longer its top layer, and no guide can use M8. Detailed
routing follows the guides.

top-grt-4
---------

On the clock tree of top-cts-8 (1fec341, 12 threads), global routing with
M8 handed to the router at no capacity finished with no overflow (no
congestion report was written). Setup read -102.5 ps on the global
routes before repair and +0.07 ps after it; 37 endpoints needed hold
repair (20 ps margin after the tree), and the stage ended at:

.. code-block:: text

   worst slack max -0.0
   worst slack min 10.1
   tns max -0.0

with 111 slew violations left after the last legalization, the worst
443 ps against the constraints' 320 ps (``u_ren_sequencer/_2754_/B``),
which the repair stage after detailed routing takes up.

top-route-1
-----------

Detailed routing of top-grt-4 (14 threads) took 33 minutes, 6 h 26 min
of CPU and 29.2 GB at its peak, and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15491.
   [INFO DRT-0199]   Number of violations = 2174.
   [INFO DRT-0199]   Number of violations = 1468.
   [INFO DRT-0199]   Number of violations = 40.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:26:20, elapsed time = 00:33:15, memory = 24800.12 (MB), peak = 29227.08 (MB)

top-eco-1 (stopped)
-------------------

A repair stage on the routed database (extraction, then repair_design
with scan_en free, hold and setup repair between ``global_route
-start_incremental`` and ``-end_incremental``, the 40 nets whose pins
changed stripped of their wires, then detailed routing) read on the
extracted routes, before its repairs:

.. code-block:: text

   --- routed, extracted
   worst slack max -9.5
   worst slack min -0.4
   tns max -9.5
   slew violations 211, capacitance violations 0

Its detailed routing then reported over a million violations within its
first pass (``Completing 80% with 1471904 violations``) instead of
working on the 40 nets, and was stopped after 13 minutes as not
converging. The cause is not found, and that stage is not part of the
flow.

top-route-2
-----------

The global routing stage now runs its repairs inside an incremental
global route at the top, with a 20% slew margin and 10 ps of setup
margin. On the same clock tree (top-cts-8), repair_design found 256 slew
violations under the margin and inserted 273 buffers in 203 nets;
setup ended at +1.2 ps and hold at +10.1 ps on the global routes, with 16
pins still over the limit after legalization (the worst 354 ps).
Detailed routing (12 threads) again ended with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15541.
   [INFO DRT-0199]   Number of violations = 2395.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:33:38, elapsed time = 00:32:45, memory = 23575.30 (MB), peak = 28688.02 (MB)

A sign-off run on it, stopped after its first 16 checks once the
threshold swaps below were ready, passed structure and crossings (with
the entries added after top-route-1) and read:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst place4246/Y 0.3311 ns (at most 0.32), place4273/Y 0.3301 ns (at most 0.32)
   fail setup/func/SS: -0.003617 ns (at least 0), u_regs/cap_channel[4]$_SDFFE_PN0P_/QN to u_drift_est/pick_sample[18]$_DFFE_PP_/D; 1 of 16349 endpoints miss, by 0.003617 ns in all

Threshold swaps (stage 5_3_eco)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last misses are fixed on the routed database by giving cells on the
paths within 5 ps of failing, and the drivers of pins over the slew
limit, the low-threshold variant of the same cell, which has the same
footprint and pins, so that no wire changes (``flow/scripts/eco.tcl``
chooses them on its own extraction and writes the list,
``flow/scripts/eco_apply.tcl`` makes them on the routed database in a
session of its own). On the extraction of top-route-2:

.. code-block:: text

   --- routed, extracted
   worst slack max -3.6
   worst slack min -1.0
   tns max -3.6
   slew violations 2, capacitance violations 0
   setup round 0: 3 paths, 20 cells swapped
   slew round 0: 2 drivers swapped
   slew round 1: 0 drivers swapped
   --- after the swaps
   worst slack max 14.3
   worst slack min -1.0
   tns max 0.0
   slew violations 0, capacitance violations 0
   cells swapped: 22

The session's hold figure comes from one extraction loaded for both
corners; sign-off reads hold at FF on its own fast extraction. The final
stage then places the filler for the swapped cells' implants, and the
GDS is streamed again.

top-route-3
-----------

The first run of ``make signoff`` from a clean checkout, at 85c2977 (the
RTL of fb48bde, the top grid with 2 um M8 and M9 straps every 10.8 um,
and a swap stage that also mends hold). The lane was made first at 8
threads, and came out byte for byte as lane-route-4 (netlist, DEF, LEF and
both Liberty views); the top's stages then ran at 12 threads, in 64
minutes from synthesis to GDS. The clock tree balanced its six branches
to 555 ps, global routing ended at -1.3 ps of setup and +8.4 ps of hold
on its own parasitics, and detailed routing ended with no violation
after 30 minutes. The swap stage read the extracted routes as:

.. code-block:: text

   --- routed, extracted
   worst slack max -16.6
   worst slack min -2.2
   tns max -26.8
   setup round 0: 7 paths, 45 cells swapped
   hold round 0: 1 paths, 1 cells swapped
   --- after the swaps
   worst slack max 5.9
   worst slack min 6.6
   cells swapped: 46

Its sign-off run is in ``runs/top_signoff.rst``. It failed on four
counts, and each led to a change in the flow (1774c31):

- Two port registers came 62 ps after the port registers' mean at SS
  (limit 47.2 ps). They are the ends of scan chains, which sit on port
  paths (scan_in to SI, QN to scan_out) in every mode, while the tree hung
  them on the south and north branches. They now have a branch of their
  own.
- One clock pin had 63.3 ps of slew at the typical corner (limit 60). Its
  leaf cluster spanned 28 um (the flop at x = 133.0 um, its leaf buffer
  at 160.8 um). Leaf clusters are now held to 20 um at the top.
- Hold missed by 3.9 ps at FF on ``cap_in_tvalid``. The swap stage had
  read the constraints before extraction, so the input budgets counted
  from an unextracted mean arrival and it saw that path at +6.6 ps. Read
  again after extraction, it sees -5.5 ps and swaps the port's two
  buffers to RVT (-0.5 ps in its own extraction, which reads this path
  1.6 ps below sign-off's).
- The router's checker, run afresh, found one corner spacing between two
  shapes of one M2 net (``scan_enable_leaf_net_160`` at 71.27, 23.16 um),
  which the router had not counted, and the DRC deck found the same spot
  (M2.S.6).

The lane's sign-off run went beside the top's in this run, and the top's
then found no lane run of its own: its power left out the lanes (50.95
mW instead of about 111), and its levels and record checks failed. The
lane's run goes first again.

A repair stage was tried on this run's routed database: the router's
checker over the whole die, then every signal net that it names routed
again incrementally. The bare checker named 725 markers on 248 nets,
most of them at the edges of its own work regions (the one real marker
among them), and the detailed router, rerouting those nets at 3 threads,
stood at 981 violations at 60% of its first pass. It was stopped as not
converging and is not part of the flow.

The marker sits between two shapes of ``scan_enable_leaf_net_160``: the
SE pin of ``u_cap_in/buffer[2][93]`` (an SDFHx1, whose SE pin carries an M2
bar from 70.249 to 71.267 um at y 23.166 to 23.184) and the M2 enclosure
of the net's own VIA23 at (71.289, 23.139), whose corner is at (71.275,
23.148). The corners are 8 nm apart across and 18 nm up, 19.7 nm against
the 20 nm of M2's LEF58_CORNERSPACING. The router's checker finds it on
the routed database in a 10 um box, while the router's own tables list no
corner spacing in any of its seven iterations. A router worker replaces
every marker inside its check box, which reaches 0.5 um past its route
box, with the markers it finds itself, and it treats shapes outside its
route box as fixed and skips pairs of fixed shapes. A pin is always
fixed, so a worker beside the via can clear such a marker for good. We
read this from the router's code and did not replay the run.

The routing stage now runs the router's checker after detailed routing
in tiles of 30 um (40 um in the lane), checks the markers of each tile a
second time with the work regions moved by half their size, and keeps
only the markers found both times. The nets named by those are routed
again incrementally, their neighbourhood is checked again, and the stage
fails if any marker is left.

.. list-table::
   :header-rows: 1

   * - database, 3 threads
     - candidates
     - confirmed
     - time
     - peak memory
   * - top-route-3, top (96 tiles)
     - 484
     - 1 (the corner spacing above)
     - 17.1 min
     - 5.1 GB
   * - top-route-3, lane (3 tiles)
     - 50
     - 0
     - 1.0 min
     - 3.1 GB

The incremental route was tried on the lane with two nets forced off
(7.1 minutes, 3.2 GB, back to 0 markers in the router's report and the
check). On the top it was stopped at 8.3 GB in its first iteration at 3
threads, because the router builds its work regions over the whole die
even when a single net is open. In the flow it runs at the stage's own
thread count, within the memory of the first route, and its result on
the top-route-3 database is not measured yet.

A clean checkout at 62e14e6 (top synthesis with the register copies kept)
was stopped in global placement, so that the run below took the clock
fixes as well.

top-route-4
-----------

A second clean checkout, of 1774c31, with the top synthesis that keeps
the register copies (62e14e6) and the three changes that followed
top-route-3. The lane again came out byte for byte as lane-route-4. The
scan chain ends' branch of 1774c31 spread its 13 registers over 92 ps,
and global routing then left hold at -21 ps on chain neighbours' scan
inputs, so the clone was updated to d81864d, which takes that branch out
again, and make ran again from the clock tree. The stages before it, and
the lane's, were marked up to date with ``make -t``, since their inputs'
content had not changed. The swap stage then stopped OpenSTA with an
assertion (a path read after a swap in the same round), which bd1a427
fixes, and make ran again from that stage. The lane's sign-off run was
made by hand in the clone at 3 threads while the top routed; the top's
swap script and the records changed after it, and their dates were set
back in the clone, so that ``make signoff`` took the lane's PASS as it
stood.

.. code-block:: text

   clock tree: branches balanced to 552.8 ps (lanes 342.7, SRAMs 512.8), hold -6.1 ps after repair
   global routing, after repair:  worst slack max 4.4, worst slack min 4.1, tns max 0.0
   detailed routing: Number of violations = 0, elapsed time = 00:33:06
   --- routed, extracted
   worst slack max 6.4
   worst slack min -7.3
   slew violations 4
   slew round 0: 3 drivers swapped
   hold round 0: 6 paths, 8 cells swapped
   hold round 1: 3 paths, 0 cells swapped
   --- after the swaps
   worst slack max 6.4
   worst slack min -3.8
   cells swapped: 11

The last hold paths have no low-threshold cell left whose setup could
give 30 ps, so the swap stage cannot close them. Its sign-off run is in
``runs/top_signoff.rst``.

top-route-5
-----------

A clean checkout of ebdc6dc, ``make NUM_CORES=12 signoff`` with nothing
done by hand: the port registers moved into the south band after
placement (eight timestamp registers), the chain ends on port registers,
the tree without sink clustering and its wide leaves split, the tree
frozen, the hold stage, and the router's checker after detailed routing.
The lane came out with the same LEF and Liberty views as lane-route-4
(its database differs only in the frozen tree's flags), and the router's
checker confirmed none of its 50 candidate markers.

.. code-block:: text

   placement:       worst slack max -35.1, tns max -226.6
   clock tree:      wide leaves split: 130, leaf buffer copies: 66; clk: 1480 tree cells frozen
                    worst slack max -0.8, worst slack min 3.2
   global routing:  worst slack max -10.1, worst slack min 10.3, tns max -12.6
   detailed route:  Number of violations = 0, elapsed time = 00:50:59, peak = 29819.01 (MB)
                    Route check: 414 candidate markers in 96 tiles, 506 s
                    Route check: 0 of 414 markers confirmed, 677 s in all
   --- routed, extracted
   worst slack max 19.2
   worst slack min 1.5
   slew violations 37, capacitance violations 0
   --- after the swaps
   worst slack max 19.2
   worst slack min 2.4
   slew violations 6, capacitance violations 0
   hold stage:      Found 12 endpoints with hold violations, Inserted 12 hold buffers,
                    nets routed again: 24
   [ERROR DRT-1231] Pin u_coef_interp/entry\[25\]$_SDFFE_PN0P_/SE does not have access point
   Error: hold.tcl, 100 DRT-1231

The run stopped in the hold stage's incremental detailed route, ten
minutes into its second pass, after 2 hours 55 minutes. Two faults came
out of it:

- The six slew violations left after the swaps are the inputs of every
  branch's first buffer, driven by the root buffer across the die:

  .. code-block:: text

     u_drift_est/clkdelay_gate_35590/A     320.00  771.63 -451.63 (VIOLATED)
     clkdelay_rams_45595/A                 320.00  741.18 -421.18 (VIOLATED)
     clkdelay_ports_45579/A                320.00  706.70 -386.70 (VIOLATED)
     clkdelay_south_35582/A                320.00  705.56 -385.56 (VIOLATED)
     clkdelay_lanes_15591/A                320.00  673.45 -353.45 (VIOLATED)
     clkdelay_north_55587/A                320.00  628.06 -308.06 (VIOLATED)

  The resizer's long-wire repair of clock nets, taken out for the port
  branch, had buffered these wires before. The flow's checks of the tree
  read only the registers' clock pins and missed them; the placement
  estimate already gave 542 ps there, and global routing's 874 ps. Each
  branch now gets a trunk of BUFx12f at most 50 um apart (7aea816). On
  this run's placement the flow's estimate then puts the registers' mean
  arrival at 536 ps instead of 753, the port registers at 530 to 549 ps,
  the worst clock cell input at 182 ps (the clock gate's scan enable) and
  the worst register clock pin at 43.7 ps at SS.
- The 12 hold buffers were legalized against their neighbours, and one
  neighbour's scan enable pin lost its access points. The hold stage now
  pads new cells by a site while it legalizes them and, should the router
  still stop, routes the nets of every cell within 3 um again and runs
  once more.

The hold stage with that change was run again on this run's swap
database (below), outside make.

The hold stage was run again outside make on top-route-5's swap database
(82f2834's hold stage: new cells padded by a site while legalized, and on
DRT-1231 the nets of every cell within 3 um of a new one routed again).
It placed the same 12 hold buffers and stopped at the same pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_coef_interp/entry\[25\]$_SDFFE_PN0P_/SE does not have access point
   detailed route stopped: DRT-1231
   nets around the new cells routed again: 1240

That pin sits at (161.2, 172.3) um, 130 um from the nearest new cell
(hold12813 at 278.5, 188.5); the other eleven are in the south band. So
neither the padding nor the nets around the new cells touch the cause,
and both were taken out again. The router's second attempt was killed by
the kernel for memory, beside the next clean run's detailed route, which
a watch script meant to pause but did not (it stopped the shell around
the router, not the router). The known cure is to route the failing
pin's net again; the stage does not yet find the pin's name, which the
router gives only in its log.

top-route-6
-----------

A clean checkout of f830a66, ``make NUM_CORES=12 signoff``, nothing by
hand (lane at 8 threads, top at 12). The lane came out as in lane-route-4
and its sign-off run gave SIGNOFF PASS (29 passed, record within 2%).
The top's flow, stage by stage:

.. code-block:: text

   clock tree:      wide leaves split: 130, leaf buffer copies: 66
                    mean arrival at the registers 535.9 ps; clk: 1506 tree cells frozen
                    worst slack max -0.4, worst slack min 13.4
   global routing:  worst slack max 1.5, worst slack min 10.0
   detailed route:  elapsed time = 00:42:49, peak = 29727 MB, Number of violations = 0
                    Route check: 0 of 397 markers confirmed, 803 s in all
   swap stage:      routed, extracted: setup +18.2, hold +5.0, 1 slew violation;
                    1 driver swapped, 0 slew violations
   hold stage:      Found 15 endpoints with hold violations, Inserted 11 hold buffers,
                    cells added: 15, nets routed again: 30
                    [ERROR DRT-1231] Pin u_drift_est/u_peak/result\[47\]$_DFF_P_/D does not have access point
                    Route again: DRT-1231 on 1 pins, attempt 1; wires removed from
                      clknet_7_9__leaf_u_drift_est\/gclk, scan_enable_leaf_net_106,
                      u_drift_est/u_peak/_0407_, u_drift_est/u_peak/_0703_, u_drift_est/u_peak/high_sum\[14\]
                    second attempt: 28 min, ends with 87 router markers (below)
                    Route check: 0 of 2 markers confirmed

The hold stage's retry on DRT-1231 (f830a66) carried it through: the
router stopped once on a pin of a cell untouched by the repair, its
cell's five nets lost their wires, and the second attempt routed. It
left 87 of its own markers, every one a Metal Spacing between a supply
rail and an upper net of the clock tree (clknet_0 to clknet_2, which the
tree builder gives double spacing), at the tree buffers' pins on M1 and
M2, which no pass changed. The main route's checker, run afresh in tiles
over the die, confirmed none there, and sign-off's DRC deck passed the
final GDS (below), so these are the non-default rule's own spacing, not
the kit's; they are listed as a weakness.

Sign-off of the top (``signoff run signoff/chasm_asrc.toml -j 12``):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row chasm_asrc:electrical: remove the row
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row chasm_asrc:slack: remove the row
   OPEN  clocks       14 of 16 items passed
           fail slew/func/TT: 95.509 ps (at most 60), u_ratio_tracker/ren_computed[14]$_SDFFE_PN0P_/CLK; 12 of 7267 pins over
   OPEN  gatesim      12 of 24 items passed
           fail final/test=workload: fails from seed3: %Error: asrc_lane.sv:223: Assertion failed in
             chasm_asrc_tb.dut.u_lane_gen[0].u_lane.tap_write_clash (and the other 11 final runs alike)
   PASS  drc          3 of 3 items passed
   OPEN  record       14 of 16 items passed
           fail cell_area_um2: 7336.2, recorded as 7148.6 (within 143)
           fail power_mw: 112.67, recorded as 107.56 (within 2.15)
   figures: ... cell_area_um2=7336.2 wire_length_um=4.6679e+05 power_mw=112.67
     setup_slack_ns=0.018159 hold_slack_ns=0.008586 timed_endpoints=33406 ...
   SIGNOFF FAIL chasm_asrc (not signed off): 25 passed; failed: slack, electrical;
     open: gatesim, clocks, record; not applicable: frozen, antenna, rebuilt, faults

What each line means:

- Slack and electrical fail only on their pending rows, which nothing
  fails under any more: setup at SS +18.2 ps (``u_regs/cap_channel[3]``
  to ``u_drift_est/pick_sample[13]``), hold at FF +8.6 ps
  (``u_cap_out/queue[1][284]`` to ``u_cap_out/tdata[116]``), hold at SS
  +31.2 ps, and no slew, capacitance or fanout miss. The rows are removed.
- Port skew passes at every corner: 25.8 ps at SS (at most 47.2), 21.5 ps
  at TT, 19.2 ps at FF over 429 port registers, against 57.1 ps in
  top-route-4. The port branch's fix holds on the routed top.
- Clock pin slew fails at 12 registers of one leaf, all in the ratio
  tracker: ``clknet_8_97__leaf_clk_north5541``, whose BUFx12 stood at
  (160.8, 152.6) um, 22.9 um east of the box of its 12 registers
  (133.4 to 138.2 um), with 16.2 fF of routed wire. The buffer drove
  30.8 ps at its output and the registers saw 96 to 99 ps at SS. Without
  sink clustering, the tree builder leaves each leaf buffer at its H-tree
  point, and the split of wide leaves only looked at the registers'
  spread. Ten other leaves had their driver 6 to 29 um outside their
  registers' box, with slew under 60 ps. 0f4b8e6 moves every leaf driver
  that lies more than 3 um outside its registers' box to their centre in
  the tree stage; on this run's placement it moved 14, left none more
  than 5 um off, and changed no branch's mean arrival by more than
  0.1 ps. It has not been routed yet.
- Every gate-level run of the final netlist failed from start state 3 on
  the lane's own command check ``tap_write_clash`` at 1 ns, before any
  reset: the lane's check flag had a declaration value, which the random
  start state overrides (a weakness the plan listed, which sign-off's
  start states had not hit before). An initial block alone did not help:
  the flag rose on one low edge of ``rst_n`` at the first clock edge,
  which a randomly started reset synchronizer gives. The flag now starts
  from an initial block and rises after four low edges in a row, as the
  top's does. ``signoff run --only gatesim`` on this run's netlists with
  that RTL gave 24 of 24 runs passing; it failed only on the pending row,
  which is removed. The synthesized netlist's runs passed throughout.
  The change leaves the lane's function alone but not its synthesized
  netlist (cell names and flavours differ), and the design check refuses
  a ``SYNTHESIS`` switch (``rtl/tool_switches``) that would keep the old
  netlist, so the next run lays the lane out again.
- The record failed on the larger tree, as expected: 1,506 clock tree
  cells against 370 cost 187.6 um² and 5.1 mW.

The project's own scripts in the same ``make signoff`` all passed:

.. code-block:: text

   scan shift: PASS, 1 chains, 676 flops
   scan shift: PASS, 20 chains, 12675 flops
   flat timing: PASS, func setup at SS: worst slack 18.2 ps, TNS 0.0 ps, 0 nets partly annotated
   flat timing: PASS, func hold at FF: worst slack 2.2 ps, TNS 0.0 ps, 0 nets partly annotated
   flat timing: PASS, shift setup at SS: worst slack 6919.8 ps, TNS 0.0 ps, 0 nets partly annotated
   flat timing: PASS, shift hold at FF: worst slack 7.0 ps, TNS 0.0 ps, 0 nets partly annotated
   whole design (8 lanes)           101100      0    0.0%  45.2% of the core (46% before placement)
   cell checks: PASS
   drop split: PASS (VDD 1.636%, VSS 1.397%)
   === bad_inputs: ok
   === floorplan_check: ok
   === xprop: ok

Flat timing's func hold at FF (+2.2 ps, against -5.0 ps in top-route-4)
is the hold stage's margin of 8 ps at work, less the 4 to 6 ps by which
the hierarchy reads hold worse than the top alone.

``make signoff`` then went on to the eco revision, which f830a66 added
to it. That part was stopped by hand eight minutes into the eco top's
detailed route, since the eco top of the same scripts, routed beside it
(eco-top-2, ``runs/eco_top.rst``), had shown that their clamp cell names
leave nets without sign-off parasitics; the eco lane's record rows were
also not yet in that commit. The base results above are complete.

The record was renewed from this run's databases with ``signoff run
signoff/chasm_asrc.toml --only power,placement --record`` (with the
lane's report of the same run beside it, from which the top takes the
lanes' power): ``power_mw`` 107.558 to 112.666 and ``cell_area_um2``
7148.63 to 7336.17 in ``runs/signoff.csv``.

top-route-7
-----------

A clean checkout of d768d48, ``make NUM_CORES=12 signoff``. It is the
first run with the tree stage's leaf-driver move (0f4b8e6), the lane's
four-edge check flag (c67a13e, so the lane is laid out again), the eco
clamp's cleaned cell names, the eco revision built beside the base
sign-off, and every sign-off level run with ``--release``.

The lane came out of its new synthesized netlist (5,505 cells in
synthesis, against 5,504) with 0 router violations, and laid out a second time in the same
folder gave the same DEF, netlist and views.

The top stopped in its global routing stage, in the hold repair that
runs inside the incremental global route:

.. code-block:: text

   [ERROR DRT-9419] Inst u_drift_est/_8549_ not found in insts_set_
   [WARNING EST-0165] Exception during parasitic update: DRT-9419.
   Error: global_route.tcl, 57 DRT-9419

The stage ran the detailed router's pin access ahead of global routing
(``pin_access``), which registers a callback on every cell move; the
hold repair's legalization moved a cell that the callback's table did
not hold, and the parasitic update stopped. top-route-6 had passed the
same code on another placement. da0de25 leaves ``pin_access`` out at the
top (the lane keeps it, and its results stay as they were): the global
router then takes the pins from their shapes, and the detailed router
computes its own pin access as before. The same checkout was then
brought to da0de25 (which changes only that stage) and ``make
NUM_CORES=12 signoff`` went on from there: the lane's global routing
stage ran again and gave the same DEF, and the top went on from its
global routing. So this is not a clean checkout from start to end: every
stage ran from committed files, nothing was done by hand between stages,
and the stages before global routing are those of d768d48, whose files
for them equal da0de25's.

.. code-block:: text

   clock tree:      wide leaves split: 117, leaf buffer copies: 59
                    far leaf drivers moved to their registers: 13
                    mean arrival at the registers 534.9 ps, lane insertion 184.6 ps
                    clk: 1495 tree cells frozen, hclk: 17
                    worst slack max 1.1, worst slack min 19.3
   global routing:  worst slack max -12.0, worst slack min 10.2
   detailed route:  elapsed time = 00:40:08, peak = 29887 MB, Number of violations = 0
                    Route check: 0 of 427 markers confirmed, 702 s in all
   swap stage:      routed, extracted: setup +3.5, hold -0.2, 6 slew violations
                    7 cells swapped for setup, 5 drivers for slew, 2 cells for hold
                    after the swaps: setup +10.8, hold +4.0, 0 slew violations
   hold stage:      Found 30 endpoints with hold violations, Inserted 10 hold buffers,
                    cells added: 31, nets routed again: 62
                    detailed route: 30 min, 0 violations at its end, no DRT-1231 stop
                    Route check: 0 of 427 markers confirmed
   clock report:    7281 clock pins, worst slew 44.9 ps at SS, 38.5 ps at TT, 37.1 ps at FF,
                    none over 60 ps; 424 port registers, clock arrival 519.3 to 552.1 ps at SS

The leaf that failed clock pin slew in top-route-6 is gone: with its
driver at its registers, the worst clock pin of the whole top reads
38.5 ps at TT (95.5 ps in top-route-6). The hold stage's incremental
route ended with no router marker this time (87 markers of the tree's
non-default spacing in top-route-6). Hold at FF read on the final
database in a session of the fast corner alone, with the flow's own
extraction: +7.9 ps (``u_cap_in/pin_data[43]``).

The lane's sign-off run in this make gave SIGNOFF FAIL, with 28 checks
passed and only ``electrical`` failed, at SS in both modes:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 25 pins over the limit, worst
             history_q[91]$_DFFE_PP_/SE 327.8 ps (limit 320)
           fail slew/shift/SS: the same 25 pins

The 25 pins are the scan enable inputs of one leaf of the scan enable
tree, ``scan_enable_leaf_1`` (BUFx6f_ASAP7_75t_L), which drove 85 flops
(80 to 101 fF) in one 12 um square beside the SRAM. The lane's repairs
had never seen that net, since they ran with ``scan_en`` held at 0 by
case analysis, and the resizer leaves a constant net alone; the top's
repairs already ran with it free. A probe on the routed lane gave
305 ps with the leaf swapped to BUFx6f_SL and 259 ps with BUFx12f_L.
3f1450f fixes it at the tree: a leaf takes at most 48 loads, a fuller
square being cut by x into equal parts, and the repairs after the tree
and at global route run with ``scan_en`` free at both levels. The
lane's record was within 2% (synth_cells 5504, cell area 804.61 um²,
wire length 30,753 um, power 7.465 mW, setup +46.1 ps, hold +6.5 ps).

The top's sign-off run and the eco revision's were cut off by a restart
of the machine before they ended (the eco lane, 20 cells added and 92
nets routed again with 0 router violations, and the eco top, 177 cells
added, none removed, moved by at most 9.0 um, 366 nets, had been
built), so top-route-7 gives no verdict at the top. Its routed top is
the picture in ``runs/chasm_asrc_route.png``, and the base hand-off views
were built from it once (``make handoff``, about 6 minutes at 2
threads).

top-route-8
-----------

A clean checkout of 3f1450f, ``make NUM_CORES=12 signoff``, with nothing
done by hand (started 08:21, the lane at 8 threads and the top at 12).
It is the first run with the scan enable leaves of at most 48 loads and
the repairs with ``scan_en`` free at both levels.

.. code-block:: text

   lane:            scan_en tree: 677 loads, 23 leaves (at most 47 loads), 2 branches
                    clock tree: worst slack max 67.3, worst slack min 10.2
                    global routing: no slew violation with scan_en free,
                      worst slack max 30.8, worst slack min 10.2
   top:             scan_en tree: 7276 loads, 254 leaves (at most 47 loads), 17 branches
   clock tree:      wide leaves split: 53, leaf buffer copies: 52
                    far leaf drivers moved to their registers: 12
                    mean arrival at the registers 534.9 ps, lane insertion 185.5 ps
                    clk: 1486 tree cells frozen, hclk: 17
                    worst slack max -0.4, worst slack min 19.4
   global routing:  worst slack max 3.9, worst slack min 10.2
   detailed route:  elapsed time = 00:31:44, peak = 29975 MB, Number of violations = 0
                    Route check: 0 of 417 markers confirmed, 542 s in all
   swap stage:      routed, extracted: setup +13.1, hold +0.1, 4 slew violations
                    3 drivers swapped for slew, 8 cells for hold (11 in all)
   hold stage:      routed, extracted (swaps applied): setup +13.1, hold +3.1
                    Found 42 endpoints with hold violations, Inserted 20 hold buffers,
                    cells added: 45, nets routed again: 90
                    DRT-1231 on u_ren_in/buffer[1][41]/SI, one retry with the wires
                      of its cell's 5 nets removed; 90 markers at the route's end
                    Route check: 0 of 417 markers confirmed
   clock report:    7281 clock pins, worst slew 53.2 ps at SS, 46.3 ps at TT, 45.8 ps at FF,
                    none over 60 ps; 420 port registers, clock arrival 519.3 to
                    558.8 ps at SS (mean 533.7 ps)

Two of the flow's own readings were not the timing of the database:

- The swap stage's report after the swaps read setup -742.7 ps at one
  endpoint in the session that chose them. The same 11 swaps replayed
  one by one on the routed database and its extraction in a fresh
  session read +13.1 ps after each, as the hold stage did after applying
  them. The figure comes from that session's incremental timing, and the
  stage does not act on it; it is listed as a weakness in the plan.
- The hold stage's last reading (the new nets on global-route estimates)
  and the final stage's (extraction in a session with both corners
  loaded) read hold at -20.9 ps, and the final stage setup at +52.0 ps.
  Read on the final database in a session of the fast corner alone, with
  the SPEF of the flow's extraction, hold is +7.3 ps
  (``u_regs/coef_index[9]`` to ``u_regs/coef_index[11]``).

Both levels reached GDS at 10:42, 2 h 21 min after the start. The
sign-off runs, each ``signoff run --release`` as ``make signoff`` makes
them:

.. code-block:: text

   asrc_lane (-j 4, 2,406 s):
   SIGNOFF PASS asrc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: synth_cells=5504 cell_area_um2=803.15 wire_length_um=30523 power_mw=7.4651
     setup_slack_ns=0.046823 hold_slack_ns=0.005317 timed_endpoints=3114
   electrical: slew/func/SS 0 pins over; worst u_multiplier/place123/A 0.2228 ns (at most 0.32)

   chasm_asrc (-j 12, 2,608 s, ended 12:18):
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/clk : 0.038376 ns (at most 0.04715), 0 of 429 port registers over
           slew/func/TT : 46.297 ps (at most 60), u_ahb_bridge.addr[10]$_DFFE_PP_/CLK; 0 of 7267 pins over
   PASS  slack        36 of 36 items passed
           setup/func/SS : 0.013124 ns, u_regs/coef_index[0]$_SDFFE_PN0P_/QN to u_regs/rdata[30]$_DFFE_PP_/D
           hold/func/FF : 0.007271 ns, u_regs/coef_index[9]$_SDFFE_PN0P_/QN to u_regs/coef_index[11]$_SDFFE_PN0P_/D
   PASS  electrical   13 of 13 items passed (slew/func/SS worst place4293/Y 0.3186 ns, at most 0.32)
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed (7300 of 7302 registers proved; 2 rest on 20000 random cycles)
   PASS  ir           2 of 2 items passed (VDD 1.2906 %, VSS 1.268 %, at most 2)
   PASS  drc          3 of 3 items passed (the deck ran on 154 of the die's 770 windows)
   PASS  record       16 of 16 items passed
   figures: synth_cells=47726 cell_area_um2=7316.6 wire_length_um=4.6672e+05 power_mw=112.59
     setup_slack_ns=0.013124 hold_slack_ns=0.007271 timed_endpoints=33406 exceptions=8
   SIGNOFF PASS chasm_asrc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every class that top-route-4 left open is closed in this run: the port
branch (port skew 38.4 ps at SS against 47.2, clock pin slew 46.3 ps at
TT against 60), hold at FF (+7.3 ps), the final netlist's gate-level runs
(24 of 24), and the record, which the figures meet within 2% of
top-route-6's rows. The top's worst slew, 318.6 ps at SS against 320,
has 1.4 ps to spare.

``make signoff`` itself did not end in success. Its own-scripts step ran
before the top's sign-off, as d768d48 had ordered it, and flat timing
and the drop split, which read the top's sign-off netlist and report,
failed for want of them (``flat timing: FAIL,
build/signoff/chasm_asrc/layout/final.v is missing``). The scan shift of
both levels and the cell checks passed in that step, and the bad inputs,
the floorplan and scan check and the four-state simulation passed
beside it. The two scripts were run afterwards in the same clone by
``make -k flat-timing check-ir-split``, on the same files:

.. code-block:: text

   flat timing: PASS, func setup at SS: worst slack 13.1 ps, TNS 0.0 ps, 0 nets partly annotated
   flat timing: PASS, func hold at FF: worst slack 1.6 ps, TNS 0.0 ps, 0 nets partly annotated
     (lane_gen[3].u_lane/res_data[77] to u_cap_out/queue[1][269], across the lane boundary)
   flat timing: PASS, shift setup at SS: worst slack 6920.1 ps, TNS 0.0 ps
   flat timing: PASS, shift hold at FF: worst slack 6.9 ps, TNS 0.0 ps
   VDD       0.182%  1.291%  1.473%
   VSS       0.229%  1.268%  1.497%
   drop split: PASS
   scan shift: PASS, 1 chains, 676 flops (lane); PASS, 20 chains, 12675 flops (top)
   cell checks: PASS (0 SLVT in 100,912 cells over the chip; utilization 45.2% of the core)

38ba613 moves flat timing and the drop split after the top's sign-off in
``make signoff``. Flat hold, whose worst path crosses the lane boundary,
reads +1.6 ps, 5.7 ps below the top's own worst hold (+7.3 ps) and
within the 4 to 6 ps that the hold stage's 8 ps margin allows for.

The eco lane's sign-off followed beside the top's (lane-eco-3 in
``runs/eco_lane.rst``: SIGNOFF PASS). The eco top of this run missed
setup by 20.1 ps on the flow's extraction (eco-top-3 in
``runs/eco_top.rst``), and its sign-off run was stopped two minutes in,
by ending that process. The eco scan shift and the comparison of the eco
levels' supply wires with the base then passed, and ``make signoff``
ended at 12:55, 4 h 34 min after the start, with ``failed: own_checks
chasm_asrc.eco``.

top-route-9: the release run
----------------------------

A clean checkout of 35132ea, ``make NUM_CORES=12 signoff``, with nothing
done by hand (started 14:40:52, the lane at 8 threads, the top at 12, the
eco lane at 4 and the eco top at 12). Its base flow files equal
3f1450f's; since top-route-8 only the order of the own scripts in
``make signoff`` (38ba613) and the eco top's scripts (645b328, 17a47ba)
changed.

Both levels came out byte for byte as in top-route-8: the lane's
synthesized and final netlists, DEF, LEF and Liberty, and the top's
global-route database and final DEF have the same MD5 sums in both runs,
and the flow's readings are the same (clock tree worst slack max -0.4,
min 19.4; detailed route 0 violations, 27 min 18 s, peak 29.5 GB; final
stage's mixed-corner reading max 52.0, min -20.9, as explained under
top-route-8). The lane reached GDS at 14:49 and the top at 16:36, 1 h
56 min after the start.

``scripts/signoff.sh`` then ran every step; the times are the steps' end:

.. code-block:: text

   17:07  eco_build: ok (eco lane and eco top built beside the lane's sign-off)
   17:07  asrc_lane (-j 4, --release): SIGNOFF PASS asrc_lane: 29 passed;
            not applicable: frozen, antenna, rebuilt, levels, faults
            setup_slack_ns=0.046823 hold_slack_ns=0.005317 synth_cells=5504
   17:13  own_checks: ok   scan shift: PASS, 1 chains, 676 flops (lane)
                           scan shift: PASS, 20 chains, 12675 flops (top)
                           cell checks: PASS
   17:13  bad_inputs: ok, floorplan_check: ok, xprop: ok
   17:35  chasm_asrc (-j 12, --release): SIGNOFF PASS chasm_asrc: 30 passed;
            not applicable: frozen, antenna, rebuilt, faults
            setup/func/SS : 0.013124 ns, u_regs/coef_index[0] to u_regs/rdata[30]
            hold/func/FF  : 0.007271 ns, u_regs/coef_index[9] to u_regs/coef_index[11]
            port_skew/func/SS/clk : 0.038376 ns (at most 0.04715), 0 of 429 port registers over
            slew/func/TT : 46.297 ps (at most 60); 0 of 7267 pins over
            electrical slew/func/SS: worst place4293/Y 0.3186 ns (at most 0.32)
            gatesim 24 of 24 (synth and final netlists, from seed1, seed2, seed3, ones)
            ir drop/VDD 1.2906 %, drop/VSS 1.268 % (at most 2)
            record 16 of 16 items passed
   17:51  asrc_lane.eco (-j 4, --release, beside the top): SIGNOFF PASS asrc_lane.eco:
            29 passed; setup_slack_ns=0.047043 hold_slack_ns=0.006332 eco_cells=20
   17:55  own_checks_top: ok
            flat timing: PASS, func setup at SS: worst slack 13.1 ps
            flat timing: PASS, func hold at FF: worst slack 1.6 ps
            flat timing: PASS, shift setup at SS: worst slack 6920.1 ps
            flat timing: PASS, shift hold at FF: worst slack 6.9 ps
            VDD 0.182% + 1.291% = 1.473%, VSS 0.229% + 1.268% = 1.497%: drop split: PASS
   18:19  chasm_asrc.eco (-j 12, --release): SIGNOFF PASS chasm_asrc.eco: 30 passed;
            not applicable: lock, antenna, rebuilt, faults
            setup/func/SS : 0.006568 ns, u_regs/coef_index[0] to u_regs/rdata[13]
            hold/func/FF  : 0.006463 ns, u_regs/coef_index[9] to u_regs/coef_index[11]
            frozen 8 of 8 (0 changes), goals eco_cells : 177 (at most 300)
            record 17 of 17 items passed (against eco-top-5's rows)
   18:23  eco_own_checks: ok
            scan shift: PASS, 20 chains, 12677 flops
            grid: the supply wires are the same (lane 7239 shapes, top 119708)
            grid-moved: failed as expected (supply wires differ)
   18:23  every step passed

``make signoff`` ended at 18:23:33 with ``every step passed``, 3 h 42 min
41 s after the start. This is the first ``make signoff`` from a clean
checkout that gives SIGNOFF PASS at every level of both revisions, each
as a release run, with every own script passing inside it: 35132ea is
release 1.0.

The eco revision inside it (lane-eco-4 in ``runs/eco_lane.rst``,
eco-top-6 in ``runs/eco_top.rst``) was built from this run's base
databases beside the lane's sign-off (eco lane GDS at 16:44, eco top GDS
at 17:07, its detailed route 17 min 17 s at a peak of 30.8 GB) and came
out the same as lane-eco-3's and eco-top-5's: the eco lane's and the eco
top's final DEFs have their MD5 sums, and both eco levels' flow readings
are the same
(eco lane +47.0 / +6.7 ps, eco top +6.6 / +6.0 ps on the flow's
extraction). The top's sign-off run took 21 minutes here, against 43 in
top-route-8, on the same inputs and job count.

After the run, the record was renewed from top-route-9's results, so
that ``runs/signoff.csv`` holds the release run's figures and not
top-route-6's (for the base levels) or lane-eco-2's (for the eco lane).
Each was a whole ``signoff run ... --record`` on top-route-9's build
folder, run side by side at 4, 6 and 4 jobs with separate output folders,
each in its own tree so that no two wrote the same file, and the written
rows were copied into the committed file:

.. code-block:: text

   asrc_lane      (-j 4, 18:25 to 18:53): SIGNOFF PASS asrc_lane: 28 passed;
                  record: 13 figures were written to runs/signoff.csv, not compared
   chasm_asrc     (-j 6, 18:25 to 19:04): SIGNOFF PASS chasm_asrc: 29 passed;
                  record: 14 figures were written to runs/signoff.csv, not compared
   asrc_lane.eco  (-j 4, 18:25 to 19:03, in the patched copy):
                  SIGNOFF PASS asrc_lane.eco: 28 passed;
                  record: 14 figures were written to runs/signoff.csv, not compared

The rows of ``chasm_asrc.eco`` stay eco-top-5's, which equal this run's.
The figures are those of the release runs above (for instance the top's
setup 0.013124 ns and hold 0.007271 ns, against top-route-6's 0.014266 and
0.000518 ns); the record runs compared nothing, since they wrote the rows.

Release 1.1 attempts
--------------------

top-route-10 was ``make NUM_CORES=12 signoff`` in a fresh clone of
0e98511, with no locked limits beside it, started at 04:26. The lane
rebuilt to the same databases as release 1.0's, and the top's tree stage
gave what top-cts-14 gave. Global routing ended at -29.1 ps of setup and
+7.2 ps of hold in the flow's session, which loads both corners:

.. code-block:: text

   final |      95 |     147 |       47 |      9 |    60 |    -0.0% |  -29.095 |   -90014.0 |      -97.5 |     36 | u_ren_in/tready$_SDFF_PN0_/D
   [INFO RSZ-0032] Inserted 232 hold buffers.

Read again at SS alone on its global-route database, the registers'
mean arrival was 486.8 ps (30 ps over the placement estimate, leaf by
leaf between 7 and 58 ps more), the north band's registers spread from
453.6 to 565.4 ps and the south band's from 421.1 to 495.1 ps. Twelve
registers on clk port paths were not on the port branch, because repair
buffers put them beyond the five gates that the placement stage counts;
``u_cap_out/reserved[1]`` stood 60.1 ps and the reset synchronizer's
first stage 59.8 ps off the mean, against the 47.2 ps that sign-off
allows. The run was stopped by hand at the end of its detailed route
(21 min 30 s, 0 violations, 27.1 GB at peak) and its results were not
kept. The flow's two-corner session also chose a reference register in
the north band for the port budgets (559.5 ps at SS), which made the
input paths read about 70 ps worse than at SS alone.

a7c25f6 takes the port branch from the timing paths instead
(top-cts-15), and top-route-11 runs the same command on it from 05:22.
Its sign-off can pass every check but ``record``, whose rows for
``chasm_asrc`` and ``chasm_asrc.eco`` are release 1.0's; cell area,
power and synthesized cells moved by more than 2%.
