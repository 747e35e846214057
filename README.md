# Chasm-ASRC

Chasm-ASRC is the bidirectional asynchronous sample-rate converter of a
conferencing audio SoC. It converts 24 microphone channels from the codec
clock to the system rate (capture) and 8 loudspeaker channels the other way
(render), both on one measured ratio, with 128-tap polyphase filters whose
coefficients are interpolated between 64 phases of a symmetric prototype.
A drift estimator correlates the render reference with the converted capture
over 512 lags and trims the capture ratio, so that the echo path seen by the
echo canceller stays still. It is built in ASAP7 at 1.06 GHz as the top level
`chasm_asrc` with eight copies of one hardened MAC lane, `asrc_lane`, and 14
SRAM macros.

![Routed top (top-route-6, f830a66): the lane row in the middle, crossed on M7](runs/chasm_asrc_route.png)

![Routed lane (lane-route-4)](runs/asrc_lane_route.png)

The specification is in `doc/` (start with `doc/plan.rst` and
`doc/interface.rst`), and the review findings with their tests are in
`doc/design_review.rst`.

## Status

Not signed off. `make signoff` from a clean checkout of f830a66
(top-route-6, 12 threads, nothing by hand) built both levels to GDS in
about 3 hours, and ran the sign-off command and the own scripts in about
1 hour 10 minutes more. The lane gives SIGNOFF PASS (29 passed, its
record within 2%), and the top SIGNOFF FAIL with 25 checks passed. Setup at SS
(+18.2 ps), hold at FF (+8.6 ps), port skew (25.8 ps at SS against
47.2), slew and capacitance, DRC, LVS, equivalence, the RTL comparison,
crossings and IR drop all pass at the top, and so does every own script
(scan shift, flat timing across the hierarchy in both modes at SS and FF,
cells and SLVT, drop split, floorplan and scan check, four-state
simulation, bad inputs). What is left:

- clock pin slew: 95.5 ps at the typical corner (at most 60) at the 12
  registers of one leaf, whose buffer the tree builder left 22.9 um from
  them; the tree stage now moves such leaf drivers to their registers
  (0f4b8e6; on that placement 14 moved and none stays more than 5 um off),
  not yet routed;
- gate-level runs of the final netlist: every run from start state 3 hit
  the lane's own command check at 1 ns, before any reset, because its
  flag could be set by a spurious low edge of a randomly started reset
  synchronizer; the flag now waits for four low edges, as the top's does,
  and `signoff run --only gatesim` on top-route-6's netlists with that
  RTL passed 24 of 24 runs (its only fail was the pending row itself);
- the record: the unclustered tree's 1,506 clock cells moved power to
  112.7 mW and cell area to 7,336 um² (recorded 107.6 mW and 7,149 um²);
  both are now recorded from top-route-6 (`signoff run --only
  power,placement --record` on its databases, with its lane's report);
- slack and electrical failed only because their pending rows had
  nothing left under them; the rows are gone.

The eco revision is not signed off either: the eco lane gives SIGNOFF
PASS with its rows recorded (lane-eco-2), and the eco top was routed on
top-route-6 (eco-top-2: 177 cells added, none moved, 366 nets routed
again, frozen, equivalence, slack and the scan shift pass, the supply
wires equal the base's), but sign-off's extraction missed the 245 nets on
the new cells, whose names kept raw brackets and dots; the script now
cleans the names, and the eco top must be routed again. Release 1.0 is
not named. Every timing figure rests on the SRAMs' typical-only view
(derated 10%), so it is an estimate. Runs are listed in `runs/index.rst`
(top-route-6 in `runs/top_route.rst`, the eco runs in `runs/eco_lane.rst`
and `runs/eco_top.rst`), and every open item is in `signoff/pending`.
CI (`.ci/run` in a fresh clone with an empty HOME) passed 12 of 12 steps
at 72ff506 in 1,600 s.

| target (specification) | measured | run, commit | state |
|---|---|---|---|
| one frame of 48 instants in at most 24,576 cycles | 24,576 cycles (`FIGURE frame_cycles`) | bench `+test=workload` in CI, 72ff506 | met |
| bench, 12 runs, bit-exact to the model | 16 of 16 bench items pass | `signoff run --only bench` in CI, 72ff506 | met |
| coverage 90% of lines and branches | 98.5% lines, 97.2% branches | `signoff run --only coverage` in CI, 72ff506 | met |
| mutants 85% of 30, 70% of 20 in control | 30 of 30 and 17 of 20; the 3 survivors are proved harmless (`tests/formal`) | `signoff run --only mutants` in CI, 72ff506 | met |
| clk 0.943 ns at SS, 5% OCV, 30 ps uncertainty: lane | setup +54.9 ps, shift +4.73 ns | lane-route-4, ecef2f3 | met (routed, extracted) |
| the same: top | setup +18.2 ps (u_regs/cap_channel[3] to u_drift_est/pick_sample[13]); flat across the hierarchy +18.2 ps; shift +6.91 ns | top-route-6, sign-off and flat timing, f830a66 | met (routed, extracted) |
| hold at FF, 8 ps uncertainty | lane +3.6 ps; top +8.6 ps (+31.2 ps at SS); flat across the hierarchy +2.2 ps in func and +7.0 ps in shift | lane-route-4 (again in top-route-6); top-route-6, f830a66 | met |
| clock tree | lane: latency 218 ps, skew 27.8 ps, clock pin slew 29.0 ps, port skew 22.4 ps; top: mean arrival 490 ps at SS, port skew 25.8 ps at SS, 21.5 at TT, 19.2 at FF (limit 47.2), clock pin slew 95.5 ps at typical at 12 registers of one leaf (limit 60), 1,506 clk tree cells | lane-route-4; top-route-6 (sign-off), f830a66 | lane met; top port skew met, clock pin slew open |
| outline about 1.6:1 from 46% starting utilization | die 342.576 x 218.16 um (die_area_um2 74,736), core 338.256 x 213.84 um (72,332.7 um², aspect 1.58) from 46% of 33,260.6 um² | top floorplan; top-route-2 | frozen with the RTL |
| final netlist against the RTL (sign-off's rtl check) | both levels pass; at the top 7,300 of 7,302 register next states proved, the other 2 (u_ahb_bridge.addr[0..1]) rest on 64 random runs, not a proof | lane-route-4; top-route-6 | met |
| core at least 191 um tall (bands) | 213.84 um | top floorplan, beb0526 | met |
| lane block | die 39.312 x 87.21 um, 65.5% utilization | lane-route-4 | met |
| south-edge pin order, west-edge AHB, clocks and scan | floorplan and scan check passes both levels | `make check-floorplan`, beb0526 (top at placement) | met |
| signal routing M1 to M7, M8 and M9 power only | lane on M2 to M6; top on M2 to M7 (18,711 um on M7, none on M8 or M9) | lane-route-4; top-route-6 | met |
| SLVT at most 25% of cells | 0% at both levels (101,100 cells over the chip) | `make check-cells` on both final databases (top-route-6) | met |
| full scan, chains within one clock, at most 700 flops | lane 676; top 11 clk chains and one hclk chain; all 20 chains (12,675 flops with the lanes) shifted without a mismatch on the final netlists | `make scan-shift-chasm_asrc`, top-route-6 | met |
| clock gating with ICG cells | one coarse gate in each lane and one on the drift estimator; enables stay multiplexers | synthesis, 7e23234 | met |
| static IR drop 3% (top 2%, lane 1%) | lane 0.201%; top 1.450% on VDD (10.1 mV), 1.196% on VSS; drop split VDD 1.636%, VSS 1.397% | lane-route-4; top-route-6, `make check-ir-split` | met |
| DRC, LVS, antennas, parasitics, equivalence, crossings | both levels pass (0 DRC beyond stock markers; ASAP7 has no antenna rules); the router's checker, run afresh in tiles after routing, confirmed none of 397 candidates | lane-route-4; top-route-6 | met |
| gate-level simulation | lane passes; top: the synthesized netlist passes; every final-netlist run failed from start state 3 on the lane's command check before any reset; with the check's flag fixed, `--only gatesim` on the same netlists passed 24 of 24 | lane-route-4; top-route-6; ded345c's check on top-route-6 | lane met, top open until a whole run |
| `signoff run`, every check | lane: SIGNOFF PASS (29 passed); top: SIGNOFF FAIL, 25 passed, open clocks (slew), gatesim and record, failed slack and electrical on rows with nothing left under them; eco lane: SIGNOFF PASS (28 passed, recorded); eco top: not signed off (parasitics on the new cells' names) | top-route-6, f830a66; lane-eco-2; eco-top-2 | lane and eco lane met, top and eco top open |
| cells: lane 4,000, top 20,000 (the first estimates, corrected by unit in the plan's Size section) | lane 5,504; top 47,726 from synthesis, 52,644 placed; 101,100 placed over the chip | synthesis; top-route-6 | within the limits' bars |
| power at the workload | lane 7.47 mW, of which the SRAM 6.0 mW; top 112.7 mW with its eight lanes, of which macros 94.7 mW and the clock tree 9.4 mW | lane-route-4; top-route-6 | recorded from top-route-6 |

RTL freeze: the RTL of fb48bde is frozen, with the outline that 46%
starting utilization gives (die 342.576 x 218.16 um, die_area_um2
74,736). From here on the RTL changes only by the two late functional
changes, as ECOs. The RTL comparison at the top failed on the flow's
synthesis, not on the RTL (see below).

The only RTL change since the freeze is in the lane's command checks,
which synthesis drops: they now wait for four low edges of the lane's
reset before they judge (the gate-level miss of top-route-6). The design
check refuses a `SYNTHESIS` switch that would have kept the old flag for
synthesis, so the synthesized lane changes in its cell names and
threshold flavours, and the lane is laid out again in the next run; its
equivalence with the RTL is checked there.

The history of the top's runs is in `runs/top_route.rst` and
`runs/top_signoff.rst`: the global router's wall over the lane row
(top-grt-1), the comparison with the RTL that failed on synthesis and not
on the RTL (top-route-3), the hand-made lane PASS of top-route-4, which
therefore does not count as a clean `make signoff`, top-route-5, the
clean checkout that stopped in the hold stage, and top-route-6, the first
clean checkout through to sign-off at both levels. The lane runs at 8
threads and the top at 12 (`make NUM_CORES=12 signoff`), since the
routers' results depend on the thread count.

The two late functional changes (round half to even in every lane, and
the drift correction clamp with its sticky flag) exist as RTL, model and
testbench patches in `eco/`, applied by make to a copy of the tree, with
sign-off configurations of their own; their design and bench checks pass
in the patched copy in CI (`runs/eco_rtl.rst`). Round half to even is a
script on the routed lane (`flow/scripts/eco_round.tcl`, `make eco-lane`),
which adds 20 cells and moves none; the eco lane gives SIGNOFF PASS
(lane-eco-2, `runs/eco_lane.rst`, setup +53.9 ps, hold +3.2 ps). The
clamp's script on the routed top (`flow/scripts/eco_clamp.tcl`, `make
eco-top`) adds 177 cells and moves none; on top-route-6 it routed with
no router violation, and its frozen, equivalence, slack and scan shift
checks pass, but sign-off's extraction missed the nets on the new cells
(`runs/eco_top.rst`). `make signoff` now also builds and signs the eco
revision after the base, but no run has yet gone through that part.

## Building

The project needs the tools installed on the ASAP7 flow machine: OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout, SymbiYosys, Python 3 with NumPy, and the `signoff` command, which is the
project's sign-off. Only SIGNOFF PASS from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration test: lock, design, bench, mutants and coverage, the model's self-test, the four-state check, the lane through global placement and its routed views, the early checks at both levels, the floorplan and scan check, and the bad inputs of the project's scripts (about 20 minutes on four cores of an idle machine, 28 minutes beside a routing run) |
| `make signoff` | both levels from synthesis to GDS, then the `signoff` command at each level (the lane first, since the top takes its power from the lane's run) and the project's own scripts; then the eco revision: both late changes as scripts on the base routed databases (`make eco-lane eco-top`), the `signoff` command at each eco configuration in the patched copy (its lock compared from the checkout), the eco scan shift and the comparison of each eco level's supply wires with its base. It fails unless every level of both revisions gives SIGNOFF PASS and every script passes. A base level's SIGNOFF PASS that is newer than every tracked file and than the level's final results stands without a new run |
| `make synth`, `make place`, `make LEVEL-cts`, `make LEVEL-route`, `make LEVEL-final` | the flow by stage, with a database saved after each (`build/LEVEL/STAGE.odb`); `LEVEL-final` also writes the GDS, DEF, netlist and SPEF |
| `make lane-views` | the lane's LEF and its Liberty at the slow, typical and fast corners, one session a corner |
| `make handoff` | the views that chip integration takes, of both levels: GDS, LEF, Liberty at three corners, netlist, SPEF and the SDC of each mode, in `build/handoff/base/` (Chasm-ASRC integration notes); with `REVISION=eco REVISION_BUILD=build/eco/tree/build/eco` the same for the eco revision |
| `make own-checks`, `make check-bad-inputs` | scan shift simulation, flat timing, SLVT share and utilization, and the drop split; and each of them on its bad input |
| `make check-floorplan`, `make xprop` | the floorplan and scan check, and the four-state simulation |
| `make -C tests/formal` | SBY proofs for the mutant survivors that cannot change an output |
| `make images` | pictures of the placed and routed levels |
| `make eco-tree`, `make eco-ci` | the eco revision's patched copy in `build/eco/tree`, and the lock, design and bench checks of its sign-off configurations there |
| `make eco-lane`, `make eco-lane-signoff` | the eco lane from the base lane's final database (database, GDS, DEF, netlist, SPEF, LEF and Liberty in `build/eco/tree/build/eco/asrc_lane`), and its whole sign-off run in the copy |
| `make eco-top`, `make eco-top-signoff`, `make eco-top-scan-shift` | the eco top from the base top's final database with the eco lane (`build/eco/tree/build/eco/chasm_asrc`), its whole sign-off run in the copy, and the scan shift on the eco netlists |
| `make check-grid-eco`, `make bad-grid-moved` | every supply shape and via of each eco level against its base (the frozen check keeps only M8 and M9), and the same comparison on a lane with one stripe moved, which must fail |
| `python3 model/test_model.py`, `python3 model/gen_cases.py` | the reference model's self-checks, and the vector cases in `tests/cases/` |

`build/` holds every result and can be a link to a cache folder. Each flow
stage saves a database and reruns only when the content of its inputs
changes.
