Eco lane: round half to even on the routed lane
================================================

The rounding change was made by ``flow/scripts/eco_round.tcl`` on the
lane's final database from a build of ebdc6dc, whose lane flow and RTL
are those of this revision and whose figures are lane-route-4's, and the
result was signed off with ``signoff/asrc_lane.eco.toml`` in the patched
copy. The run is lane-eco-1 in the table of runs.

Change
------

In the mapped lane each rounding instance reads ``acc[16]`` at four gate
pins, all of them the increment's carry in. The script adds five cells in
each of the four instances and moves those 16 pins in all to the new
carry:

.. list-table::
   :header-rows: 1

   * - cell (under ``g_round[s].u_round/``)
     - master
     - inputs
   * - ``round_low0_cell`` to ``round_low2_cell``
     - OR5x1_ASAP7_75t_L
     - ``acc[4:0]``, ``acc[9:5]``, ``acc[14:10]``
   * - ``round_any_cell``
     - OR5x1_ASAP7_75t_L
     - the three above, ``acc[15]``, ``acc[17]``
   * - ``round_up_cell``
     - AND2x2_ASAP7_75t_L
     - ``round_any``, ``acc[16]``

The new cells were legalized with every other cell locked, at most 1.2 um
from the centre of their pins (8.6 um in all). The 92 nets on them, 72 of
them accumulator bits, lost their wires and were routed again inside an
incremental global route. The detailed router started from 185 markers
in its first pass and ended with none after three more, and the router's
checker over the lane confirmed none of its 54 candidates. Filler was
placed again in every gap, and all but 39 of the 8,539 filler cells came
back with the same name, size and place. Two runs of the script gave the same
DEF and netlist.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base (lane-route-4)
     - eco (lane-eco-1)
   * - cells added, moved, removed, resized (frozen check)
     - (the start)
     - 20, 0, 0, 0
   * - ``eco_cells`` (at most 37)
     - (the start)
     - 20
   * - nets rerouted (frozen check)
     - (the start)
     - 109
   * - setup at SS (ps)
     - +54.9
     - +53.9
   * - hold at FF (ps)
     - +3.6
     - +3.2
   * - wire length (um)
     - 30,653.9
     - 31,307.0
   * - cell area (um²)
     - 803.62
     - 805.84
   * - equivalence with the synthesized RTL of the revision
     - pass
     - pass, 6 of 6
   * - final netlist against the RTL of the revision
     - pass
     - pass, 6 of 6
   * - frozen: ports, pins, pin order, outline, clock tree, M8 and M9
     - (the start)
     - pass, 7 of 7
   * - power at the workload (mW)
     - 7.473
     - 7.479
   * - ``signoff run signoff/asrc_lane.eco.toml``
     - SIGNOFF PASS
     - 28 checks pass, record fails (below)

Setup and hold moved by about a picosecond. The worst setup path is still
the accumulate (``stage2_first`` to ``acc[42]``), which now drives the
new OR5 inputs on its ``acc`` bits, and the worst hold endpoint is still
``wr_data_q[88]``. The three gate levels in front of the carry cost
150 to 170 ps on the rounding paths, which stay far from the worst. In
the flow's own timing at SS the paths through the new carry into
``res_data`` have at least 199.6 ps of slack, where those of the three
other instances through ``acc[16]`` had at least 367.7 ps in the base.

The whole run passed every check it could judge but one: ``record``
failed because ``runs/signoff.csv`` had no row for ``asrc_lane.eco`` yet
(``run once with --record, and commit it``). A run with ``--only record``
gives no figures, so the rows need a whole run with ``--record``.

The frozen check counted 17 more rerouted nets than the script touched,
because the detailed router moved wires of neighbours to clear its
markers. The eco lane's LEF is equal to the base lane's, which make
checks. Its Liberty differs from the base by the 2.217 um² of the new
cells and by coupling on the clock net. The clock pin's capacitance at SS
rose from 7.878 to 7.909 fF, and its tree latency from 167.86 to
168.04 ps, although no clock cell or wire moved.

What failed on the way
----------------------

The first run named each new net like its cell. The SPEF reader takes
``NAME:node`` for a pin of the instance NAME, so 1,000 and more of the
extracted nodes were dropped (``STA-1652 ... pin
g_round\[0\].u_round/round_low2:16 not found``). The cells now take a
``_cell`` suffix, as the final stage renames nets for the same reason.

The eco lane's LEF is compared with the base lane's by make. With a line
added to the base LEF the target failed as it should (``eco: the eco
lane's LEF differs from the base lane's``).

The router's checker first ran on the regions of the 92 touched nets, in
92 tiles and 348 s. The whole lane is three tiles of 40 um, which took
46 s and covers every new wire.

Not checked
-----------

The base lane was taken from a build of the flow at ebdc6dc, whose lane
scripts and RTL are those of this checkout, and was not rebuilt here.
The top's clamp change and the top with the eco lane's views have not
run.

lane-eco-2: the recorded run
----------------------------

The script was run again by ``make eco-lane`` at f830a66, whose ECO
scripts share one legalization and one incremental routing procedure with
a retry on DRT-1231, on the base lane that a clean checkout of f830a66
built by ``make signoff`` (top-route-6's lane). It placed the same 20
cells at the same places and routed the same 92 nets; the router's checker
confirmed none of 54 candidates, and the supply wires equal the base
lane's (``make check-grid-eco``: 7,239 shapes each). The whole sign-off
run with ``--record`` (``signoff run signoff/asrc_lane.eco.toml -j 2
--record`` in the patched copy, 4,603 s) wrote the revision's rows into
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=805.84 wire_length_um=31307 power_mw=7.4793
     setup_slack_ns=0.053898 hold_slack_ns=0.003193 ... eco_cells=20
   SIGNOFF PASS asrc_lane.eco: 28 passed; not applicable: lock, antenna,
     rebuilt, levels, faults, record

Every figure equals lane-eco-1's. The copy has no locked limits beside
it, so its own run reads the lock as not applicable; ``make signoff``
compares the eco configuration's lock from the checkout
(``--only lock``: PASS) before it runs the copy.

lane-eco-3: in top-route-8
--------------------------

``make eco-lane`` inside top-route-8's ``make signoff`` (3f1450f), beside
the base lane's sign-off, on that run's base lane (scan enable leaves of
at most 48 loads), 4 threads, then ``signoff run
signoff/asrc_lane.eco.toml -j 4 --release`` in the patched copy, as
``make signoff`` runs it (its lock compared from the checkout first):

.. code-block:: text

   --- base, extracted: worst slack max 46.8, worst slack min 5.5
   cells added: 20
   carry pins moved to round_up: 16
   nets routed again: 92
   detailed route: 0 violations
   Route check: 0 of 75 markers confirmed, 45 s in all
   --- eco, extracted: worst slack max 47.0, worst slack min 6.7

   PASS  frozen       7 of 7 items passed (ports, pins, pin_order, outline,
                      clock_tree, layer/M8, layer/M9: 0 changes)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        3 of 3 items passed (eco_cells : 20, at most 37)
   PASS  record       16 of 16 items passed
   figures: synth_cells=5612 cell_area_um2=805.37 wire_length_um=31217 power_mw=7.4716
     setup_slack_ns=0.047043 hold_slack_ns=0.006332 eco_cells=20
   SIGNOFF PASS asrc_lane.eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The eco lane adds 20 cells and moves none, as in lane-eco-1 and -2, on a
base lane laid out anew; setup went from +46.8 to +47.0 ps and hold from
+5.3 to +6.3 ps at sign-off. Its record is within 2% of lane-eco-2's
rows.

lane-eco-4: in top-route-9, the release run
-------------------------------------------

``make eco-lane`` inside top-route-9's ``make signoff`` (35132ea), on the
base lane of that run, 4 threads, then ``signoff run
signoff/asrc_lane.eco.toml -j 4 --release`` in the patched copy beside
the top's sign-off (its lock compared from the checkout first: PASS). The
base lane is top-route-8's byte for byte, and so is the eco lane: its
final DEF has lane-eco-3's MD5 sum.

.. code-block:: text

   --- eco, extracted: worst slack max 47.0, worst slack min 6.7
   detailed route: 0 violations
   Route check: 0 of 75 markers confirmed, 28 s in all

   PASS  frozen       7 of 7 items passed (0 changes)
   PASS  goals        3 of 3 items passed (eco_cells : 20, at most 37)
   PASS  record       16 of 16 items passed
   figures: synth_cells=5612 cell_area_um2=805.37 wire_length_um=31217 power_mw=7.4716
     setup_slack_ns=0.047043 hold_slack_ns=0.006332 eco_cells=20
   SIGNOFF PASS asrc_lane.eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The eco lane's sign-off ran from 17:13 to 17:51.
