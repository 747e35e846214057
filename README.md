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
SRAM macros, and is delivered in two revisions: `base`, and `eco`, which adds
the specification's two late changes (round half to even in every lane, and
a drift correction clamp with a sticky flag) as ECOs on the routed databases.

<img src="runs/chasm_asrc_1_2_route.png" width="440" alt="Routed top of release 1.2 (top-route-22, 3460fd5)">

Routed top of release 1.2 (top-route-22, 3460fd5): the eight hardened
lanes across the middle, with the top's logic and SRAMs above and below
them. The placed cells by unit and the top's clock tree of the same run
are in `runs/chasm_asrc_1_2_place.png` and `runs/chasm_asrc_1_2_clock.png`
(`make images`).

The specification is in `doc/` (start with `doc/plan.rst` and
`doc/interface.rst`), chip integration in `doc/integration.rst`, and the
review findings with their tests in `doc/design_review.rst`.

## Status

**Release 1.2 (3460fd5, tag `release-1.2`) is the signed-off release.**
It repairs, in the RTL of both revisions, four defects of release 1.1
that lose capture data or give wrong drift corrections. Its release run
is top-route-22: `make NUM_CORES=12 signoff` in a fresh clone of 3460fd5
without locked limits beside it, nothing done by hand, 06:28:39 to
12:06:47 on 1 January 2027 (5 h 38 min), ended with `every step passed`
(`runs/top_route.rst`). Release 1.1 (eef6d09, tag `release-1.1`) and
release 1.0 (35132ea, tag `release-1.0`) stay where they were, and each
release's checkout builds as released.

The defects and their repairs (`runs/repairs.rst`):

- A capture or render stop that met the first beat of an offered instant
  could stop the path after two of its beats, and the rest of the instant
  became the start of the next run, which then lost it. A stopping
  sequencer now stays in `STOP` while its stream input's `tready` (a
  register) is high, so the instant is taken whole or not at all.
- With one-sample drift windows (W = 0) each new `d` replaced the one
  still waiting, so no correction was ever applied. The capture sequencer
  now holds two waiting corrections, and the estimator passes on no `d`
  from a window of an earlier capture run.
- A `d` that left the loop filter in the last cycle of a capture start's
  clear or the first cycle of the run still reached the sequencer with an
  index of the old run, ahead of the new run's corrections. The estimator
  now marks no window as the current run's while the capture path is not
  running.
- A restart in the very cycle of a window's result kept the old target
  for one more window, so the new run's first valid window moved `d`
  against it. Such a restart now clears the target in that cycle, after
  the result has been applied.

The bench has a test for each, which fails on the RTL before the repair
and passes on both repaired revisions: the stop sweep (86 stops against
the first beat of an instant, at the end of the `enable` run), the
one-sample window test (every `d` checked in `DRIFT_CORR` and in the
capture outputs from instant m + 32, across a capture restart and a core
reset with corrections waiting, at the end of the `core_reset` run), and
the restart sweep (16 capture starts whose clear ends one cycle apart
around the result of the last window of the run before, each new run
checked against the model, at the end of the `resets` run).

The repairs went into the layout by a new run of the whole flow, not by
an ECO on release 1.1's routed databases: they add flops and logic to
the top's sequencers and drift estimator (374 more cells from
synthesis), which the flow's own stages place, clock and repair with the
rest of the top. The lane's RTL is unchanged, and its final database
comes out the same, byte for byte (MD5 8fe459c1...), in every run from
top-route-18 on.
The eco revision's patches and scripts apply to the repaired RTL and run
on the new layout inside `make signoff`; none went out of use. The eco
clamp script now also puts delay cells in front of each new register's
D pin until it reads 45 ps of hold with placement parasitics (2543c8b):
in top-route-22's eco top it put three HB1xp67 in front of
`u_regs/clamp_flag`, which then reads +26.7 ps of hold at FF alone
after routing.

The `signoff` command, run as a release at every level
(`signoff run --release`), gave in top-route-22:

| configuration | verdict | setup (SS) | hold (FF) | cells added / moved |
|---|---|---|---|---|
| `asrc_lane` | SIGNOFF PASS, 28 passed | +46.8 ps | +5.3 ps | |
| `chasm_asrc` | SIGNOFF PASS, 29 passed (goals 5 of 5, record 16 of 16) | +19.7 ps | +10.3 ps | |
| `asrc_lane.eco` | SIGNOFF PASS, 29 passed | +47.0 ps | +6.3 ps | 20 / 0 a lane |
| `chasm_asrc.eco` | SIGNOFF PASS, 30 passed (goals 6 of 6, record 17 of 17) | +16.5 ps | +8.6 ps | 203 / 0 (2 removed) |

Each eco level's log first shows the lock-only run, which in a checkout
without locked limits beside it judges nothing and is read as N/A; the
whole run follows it. Every own script passed inside the same run: scan
shift at both levels (12,715 flops in 20 chains) and on the eco
netlists, cells and SLVT, the comparison with release 1.0's RTL with the
repairs by EQY (2,472 partitions), the bad inputs, the floorplan and
chains, the four-state simulation, the drop split (VDD 1.549%, VSS
1.482% of 3%), the eco levels' supply wires against the base's, and flat
timing on both revisions (base: func setup +19.7 ps at SS, func hold
+7.8 ps at FF, shift hold +5.1 ps; eco: func setup +16.5 ps at SS, func
hold +6.8 ps at FF, shift hold +3.9 ps). Both goals are met at the top:
101.04 mW (at most 106) and 6,221.9 um² of cell area (at most 6,800).
The hand-off views of both revisions were made from this run
(`runs/handoff.rst`).

| figure | release 1.1 (top-route-17, eef6d09) | release 1.2 (top-route-22, 3460fd5) |
|---|---|---|
| power at the workload, TT (at most 106 mW) | 100.89 mW | 101.04 mW |
| standard-cell area (at most 6,800 um²) | 6,117.7 um² | 6,221.9 um² |
| cells from synthesis / placed | 38,917 / 40,710 | 39,142 / 41,672 |
| wire length, top | 415,690 um | 414,377 um |
| mean clock arrival at the clk flops, SS (aim 400 ps) | 425.6 ps | 430.8 ps (eco top 428.9 ps) |
| port skew, SS (at most 47.2 ps) | 27.1 ps | 24.8 ps |
| clock pin slew, TT (at most 60 ps) | 55.3 ps | 59.8 ps |
| setup, top, SS | +10.2 ps | +19.7 ps |
| hold, top, FF | +10.1 ps | +10.3 ps |
| worst data slew, SS (at most 320 ps) | 319.9 ps | 319.7 ps |
| static drop, top, VDD / VSS | 1.363% / 1.189% | 1.366% / 1.254% |
| flat timing, func setup / func hold / shift hold | +10.2 / +3.4 / +5.0 ps | +19.7 / +7.8 / +5.1 ps |
| lane, setup / hold | +46.8 / +5.3 ps | +46.8 / +5.3 ps (lane RTL and flow unchanged) |
| eco top, setup / hold | +10.3 / +8.1 ps | +16.5 / +8.6 ps |
| eco top, cells added | 203 (none moved, 2 removed) | 203 (none moved, 2 removed) |
| eco top, cell area / power | 6,143.3 um² / 100.96 mW | 6,247.3 um² / 101.10 mW |
| eco flat timing, func setup / func hold / shift hold | +10.3 / +3.7 / +4.2 ps | +16.5 / +6.8 / +3.9 ps |

**Open:** the mean clock arrival at the clk flops misses its aim of
400 ps (430.8 ps at SS, 428.9 ps in the eco top; plan, Known
weaknesses); the eco clamp
script's 45 ps hold margin rests on one reading of the gap between
placement and routing; the top's worst data slew lies close to its
320 ps limit; and the limits of what was measured that release 1.0
listed (the SRAMs' typical-only view, the DRC deck on part of the top's
windows, no LVS deck or antenna rules in ASAP7) still hold.
`signoff/pending` is empty.

CI (`.ci/run` in a fresh clone with an empty HOME) passed 12 of 12 steps
at 2543c8b in 7,676 s, whose design, bench and flow 3460fd5 holds
unchanged (the commits between them change records only).

### Release 1.1

Release 1.1 (eef6d09) recovered power and area at the top. Its release
run is top-route-17: `make NUM_CORES=12
signoff` in a fresh clone of eef6d09 without locked limits beside it,
nothing done by hand (the lane at 8 threads, the top and the eco top at
12, the eco lane at 4), 03:41:45 to 06:52:54 (3 h 11 min), ended with
`every step passed` (`runs/top_route.rst`). The `signoff` command, run as
a release at every level (`signoff run --release`), gave:

| configuration | verdict | setup (SS) | hold (FF) | cells added / moved |
|---|---|---|---|---|
| `asrc_lane` | SIGNOFF PASS, 28 passed | +46.8 ps | +5.3 ps | |
| `chasm_asrc` | SIGNOFF PASS, 29 passed (goals 5 of 5, record 16 of 16) | +10.2 ps | +10.1 ps | |
| `asrc_lane.eco` | SIGNOFF PASS, 29 passed | +47.0 ps | +6.3 ps | 20 / 0 a lane |
| `chasm_asrc.eco` | SIGNOFF PASS, 30 passed (goals 6 of 6, record 17 of 17) | +10.3 ps | +8.1 ps | 203 / 0 (2 removed) |

Each eco level's log first shows the lock-only run, which in a checkout
without locked limits beside it judges nothing and is read as N/A; the
whole run follows it. Every own script passed inside the same run: scan
shift at both levels and on the eco netlists, cells and SLVT, the
comparison of the RTL with release 1.0's by EQY (2,466 partitions), the
bad inputs, the floorplan and chains, the four-state simulation, the
drop split, the eco levels' supply wires against the base's, and flat
timing on both revisions (base: func setup +10.2 ps at SS, func hold
+3.4 ps at FF, shift hold +5.0 ps; eco: +10.3, +3.7 and +4.2 ps). Both
goals are met at the top: 100.89 mW (at most 106) and 6,117.7 um² of
cell area (at most 6,800). The lane's and the top's final databases are
the same, byte for byte, as those of top-route-16 (343e60b), whose
pictures and clock figures below therefore stand for this run too.

Release 1.1 changes the top only; the lane is as released, and its
databases come out the same byte for byte.

- Synthesis infers a clock gate for every register enable of eight or
  more flops at the top (95 gates; a flop whose synchronous reset
  overrides its enable is gated with enable or reset). With the drift
  estimator's coarse gate, 6,267 of the 7,173 clk flops (87%) are gated.
  The output streams' pin registers, groups under eight flops and flops
  that load every cycle stay on the free clock (`doc/plan.rst`, Size).
- The top's clk tree is built by our own stage (`flow/scripts/cts_top.tcl`)
  leaf by leaf: leaves of at most 24 flops within 30 um, a copy of the
  gate (ICGx4) beside each gated leaf and a BUFx8 at each free one, upper
  levels by halving, trunks from a starter beside the root, the lanes on
  a trunk of their own along the row, and every register on a clk port
  path on the port branch, balanced to the mean arrival at all the clk
  flops less 10 ps (`doc/plan.rst`, Clock tree).
- The top's scan chains are stitched again after the tree, leaf by leaf,
  and scan inputs are repaired for hold with 8 ps instead of 20.
- The RTL builds no dead logic (the render output's estimator tap and the
  other unit outputs that the top leaves open), and it is proved equal to
  release 1.0's RTL at the top's ports by EQY (`make equiv-1-0`, all 2,466
  partitions, with a bad input that must fail).
- `make signoff` signs off both revisions in a checkout without locked
  limits beside it, runs the command at every level every time, and runs
  flat timing on the eco revision too.
- The routed top's threshold swap stage also swaps the leaf driver of any
  clock pin over 57 ps at TT to its lower-threshold twin, in a session of
  TT alone; the hold stage reads setup at SS alone and repairs hold at FF
  alone (delay cells to 10 ps, each endpoint kept 60 ps above setup); and
  the tree stage puts a delay cell in front of each scan input port's first
  register.
- The eco clamp script gives the gates of the filter's `d` and integrator
  their new enables, takes its register-file inputs through buffers, and
  puts a BUFx4f beside the driver of every new net longer than 60 um.

Earlier attempts at release 1.1 are kept in `runs/top_route.rst`:
top-route-14c missed port skew (47.5 ps), top-route-15 stopped on a race
between the eco revision's makes, and top-route-16 (343e60b) failed the
eco top on one slew pin inside the clamp's new logic (341.4 ps at SS),
which the clamp script's drive buffers fixed.

| figure | release 1.0 (top-route-9, 35132ea) | release 1.1 (top-route-17, eef6d09) |
|---|---|---|
| power at the workload, TT | 112.59 mW with the eight lanes (lanes, SRAMs and other macros 94.7 mW, clock tree 9.4 mW; the other groups were not kept) | 100.89 mW with the eight lanes: clock 3.73, sequential 1.54, combinational 0.96, leakage 0.81, lanes, SRAMs and macros 94.67 mW (split read on top-route-16's identical database) |
| standard-cell area | 7,316.6 um² | 6,117.7 um² |
| cells from synthesis / placed | 47,726 / 52,600 | 38,917 / 40,710 |
| clk tree cells (buffers and delay cells) | 1,486 | 420 |
| clock gates at the top | the drift estimator's coarse gate and its 1,663 flops (23%) | 96 gates (95 inferred and the coarse gate), 424 gate copies at the leaves, 6,267 of 7,173 clk flops (87%); enable high 0.81% of the time, weighted by flops (top-route-11) |
| hold buffers | 4,596 on shift paths, 1,695 on functional paths | 47 on shift paths, 394 on functional paths |
| mean clock arrival at the clk flops, SS | 485 ps | 425.6 ps (aim 400) |
| clock skew, SS | not kept | 108.9 ps |
| port skew (at most 47.2 ps) | 38.4 ps SS, 31.7 TT, 27.9 FF | 27.1 ps SS, 29.3 TT, 31.2 FF |
| clock pin slew (at most 60 ps at TT) | 46.3 ps TT | 55.3 ps TT (78.7 SS, 48.3 FF in the flow's reading) |
| setup, top, SS | +13.1 ps | +10.2 ps |
| hold, top, FF | +7.3 ps | +10.1 ps |
| worst data slew, SS (at most 320 ps) | 318.6 ps | 319.9 ps |
| static drop, top, VDD / VSS | 1.291% / 1.268% | 1.363% / 1.189% |
| flat timing, func setup / func hold / shift hold | +13.1 / +1.6 / +6.9 ps | +10.2 / +3.4 / +5.0 ps |
| lane, setup / hold | +46.8 / +5.3 ps, SIGNOFF PASS | the same lane, +46.8 / +5.3 ps, SIGNOFF PASS |
| eco lane, setup / hold | +47.0 / +6.3 ps, SIGNOFF PASS | +47.0 / +6.3 ps, SIGNOFF PASS |
| eco top, setup / hold | +6.6 / +6.5 ps, SIGNOFF PASS | +10.3 / +8.1 ps, SIGNOFF PASS |
| eco top, cell area / power | not kept beside the base's | 6,143.3 um² / 100.96 mW |
| eco flat timing, func setup / func hold / shift hold | not run | +10.3 / +3.7 / +4.2 ps |
| eco top, cells added | 177 | 203 (none moved, 2 removed) |

Figures from the sign-off command and the own scripts are top-route-17's;
the tree, gate, hold buffer, arrival, skew, clock pin slew, worst slew,
drop and power split figures were read on top-route-16's databases,
which top-route-17 reproduced byte for byte (`runs/top_route.rst`).

<img src="runs/chasm_asrc_1_1_clock.png" width="440" alt="Clock tree of top-route-16 (343e60b)">

The top's clock tree of release 1.1, drawn from top-route-16 (343e60b),
whose database the release run reproduced: tree cells and nets
highlighted over the placed cells, the lanes and SRAMs as outlines. The
placed cells by unit and the routed top of the same run are in
`runs/chasm_asrc_1_1_place.png` and `runs/chasm_asrc_1_1_route.png`
(`make images`).

**Traded against release 1.0** (each in the plan's Known weaknesses
section): the top's setup is 2.9 ps thinner (+10.2 against +13.1 ps, on a
gate enable path, `u_cap_in/fill[0]` to `clkgate_433/ENA`), the worst data
slew 1.3 ps nearer its limit (319.9 against 318.6 ps), and the clock pin
slew at TT 9.0 ps higher (55.3 against 46.3 ps); port skew, hold at every
level and flat func hold are wider than release 1.0's. **Open:** the
mean arrival at SS (plan, Known weaknesses); the port branch's
10 ps offset below the flops' mean rests on one run's reading; and the
limits of what was measured that release 1.0 listed (the SRAMs'
typical-only view, the DRC deck on part of the top's windows, no LVS deck
or antenna rules in ASAP7) still hold. `signoff/pending` is empty.

CI (`.ci/run` in a fresh clone with an empty HOME) passed at 19895bc
(900 s) and at f0f0c04 (1,034 s) beside flow runs, and at b31a73c
(release 1.1's records) in 1,011 s, 12 of 12 steps.

### Release 1.0

**Release 1.0 is 35132ea (tag `release-1.0`), signed off at every level
of both revisions.**
`make NUM_CORES=12 signoff` from a clean checkout of 35132ea
(top-route-9, nothing done by hand; the lane at 8 threads, the top and the
eco top at 12, the eco lane at 4) ran in 3 h 42 min (14:40 to 18:23) and
ended with `every step passed`. The `signoff` command, run as a release
at every level (`signoff run --release`: every check, nothing open),
gave:

| configuration | verdict | setup (SS) | hold (FF) | cells added / moved | ended |
|---|---|---|---|---|---|
| `asrc_lane` | SIGNOFF PASS, 29 passed | +46.8 ps | +5.3 ps | | 17:07 |
| `chasm_asrc` | SIGNOFF PASS, 30 passed | +13.1 ps | +7.3 ps | | 17:35 |
| `asrc_lane.eco` | SIGNOFF PASS, 29 passed | +47.0 ps | +6.3 ps | 20 / 0 (160 over the chip) | 17:51 |
| `chasm_asrc.eco` | SIGNOFF PASS, 30 passed | +6.6 ps | +6.5 ps | 177 / 0 | 18:19 |

Every own script passed inside the same run: scan shift at both levels
(676 flops in the lane, 12,675 in the top) and on the eco netlists (12,677),
cells and SLVT, the floorplan and scan check, the four-state simulation,
the bad inputs, flat timing across the hierarchy (func setup +13.1 ps at
SS, func hold +1.6 ps at FF, shift hold +6.9 ps), the drop split (VDD
1.473%, VSS 1.497% of the 3% budget) and the comparison of each eco level's
supply wires with its base. The base databases are the same, byte for
byte, as those of top-route-8 (3f1450f), and the eco top the same as
eco-top-5's; the hand-off views of both revisions were made from this run
(`runs/handoff.rst`). After it, `runs/signoff.csv` was renewed from its
results by whole `signoff run --record` runs of the lane, the top and the
eco lane (each SIGNOFF PASS; `runs/top_route.rst`, top-route-9).

**Closed:** every target of the table below, at every level of both
revisions, in that one run; `signoff/pending` is empty and no check is
waived. **Open, as limits of what was measured** (each listed in the
plan's Known weaknesses section): every timing figure rests on the SRAMs'
typical-only view (derated 10%), so it is an estimate; the margins are
thin where they bind (eco top setup +6.6 ps, flat hold across the lane
boundary +1.6 ps, the top's worst slew 318.6 ps against 320, port skew
38.4 ps against 47.2); two of the top's registers (`u_ahb_bridge.addr[0..1]`)
are compared with the RTL by 64 random runs, not proved; the DRC deck ran
on 154 of the top's 770 windows; flat timing across the hierarchy was run
on the base revision only; ASAP7 has no LVS deck and no antenna rules, so
the layout was traced to the cells' pins and no device was extracted.

CI (`.ci/run` in a fresh clone with an empty HOME) passed 12 of 12 steps
at 3f1450f in 1,028 s, at 2f5d82f in 1,090 s, at abc34e1 (release 1.0's
records) in 825 s, and on main at 7d8807f (release 1.1's flow) in 1,157 s
at c2fa16f in 1,215 s, at 9a054ae in 1,001 s, at e6f5b54 in 1,515 s, at f5b6509 in 1,237 s, at 19895bc in 900 s and at f0f0c04 in 1,034 s, each beside a flow run.

## Targets and results

This table is release 1.0's; release 1.1's and release 1.2's figures, the same targets met, are in the before and after tables above. Every figure is from top-route-9 (35132ea), the release run: the sign-off
command's own at each of the four configurations, and the own scripts'
inside the same `make signoff`, unless the row names another source. The
few figures that neither prints (the lane's clock latency and skew, the
top's tree cells and its cells' arrival spread by corner, the M7 wire
length, placed cell counts, power by group) were read on top-route-8's
databases, which top-route-9 reproduced byte for byte. lane-eco-4 and
eco-top-6 are the eco lane and eco top of top-route-9.

| target (specification) | base | eco | run, commit | state |
|---|---|---|---|---|
| one frame of 48 instants in at most 24,576 cycles | 24,576 cycles | 24,576 cycles (patched bench) | `signoff` bench in top-route-9; eco bench in CI, 3f1450f | met |
| bench, bit-exact to the model | 16 of 16 items (top), 15 of 15 (lane) | 16 of 16 and 15 of 15 on the patched RTL | top-route-9; CI, 3f1450f | met |
| coverage 90% of lines and branches | 98.5% lines, 97.2% branches (top); 100% and 100% (lane) | passed in the eco levels' whole runs | top-route-9; lane-eco-4; eco-top-6 | met |
| mutants 85% of 30, 70% of 20 in control | 30 of 30 and 17 of 20 (top; the 3 survivors proved harmless in `tests/formal`); 96.7% and 95% (lane) | passed in the eco levels' whole runs | top-route-9; lane-eco-4; eco-top-6 | met |
| clk 0.943 ns at SS, 5% OCV, 30 ps uncertainty | lane setup +46.8 ps; top +13.1 ps (u_regs/coef_index[0] to u_regs/rdata[30]); flat across the hierarchy +13.1 ps; shift +4.74 ns (lane), +6.87 ns (top) | eco lane +47.0 ps; eco top +6.6 ps (u_regs/coef_index[0] to u_regs/rdata[13]) | top-route-9 (flat timing inside its make signoff); lane-eco-4; eco-top-6 | met |
| hold at FF, 8 ps uncertainty | lane +5.3 ps; top +7.3 ps; flat +1.6 ps in func (across the lane boundary), +6.9 ps in shift | eco lane +6.3 ps; eco top +6.5 ps; flat not run on the eco revision | top-route-9; lane-eco-4; eco-top-6 | met at each level |
| clock tree: port skew at most 47.2 ps, clock pin slew at most 60 ps | lane: latency 221 ps, skew 26.8 ps, port skew 21.9 ps, clock pin slew 17.1 ps; top: mean arrival 485 ps at SS, port skew 38.4 ps at SS (31.7 TT, 27.9 FF), clock pin slew 46.3 ps at TT, 1,486 clk tree cells | frozen against the base | top-route-9 | base met |
| slew 320 ps, capacitance | no pin over at any corner; worst slew 318.6 ps at SS (top), 222.8 ps (lane) | | top-route-9 | base met |
| outline about 1.6:1 from 46% starting utilization | die 342.576 x 218.16 um (74,736 um²), core 338.256 x 213.84 um (aspect 1.58); lane 39.312 x 87.21 um | the same (frozen) | top-route-9 | frozen with the RTL |
| final netlist against the RTL (sign-off's rtl check) | both levels pass; at the top 7,300 of 7,302 register next states proved, the other 2 (u_ahb_bridge.addr[0..1]) rest on 64 random runs, not a proof | | top-route-9 | base met |
| south-edge pin order, west-edge AHB, clocks and scan | floorplan and scan check passes both levels | frozen against the base | top-route-9 | met |
| signal routing M1 to M7, M8 and M9 power only | lane on M2 to M6; top on M2 to M7 (18,973 um on M7, none on M8 or M9) | | top-route-9 | met |
| SLVT at most 25% of cells | 0 of 100,912 cells over the chip | | `make check-cells` in top-route-9 | met |
| full scan, chains within one clock, at most 700 flops | 20 chains (lanes 676 each; top 10 of 653, one of 651, hclk 86), 12,675 flops shifted without a mismatch on the final netlists | the clamp's 2 flops join existing chains: 12,677 flops shifted without a mismatch | `make scan-shift-*` and `make eco-top-scan-shift` in top-route-9 | met |
| static IR drop 3% (top 2%, lane 1%) | lane VDD 0.182%, VSS 0.229%; top VDD 1.291% (9.03 mV), VSS 1.268%; split sums 1.473% and 1.497% | | top-route-9, `make check-ir-split` | base met |
| DRC, LVS, parasitics, equivalence, crossings, gate-level runs | both levels pass (DRC 0 beyond stock markers, the deck on 154 of 770 windows at the top; gate-level 24 of 24 at each level from four start states; ASAP7 has no antenna rules) | | top-route-9 | base met |
| late change 1: round half to even, at most 300 cells over the chip | | 20 cells added a lane (160 over the chip), none moved, 92 nets routed again, 0 router violations; setup +47.0 ps, hold +6.3 ps; SIGNOFF PASS | lane-eco-4 in top-route-9, 35132ea | met |
| late change 2: drift clamp with a sticky flag, at most 300 cells | | 177 cells added, none moved, 366 nets routed again, 0 router violations; frozen, equivalence and RTL comparison pass; scan shift 12,677 flops; supply wires equal the base's | eco-top-6 in top-route-9, 35132ea | met |
| `signoff run`, every check | lane SIGNOFF PASS, top SIGNOFF PASS (release runs) | eco lane SIGNOFF PASS, eco top SIGNOFF PASS (release runs) | top-route-9, 35132ea; lane-eco-4; eco-top-6 | met at every level in one make signoff |
| cells (the first estimates, lane 4,000 and top 20,000, are corrected by unit in the plan's Size section) | lane 5,504 from synthesis, 6,039 placed; top 47,726 from synthesis, 52,600 placed; 100,912 over the chip | +20 a lane, +177 at the top | top-route-9 | within the limits' bars |
| power at the workload | lane 7.47 mW (SRAM 6.0 mW); top 112.6 mW with its eight lanes (macros 94.7 mW, clock tree 9.4 mW) | | top-route-9 | recorded |

RTL freeze: the RTL of fb48bde is frozen, with the outline that 46%
starting utilization gives. Since then the RTL has changed only in the
lane's simulation-only command checks (their reset flag waits for four
low edges, the gate-level miss of top-route-6), which synthesis drops;
the late functional changes come only as ECOs.

The history of the runs is in `runs/index.rst`, `runs/top_route.rst` and
`runs/top_signoff.rst`: the global router's wall over the lane row
(top-grt-1), the comparison with the RTL that failed on synthesis
(top-route-3), the hand-made lane PASS of top-route-4, which does not
count as a clean `make signoff`, top-route-5 and -6, and top-route-7,
whose only lane miss (scan enable slew) 3f1450f fixed and whose top run
a machine restart cut off, top-route-8, whose own-scripts step ran too
early and whose eco top missed setup, and top-route-9, the release run.
The known weaknesses are listed in the plan's
Known weaknesses section.

The two late changes exist as RTL, model and testbench patches in `eco/`,
applied by make to a copy of the tree (`make eco-tree`), with sign-off
configurations of their own; their lock, design and bench checks pass in
the patched copy in CI (`runs/eco_rtl.rst`). Round half to even is a
script on the routed lane (`flow/scripts/eco_round.tcl`, `make eco-lane`),
the clamp a script on the routed top (`flow/scripts/eco_clamp.tcl`, `make
eco-top`). The hand-off views of each revision are made by `make handoff`
(`doc/integration.rst`, listing in `runs/handoff.rst`).

## Building

The project needs the tools installed on the ASAP7 flow machine: OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout, SymbiYosys, Python 3 with NumPy, and the `signoff` command, which is the
project's sign-off. Only SIGNOFF PASS from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the continuous-integration test: lock, design, bench, mutants and coverage, the model's self-test, the four-state check, the lane through global placement and its routed views, the early checks at both levels, the floorplan and scan check, and the bad inputs of the project's scripts (1,028 s at 3f1450f beside a routing run of the top at 12 threads) |
| `make signoff` | both levels from synthesis to GDS (the lane at 8 threads, the top at `NUM_CORES`), then `scripts/signoff.sh`: the `signoff` command at every level of both revisions, each as a release run (`signoff run --release`: every check, nothing open), and the project's own scripts (flat timing and the drop split after the top's sign-off, whose netlist and report they read). The eco revision is both late changes as scripts on the base routed databases (`make eco-lane eco-top`). Steps run side by side where their inputs and memory allow: the lane's sign-off and the eco lane's build and sign-off beside the eco top's routing; after the lane's sign-off (which the top's judges its lanes by), the top's beside the own scripts that read only final results; then the eco top's sign-off beside flat timing, the drop split, the eco scan shift and the comparison of each eco level's supply wires with its base; then flat timing of the eco revision. The eco configurations run in the patched copy, their lock compared from the checkout where the locked limits lie beside it (`make eco-lock`; N/A elsewhere). Flat timing runs on both revisions, and the RTL is compared with release 1.0's. It fails unless every level of both revisions gives SIGNOFF PASS and every script passes, and it runs the command at every level every time |
| `make synth`, `make place`, `make LEVEL-cts`, `make LEVEL-route`, `make LEVEL-final` | the flow by stage, with a database saved after each (`build/LEVEL/STAGE.odb`); `LEVEL-final` also writes the GDS, DEF, netlist and SPEF |
| `make lane-views` | the lane's LEF and its Liberty at the slow, typical and fast corners, one session a corner |
| `make handoff` | the views that chip integration takes, of both levels: GDS, LEF, Liberty at three corners, netlist, SPEF and the SDC of each mode, in `build/handoff/base/` (Chasm-ASRC integration notes); with `REVISION=eco REVISION_BUILD=build/eco/tree/build/eco` the same for the eco revision |
| `make own-checks`, `make check-bad-inputs` | scan shift simulation, flat timing, SLVT share and utilization, and the drop split; and each of them on its bad input |
| `make check-floorplan`, `make xprop` | the floorplan and scan check, and the four-state simulation |
| `make -C tests/formal` | SBY proofs for the mutant survivors that cannot change an output |
| `make images` | pictures of the placed levels (cells by unit), of the clock trees and of the routed levels |
| `make equiv-1-0`, `make bad-equiv-1-0` | the RTL against release 1.0's (35132ea) with release 1.2's repairs patched in (`tests/equiv_1_0/repairs.patch`) at the top's ports by EQY, and the same with one register bit changed, which must fail |
| `make check-chains-final`, `make bad-chains-unstitched` | the top's scan chains on its final database, which the tree stage stitches again, and the unstitched lane, which must fail |
| `make eco-tree`, `make eco-ci` | the eco revision's patched copy in `build/eco/tree`, and the lock, design and bench checks of its sign-off configurations there |
| `make eco-lane`, `make eco-lane-signoff` | the eco lane from the base lane's final database (database, GDS, DEF, netlist, SPEF, LEF and Liberty in `build/eco/tree/build/eco/asrc_lane`), and its whole sign-off run in the copy |
| `make eco-top`, `make eco-top-signoff`, `make eco-top-scan-shift` | the eco top from the base top's final database with the eco lane (`build/eco/tree/build/eco/chasm_asrc`), its whole sign-off run in the copy, and the scan shift on the eco netlists |
| `make check-grid-eco`, `make bad-grid-moved` | every supply shape and via of each eco level against its base (the frozen check keeps only M8 and M9), and the same comparison on a lane with one stripe moved, which must fail |
| `python3 model/test_model.py`, `python3 model/gen_cases.py` | the reference model's self-checks, and the vector cases in `tests/cases/` |

`build/` holds every result and can be a link to a cache folder. Each flow
stage saves a database and reruns only when the content of its inputs
changes.
