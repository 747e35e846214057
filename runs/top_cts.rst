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
