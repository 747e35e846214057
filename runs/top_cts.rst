Top clock tree
==============

The top's first trees were built on the netlist with the 39 clock gates
that synthesis inferred for register enables, behind which the drift
estimator also had its coarse gate.

top-cts-0: the lanes and SRAMs on the tree
------------------------------------------

Left to the tree builder, the lanes and SRAMs formed a macro tree, and the
registers' tree was padded to the lanes' insertion delay from their views
(270 to 306 ps at that time). The registers spread from 167 to 720 ps::

   167.3         network latency u_coef_interp/bank[3].sram/u_macro/clk
          719.6 network latency u_regs/coef_wdata[20]$_DFFE_PP_/CLK

The path to ``u_regs`` shows where the time went: the clock port's own net
(136 ps, 250 ps slew from the port's driver across the core), a leaf
buffer with a long wire (197 ps), and seven delay buffers (180 ps) that
pad the free branch to the gated ones. Hold repair took 3,118 buffers,
and setup read +0.7 ps after it. Global routing then left one net
(``u_regs/net4477``) over capacity on M7 in 153 cells along lane 7, where
M7 is the only layer that crosses a lane and its capacity was cut by the
flow's 25% adjustment.

top-cts-1: macros taken off the tree
------------------------------------

The SRAM and lane clock pins were taken off before the tree and hung on it
afterwards by arrival. Without the macros, the registers' mean arrival was
still 589 ps, so the lanes hung on leaf buffers and the SRAMs near them.
Hold repair then stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 2683 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -532.204 | -333584.969 | u_coef_interp/bank[2].sram/u_macro/wd_in[119]
   final |     150 |   10116 |            0 |    +1.8% | -404.242 | -129196.164 | u_coef_interp/bank[2].sram/u_macro/wd_in[119]
   [ERROR RSZ-0060] Max buffer count reached.

The spread came from the gated branches, each with a tree of its own, and
from the delay buffers that pad the free branch to them. Synthesis now
infers no clock gates at the top, so only the drift estimator's coarse
gate and the hclk tree remain besides the free clock. The enables cost
multiplexers instead. A repair that runs out of buffers no longer stops
the stage, M7 keeps its full capacity at the top, and lanes hang 25 ps
ahead of their target so that the top's pins into them need fewer hold
buffers.

The worst hold endpoint, an SRAM write data pin 532 ps short, was not
explained before the run was stopped, and no database of that run was
kept.

top-cts-2: no inferred gates
----------------------------

Without the inferred gates the tree builder made one register tree of
5,511 sinks (651 clusters, six H-tree levels), the drift estimator's gated
tree of 1,651 sinks and the hclk tree. It takes the drift estimator's gate
for a macro sink and names the register tree ``clk_regs``, which the first
hanging rule did not take for the free clock, so every macro hung on one
trunk buffer (setup -724 ps after repair). With ``clk_regs`` accepted, the
lanes hang on second-level buffers within 4 ps of their target and the
SRAMs on leaf buffers within 24 ps of theirs::

   mean arrival at the registers 548.4 ps, lane insertion 147.6 ps
   lane_gen\[0\].u_lane clock hangs on clkbuf_2_0_1_clk_regs at 372.6 ps, target 375.9 ps
   u_coef_interp/bank\[0\].sram/u_macro clock hangs on clkbuf_leaf_76_clk_regs at 510.1 ps, target 508.4 ps

Hold repair found 2,303 endpoints and inserted 6,868 buffers, after which
hold read +7.3 ps and setup -42.5 ps on placement parasitics. The mean
arrival of 548 ps is still far above the 300 ps that the plan allowed:
about 140 ps of it is the clock port's own net, which the port's driver
(BUFx2) drives across half the core to the root buffer.

top-cts-3 to top-cts-8: branches
--------------------------------

The register tree of top-cts-2 spread its registers from 244 ps (the drift
estimator's gated tree, whose gate the tree builder had put straight on
the clock net) to 690 ps, and its root stood in the lane row, so that a
branch that crossed the row had wires of up to 250 ps of slew::

   clkbuf_6_4__f_clk_regs/Y (BUFx12_ASAP7_75t_L)     19   46.3   29.5   35.2
   clkbuf_leaf_645_clk_regs/A (BUFx8_ASAP7_75t_L)          249.0   73.7

The clock pin now gets a BUFx16f beside it, and the clock is split into
branches that the tree builder builds one at a time: the 426 port
registers of the streams and timestamps (the plan's early, ungated
branch), the other registers south of the lanes, those north of them, the
drift estimator's gate, and the eight lanes. Each branch starts at a
BUFx12f in the middle of its sinks; the tree builder skips a net that one
of its own buffer cells drives (CTS-0105), so the branches are named to it
with -clk_nets. After the tree, every branch of registers is brought to
the latest mean by clock buffers in front of its first buffer, and the
lanes' branch to their insertion delay and 25 ps ahead of it.

top-cts-3 (the script's trial on the placement of top-cts-2) still hung
the lanes on one buffer, the root of the north branch, which slowed the
whole branch by about 100 ps (mean 458 to 565 ps, last register 684 ps)
and cost 7,401 hold buffers. With the lanes' own branch and the kit's
delay cells (HB1 to HB4) freed for hold repair, top-cts-4, on the
placement of the current RTL and lane views, gave (slow corner, placement
parasitics, after hold repair)::

   branch ports  mean arrival 504.2 ps, 3 delay buffers, target 500.3 ps
   branch south  mean arrival 504.0 ps, 2 delay buffers, target 500.3 ps
   branch north  mean arrival 509.6 ps, 2 delay buffers, target 500.3 ps
   branch gate   mean arrival 495.5 ps, 0 delay buffers, target 500.3 ps
   branch lanes  mean arrival 320.3 ps, 0 delay buffers, target 290.2 ps
   [INFO RSZ-0032] Inserted 2330 hold buffers.
   worst slack max -0.0
   worst slack min 9.9

Per branch, from a script that traces each register's clock back to its
branch (same database):

.. list-table::
   :header-rows: 1

   * - branch
     - sinks
     - first, mean, last arrival (ps)
   * - port registers
     - 426
     - 483.4, 496.0, 523.7
   * - south
     - 2,622
     - 490.9, 504.3, 518.0
   * - north
     - 2,469
     - 468.7, 508.0, 663.6 (95% by 520.3)
   * - drift estimator's gate
     - 1,651
     - 485.4, 494.5, 503.3
   * - lanes
     - 8
     - 305.3, 319.4, 333.6

The lanes' branch arrives 30 ps after its target, since it cannot be made
earlier by adding buffers, so the lanes' registers meet the top's mean
instead of leading it by 25 ps. A few drift estimator registers on the
north branch arrive up to 155 ps late, on the leaf buffers on which the
drift estimator's SRAMs hang. The mean arrival, about 500 ps, is still
above the plan's 300 ps: the gated branch (gate, then a tree of four
levels) is the latest, and every other branch is padded to it.

top-cts-5 gave the SRAMs a branch of their own as well, since on the
north branch the drift estimator's SRAMs hung 160 um of wire away from
their buffer (374 ps of slew at the clock pin, and 165 ps of wire delay).
On their own branch the tree builder's last buffer still stood far from
the pins, and the typical corner read 140 to 244 ps of slew at the SRAMs'
clock pins (25 fF each) and up to 112 ps at the lanes' (the limit is 60).
top-cts-6 put a BUFx12 beside each macro clock pin; the lanes' branch
then came out 53 ps after its target, and top-cts-7 set the registers'
target late enough for the lanes and SRAMs to lead it as wanted (555 ps
instead of 498). The lanes and SRAMs are then on time, at the cost of
about 55 ps more latency everywhere.

Global routing on top-cts-5 (top-grt-3) had no overflow. Setup read
-102.0 ps before repair and +0.06 after; the hold repair that followed
(265 endpoints, -21.6 ps) took over ten minutes, and the stage ended at
-63.5 ps of setup and +6.4 ps of hold, with 484 slew violations, the worst
at the scan enable tree:

.. code-block:: text

   scan_enable_branch_13/A               320.00 2746.17 -2426.17 (VIOLATED)

The constraints hold scan_en at 0 by case analysis, and the resizer does
not repair a constant net. With the case analysis lifted for
repair_design alone, a trial on the database of top-cts-5 left no slew
violation (21 buffers in 14 nets), so the top's clock tree and global
routing stages now repair that way. top-cts-8 has all of it.

Port branch, before and after (top-cts-9 to top-cts-12)
-------------------------------------------------------

top-route-4 missed the port skew (57.1 ps against 47.2, at
``u_ratio_tracker/stamp[4]``) and the clock pin slew at the typical corner
(141.9 ps against 60, on 40 pins). Its tree database showed why. The
timing-driven placer had drawn eight of the ratio tracker's timestamp
registers 90 to 127 um north, to the tracker's logic above the lane row,
so the port branch spanned the row, and the tree's long-wire repair
(``repair_clock_nets``, RSZ-0048) put a BUFx24 on it:

.. code-block:: text

   wire5534 BUFx24_ASAP7_75t_L, net5517 (CLOCK):
      u_ratio_tracker/stamp_valid$_SDFF_PN0_ SDFHx1_ASAP7_75t_L CLK  (328.9, 90.0)
      clkbuf_leaf_2_clk_ports5511 BUFx8_ASAP7_75t_L A                (319.7, 126.8)
      clkbuf_leaf_4..8_clk_ports5511 BUFx8_ASAP7_75t_L A             (264.9 to 307.8, 8.5 to 34.2)

The fixes, each tried on the same placement (the flow's estimates at
SS and typical, no extraction):

- The port registers that the placer leaves above the south band are
  moved under their pins after global placement (8 in this placement, all
  timestamp registers). Holding all 428 under their pins through global
  placement instead stretched the stream units along the edge and left
  setup at -135.1 ps after placement against -44.0, so it was dropped.
- ``repair_clock_nets`` is gone, and the tree is marked dont_touch once
  built.
- The tree builder's sink clustering ignored its diameter: with 20 um
  asked, the port branch's 426 sinks went into 15 clusters, one of them
  30 registers 144 um wide, and 82 leaves over the die were wider than
  30 um. Clusters of 12 still gave 110 um. Splitting those leaves with
  copies of the leaf buffer on the same net gave slew under 54 ps, but
  hung 31 loads on one H-tree buffer and spread the port registers from
  687 to 774 ps; one hold path then read -23.2 ps. Eight port branches
  of their own, with clustering, pushed every register's target from
  780 to 864 ps and were stopped. Without clustering the H-tree's regions
  make the leaves, and a wide one is split only where registers are
  sparse.

.. list-table::
   :header-rows: 1

   * - tree
     - clock pin slew, worst at SS / typical (ps)
     - pins over 60 ps at typical
     - port registers' arrival at SS (ps)
     - clock tree cells
   * - clustered (as top-route-4), port registers moved
     - 121.2 / 106.8
     - 42
     - 708.8 to 764.6
     - about 370
   * - clustered, size 12
     - 85.7 / 75.2
     - 2
     - 713.4 to 763.2
     -
   * - clustered, wide leaves split
     - 53.3 / 47.2
     - 0
     - 687.2 to 774.2
     - about 610
   * - H-tree without clustering
     - 119.1 / 114.5
     - 9 (reset synchronizer, sparse north leaf)
     - 736.0 to 748.9
     - about 1,450
   * - H-tree without clustering, wide leaves split (top-route-5)
     - 43.7 / 37.7
     - 0
     - 731.9 to 750.7
     - 1,480 in the clk tree

The last is the flow. It costs about four times the clock buffers, and
at SS with default activities the clock group's power went from 4.1 to
9.3 mW in the flow's estimate; we take that for a port spread of 19 ps
and slew under 45 ps. Its routed figures are in ``runs/top_route.rst``
(top-route-5).

Release 1.1: the leaf-by-leaf tree
----------------------------------

Release 1.1 infers clock gates for the top's register enables and builds
the top's clk tree with its own script (``flow/scripts/cts_top.tcl``).
The trials top-cts-9 to -13 ran on release 1.0's RTL synthesized with the
gates (the flow of e725c56: 95 inferred gates and the drift estimator's
coarse gate over 6,267 of 7,181 clk flops). The trials below
ran the stage by hand from the same placed database, the first three
with ``CTS_TREE_ONLY=1``, which saves the tree before any repair. Figures
are the stage's own, at SS on placement parasitics, with the clock wires
estimated on M5. The flow's estimate read 750 ps for release 1.0's tree
where sign-off read 485 ps, so these are comparisons between trials, not
sign-off figures.

top-cts-9 put up to 16 clock pins in a leaf, drove the lanes' branch from
a head south of the row, and spaced the trunks' BUFx12f 50 um apart. The
lanes' pins sit on the row's north edge, so the branch crossed the row
twice, and the trunk alone took 4 stages of about 27 ps:

.. code-block:: text

   leaves: 122 free, 578 gate copies of 96 gates over 6267 flops
   branch lanes  mean arrival 285.6 ps after the tree
   clk_root4471           BUFx16f  (   4.2, 125.8) arr   46.2
   clktrunk_lanes_875     BUFx12f  (  44.4, 126.4) arr   83.4
   clktrunk_lanes_874     BUFx12f  (  82.2, 126.4) arr  110.4
   clktrunk_lanes_873     BUFx12f  ( 119.9, 126.4) arr  137.1
   clklanes_846           BUFx16f  ( 157.7, 126.4) arr  171.9

Most gated leaves held 12 or 13 flops, and 60 held 1 to 4 where a
gate's flops were spread. top-cts-10 took leaves of up to 24 pins within
30 um (434 gate copies instead of 578), a starter buffer beside the root
for each branch, so that the root drives five short wires (its delay fell
from 46.2 to 37.7 ps), and trunks of BUFx16f at most 120 um apart. Its
lanes' branch still stood on the south side, moved there by the rule that
keeps cells out of the lane row, and came out at 363.7 ps. top-cts-11
placed it on the side of the lane pins:

.. list-table::
   :header-rows: 1

   * - trial
     - free leaves / gate copies
     - lanes' pins (ps)
     - register branches after the tree (ps)
     - registers' mean after balance (ps)
     - tree cells
   * - top-cts-9
     - 122 / 578
     - 285.6
     - 364.8 to 374.3
     - 496
     - not counted
   * - top-cts-10
     - 110 / 434
     - 363.7
     - 330.0 to 355.4
     - 585.1
     - 290
   * - top-cts-11
     - 110 / 434
     - 246.9
     - 330.0 to 355.4
     - 455.6
     - 270

The lanes set the registers' mean: their pins must lead it by the lane's
185 ps insertion and 25 ps, so the register branches, which come out at
330 to 355 ps, are padded with four or five BUFx4 each to about 457 ps.
The balanced tree along the row takes six stages from the root to a lane
pin, each about 40 ps at SS with 75 um of M5 wire. Leaf cells matched
well: the gate copies (ICGx4) took 38.0 ps and the leaf buffers (BUFx8)
32.9 ps on average. No port register sits behind a gate. Within the
register branches the arrivals spread from 403 to 521 ps, most in the
north band (427.6 to 520.7 ps), which hold repair covers.

top-cts-12 ran the whole stage. Its first attempt stopped in the repair
after the tree, because the gate copies were marked dont_touch with the
rest of the tree and the resizer could not buffer their enable nets:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'clkgate_440/ENA' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_cap_sequencer/_0331_

The copies are now left free after the freeze (no ICG may be chosen by
the resizer, so none is sized). The rerun ended at -2.1 ps of setup and
+19.7 ps of hold, with 3,949 hold buffers, 3,360 of them on shift paths.
A shift hop inside a leaf has about 17 ps of hold at FF, below the 20 ps
that the stage keeps for every endpoint. top-cts-13 repairs the scan
inputs in a second pass with 8 ps (the first pass holds them false for
hold), since a hop inside a leaf shares its clock up to the leaf cell:

.. code-block:: text

   [INFO RSZ-0046] Found 1791 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 216 hold buffers.
   [INFO RSZ-0046] Found 20 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 21 hold buffers.
   worst slack max -1.8
   worst slack min 8.1
   hold buffers: 266, 21 on shift paths, 245 on functional paths

Release 1.0's tree stage, by comparison, left the top with 1,486 clk tree
cells, and its final database held 4,596 hold buffers on shift paths and
1,695 on functional paths (``doc/plan.rst``, Size).

top-cts-14 is the same stage on the release 1.1 RTL (without the dead
logic, 2251746), from its own synthesis and placement:

.. code-block:: text

   leaves: 108 free, 423 gate copies of 96 gates over 6267 flops
   leaf cell delay at SS: gate copies 38.2 ps mean of 423, leaf buffers 33.1 ps mean of 108
   branch ports  mean arrival 456.9 ps (424.1 to 470.9), 5 delay buffers, target 457.5 ps
   branch south  mean arrival 452.4 ps (406.0 to 474.1), 4 delay buffers, target 457.5 ps
   branch north  mean arrival 461.9 ps (426.1 to 517.3), 4 delay buffers, target 457.5 ps
   branch lanes  mean arrival 243.1 ps (242.4 to 243.7), 0 delay buffers, target 246.9 ps
   branch rams   mean arrival 414.2 ps (397.1 to 436.2), 3 delay buffers, target 417.5 ps
   clk tree: 268 cells, 423 gate copies; registers' arrival mean 457.2 ps, from 241.4 to 516.9 ps at SS
   worst slack max -0.6
   worst slack min 8.4
   hold buffers: 280, 30 on shift paths, 250 on functional paths

The eleven clk chains hold 642 to 660 flops in 41 to 60 leaves each.

top-cts-15 followed top-route-10's global route (``runs/top_route.rst``),
which put 12 registers on clk port paths outside the port branch, behind
repair buffers beyond the five gates that placement counts, up to 60 ps
off the mean arrival at SS. The port branch is now taken from the timing
paths that start or end at a clk port (430 registers), and its early
leaves are padded (tree only, on top-cts-14's placed database):

.. code-block:: text

   port registers: 430
   port leaves padded with 154 buffers, from 358.2 to 381.5 ps
   branch ports  mean arrival 449.8 ps (437.5 to 461.6), 3 delay buffers, target 457.5 ps
   clk tree: 434 cells, 423 gate copies; registers' arrival mean 455.2 ps, from 241.5 to 513.2 ps at SS

The padding costs 154 BUFx2, which brings the tree to 434 cells against
the aim of 750 at most.

top-cts-16 follows top-route-14c's port skew miss (``runs/top_route.rst``).
Sign-off measures each port register against the mean arrival at all
7,173 clk flops (423.5 ps at SS there), the mean that the port budgets
count from, not against the port registers' own mean (445.0 ps). The
tree stage had balanced the port branch like the other branches, to the
latest branch's mean, so it stood 10.2 ps after the flops' mean at this
stage and 21.5 ps after it routed; its registers spread from 423.4 to
471.0 ps, all at or after the mean. The port branch is now balanced
last, to the flops' mean less 10 ps, with BUFx4 steps and a last BUFx2
(19895bc; tree stage only, in top-route-14's clone on its placed
database, four threads):

.. code-block:: text

   port leaves padded with 146 buffers, from 381.2 to 399.7 ps
   branch south  mean arrival 456.0 ps (404.7 to 477.5), 4 delay buffers, target 458.4 ps
   branch north  mean arrival 460.9 ps (429.7 to 509.2), 4 delay buffers, target 458.4 ps
   branch lanes  mean arrival 245.2 ps (244.6 to 245.9), 0 delay buffers, target 247.8 ps
   branch rams   mean arrival 418.8 ps (401.3 to 441.5), 3 delay buffers, target 418.4 ps
   branch ports  mean arrival 438.1 ps (431.6 to 450.5), 2 delay buffers, target 444.9 ps
   clk flops' mean arrival 454.9 ps; port branch -16.9 ps from it
   clk tree: 420 cells, 424 gate copies; registers' arrival mean 455.5 ps, from 242.2 to 507.3 ps at SS
   worst slack max 2.8
   worst slack min 8.5
   hold buffers: 264, 22 on shift paths, 242 on functional paths

The port branch lands 6.8 ps under its target (the stop rule allows 8),
16.9 ps before the flops' mean on this stage's estimate. If routing moves
it by the same 11 ps as in top-route-14c, it reads about 6 ps before the
mean routed, and the port registers' routed spread there (48 ps) leaves
about 17 ps to the limit at SS.
