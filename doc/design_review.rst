Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan alone, and a second time later from the same two documents. Each
finding below was shown with a failing case. The fix is in the plan and the
interface specification, and the last column names the test or run that
shows that it holds. Bench runs are selected with ``+test=NAME``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With the prototype taken as ``h[i] = h[8191 - i]``, tap 127 at phase
       63 read entry -1, which wraps to the centre tap (about 0.9 of full
       scale) instead of a value near zero
     - serious
     - 8,193-point prototype symmetric about 4096 with zero ends; tap
       ``k >= 64`` reads entry ``64(127 - k) + 63 - p`` with weight
       ``2^14 - f``
     - model self-test against the unfolded table at all 64 phases; bench
       run ``fold`` (impulses in bins 0, 31, 62, 63 at ``f = 0`` and
       ``2^14 - 1``)
   * - R2
     - Reading one word of four taps every 16 cycles delivered three of four
       coefficients 9 to 17 cycles after their read, against a limit of 6
     - serious
     - each path reads its current tap's word every 4 cycles (capture in
       slot 0, render in slot 2), so each coefficient reaches the lanes 5
       cycles after its read
     - assertion in ``asrc_coef_interp`` on the read-to-broadcast latency;
       bit-exact outputs in every bench run
   * - R3
     - With ``+d`` on capture and ``-d`` on render the round trip cancels
       ``d``, so a one-lag target error winds ``d`` to its limit and the
       render bank overflows in about 83 s
     - serious
     - ``d`` acts on capture only, render holds its occupancy with a trim,
       only valid peaks update ``d``, the first valid peak sets the target,
       and a guard slips with a sticky flag
     - bench run ``drift`` (one-lag step, ratio error, silent window)
       against the model's window records
   * - R4
     - After reset or enable, taps reached words never written (X in
       simulation, stale audio in silicon), and the drift delay line had
       the same fault
     - serious
     - each path clears its banks before ``tready`` rises, the delay line is
       cleared at each start, and a window's first sweep loads the
       accumulators; wrapper models power up unknown
     - bench run ``startup`` (empty history and a re-enable in mid-traffic
       against the model), gate-level runs from random starts
   * - R5
     - The bridge could not see a core reset, so an access waited for the
       whole reset and a write issued during it was performed after it
     - serious
     - the core ready state crosses into hclk, the bridge answers ERROR while
       not ready, and the core acts only on a request seen while ready
     - bench run ``core_reset`` (an access in each phase of the handshake,
       and one in the first cycle after ready)
   * - R6
     - A synchronizer on ``hresetn`` held the bridge in reset two cycles
       after release, so the first write was answered OKAY and lost
     - serious
     - the bridge takes ``hresetn`` straight from the pin as a synchronous
       reset, timed as an hclk input
     - bench run ``ahb_reset`` (a write and a read in the first address
       phase after release, checked by read-back)
   * - R7
     - A 24 um port band, a 90 um lane row and 84 um north macros made 198 um
       against a 195 um core, with no channel for the lanes' north nets
     - serious
     - lane blocks 38 x 87 um, a north band of 84 um plus a 4 um channel, a
       south band of at least 16 um, so a core of at least 191 um, checked
       by the floorplan script
     - the top's floorplan stage, which stops on a core under 191 um (seen
       to stop once on an outline of aspect 2.0, 187.92 um tall)
   * - R8
     - Counted item by item the top held about 5,400 flops, which made seven
       clk chains of 760 against a limit of 700
     - minor
     - 20,000 cells and 5,400 flops estimated, eight clk chains and one hclk
       chain
     - first synthesis cell count (runs table); chain lengths in the
       floorplan and scan check, which fails today because the top has
       7,102 clk flops (chains of 886 to 888)
   * - R9
     - About 300 ps of unshared clock on paths across the lane boundary costs
       another 15 ps of derate
     - minor
     - boundary paths are budgeted at 775 ps, and the lane's views give its
       clock latency
     - placed timing of the top on the lane's abstract
   * - R10
     - Port budgets count from the mean arrival at the port registers, so
       skew among them eats the budget
     - minor
     - port registers hang on one early, ungated branch
     - sign-off ``clocks`` check (port register skew): in top-route-9,
       21.9 ps at SS in the lane and 38.4 ps at SS at the top, against
       47.2 ps (the top's port branch as the tree stage builds it: runs
       record "Top clock tree")
   * - R11
     - The render reference leads the capture by a frame, so the top lags
       would read reference samples not yet in the delay line
     - minor
     - newest reference samples wait in a queue of 8 until their capture
       sample arrives
     - bench run ``drift`` with a render lead of 64 instants
   * - R12
     - From the middle of the die, lane 0 is 170 to 190 um away
     - minor
     - the capture broadcast register is placed above the middle of lanes 0
       to 5
     - placed timing of the coefficient broadcast paths

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After the loudspeaker moves, the loop demands more capture delay
       change than the bank can give, the guard slips, the loop undoes the
       slip, and the integrator keeps growing
     - serious
     - a window with a capture slip updates nothing and clears the target, so
       the next valid peak becomes the new target, also over a register-set
       target
     - bench run ``drift`` (a forced capture slip inside a window with a
       register-set target)
   * - S2
     - Enabling one path dropped the other path's ``tvalid`` before
       acceptance and made register accesses fail during the clear
     - serious
     - a path enable holds off only that path's streams, and the core ready
       state falls only for a core reset and its clear
     - bench run ``enable``
   * - S3
     - Disabling capture after three beats of an instant rotated the
       channels for good after re-enable
     - serious
     - disable takes effect between instants, an early or missing ``tlast``
       discards the partial instant, and the write pointer moves only for
       complete instants
     - bench runs ``enable`` and ``streams`` (malformed case)
   * - S4
     - With the paths started at different times the estimator had no
       common sample index, so no peak was ever valid
     - serious
     - the estimator restarts whenever it starts to run, and counts capture
       only once the reference queue holds one frame
     - bench run ``enable`` (render enabled late)
   * - S5
     - An AHB reset during a crossing write cleared address and data while
       the core sampled them, so a wrong register could be written
     - serious
     - the bridge's address, write flag and data registers have no reset and
       load only with a new request
     - bench run ``ahb_reset`` (``hresetn`` at 0 to 10 hclk cycles into a
       crossing write)

Changes after synthesis
-----------------------

These were found by the project's own checks on the placed design, not by
a review. The change to the plan is listed in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S6
     - The top synthesized to 7,102 clk flops, so its eight clk chains held
       886 to 888 flops against the limit of 700
     - serious
     - eleven clk chains at the top, ``scan_in`` and ``scan_out`` widened
       from 17 to 20 bits, the hclk chain moved to bit 19
     - floorplan and scan check; scan shift simulation

Release 1.1 review
------------------

The clock gating at the top, the leaf-by-leaf clk tree and the chains
stitched by leaf change the clocking architecture, so the plan's changed
sections (Clock tree, Test, Size and the gated units) were reviewed again
from the requirements and the plan alone, before the layout work. The
review worked a gated leaf against its free neighbour at FF, a gate's
enable path at SS, a scan hop across gates in shift, the port branch and
a reset while gated, with the kit's Liberty figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The gate copy's size was not stated. An ICGx1, as synthesis places
       it, takes 69.6 ps at SS for 16 flops against 51.7 ps for the
       slowest leaf buffer, and its clock slew at TT is 83.1 ps against
       60; a free flop to its gated neighbour then keeps 2.6 ps of hold at
       FF
     - moderate
     - gate copies are ICGx4 and free leaves BUFx8, within 1 ps of each
       other at SS and FF; the tree script places only these
     - tree stage report (leaf cell delay of each kind) in top-cts-12;
       sign-off ``electrical`` (clock pin slew) and hold
   * - G2
     - A gate copy's clock pin (2.13 fF) loads its parent more than a leaf
       buffer's (0.82 fF), so a parent that drives only copies is later;
       with DC gates and BUFx6f leaves two cousins came 27.9 ps apart at SS
       and 14.5 ps at FF, -4.3 ps of hold across them
     - moderate
     - no DC gates; each branch's spread is reported by the tree stage, and
       hold repair covers what is left
     - tree stage report (arrival spread by branch) in top-cts-12;
       sign-off hold at FF
   * - G3
     - A gate's clock pin comes one leaf cell before its flops and its ENA
       setup is 57 ps (ICGx4) or 96 ps (DC types), so an enable has 70 to
       110 ps less than a D pin, and the budget had no row for it
     - moderate
     - budget row for gate enables (about 715 ps of logic and wire), no DC
       gates; every ENA pin is a timed endpoint of the flow's repair
     - setup at SS in the flow and in sign-off (clock gating checks)
   * - G4
     - Only the output streams' pin registers were kept off the gates; any
       other port register with an enable group of eight would sit behind
       a gate on the port branch
     - moderate
     - the tree stage reports every port register behind a gate; none is
       (all 426 port registers of the trial are on the free clock)
     - tree stage report in top-cts-9 to -12; sign-off port skew
   * - G5
     - Branches split at the root, so a path between two top branches, or
       between a top branch and a lane, has about 350 ps of unshared
       clock and pays 32 to 37 ps of derate, not the 15 ps of R9
     - moderate
     - budget row for paths between branches (about 755 ps)
     - setup at SS in sign-off and flat timing
   * - G6
     - Each chain starts and ends on a port-branch register, so its first
       and last hops cross from the port branch to another branch, against
       the plan's statement that only leaf-to-leaf hops cross a skew
     - minor
     - statement corrected; 22 such hops are counted in the shift-path
       hold buffers
     - hold buffer count by kind after the tree stage
   * - G7
     - The upper-level cell BUFx8f is not in the kit
     - minor
     - upper levels are BUFx12f, and BUFx16f over 150 um
     - tree stage (the script names only kit cells)
   * - G8
     - Yosys's clockgate converts no flop whose synchronous reset
       overrides its enable (0 of 16 on a test register), which is every
       control register here
     - minor
     - synthesis first rewrites such flops with (enable or reset) as the
       enable over the reset, so their gate opens for a reset
     - synthesis stat before and after gating; sign-off ``equiv`` of the
       netlist with the RTL; bench run ``resets`` on the final netlist
   * - G9
     - The clamp's flag and strobe could join a gated leaf, whose clock is
       off in the cycle of a clamp
     - minor
     - the clamp script joins only a free leaf
     - eco run's log (leaf driver of each new flop); eco bench cases
   * - G10
     - 448 placed cells drive nothing, most of them the render output's
       copy of the estimator tap
     - minor
     - the render output builds no tap, and other open unit outputs are
       not built
     - cell count of the release 1.1 synthesis; equivalence of the 1.1
       with the 1.0 RTL
   * - G11
     - The plan contradicted itself on gates, flop counts, the port skew
       limit and its reference point, and the lane pins' spread
     - minor
     - the Clock tree, Test and Size sections were brought to the 1.1
       design, and the limit is given once (47.2 ps from the port
       registers' mean)
     - reading of the plan
