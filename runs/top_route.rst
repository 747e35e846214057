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

Not found yet: why the router's layer assignment leaves these vertical
runs on M3 and M5 over the lanes instead of lifting them to M7. The next
steps are to look at the gcell capacity of M7 over a lane, to keep the
scan chains and the clock's register tree from crossing the lane row
where a band can be served on its own side, and to give the north-south
nets the gaps at both ends of the row. No detailed routing, GDS or full
sign-off run of the top exists yet.
