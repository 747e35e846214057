Chasm-ASRC integration notes
============================

``chasm_asrc`` is delivered as one hard block, placed once on the chip. It
contains eight copies of the hardened lane ``asrc_lane``
(``lane_gen[0].u_lane`` to ``lane_gen[7].u_lane``), fourteen SRAM macros
and the top's own logic. The die is 342.576 x 218.16 um and the core
338.256 x 213.84 um, fixed at RTL freeze. Signals are routed on M1 to M7
inside it, and M8 and M9 carry only its power grid.

Two revisions are delivered, ``base`` and ``eco``. They have the same
outline, pins, clock tree and power grid, so a chip floorplan made for one
serves the other (see Revisions below).

The views of both revisions and the figures below (unless they name
another run) are from top-route-22 (3460fd5), release 1.2's release run:
a ``make signoff`` from a clean checkout that gave SIGNOFF PASS at every
level of both revisions (Chasm-ASRC README, section Status).
Every timing figure rests on the SRAMs' typical-only view, so it is an
estimate.

Views
-----

``make handoff`` writes the views of both levels under
``build/handoff/REVISION/``, one folder a level, with a README that lists
the files and their checksums. It makes the base revision from the
checkout's own ``build/`` folder, and it rebuilds whatever the views need
from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - files in ``chasm_asrc/`` (``asrc_lane/`` alike)
     - contents
   * - GDS
     - ``chasm_asrc.gds``
     - the routed block with the kit's cells and the lanes merged in, the
       SRAMs as empty cells
   * - LEF
     - ``chasm_asrc.lef``
     - outline, signal pins on M4 and M5, ``VDD`` and ``VSS`` pins on M9,
       obstructions on M1 to M9 over the block
   * - Liberty
     - ``chasm_asrc_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model in the function mode at SS (0.63 V, 100 C), TT (0.7 V,
       25 C) and FF (0.77 V, 0 C)
   * - netlist
     - ``chasm_asrc.v``
     - final Verilog with scan, without filler, decap and tap cells
   * - SPEF
     - ``chasm_asrc_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the level's own nets
   * - SDC
     - ``chasm_asrc.func.sdc``, ``chasm_asrc.shift.sdc``
     - the constraints of each mode, with propagated clocks

The top's netlist instantiates ``asrc_lane`` and the SRAMs as cells, so a
flat analysis reads the lane's netlist and SPEF as well, the SPEF once for
each of the eight instances. ASAP7 has one set of extraction rules, so the
three SPEF files of a level hold the same extraction under each corner's
name.

Each Liberty view is written in a session that has only its own corner
loaded, because with several corners the timer gives the fast view the
slow clock-to-output. The sessions read the function mode without its
``set_driving_cell`` commands, because the timer would add the driving
cell's delay to every arc (12 to 16 ps on ``clk`` and 32 to 39 ps on
``hclk`` at SS, top-route-4). The arcs count from the clock pins and
include the block's clock insertion delay, which the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` and
``hclk`` give. They are nominal delays, without the block's 5% derate or
its clock uncertainty, so the chip's analysis applies its own. The shift mode has no Liberty
view, and the chip times it on the netlists and SPEF with the shift SDC.

The SDC files are written by the timer from the routed block, with the
clock tree built. The constraint files in ``constraints/`` compute each
port budget's reference from the layout with procedures of the sign-off
tool, which an integrator does not have. The written files give the
result as plain commands, with the clock pin of the register nearest the
mean clock arrival as each budget's reference (``-reference_pin``), so
they can be read on their own. They keep the driving cells and loads that
the block assumes. The reference register is chosen again in that
session, with the slow and fast corners loaded, and it can differ from
the one that sign-off chose, which moves the hold slack of input paths by
a few picoseconds. In the session that writes it, the top's function
mode gives setup +19.7 ps at SS and hold +7.7 ps at FF, where sign-off
reads +19.7 ps and +10.3 ps. The lane's gives +46.8 ps and +3.3 ps, where
sign-off reads +46.8 ps and +5.3 ps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - function mode
     - shift mode
   * - ``clk``
     - core clock, everything but the AHB bridge
     - 1.06 GHz (0.943 ns)
     - 100 MHz
   * - ``hclk``
     - AHB-Lite clock, asynchronous to ``clk``
     - 400 MHz (2.5 ns)
     - 100 MHz

The two clocks must come from unrelated sources or be treated as
asynchronous. Every crossing between them inside the block goes through a
two-stage synchronizer or is qualified by one, so the chip needs no
exception of its own for them.

The ``clk`` period must be at most twice the ``hclk`` period, or a register
access can wait longer than the bridge's bound of 32 ``hclk`` cycles (at
2.6 times, for example). ``hclk`` may stop outside the resets. The core runs
on, and a transfer in progress completes when ``hclk`` runs again
(Chasm-ASRC interface, section Clocks).

The block's clock insertion delay, from its clock pins to its registers,
is given by the Liberty views' ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, rising edge
     - ``hclk``, rising edge
   * - SS
     - 335 to 480 ps
     - 87 to 151 ps
   * - TT
     - 261 to 382 ps
     - 66 to 112 ps
   * - FF
     - 218 to 325 ps
     - 55 to 90 ps

At SS sign-off reads the mean arrival of ``clk`` at the block's clk
flops as 430.8 ps, and each of the 429 port registers within 24.8 ps of
it (the farthest, ``u_ren_in/pin_data[88]``, at 406.0 ps). The flow's
clock report, which reads the late arrival with the block's derates on
its own extraction, gives 434.3 to 483.7 ps at SS at the 423 port
registers, 457.2 ps on average (355.1 ps at TT, 295.4 ps at FF). The
chip's tree should treat each clock pin as a sink with the insertion
delay of the Liberty views, so that the chip's flops next to the block
are clocked at about the block's mean arrival.

Resets
------

Both resets are active low, and every register in the block has a
synchronous reset, so both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - port
     - source
     - minimum low time
   * - ``rst_n``
     - any, asynchronous at the pin. It passes a two-stage synchronizer in
       ``clk``, and its path to the first stage is bounded to one ``clk``
       period inside the block.
     - 16 ``clk`` cycles and 4 ``hclk`` cycles
   * - ``hresetn``
     - the AHB fabric's reset, released on an ``hclk`` edge as AHB-Lite
       requires. It is used straight from the pin as an ``hclk`` input.
     - 4 ``hclk`` cycles and 8 ``clk`` cycles

The minimum times are those of Chasm-ASRC interface, section Resets, which
also says what each reset does alone. Either reset may be asserted at any
time, alone or with the other. A synchronizer in front of ``hresetn``
would keep the bridge in reset for two more cycles and lose the first
transfer after the release. After ``rst_n`` the core clears its banks
before it raises ``STATUS.core_ready``, and until then the streams do not
accept or offer beats and the bridge answers ERROR.

Port budgets
------------

The budgets are the part of the cycle that the chip may use outside the
block. They count from the mean clock arrival at the block's registers,
not from the clock pin, so the insertion delay drops out where the chip's
tree balances to it. Every stream, timestamp and AHB-Lite pin is driven
by or captured in a register inside the block.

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
     - 380 ps
     - 0
   * - audio port streams and timestamps
     - ``cap_in_*``, ``ren_out_*``, ``ts_*``
     - clk
     - 470 ps
     - 0
   * - AHB-Lite
     - ``ahb_*``, ``hresetn``
     - hclk
     - 1,000 ps
     - 0
   * - scan, chains 0 to 18, and ``scan_en``
     - ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - clk
     - 235.75 ps in function and 2.5 ns in shift, a quarter of the period
     - 0
   * - scan, chain 19
     - ``scan_in[19]``, ``scan_out[19]``
     - hclk
     - 625 ps in function and 2.5 ns in shift, a quarter of the period
     - 0

For an input, the chip's path from its launching flop to the pin may take
up to the maximum, and the data must not change before the reference
arrival. For an output, the data is at the pin the maximum ahead of the
next edge and changes no earlier than the reference arrival, so any hold
margin that the receiving flop needs is the chip's. ``rst_n`` has no
budget. The scan ports are timed in the function mode too, where
``scan_en`` holds them off, because the scan flops' checks do not depend
on it.

The block assumes that each input, the clocks included, is driven by a
``BUFx2_ASAP7_75t_R`` or a stronger cell, and that each output sees at
most 4 fF. The chip must place a buffer near the pin where its route is
longer than that load allows.

Pins
----

All signal pins are on the south and west edges, and the LEF gives each
pin's position.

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
     - 43
     - south to north: ``scan_out``, ``scan_in``, ``scan_en``, ``rst_n``,
       ``clk``, each bus from bit 0

The south order is the DSP cluster's, so the streams can be routed to it
without crossing. The south pins stand about 0.56 um apart, so the chip's
routes to them should leave on M5 or change layer close to the edge. The
chip routes no signal over the block.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its grid ends in an M8 and
M9 mesh, and the M9 straps are its supply pins. They are 2 um wide and run
from south to north over the whole core, with a strap of each rail every
10.8 um and the two rails 5.4 um apart. The first ``VSS`` strap is
centred 6.16 um and the first ``VDD`` strap 11.56 um from the west edge
of the die.

The drop is analysed with the bumps fed straight onto these straps. We
assume a regular array of bumps over the block, each rail's bumps 50 um
apart in both directions, with the ``VSS`` array offset from the ``VDD``
array by half a pitch in both directions:

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres, from the die's south-west corner
     - bumps over the block
   * - ``VDD``
     - x = 25, 75, ... 325 um and y = 25, 75, 125, 175 um
     - 28
   * - ``VSS``
     - x = 50, 100, ... 300 um and y = 50, 100, 150, 200 um
     - 24

Each bump feeds the nearest M9 strap of its rail, along about 12 um of it
(three points 6 um apart in the analysis). If the chip's bumps over the
block are sparser than that, or land elsewhere, the drop must be analysed
again with the chip's bumps. The drop in the package and in the bumps is
the chip's.

The static drop limit is 3% of the supply, counted from the bumps and
shared as 2% for the top, measured from the bumps to the cell and macro
pins including the lanes' M6 supply pins, and 1% inside a lane, measured
from those pins. At the typical 0.7 V that is 14 mV and 7 mV. The
analysis uses the power of the bench's sustained workload, and because
the SRAM views carry no power it adds 3 mW for each 256x128 and 2 mW for
the 256x64. These figures are estimates.

.. list-table::
   :header-rows: 1

   * - rail
     - lane
     - top
     - sum (limit 3%)
   * - ``VDD``
     - 0.182%
     - 1.366%
     - 1.549%
   * - ``VSS``
     - 0.229%
     - 1.254%
     - 1.482%

The block draws 101.04 mW at that workload, with its eight lanes.

SRAM views
----------

The fourteen SRAMs are the kit's fakeram macros (``fakeram_256x128`` and
``fakeram_256x64``). They have one typical timing view and no layout.

- Sign-off derates their timing by 10% instead of 5%, so the clock to
  output of 218 ps is taken as 240 ps.
- Their inputs need 50 ps of hold at every corner, which the block meets
  with buffers at the pins.
- The GDS holds them as empty cells. The chip must put real memories of
  the same footprint and pins in their place and time the block again with
  the memories' views.

Scan
----

The block is fully scanned, with 20 chains that stay within one clock
domain each, so no lockup latch is needed. No chain ends on a
synchronizer's first stage. Clock gates are opened by ``scan_en`` (the
ICG cells' SE pin), so shift clocks every flop.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - contents
     - flops each
     - polarity
   * - 0 to 7
     - clk
     - lane 0 to lane 7, one chain each
     - 676
     - non-inverting
   * - 8 to 18
     - clk
     - the top's clk flops, leaf by leaf in the clock tree's order
     - 661, 653, 657, 666, 658, 646, 656, 665, 659, 658, 644
     - inverting where the count is odd (chains 8, 9, 10, 15 and 16)
   * - 19
     - hclk
     - the AHB bridge
     - 84
     - non-inverting

That is 12,715 flops in top-route-22's layout, every chain shifted
through without a mismatch on its final netlists. Release
1.0 stitched the top's chains by location, with 653 flops each (chain 18:
651, all inverting) and 86 on chain 19, 12,675 in all, and every chain
was shifted through without a mismatch on its final netlists. Each SDFH
flop passes its bit on inverted, so a chain of an odd number of flops
gives at ``scan_out`` the complement of the bit that was shifted in. The
chain order is that of the final netlist.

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
``scan_en`` low are covered by the function mode timing. A load of the
longest chain takes 676 cycles, about 6.8 us at 100 MHz.

Revisions
---------

The ``eco`` revision adds the two late changes of Chasm-ASRC design plan,
section Late changes, as ECOs on the routed databases of ``base``:

.. list-table::
   :header-rows: 1

   * - change
     - level
     - seen at the ports
   * - round half to even at the lane output
     - ``asrc_lane``, every copy
     - an output sample differs only where the accumulator is exactly half
       way (Chasm-ASRC interface, section Conversion)
   * - drift correction clamped to 20 ppm, with a sticky flag
     - ``chasm_asrc``
     - ``DRIFT_CORR`` shows the clamped value, and ``DRIFT_STATUS[31]``
       is set when the clamp acts and cleared by writing 1. In ``base``
       the bit reads 0.

Macros, pins, the outline, the clock tree and the power grid are frozen,
and the eco sign-off compares them with the base database. The LEF views,
the pin order and the bump assumption therefore serve both revisions. The
GDS, netlists, SPEF and Liberty differ, and the written SDC may name
another reference register. Each change adds or moves at most 300 cells.
The clamp adds two flops, which hang on existing leaves of the ``clk``
tree and join existing chains of the top, so those chains grow by them and
the chain count stays 20.

The eco views are made by

.. code-block:: text

   make handoff REVISION=eco REVISION_BUILD=build/eco/tree/build/eco

which reads the eco databases in the patched copy (``make eco-tree``) and
writes ``build/handoff/eco/``. The ECO scripts that make those databases
are in the flow (``make eco-lane``, ``make eco-top``). The eco views were
made from the eco databases of top-route-22 (3460fd5), like the base
views (Chasm-ASRC runs, section Hand-off views); their LEF files equal
the base ones.

What the chip provides
----------------------

- ``clk`` and ``hclk`` from unrelated sources at the frequencies above,
  and 100 MHz on both for shift, with a tree that balances to the block's
  insertion delay.
- ``rst_n`` and ``hresetn`` as described above, with both clocks running.
- Timestamps from the audio port block's counter of ``clk`` cycles, as
  Chasm-ASRC interface, section Timestamps, defines them.
- Input drivers and output loads within the limits above, and paths
  within the port budgets.
- The bump array assumed above, or a drop analysis with the chip's bumps.
- The real SRAMs in place of the fakeram macros.
- A test controller that drives ``scan_en`` and the 20 chains.
