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

![Placed top level](runs/chasm_asrc_place.png)

The specification is in `doc/` (start with `doc/plan.rst` and
`doc/interface.rst`), and the review findings with their tests are in
`doc/design_review.rst`.

## Status

Not signed off. Both levels are placed at 0.943 ns on the designed
floorplan, the lane also has its clock tree and early views, and neither
level is routed yet, so no full `signoff run` has been made. Every timing
figure below rests on the SRAMs' typical-only view (derated 10%) and on
ideal clocks at placement, so it is an estimate. Runs are described in
`runs/index.rst`.

| target (specification) | measured | run, commit | state |
|---|---|---|---|
| one frame of 48 instants in at most 24,576 cycles | 24,576 cycles (`FIGURE frame_cycles`) | bench `+test=workload`, 798cead | met |
| bench, 12 runs, bit-exact to the model | 12 of 12 BENCH PASS | `signoff run --only bench` in CI, 798cead | met |
| coverage 90% of lines and branches | 98.0% lines, 96.2% branches | `signoff run --only coverage`, af46b4b | met |
| mutants 85% of 30, 70% of 20 in control | passed; 6 survivors listed in `doc/plan.rst` (Verification) | `signoff run --only mutants` in CI, 798cead | met, survivors open |
| clk 0.943 ns at SS, 5% OCV, 30 ps uncertainty: lane | WNS +119.3 ps, TNS 0 at placement | lane-place-2, 3a311ac | placed; not routed |
| the same: top | WNS -24.2 ps, TNS -51.1 ps at placement (within the -47 ps placement target) | top-place-3, 3d447dd with 798cead | placed; not routed |
| hold at FF, 8 ps uncertainty | lane +4.9 ps after its clock tree; top -11.5 ps before any hold repair | lane-cts-1, 3a311ac; top-place-3 | open |
| outline about 1.6:1 from 46% starting utilization | die 338.688 x 213.84 um, core 334.368 x 209.52 um (aspect 1.60), 46% of 32,213 um² of design area | top floorplan, 3a311ac | to be fixed at RTL freeze |
| core at least 191 um tall (bands) | 209.52 um | top floorplan, 3a311ac | met |
| lane block | die 37.584 x 87.21 um | lane floorplan, 3a311ac | met |
| south-edge pin order, west-edge AHB, clocks and scan | floorplan and scan check passes pin sides and order | `make check-floorplan`, 3a311ac | met |
| signal routing M1 to M7, M8 and M9 power only | flow settings pass the floorplan check | 3a311ac | set; not routed |
| SLVT at most 25% of cells | 0% (SLVT held back at placement) | lane-place-2, top-place-2 | met so far |
| full scan, chains within one clock, at most 700 flops | lane 676; top clk chains 886 to 888 | floorplan and scan check, 3a311ac | open (top) |
| clock gating with ICG cells | 3 gates a lane, 39 at the top | synthesis, 3a311ac | met |
| static IR drop 3% (top 2%, lane 1%) | not run | | open |
| cells: lane 4,000, top 20,000 (estimates) | lane 4,793; top 43,506 | synthesis, 3a311ac | recorded (within the limits' 1.5 times bar) |
| DRC, LVS, antennas, parasitics, full sign-off at both levels | not run | | open |

Open items, each with its figure and reason, are listed in `signoff/pending`.
The two late functional changes (round half to even in every lane, and the
drift correction clamp) are not started.

## Building

The project needs the tools installed on the ASAP7 flow machine: OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the `signoff` command, which is the
project's sign-off. Only SIGNOFF PASS from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration test: lock, design, bench and mutants, the model's self-test, the four-state check, the lane through global placement, the early checks and the floorplan check |
| `make synth`, `make place` | synthesis and placement at both levels |
| `make timing` | placed timing reports |
| `python3 model/test_model.py` | the reference model's self-checks |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` holds every result and can be a link to a cache folder. Each flow
stage saves a database and reruns only when the content of its inputs
changes.
