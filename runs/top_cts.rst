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
