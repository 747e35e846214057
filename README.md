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

![Placed lane](runs/asrc_lane_place.png)

The specification is in `doc/` (start with `doc/plan.rst` and
`doc/interface.rst`), and the review findings with their tests are in
`doc/design_review.rst`.

## Status

RESULTS_TABLE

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
