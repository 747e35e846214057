Lane routing and first full sign-off
====================================

The lane was taken through its clock tree, global and detailed routing,
filler and GDS for the first time, and then through the whole
``signoff run signoff/asrc_lane.toml``. Three runs decided the flow.

lane-route-1: nested clock gates
--------------------------------

The first tree kept the clock gates that synthesis infers for register
enables behind the RTL's datapath gate. Each gated net got a tree of its
own, so the accumulators sat behind two gates and six buffer levels::

   65.5         network latency wr_data_q[85]$_DFF_P_/CLK
         395.3 network latency acc[144]$_DFFE_PP_/CLK

Sign-off counts the port budgets from the mean arrival at all registers
and allows the registers on port paths 30 ps or 5% of the period from it,
so a 330 ps spread cannot pass. Synthesis now leaves the enables behind a
coarse gate as multiplexers (``SYNTH_COARSE_GATED``), which costs the lane
712 cells (4,793 to 5,505) and leaves it one gate. The tree builder then
pads the free branch to the gated one, and the next tree spread the
registers over 110 to 280 ps.

The SRAM clock pin is taken off the tree before it is built and hung on a
buffer of the free clock afterwards, a stage ahead of the registers. Left
to the tree builder, the SRAM had a tree of its own that came out 40 ps
late at FF, and its 50 ps input hold took most of the 1,080 hold buffers
of the first tree. Walking each scan chain through the flops of one clock
gate at a time took the shift paths out of the rest. Hold buffers after
the tree: 1,080 before, 238 after.

lane-route-2: the written netlist and the SPEF
----------------------------------------------

The first complete run showed two faults of our own flow, both in the
written results rather than in the layout:

- Every ``scan_out`` had two drivers in the written netlist. Stitching had
  moved the port onto the chain's last flop and left the tie cell and
  buffer that synthesis put behind the RTL's ``assign scan_out = 0``
  driving a net of the port's name (``structure``: "1 nets with drivers
  that can fight"). The scan shift simulation saw every chain go unknown.
  The stitch now removes them.
- The scan enable nets had their buffers' names, and a SPEF reader takes
  ``NAME:node`` of such a net for a pin of the instance (``STA-1652``, about
  69,000 warnings at the top). The nets now have names of their own.

The ports ``rst_n``, ``wr_valid`` and ``scan_out`` met logic without a
buffer (``electrical``). Every switching port now gets a buffer before the
tree.

The sign-off run on this database passed every check but two:

.. code-block:: text

   OPEN  slack        34 of 36 items passed
           fail hold/func/FF: -0.002947 ns (at least 0), wr_addr[7] to wr_addr_q[7]$_DFF_P_/D;
           2 of 1459 endpoints miss, by 0.002992 ns in all
   OPEN  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed1, seed2, seed3, ones:
           %Error: chasm_asrc.sv:622: Assertion failed

The hold miss is at an input pin register, where the flow had repaired
with 5 ps to spare and sign-off read 3 ps less. Hold is now repaired with
10 ps to spare. The gate-level runs start every register at a random
value, and the lane pin rules of the top's RTL fired in the first cycle,
before any reset. They and the sequencer's rules now hold from the first
reset on.

.. list-table:: lane-route-2, figures of the sign-off run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS, func
     - +64.5 ps
   * - hold slack, FF, func and shift
     - -2.9 ps (two endpoints)
   * - clock latency, SS / skew / clock pin slew
     - 226 ps / 17.8 ps / 21 ps
   * - port skew
     - 10.2 ps
   * - die
     - 39.312 x 87.21 um
   * - utilization
     - 65.0%
   * - cells placed / logic cells of synthesis
     - 5,817 / 5,044
   * - router violations, DRC (beyond stock markers)
     - 0, 0
   * - power at the workload
     - 7.47 mW, of which the SRAM 6.0 mW
   * - static drop
     - 0.198% (1.39 mV), against the lane's 1%

lane-route-3: repaired with 10 ps to spare
------------------------------------------

With hold repaired to a 10 ps margin, the run passed 26 checks and failed
the gate-level simulation alone, now in the testbench's own first cycle:

.. code-block:: text

   OPEN  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL ren_out:
           tvalid high while the core is in reset or the path is stopped (t=1000)

then, once the quiet rule waited for the reset, "slot bits 31:24 are not
copies of bit 23" on a beat taken in the first cycle. The registers start
at random in these runs, and the reset needs the two synchronizer stages
and one more cycle to reach the stream outputs. The testbench now takes
and checks no output beat until the grace that it already allowed after a
later reset. Setup +73.4 ps, hold +8.0 ps, clock latency 228 ps and skew
21 ps, port skew 12.9 ps, utilization 65.2%, 0 DRC, drop 0.198%.

lane-route-4: rebuilt on the current flow
-----------------------------------------

The lane was rebuilt with the unit checks gated on a first reset and the
clock tree stage that knows the register tree's name, so its SRAM now
hangs on ``clkbuf_3_4_0_clk_regs`` at 233.2 ps against a target of
224.7 ps. The run passed 26 checks again. The gate-level runs now pass
from seed1 and fail from seed2, seed3 and all ones, two cycles in:

.. code-block:: text

   fail synth/test=workload: fails from seed2, seed3, ones: %Error: chasm_asrc.sv:644:
   Assertion failed in chasm_asrc_tb.dut: 'assert' failed.

That is the lane pin rule ``cap_tap_aligned``, whose gate ``reset_seen``
starts at random as well in these runs, since the value in its declaration
is not kept for a register that a clocked block also assigns. The flag
needs an initial block, or a rule that does not rest on a start value.

.. list-table:: lane-route-4, figures of the sign-off run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS, func / shift
     - +54.9 ps / +4.73 ns
   * - hold slack, FF
     - +3.6 ps
   * - clock latency, SS / skew / clock pin slew
     - 218 ps / 27.8 ps / 29.0 ps
   * - port skew
     - 22.4 ps
   * - utilization, cells placed
     - 65.5%, 6,057
   * - router violations, DRC (beyond stock markers)
     - 0, 0
   * - power at the workload, static drop
     - 7.47 mW, 0.201% (1.41 mV)
   * - coverage, mutants
     - 100% lines and branches; 96.7% of all, 95% of control

Two more changes followed. The flag is now set only after the reset has
been low for four edges in a row, from an initial block, because a random
start of the two synchronizer stages could show the reset for one edge and
release it at the next. And the testbench's sinks start muted, so that no
beat is taken at time 0 before the power-up sequence runs. With both, the
gate-level runs on the lane-route-4 netlists pass alone:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 527 s
           fail pending/*: nothing fails under the pending row asrc_lane:gatesim: remove the row

(the one failure is the pending row, which is removed since).

The whole run was then repeated on the same lane-route-4 database and
netlists, with the RTL and testbench of fb48bde (``signoff run
signoff/asrc_lane.toml -j 6 --record``), and passed:

.. code-block:: text

   PASS  lock, placement, grid, structure, size, design, macros, equiv, lvs,
         routing, parasitics, slack, electrical, corners, exceptions, clocks,
         constrained, sdc, crossings, rtl, bench, coverage, power, ir, drc,
         gatesim, mutants
   N/A   frozen, rebuilt, antenna, levels, goals, faults, record
   figures: bench_frame_cycles=24576 synth_cells=5504 die_area_um2=3428.4
            core_area_um2=3397.8 cell_area_um2=803.62 wire_length_um=30654
            power_mw=7.4732 period_ns=0.943 setup_slack_ns=0.054934
            hold_slack_ns=0.003562 timed_endpoints=3114 exceptions=1
            excepted_endpoints=0
   SIGNOFF PASS asrc_lane: 27 passed; not applicable: frozen, antenna,
         rebuilt, levels, goals, faults, record

(the PASS and N/A lines are folded here; the tool prints one line per
check).

The lane's scan chain shifts its 676 flops without a mismatch on the
final netlist of lane-route-3 (``make scan-shift-asrc_lane``). Flat timing
with the top has not been run, since the top is not routed.
