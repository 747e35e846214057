Runs
====

Each row is one flow run that decided something. Timing is at SS for setup
and FF for hold, with ideal clocks, placement parasitics, scan flops, clock
gates, 5% OCV (10% on the SRAMs), and 30 ps and 8 ps of uncertainty. Every
figure rests on the SRAMs' typical-only view and, at the top, on the lane's
early abstract (clock tree, no routing), so all of them are estimates. No
run has reached routing yet, so no overflow after global routing and no DRC
count exist.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL and flow
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - congestion
     - standard-cell area (um²), design area less macros and lane blocks
   * - lane-place-1
     - asrc_lane
     - 33b9d2a, flow in development
     - detailed placement
     - -793.1
     - -162,278.8
     - not read
     - not read
     - 688
   * - lane-place-2
     - asrc_lane
     - 3a311ac
     - detailed placement
     - +119.3
     - 0
     - -10.9 (before hold repair)
     - M3 43% at most, no overflow (estimate)
     - 679
   * - lane-cts-1
     - asrc_lane
     - 3a311ac
     - clock tree, hold repair
     - +63.1
     - 0
     - +4.9
     - not read
     - not read
   * - top-place-1
     - chasm_asrc
     - 33b9d2a to b5df50c
     - detailed placement
     - -411.3
     - -36,570.8
     - -71.6 (corners mixed, see record)
     - not read
     - 6,360
   * - top-place-2
     - chasm_asrc
     - 3a311ac
     - detailed placement
     - +5.8
     - 0
     - -11.6 (before hold repair)
     - M2 17.5% at most, no overflow (estimate)
     - 6,180
   * - top-place-3
     - chasm_asrc
     - 798cead, flow 3d447dd
     - detailed placement
     - -24.2
     - -51.1
     - -11.5 (before hold repair)
     - not read
     - 6,171

Records
-------

.. toctree::

   synthesis
   lane_place
   top_place
   lane_cts
