Late changes in the RTL
=======================

Both late changes were written as patches on the frozen RTL
(``eco/round_rtl.patch`` and ``eco/clamp_rtl.patch``) and run in the
patched copy that ``make eco-tree`` builds, with the eco testbench and
model patches applied after each. No ECO database exists yet, so
everything below stops at the RTL and synthesis.

Checks on the patched copy
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - asrc_lane.eco
     - chasm_asrc.eco
   * - ``signoff run --only lock,design,bench`` in the copy
     - design 14 of 14, bench 15 of 15 (all eight lanes tested where they
       stand), lock N/A
     - design 14 of 14, bench 16 of 16 (12 runs, ``clamp`` among them),
       lock N/A
   * - ``signoff run --only lock`` in the checkout
     - pass
     - pass

The lock reads N/A in the copy because no locked files sit beside it,
which is why ``make eco-ci`` also runs it in the checkout.

The base testbench on the first eco RTL fails three runs, which shows
that it sees both changes: ``coef +case=fold_swap`` on a rounding
difference of one LSB (``got ...1c56 expected ...1c57``), and both drift
cases, whose capture output parts from the base model after 127 and 223
instants.

We simulated each changed module alone in Icarus. ``asrc_lane_round`` was
compared with a plain round half to even around the half near both
saturation limits, at 40 integer values around zero with 129 fractions
and the exact half each, and on 200,000 random sums, with no miss. It gives 2 for
0x30000, 0 for 0x10000, 0 for -0x10000 and -2 for -0x30000. The base
module misses the same checker on every exact half with an even result,
as it should. ``asrc_drift_filter`` was compared with the interface's
clamp rule over 20,000 windows of random error and shifts, 15,683 of them
clamped, with no miss in ``d``, the integrator or the clamp strobe.

Size
----

Synthesis with ``flow/scripts/synth.tcl`` through ORFS, base and eco, in
scratch copies of the checkout and of the patched copy:

.. list-table::
   :header-rows: 1

   * - module
     - base cells
     - eco cells
     - flops added
   * - ``asrc_lane_round`` (one of four a lane)
     - 94
     - 121
     - 0
   * - ``asrc_lane``, whole
     - 5,505
     - 5,613
     - 0
   * - ``asrc_drift_filter``
     - 1,465
     - 1,770
     - 1
   * - ``asrc_drift_est`` without its submodules
     - 4,709
     - 4,763
     - 0
   * - ``asrc_regs``
     - 2,376
     - 2,301
     - 1
   * - ``chasm_asrc``, whole
     - 47,740
     - 48,070
     - 2

Resynthesis moves far more than the change, because ABC maps a changed
module afresh. The new logic alone, mapped with the same cells and
barred cells, is 6 cells for the half-even carry of one rounding instance
(24 a lane, 192 for the eight, against 37 a lane), 47 cells for the clamp
comparisons and the limit select, and 10 for the flag and its clear. The
select on the filter's adder input adds about 32 more, and the filter
alone grows by 158 cells when it is mapped on its own (994 to 1,152). The ECO
scripts must show their own counts, which the eco configurations bound.

The hold was first written to skip the integrator after a clamped ``d``,
which needs no select on the adder's input and grew the filter by 31
cells in resynthesis. It was changed to skip the window whose ``d`` is
clamped, as the interface states and the model does, for 305.

Frozen table
------------

With the base databases of a clean build as the start, a copy of the
routed lane with one extra register on a clock leaf failed the frozen
check (``clock_tree: 1 changes: probe_sink (added)``) and counted
``eco_cells`` 1, and it passed once that name was excepted. On the top,
a copy with one register named as the clamp flag passed the clock tree
item and failed ``listed`` on the excepted strobe, which matched no
change. The ECO script must therefore name the two new registers as the
configuration does.

Not checked
-----------

No ECO database exists, so frozen, equivalence, timing, layout and the
goals on cells added and moved have not run on the eco revision.
Coverage and mutants of the eco RTL have not run.
