Chasm-ASRC integration notes
============================

``chasm_asrc`` is delivered as one hard block, placed once on the chip. It
contains eight copies of the hardened lane ``asrc_lane``, fourteen SRAM
macros and the top's own logic, and it is planned at about 315 x 197 um of
core with a narrow pin margin around it. The outline is recomputed from the
first synthesis and fixed at RTL freeze. The final size, timing, power and
drop figures are in the README's results table.

Two revisions are delivered, ``base`` and ``eco``, the second with the
round-half-to-even lane output and the drift clamp (Chasm-ASRC design plan,
section Late changes). Both have the same outline, pins, clock tree and
power grid, so a chip floorplan made for one serves the other. Only the
GDS, netlist, SPEF and Liberty differ.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - corners or modes
   * - GDS
     - the routed block with the lanes merged in, SRAMs as empty references
     -
   * - LEF
     - outline, pins, routing obstructions on M1 to M7, supply pins on M9
     -
   * - Liberty
     - timing model of the block from its clock pins, one corner for each
       session that writes it
     - SS (setup) and FF (hold)
   * - netlist
     - final Verilog of the top and the lane, with scan
     -
   * - SPEF
     - parasitics of the top, and of the lane, to be read for each of the
       eight instances
     - one set, as ASAP7 has one set of extraction rules
   * - SDC
     - the block's constraints
     - ``func`` and ``shift``

The Liberty views are written from constraints without a driving cell on
the clock ports, because the timer would otherwise add that cell's delay to
every arc. Their arcs include the block's insertion delay from the clock
pins to the port registers.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - kind
     - function mode
     - shift mode
   * - ``clk``
     - core clock
     - 1.06 GHz (0.943 ns)
     - 100 MHz
   * - ``hclk``
     - AHB-Lite clock, asynchronous to ``clk``
     - 400 MHz (2.5 ns)
     - 100 MHz
   * - ``rst_n``
     - core reset, active low, asynchronous at the pin
     - passes a two-stage synchronizer into ``clk``
     -
   * - ``hresetn``
     - AHB reset, active low, released on an ``hclk`` edge
     - used straight from the pin, timed as an ``hclk`` input
     -

All registers in the block have a synchronous reset, so both clocks must
run while either reset is low. Each reset must stay low at least for the
minimum given in Chasm-ASRC interface, section Resets, which is counted in
cycles of both clocks. Either reset may be asserted at any time, alone or
with the other. ``rst_n`` may come from any source, since the block
synchronizes its release. ``hresetn`` must come from the AHB fabric's reset,
released on an ``hclk`` edge as AHB-Lite requires. A synchronizer in front
of it would cost the first transfer after the release.

Port budgets
------------

The budgets are the part of the cycle that the chip may use outside the
block. They count from the mean clock arrival at the block's port registers,
not from the clock pin, so the block's insertion delay drops out. The chip's
clock must reach the neighbouring flops at that arrival, which the Liberty
views give. The stream, timestamp and AHB-Lite pins are driven by or captured in
registers inside the block.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside, maximum
     - outside, minimum
   * - DSP cluster streams
     - ``cap_out_*``, ``ren_in_*``
     - clk
     - 380 ps, inputs and outputs
     - 0
   * - audio port streams
     - ``cap_in_*``, ``ren_out_*``
     - clk
     - 470 ps, inputs and outputs
     - 0
   * - timestamps
     - ``ts_valid``, ``ts_value``
     - clk
     - 470 ps
     - 0
   * - AHB-Lite
     - ``ahb_*``, ``hresetn``
     - hclk
     - 1,000 ps, inputs and outputs
     - 0
   * - scan, chains 0 to 18
     - ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - clk, shift mode
     - 5 ns
     - 0
   * - scan, chain 19
     - ``scan_in[19]``, ``scan_out[19]``
     - hclk, shift mode
     - 5 ns
     - 0

For an input, the chip's path from its launching flop to the block's pin
may take up to the maximum, and the block's hold check assumes that the
data changes no earlier than the reference arrival. For an output, the block's data is at
the pin the maximum ahead of the next edge, and it changes no earlier than
the reference arrival, so any hold margin that the receiving flop needs is
the chip's. ``rst_n`` has no budget. Its delay to the first synchronizer
stage is bounded to one ``clk`` period inside the block.

Pins
----

All signal pins are on the south and west edges. The LEF gives each pin's
position.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - order
   * - south
     - M5
     - 557
     - west to east: ``cap_in_``, ``cap_out_``, ``ren_in_``, ``ren_out_``,
       ``ts_``. Within a stream ``tdata`` from bit 0 to 127, then
       ``tvalid``, ``tready``, ``tlast``. The timestamp group is
       ``ts_value`` from bit 0 to 31, then ``ts_valid``.
   * - west, beside the north band
     - M4
     - 95
     - south to north: ``hresetn``, ``hclk``, ``ahb_hresp``,
       ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hready``, ``ahb_hwdata``,
       ``ahb_hprot``, ``ahb_hburst``, ``ahb_hsize``, ``ahb_hwrite``,
       ``ahb_htrans``, ``ahb_haddr``, ``ahb_hsel``, each bus from bit 0
   * - west, below it
     - M4
     - 37
     - south to north: ``scan_out``, ``scan_in``, ``scan_en``, ``rst_n``,
       ``clk``, each bus from bit 0

The south order is the DSP cluster's, so the streams can be routed to it
without crossing. The south pins stand about 0.56 um apart, so the chip's
routes to them should leave on M5 or change layer close to the edge. The
block uses M1 to M7 for signals, and the chip should route no signals over
it.

Drivers and loads
~~~~~~~~~~~~~~~~~

The block's constraints assume that each data input is driven by a
``BUFx2_ASAP7_75t_R`` or a stronger cell, and that each output sees at
most 4 fF. The chip must place a buffer near the pin where its route is
longer than that load allows.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, and its drop is analysed
at the typical corner (0.7 V). Its grid ends in an M8 and M9 mesh, and the supply pins are on M9. The static
drop limit of 3% of the supply is counted from the bumps and shared between
the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.7 V
     - measured from
   * - ``chasm_asrc``
     - 2%
     - 14 mV
     - the bumps to the cell and macro pins, the lanes' M6 pins included
   * - ``asrc_lane``
     - 1%
     - 7 mV
     - the lane's M6 supply pins

We assume that ``VDD`` and ``VSS`` bumps alternate in a regular array over
the block, with each rail's bumps about 50 um apart in both directions, and
that each bump feeds the M9 straps of its rail beneath it. If the chip's
bump plan is sparser than that over the block, the drop must be analysed
again with the chip's bumps. The drop in the package and in the bumps is
the chip's.

The SRAM views carry no power, so the analysis adds 3 mW for each 256x128
and 2 mW for each 256x64. Of these, the top holds five 256x128 and the
256x64, and each lane one 256x128.

SRAM views
----------

The fourteen SRAMs are the kit's fakeram macros (``fakeram_256x128`` and
``fakeram_256x64``). They have one typical timing view and no layout.

- Sign-off derates their timing by 10% instead of 5%, so the clock to
  output of 218 ps is taken as 240 ps. Figures that rest on these views
  are estimates, and the README's results table marks it so.
- Their inputs need 50 ps of hold at every corner, which the block meets
  with buffers at the pins.
- The GDS holds them as empty references. The chip must put real
  memories of the same footprint and pins in their place and time the block
  again with the memories' views.

Scan
----

The block is fully scanned with 17 chains of at most 700 flops. Each chain
stays within one clock domain. Clock gates are opened by ``scan_en``.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - contents
   * - 0 to 7
     - clk
     - lane 0 to lane 7, one chain each
   * - 8 to 15
     - clk
     - the top's clk flops
   * - 16
     - hclk
     - the AHB bridge

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - ``clk`` 1.06 GHz, ``hclk`` 400 MHz
   * - ``shift``
     - 1
     - both 100 MHz

``scan_en`` must be held static in each mode. Capture cycles with
``scan_en`` low are covered by the function mode timing. The chain order is
that of the final netlist.

What the chip provides
----------------------

- ``clk`` and ``hclk`` from unrelated sources at the frequencies above, and
  100 MHz on both for shift. The chip's tree ends at the block's clock pins
  and balances the neighbouring flops to the latency in the Liberty views.
- ``rst_n`` and ``hresetn`` as described above, with both clocks running.
- Timestamps from the audio port block's counter of ``clk`` cycles, as
  Chasm-ASRC interface, section Timestamps, defines them.
- Input drivers and output loads within the limits above.
- The bump array assumed above, or a drop analysis with the chip's bumps.
- The real SRAMs in place of the fakeram macros.
- A test controller that drives ``scan_en`` and the 17 chains.
