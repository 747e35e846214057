First synthesis against the plan
================================

The plan estimated 4,000 cells for a lane, 20,000 for the top and about
52,000 for the whole block. ORFS synthesis (Yosys with the slang front end,
ABC's speed script, LVT and RVT cells, clock gates from Yosys's clockgate
pass) gave:

.. list-table::
   :header-rows: 1

   * - level
     - plan
     - first synthesis
     - latest synthesis
   * - asrc_lane
     - 4,000 cells, 650 flops
     - 4,793 cells and one macro, 676 flops, 3 clock gates
     - the same
   * - chasm_asrc
     - 20,000 cells, 5,400 flops
     - 45,811 cells, 6,541 flops
     - 43,506 cells (lane boxes and macros included), 7,188 flops,
       39 clock gates
   * - whole
     - 52,000 cells
     - about 84,000
     - about 81,800 standard cells and 14 macros

The cells are smaller than the plan assumed, so the standard-cell area is
close to the plan (about 660 um² a lane and 6,700 um² at the top). The
extra top cells sit mostly in the drift estimator (about 15,000 cells after
its second pipeline), which multiplies 24 x 24 bits and adds 64-bit sums,
and in the synchronous resets on control and queue registers.

``LANES`` stays 8. The count does not call for fewer lanes, and the
history word's four slots fit eight lanes only, so a lane count of six or
seven would be a new architecture with its own review.

The flops are the open point. The top has 7,102 clk flops against the
5,400 that the plan's eight clk chains of at most 700 were sized for, so
the chains hold 886 to 888 flops. This is listed in the pending items and
needs either more scan ports or fewer flops (the output queues and the
estimator's pipeline are the candidates).
