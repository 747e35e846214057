Chasm-ASRC design plan
======================

Chasm-ASRC converts 24 microphone channels from the codec rate to the system
rate (capture) and 8 loudspeaker channels the other way (render). Both rates
are nominally 48 kHz, but the codec clock is unlocked from ours, so both
paths follow one measured ratio. Every output sample is a 128-tap polyphase
FIR over its channel's history, with coefficients interpolated between 64
phases of one symmetric prototype. A drift estimator correlates the render
reference with the converted capture and trims the capture ratio, so that
the echo path seen by the echo canceller stays still. The block is built in
ASAP7 at 1.06 GHz as the top level ``chasm_asrc`` with eight copies of one
hardened lane, ``asrc_lane``.

What is seen at the ports and registers is specified in the interface
document (Chasm-ASRC interface). This plan covers how it is built.

Data flow
---------

Beat ``b`` of a capture instant is written whole into the history bank of
lane ``b`` at the capture write pointer. Lanes 0 to 5 therefore hold capture
channels 4L to 4L+3, and lanes 6 and 7 hold render channels 0 to 3 and 4 to
7. A history word is one time index of four channels, 24 bits each in bits
[24s+23:24s] (bits 127:96 of the macro are written 0), and 256 words hold
256 samples of each channel against a 128-tap window.

The lanes of one path run in lockstep. For tap ``k`` of an instant every
lane of the path reads word ``n - k``, receives the interpolated coefficient
``c_k``, and performs four multiply-accumulates, one per channel slot, in
cycles 4k to 4k+3. An instant takes 512 cycles, and the next one starts
right after, so a frame of 48 instants takes 24,576 cycles (23.2 us) against
the 42,400 cycles (40 us) that the echo canceller allows. Both paths run at
once on their own lanes.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - stream input
     - ``asrc_stream_in`` (two)
     - clk
     - pin registers and skid buffer, beat count, ``tlast`` checks, lane
       writes and the bank clear, write count ``W``
   * - stream output
     - ``asrc_stream_out`` (two)
     - clk
     - result queue of two instants, beat formatting, pin registers
   * - ratio tracker
     - ``asrc_ratio_tracker``
     - clk
     - timestamp filter, sequential divider, ``CAP_INC`` and ``REN_INC``
   * - sequencer
     - ``asrc_sequencer`` (two)
     - clk
     - position ``n`` and ``phase``, phase update, occupancy guard and trim,
       instant start, tap commands to the lanes, drift correction in use
   * - coefficient interpolator
     - ``asrc_coef_interp``
     - clk
     - four prototype banks, interpolation, broadcast registers, the
       coefficient window's read-modify-write
   * - MAC lane (x8)
     - ``asrc_lane``
     - clk
     - history bank, 24x18 multiplier, four 48-bit accumulators,
       ``asrc_lane_round``
   * - drift estimator
     - ``asrc_drift_est``
     - clk
     - decimators, reference queue, correlation over 512 lags, peak and
       refinement, loop filter
   * - AHB-Lite bridge
     - ``asrc_ahb_bridge``
     - hclk
     - AHB-Lite slave, one access at a time, request and acknowledge
       handshake
   * - register file
     - ``asrc_regs``
     - clk
     - core half of the handshake, every register, status and sticky flags
   * - wrappers
     - ``asrc_sram_256x128``, ``asrc_sram_256x64``, ``asrc_clock_gate``,
       ``asrc_sync2``
     - clk or hclk
     - the macros, the ICG cell and two-stage synchronizers

The ratio tracker computes the ratio alone. Each path's position (``n``,
``phase``, ``W``) lives with its sequencer, which needs it every instant.

Lane partition
--------------

``asrc_lane`` takes no parameter and does not know its path. Every input
and output is registered inside the lane, and the top drives and samples
them from its own registers, so each side of the boundary gets half the
period.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - north
     - clock, and the top's synchronized reset (synchronous, active low)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1
     - north
     - the lane's scan chain
   * - ``tap_valid``, ``tap_addr``, ``tap_first``, ``tap_last``
     - in
     - 1, 8, 1, 1
     - north
     - read word ``tap_addr`` for one tap; first tap loads, last tap ends
       the instant
   * - ``coef``
     - in
     - 18
     - north
     - the tap's coefficient, two cycles after its tap command
   * - ``wr_valid``, ``wr_addr``, ``wr_data``
     - in
     - 1, 8, 96
     - south
     - history write of four 24-bit samples
   * - ``res_valid``, ``res_data``
     - out
     - 1, 96
     - south
     - four rounded results, slot ``s`` in bits [24s+23:24s]

Timing at the lane pins, counting the cycle in which ``tap_valid`` is high
as cycle 0:

- ``coef`` for that tap is at the pins in cycle 2 and held through cycle 5.
- ``tap_valid`` is high at most once in any 4 cycles, and ``wr_valid`` is
  never high in the same cycle as ``tap_valid``.
- ``res_valid`` is high for one cycle, a fixed number of cycles after the
  ``tap_last`` command, which the lane documents. The top only counts on
  it being the same for every instant and every lane.
- A write is visible to a tap command that comes at least one cycle later.

Inside the lane, the tap command is registered (cycle 1), the macro reads
(cycle 2), its output is registered (cycle 3), and slots 0 to 3 are
multiplied in turn with the registered coefficient. The 24x18 multiply is
two stages (partial products and tree, then the final add) and the
accumulate a third. After the last tap the four sums pass
``asrc_lane_round`` (round half up, saturate), which is its own module so
that the late rounding change touches only it. A coarse clock gate turns
the datapath's clock off while no tap is in flight.

Coefficient pipeline
--------------------

A free-running counter gives the 4-cycle slot. A sequencer presents a tap
request (tap ``k``, ``p``, ``f``) in its slot: capture in slot 0, render in
slot 2. Counting the cycle in which the request is presented as cycle T:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - T+1
     - bank read (address into the macro)
   * - T+2
     - bank output registered, entry selected
   * - T+3
     - ``delta * w`` (15-bit weight)
   * - T+4
     - rounding add to ``coef``
   * - T+5
     - broadcast register of the path drives the lanes' ``coef`` pins
   * - T+6
     - lane input register

So each coefficient reaches the lanes 5 cycles after its own bank read,
within the limit of 6. The sequencer drives the matching tap command to the
lane pins in cycle T+3, two cycles ahead of ``coef``. The capture broadcast
register sits above the middle of lanes 0 to 5.

Folded prototype read
~~~~~~~~~~~~~~~~~~~~~

The prototype ``h[i]`` is defined at the 8,193 points ``i = 64k + p``
(``k`` = 0 to 128), is symmetric (``h[i] = h[8192 - i]``) and has
``h[0] = h[8192] = 0``. Entries 0 to 4,095 are stored, each with its
coefficient ``h[j]`` and delta ``h[j+1] - h[j]``. Tap ``k >= 64`` reads
entry ``64(127 - k) + (63 - p)`` with the 15-bit weight ``2^14 - f``, so
every address stays within 0 to 4,095, the centre ``h[4096]`` is reached
through ``delta[4095]``, and the result equals the unfolded table at every
phase, including phase 63 (review finding R1).

Sequencer
---------

A sequencer is idle, clearing, running or stopping. It holds ``n``,
``phase`` and the instant counter ``j`` (16 bits), and compares with ``W``
from its stream input modulo 2^16. In running it starts an instant when
input ``n`` is written (``n < W``) and its stream output has a free slot,
which it reserves. The occupancy guard acts just before the start. The tap
requests for taps 0 to 127 follow in 128 consecutive slots, and the phase
update for the next instant is computed during the instant (one cycle, a
carry-save stage and a 32-bit prefix adder). The next instant can start in
the slot after tap 127. A stopping sequencer becomes idle once no instant
is in flight, its output queue is empty and its stream input is idle with
``tready`` low. The stream input's idle flag shows a beat only from the
cycle after its handshake, and ``tready`` is a register, so reading it
keeps a beat that meets the stop from being cut off without putting the
input pins into the stop decision.

The capture sequencer keeps the drift correction in use, ``d_cur``. The
drift estimator presents a new value with the instant index from which it
applies. The phase update that gives the position of instant ``j`` uses it
once ``j`` has reached that index. With a window of one decimated sample a
window ends every 16 instants and its value is due 32 instants later, so
two can wait at once: the sequencer holds the one due first and one behind
it, and a path start drops both. The estimator passes on no value from a
window of an earlier capture run.

Drift estimator
---------------

The estimator takes reference samples from the render stream input (beat
and slot of ``ref_channel``, kept only when the instant is complete) and
capture samples from the capture results as they enter the output queue.
It decimates both by 16, queues up to 8 decimated reference samples, and on
each decimated capture sample sweeps the 512 lags, two per step. The lag
memory (256x128) holds two 64-bit accumulators per word and the delay line
(256x64) two 32-bit reference samples per word. A sweep interleaves 256
reads and 256 writes of each single-port bank in about 520 cycles, against
8,192 cycles between decimated samples. The delay line is shifted by one
entry as it is rewritten. The peak, the magnitude sum and the neighbours
are gathered during the window's last sweep, after which the estimator
refines the lag with an 8-step restoring division and runs the loop
filter, about 610 cycles after the window's last capture sample. The filter's output reaches the capture sequencer through one
register, ``d_reg``, so that the late clamp fits between them.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - drives
   * - clk
     - ``clk``
     - 0.943 ns (1.06 GHz)
     - everything except the AHB bridge
   * - hclk
     - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to clk
     - ``asrc_ahb_bridge``

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - scan_en
     - timed for
   * - func
     - clk 0.943 ns, hclk 2.5 ns
     - 0
     - function, setup at SS and hold at FF
   * - shift
     - clk and hclk 10 ns (100 MHz)
     - 1
     - scan shift

Every control register has a synchronous reset, because ASAP7 has no scan
flop with an asynchronous reset. Datapath registers that are always loaded
before they are used (pin data, multiplier and accumulator pipelines) have
none, and neither have the bridge's address, write flag and write data
registers, which are loaded only with a new request (see below). ``rst_n``
passes a two-stage synchronizer into clk, one register, and then one kept
register for each unit and each lane. ``hresetn`` is used by the bridge straight from
the pin, timed as an hclk input.

The bridge and the core meet through a two-phase handshake:

- The bridge registers the address phase of a legal transfer (and, for a
  write, the data phase), holds address, write flag and data in registers
  that no reset touches, and toggles ``req``. It holds ``hreadyout`` low
  until the synchronized ``ack`` equals ``req``, then answers OKAY with the
  core's read data.
- The core synchronizes ``req``. When it differs from ``req_seen`` while
  the core is ready, the core performs the access, copies ``req`` into
  ``req_seen`` and toggles ``ack`` once its read data is registered.
- While the core is in reset or clearing, ``req_seen`` follows the
  synchronized ``req``, so a request seen then is never performed, and
  ``ack`` keeps its value. ``ack`` has no core reset.
- The core's ready state reaches hclk through its own synchronizer. The
  bridge answers ERROR to every access while it reads not ready, also to
  one already waiting.
- A synchronized copy of ``hresetn`` clears ``req_seen`` and ``ack`` in the
  core. The bridge clears ``req`` in its own reset.

The crossings are therefore ``req`` and ``hresetn`` into clk, ``ack`` and
the core ready state into hclk (each through ``asrc_sync2``), the held
address and data (qualified by ``req``), the read data (qualified by
``ack``), and ``rst_n`` at its pin.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - word
   * - prototype coefficients
     - fakeram_256x128
     - 4
     - four entries of {coef[17:0], delta[13:0]}
   * - lane history
     - fakeram_256x128
     - 8 (one per lane)
     - four 24-bit samples of one time index
   * - lag accumulators
     - fakeram_256x128
     - 1
     - two 64-bit sums
   * - reference delay line
     - fakeram_256x64
     - 1
     - two 32-bit decimated samples

A 256x128 macro is 16.72 x 84 um and a 256x64 16.72 x 42 um. Both are
single-port with one write enable for the whole word, and all their pins are
on the west edge on M4. The wrappers' simulation models overwrite on a write
and power up unknown. The macro's only view is typical (clock to output
218 ps, derated by 10% to 240 ps at sign-off), so every read is registered
straight after the macro, and figures that rest on this view are estimates.

Partitions
----------

The design is hardened in two levels. ``asrc_lane`` is placed and routed
once, and ``chasm_asrc`` places eight copies of its views in a row beside
the top's logic and six macros. Their cell counts, planned and measured,
are in Size below.

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - macros
     - signal layers
     - supply pins
   * - ``asrc_lane``
     - one lane
     - 1 x 256x128
     - M2 to M6
     - M6
   * - ``chasm_asrc``
     - ports, tracker, sequencers, interpolator, drift estimator, bridge,
       registers
     - 5 x 256x128, 1 x 256x64
     - M1 to M7, M7 only over the lanes
     - M9
   * - whole design
     - eight lanes and the top
     - 14
     -
     -

Every lane input and output is registered inside the lane, and the top
drives and samples them from registers of its own. A path across the boundary
is therefore one register, a wire and a register, and we split it at the
pin. Each side gets half the period, 471.5 ps, which the lane's
constraints apply as input and output delays from the mean clock arrival.
Inside a 39 um lane that is plenty. On the top side it has to carry the
coefficient broadcast (up to about 160 um) and the history writes from the
south band.

The lane routes its signals on M2 to M6 and ends its grid with M6 straps,
which are its supply pins. The top routes over the lanes on M7 only, and
its M7 straps land on the lane's M6 pins. Over a lane, no top wire uses a
layer that the lane routes on.

A boundary path has its launch and capture clocks split before the lane's
clock pin, so the two do not share the lane's insertion delay and the
top's last branch, about 300 ps in all. The 5% derate on that unshared
clock costs another 15 ps (finding R9 of the design review), and we
budget boundary paths at 775 ps instead of the 790 ps of an ordinary
path. The lane's Liberty views give its clock latency, so that the top's
tree can balance to it.

Size
----

The first plan estimated the cells by level only and the flops item by
item. Synthesis and layout came out well above it. Every figure in this
section comes from the run top-route-4 (bd1a427), a clean checkout built
by ``make signoff``, which rebuilt the lane byte for byte as
lane-route-4. The synthesized figures are from its netlists and
``synth_stat.txt``, the placed ones from its final databases. Cell counts
leave out the 14 macros and the eight lane instances.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - planned flops
     - synthesized cells
     - synthesized flops
     - placed cells
   * - ``asrc_lane``
     - 4,000
     - 650
     - 5,504
     - 676
     - 6,057
   * - ``chasm_asrc``
     - 20,000
     - 5,400
     - 47,726
     - 7,267
     - 51,743
   * - whole design
     - 52,000
     - 10,600
     - 91,758
     - 12,675
     - 100,199

Top synthesis keeps every unit as a module of its own
(``SYNTH_MINIMUM_KEEP_SIZE``) and flattens only the bridge and the reset
logic into the top, so its report gives the unit counts directly. The lane
keeps its multiplier and rounding modules. Inside a module we split the
cells by register: a register gets its flops and the gates in the fan-in
cone of its D inputs, and a gate in several cones is shared evenly between
them. The placed counts are the final database's cells by instance name,
whose prefix keeps the unit (``u_cap_in/``, ``u_drift_est/u_peak/``), and
the cells that the layout flow adds are counted by their own names
(``hold``, ``place``, ``wire``, ``input``, ``output``, ``clkbuf`` and the
like) wherever they sit.

Top units
~~~~~~~~~

The plan gave the pin registers, skid buffers and output queues their
flops, which come to 391 for each input stream, 1,283 for the capture
output and 515 for the render output. The other 2,820 were the registers
behind the macros, the lane drivers and about 1,700 for the remaining
units, with no split. Synthesis puts 4,229 flops there.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - planned flops
     - synthesized cells
     - synthesized flops
     - placed cells
   * - stream input, capture
     - ``u_cap_in``
     - 391
     - 3,147
     - 643
     - 2,686
   * - stream input, render
     - ``u_ren_in``
     - 391
     - 2,979
     - 639
     - 2,536
   * - stream output, capture
     - ``u_cap_out``
     - 1,283
     - 8,759
     - 1,262
     - 7,516
   * - stream output, render
     - ``u_ren_out``
     - 515
     - 2,950
     - 494
     - 2,708
   * - sequencer, capture
     - ``u_cap_sequencer``
     -
     - 2,181
     - 331
     - 1,881
   * - sequencer, render
     - ``u_ren_sequencer``
     -
     - 2,212
     - 250
     - 1,971
   * - coefficient interpolator
     - ``u_coef_interp``
     -
     - 3,550
     - 330
     - 3,125
   * - ratio tracker
     - ``u_ratio_tracker``
     -
     - 3,270
     - 445
     - 2,743
   * - drift estimator
     - ``u_drift_est``
     -
     - 15,835
     - 2,458
     - 14,040
   * - register file
     - ``u_regs``
     -
     - 2,376
     - 307
     - 1,986
   * - AHB-Lite bridge, reset synchronizer and reset copies
     - ``u_ahb_bridge``, top level
     -
     - 467
     - 108
     - 405
   * - units
     -
     - 5,400
     - 47,726
     - 7,267
     - 41,597
   * - added by the layout flow
     -
     -
     -
     -
     - 10,146
   * - top
     -
     - 5,400
     - 47,726
     - 7,267
     - 51,743

The drift estimator is a third of the top, so its parts are listed as
well. The correlation, peak and filter modules are placed under their own
names. The other parts share ``u_drift_est`` itself, which places 4,056
cells.

.. list-table::
   :header-rows: 1

   * - part of the drift estimator
     - module or registers
     - synthesized cells
     - synthesized flops
     - placed cells
   * - decimators and the capture sample
     - ``asrc_drift_decim`` (two), ``cap_sample_1``, ``x_value``
     - 1,480
     - 195
     -
   * - reference queue and its alignment to capture
     - ``queue``, ``pick_sample``, ``x_ref``, ``ref_hold``
     - 2,404
     - 317
     -
   * - correlation sweep (24x24 multiply, 64-bit lag sums)
     - ``asrc_drift_corr``
     - 4,085
     - 749
     - 3,746
   * - peak search and refinement (68-bit add unit, division)
     - ``asrc_drift_peak``
     - 5,576
     - 914
     - 5,014
   * - loop filter
     - ``asrc_drift_filter``
     - 1,465
     - 173
     - 1,224
   * - ``d_reg`` and its instant index, macro ports, window control, coarse
       gate
     - ``d_value``, ``d_index``, ``state``
     - 825
     - 110
     -

Where the units grew, and what the cells do:

- The stream inputs keep a four-entry skid buffer of 97 bits (388 flops,
  1,195 cells) where the plan counted two entries. Behind it the write
  stage registers the 96-bit history word for the lanes (1,093 cells),
  which takes the buffer's head through a 4-to-1 selection, or zeros
  while the banks are cleared. Only 96 data bits of a beat are registered
  at the pins, because bits 127:96 carry no sample.
- The capture output is the largest unit after the estimator. Its queue
  of two instants of six 96-bit results (1,152 flops) costs 4,617 cells,
  because every bit has a load enable and a reset, which are gates here.
  The 12-to-1 beat selection into the 96-bit pin register takes 2,467
  cells, and the 576-bit tap that hands each instant to the drift
  estimator 1,518.
- The render output repeats the queue for two lanes. In release 1.0 it
  also built the tap that hands each filled slot to the estimator,
  although only the capture output's tap is read. Top synthesis keeps
  every unit as a module, so it cannot prune logic behind an output that
  the top leaves open, and that tap made up 392 of the 448 placed cells of
  the top that drove nothing. The render sequencer's unused ``d_cur`` (a
  tie cell and 32 buffers) added 33 more. The rest came from the capture
  input's beat events for the estimator, the bridge's two address bits
  below the word (always zero for a legal transfer) and bits 30:17 of the
  ``DRIFT_TARGET`` write, which the loop filter never reads. From release
  1.1 the stream units build their estimator taps only where ``DRIFT_TAP``
  is set (the capture output and the render input), the render sequencer
  builds no drift correction, the bridge holds the word address only, and
  the target write carries only its valid bit and lag (a change after
  freeze, for the dead logic that release 1.0's power and area review
  found). Without the gates, synthesis gives 47,053 cells and 7,257 flops
  at the top instead of 47,726 and 7,267. A SystemVerilog port cannot be
  left out by a parameter, so a unit built without its tap keeps each tap
  port as one tied bit, at the cost of a tie cell and a buffer.
- A sequencer spends 549 cells on the 32-bit phase update (carry-save
  stage and prefix adder), and most of the rest on the drift correction in
  use and the two waiting behind it (three 32-bit registers and two
  indices), the occupancy guard and the position registers.
- The interpolator holds the 128-bit window word for the register file's
  read-modify-write (898 cells), multiplies the 14-bit delta by the
  15-bit weight in radix-4 Booth and carry-save form (1,043 cells) and
  folds the entry address (481 cells).
- The ratio tracker's sequential divider (34 quotient bits) takes about
  940 cells and the timestamp filter about 1,430. The two 32-bit
  increments, with the copies that wait until both are computed, take
  most of the rest.
- In the drift estimator the correlation sweep multiplies 24 by 24 bits
  in radix-4 Booth form (its carry-save reduction alone is 1,653 cells)
  and adds 64-bit lag sums. The peak search keeps a four-stage magnitude
  pipeline of 64 bits, the magnitude sum, the running maximum and its two
  neighbours (68 bits each), and runs the refinement and the validity
  tests on one 68-bit add unit. The reference queue holds eight
  decimated samples and picks the one that matches each capture sample
  with an 8-to-1 selection of 24 bits.
- The register file's 32-bit read multiplexer over every register takes
  979 cells, and the 32-bit configuration registers about 140 each.

Up to release 1.0 every register enable was a multiplexer and every
reset a gate, because the top inferred no clock gates, and synthesis
buffers the nets that fan out, 6,243 buffers at the top (13% of its
cells) and 459 in a lane. The layout flow takes out most of these buffers
and adds its own, so the top's units placed 6,129 fewer cells than they
synthesized. The figures above are release 1.0's. In release 1.1 the
enables of eight or more flops become clock gates (see Clock tree), and
the top synthesizes to 38,931 cells against 47,053 without gates. Of its
7,173 clk flops, 4,604 (64%) sit behind 95 inferred gates and 1,663 (23%)
behind the drift estimator's coarse gate, and 906 stay on the free clock.
The bridge's three inferred gates hold 75 of its 84 hclk flops. The
clk flops left on the free clock are the 426 port registers (the output
streams' pin registers keep their enables as multiplexers, because the
port budgets count from the port registers' arrival), 94 flops in enable
groups of fewer than eight, where the gate would cost more than the
multiplexers it saves, and flops that load in every cycle, such as
pipeline stages and counters, which no gate can stop.

Lane
~~~~

.. list-table::
   :header-rows: 1

   * - part
     - module or registers
     - synthesized cells
     - synthesized flops
     - placed cells
   * - pin registers and the bank's address and write port
     - ``wr_data_q``, ``coef_q``, ``tap_addr_q``, ``wr_addr_q``
     - 251
     - 134
     -
   * - tap sequencing and the datapath clock gate
     - ``issue_*``, ``stage*``, ``u_datapath_gate``
     - 55
     - 17
     -
   * - history word, shifted one slot a cycle
     - ``history_q``
     - 321
     - 96
     -
   * - multiplier, Booth partial products and first reduction
     - ``asrc_mul24x18``
     - 1,926
     - 99
     -
   * - multiplier, last reduction and final add
     - ``asrc_mul24x18``
     - 646
     - 42
     -
   * - four 48-bit accumulators
     - ``acc``
     - 1,524
     - 192
     -
   * - rounding and saturation (four copies)
     - ``asrc_lane_round``
     - 376
     - 0
     - 348
   * - result register
     - ``res_data``
     - 405
     - 96
     -
   * - lane
     -
     - 5,504
     - 676
     - 5,045
   * - added by the layout flow
     -
     -
     -
     - 1,012
   * - lane, placed
     -
     -
     -
     - 6,057

The multiplier places 2,295 cells and the rest of the lane 2,402. The
lane grew mostly in its arithmetic. The 24x18 multiplier recodes the
coefficient into nine partial products of 25 bits and reduces them in
carry-save form before its 42-bit final add. The accumulators are a ring
of four 48-bit sums with one 48-bit adder in front of it, which starts
from zero on the first tap. Every sum bit has a load enable, which is a
multiplexer, because the datapath behind the coarse gate gets no gate of
its own. The 96-bit result register holds the four rounded results
between instants.

Layout cells
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - added by the flow
     - names
     - ``asrc_lane``
     - ``chasm_asrc``
   * - hold buffers
     - ``hold``
     - 484
     - 6,291
   * - repair and long-wire buffers
     - ``place``, ``wire``, ``load_slew``, ``rebuffer``
     - 116
     - 2,683
   * - port buffers
     - ``input``, ``output``
     - 234
     - 572
   * - clock tree
     - ``clkbuf``, ``clkload``, ``clkdelay``, ``clkpin_buf``
     - 158
     - 401
   * - scan enable tree
     - ``scan_enable``
     - 20
     - 199
   * - total
     -
     - 1,012
     - 10,146

At the top, 4,596 of the hold buffers sit on scan shift paths (a flop's
output to the next flop's scan input), which have no logic to delay
them, and 1,695 on functional paths. Scan itself adds no cells, because
each flop is replaced by its scan twin, but that flop is 0.3645 um²
against 0.2916 um².

The area per cell came out as planned, about 0.36 um² for a scan flop
and 0.1 um² for any other cell. The count did not: the whole design has
12,675 flops against 10,600, and 79,083 other cells against 41,400.

The lane count stays at eight. The 14 macros and the history word of four
channel slots are built around it, with 24 capture channels in six lanes
and 8 render channels in two. Six lanes would mean 12 macros, and the 32
channels would not divide evenly among them.

Floorplan
---------

The area estimate started from the planned cell counts, and the
floorplan script takes the synthesized netlists instead. Each flop is
costed as the scan flop that replaces it.

.. list-table::
   :header-rows: 1

   * - item
     - planned count
     - planned area (um²)
     - synthesized count
     - synthesized area (um²)
   * - scan flops (planned at 0.4 um², SDFHx1 is 0.3645 um²)
     - 10,600
     - 4,240
     - 12,675
     - 4,620
   * - other cells (planned at 0.1 um²)
     - 41,400
     - 4,140
     - 79,083
     - 7,813
   * - clock tree and repair, +15%
     -
     - 1,257
     -
     - 1,865
   * - standard cells
     -
     - 9,637
     -
     - 14,298
   * - 256x128 macros (16.72 x 84 um, 1,404.5 um² each)
     - 13
     - 18,258
     - 13
     - 18,258
   * - 256x64 macro (16.72 x 42 um)
     - 1
     - 702
     - 1
     - 702
   * - total
     -
     - 28,597
     -
     - 33,258

At 46% starting utilization the estimate gave a core of 28,597 / 0.46 =
62,170 um², about 315 x 197 um at 1.6 to 1. The synthesized figures give
33,258 / 0.46 = 72,300 um², which the script rounds up to whole rows and
tracks. The outline fixed at RTL freeze came from the same calculation
(33,260.6 um²) and is the core of 338.256 x 213.84 um below. The
utilization counts the lanes' cells and macros as well as the top's, so
the top's bands end up sparsely filled (7,149 um² of placed cells in
about 37,000 um² beside the lanes and macros). That is intended, because
the block is bound by its wires and its 557 south pins, not by its gates.

The bands set a minimum height. A lane block is 87 um tall (the 84 um
macro with 1.5 um above and below). The north band is 84 um of macro plus
a 4 um channel for the lanes' north-edge nets, and the south band needs at
least 16 um for the port registers. That gives 87 + 84 + 4 + 16 = 191 um.
At 1.6 to 1 a 191 um core holds 58,370 um², and at 46% that needs at
least 7,890 um² of standard cells next to the macros. Synthesis gives
14,298 um², so the height check is met by a wide margin. The fixed core
is 213.84 um tall, and the spare height goes to the south band, which
comes to about 38 um. The row of eight lanes is 314.5 um wide against
338.256 um of core.

The lane block is sized the same way. The estimate gave about 680 um² of
logic at scan size with growth, which fitted a 38 um block. Synthesis
gives 742.1 um² at scan size, 853 um² with growth, and at 46% beside the
macro and its 1 um pin halo that needs 21.4 um of width. The lane block
is therefore 39.312 x 87.21 um, on the 0.432 um grid, and the routed lane
holds 804 um² of standard cells.

The floorplan script computes the outline from the synthesized netlist,
with each flop at its scan size, and stops when the core comes out below
the height that the bands need. If the first synthesis comes in below
that, the macro arrangement is revised before the outline is fixed. The
outline is recomputed from the first synthesis and fixed at RTL freeze.
Its measured size and utilization are in the README's results table.

RTL freeze is declared at the RTL of fb48bde, after both levels were
routed and taken through full sign-off runs (lane-route-4, top-route-2).
The outline that 46% starting utilization gives is fixed with it: die
342.576 x 218.16 um (die_area_um2 74,736), core 338.256 x 213.84 um.
Later RTL changes come only as the ECOs of Late changes below.

.. code-block:: text

                west                                                           east
               +------------+--+--+--+----------+--+--+--+--------------+--+----+---+
  ahb_*        | bridge     |C0|  |C1|  interp  |C2|  |C3|  drift       |DL|    |LG |
  hclk         | registers  |  |  |  |  olator  |  |  |  |  estimator   +--+    |   |
  hresetn      |            |  |  |  |          |  |  |  |                      |   |
               | tracker    |  |  |  |  sequen- |  |  |  |                      |   |
               |            +--+  +--+  cers    +--+  +--+                      +---|
               |   . . . . . . . . . .  4 um channel  . . . . . . . . . . . . . . . |
  clk          |  +-------+-------+-------+-------+-------+-------+-------+-------+ |
  rst_n        |  | lane0 | lane1 | lane2 | lane3 | lane4 | lane5 | lane6 | lane7 | |
  scan_en      |  |  cap  |  cap  |  cap  |  cap  |  cap  |  cap  |  ren  |  ren  | |
  scan_in      |  |     H |     H |     H |     H |     H |     H |     H |     H | |
  scan_out     |  +-------+-------+-------+-------+-------+-------+-------+-------+ |
               |   port registers, skid buffers, output queues                      |
               +--------------------------------------------------------------------+
                   cap_in_    cap_out_    ren_in_    ren_out_    ts_

``C0`` to ``C3`` are the coefficient banks, ``DL`` the reference delay
line, ``LG`` the lag accumulators and ``H`` each lane's history bank. The
drawing is roughly to scale across and not to scale in height.

The data flow decides the bands:

- The streams enter and leave on the south edge, so the pin registers,
  skid buffers and output queues form a band along it.
- The eight lanes stand in a row above it, capture lanes 0 to 5 from the
  west and render lanes 6 and 7 in the east. Each lane has its history
  macro on its east side with the pins facing west into its logic. A lane
  takes tap commands and coefficients on its north edge and history
  writes and results on its south edge.
- The north band holds the four coefficient banks in two mirrored pairs
  around the interpolator and the sequencers. The interpolator is centred
  above the middle of lanes 0 to 5, where the capture broadcast starts
  (finding R12), so the broadcast runs at most about 160 um.
- The drift estimator and its two macros sit in the north-east corner,
  next to the render lanes whose input it taps. The bridge, the register
  file and the tracker sit in the north-west, beside the AHB pins.

Macros are placed in R0 or MY only, flush with the north edge (and the lag
bank also with the east edge), so that no standard cell row is cut into a
narrow strip. Banks 0 and 1 are turned MY and banks 2 and 3 stay R0, so
that all four face the interpolator. Rows stop 1 um short of a macro's
pin edge, and a 2 um strip in front of the pins is kept free during global
placement and opened for legalization, because each SRAM input needs
about five hold buffers (50 ps of hold) right at its pin.

The two late changes need free sites next to the logic they touch. We keep
the placement density low around ``asrc_lane_round`` at the lane's south
edge and around the drift loop filter (``asrc_drift_filter``) in the
north-east band, so that an ECO can legalize its cells within a few
micrometres of their fan-in.

The south edge carries 4 x 131 + 33 = 557 pins over about 313 um of core
width, a pitch of about 0.56 um, which is one pin every twelfth M5 track.
From west to east the groups are ``cap_in_``, ``cap_out_``, ``ren_in_``,
``ren_out_`` and ``ts_``. Within a stream the data bits run in ascending
order, followed by ``tvalid``, ``tready`` and ``tlast`` after bit 127, and
the timestamp group is ``ts_value`` from bit 0 followed by ``ts_valid``.
This is the DSP cluster's pin order, which chip integration uses. The west
edge carries the AHB-Lite port with ``hclk`` and ``hresetn`` alongside the
north band, next to the bridge, and ``clk``, ``rst_n`` and the scan ports
below it.

Timing budget
-------------

Setup is closed at SS (0.63 V, 100 C) with 5% OCV, and an ordinary
register-to-register path at 1.06 GHz has this much left for logic and
wire:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 943
   * - setup uncertainty
     - -30
   * - 5% derate on a full path
     - about -40
   * - clock to output and setup of the flops
     - about -80
   * - logic and wire, ordinary path
     - about 790
   * - derate on 300 ps of unshared clock (R9)
     - -15
   * - logic and wire, across the lane boundary
     - about 775
   * - derate on 350 ps of unshared clock between two top branches, or
       between a top branch and a lane from release 1.1 (G5)
     - about -35
   * - logic and wire, between branches or across the lane boundary,
       release 1.1
     - about 755
   * - a clock gate's enable, whose clock pin is one leaf cell (about
       40 ps at SS) ahead of its flops and whose ENA setup is about 57 ps
       (ICGx4), against the flop's setup (G3)
     - about -75
   * - logic and wire into a gate's enable
     - about 715

Each port budget is what the outside uses of the cycle, counted from the
mean clock arrival at the block's port registers (``at_mean_arrival`` in
the constraints). The insertion delay then drops out, and only the skew
among the port registers counts, which is why they hang on one early,
ungated branch of the tree. The budgets per interface are listed in
Chasm-ASRC integration notes, section Port budgets. What remains inside
is:

.. list-table::
   :header-rows: 1

   * - interface
     - outside
     - inside, after 30 ps of uncertainty
   * - DSP cluster streams
     - 380 ps
     - 533 ps
   * - audio port streams and timestamps
     - 470 ps
     - 443 ps
   * - AHB-Lite (hclk, 2.5 ns)
     - 1,000 ps
     - 1,470 ps

With the derate and the register's setup, a 470 ps input leaves about
400 ps for the buffer and the wire to its register. All port inputs and
outputs are registered, so we place each port register within about 60 um
of its pin, which leaves most of that for repair.

The phase update ``phase + inc + corr`` is a 32-bit three-input add with
wrap that feeds back every output instant, so it closes in one cycle. A
carry-save stage reduces the three operands to two, and a 32-bit prefix
adder gives the sum and its wrap, about 350 ps of the 790 ps.

A coefficient reaches the lanes 5 cycles after its bank read, against
the limit of 6 (see Coefficient pipeline above). The broadcast stage is a
boundary path, so the top's half of 471.5 ps carries the run of up to
about 160 um from the broadcast register to the farthest lane's
``coef`` pins.

The SRAMs have only a typical view. Its clock to output of 218 ps is
derated by 10% to 240 ps, which leaves about 630 ps to a register, so each
read is registered in the channel in front of the macro's pins. Timing
that rests on this view is an estimate.

Hold is checked at FF with 8 ps of uncertainty. The paths that need the
most repair are the SRAM inputs (50 ps of hold at every corner) and the
shift paths, which the flow times in function as well so that they get
hold buffers.

Clock tree
----------

Each clock gets one tree. The clk tree drives the top's 7,374 clk flops
(release 1.1 synthesis), the six SRAMs and the eight lane clock pins, and
it is routed on M5 and above. Release 1.0 planned 300 ps of insertion and
measured 485 ps at SS; release 1.1 aims at 400 ps. The hclk tree drives
only the bridge and its synchronizers.

- The port budgets count from the mean arrival at all the clock's flops
  (the SDC's reference register is the one nearest that mean), and
  sign-off holds every register on a port path within 47.2 ps (5% of the
  period) of that same mean, not of the port registers' own mean. The
  port branch is therefore one free branch of its own, early in the sense
  that no gate stands in it, and from release 1.1 it is balanced last, to
  the flops' mean less 10 ps, trimmed to within 8 ps by a BUFx4 chain and
  a last BUFx2 (top-route-14c balanced it like the other branches: it
  read 10.2 ps after the flops' mean at the tree stage and 21.5 ps after
  it routed, and its latest register 47.5 ps off). Every gated
  register sits behind exactly one gate.
- In a lane, the SRAM's clock pin is disconnected before the tree is
  built and hung on a buffer of the free clock afterwards, about one
  stage ahead of the flops that drive it. Left to the tree builder it
  gets a macro tree of its own, and the free branch is padded to it.
  Being early, the SRAM needs fewer hold buffers for its 50 ps input hold.
- At the top, the clock gets a BUFx16f at its pin and is split into
  branches: the port registers of the streams and timestamps (the early,
  ungated branch), the other registers south of the lanes, those north of
  them, the eight lanes and the six SRAMs, each macro clock pin with a
  BUFx12 beside it. One tree over both bands put its root in the lane row,
  crossed the row with unbuffered wires, and spread the registers over
  446 ps (``runs/top_cts.rst``). After the tree, clock buffers in front of
  each branch bring the registers' branches to one mean arrival, the
  SRAMs' 40 ps ahead of it and the lanes' their insertion delay and 25 ps
  ahead of it, so that the lanes' registers lead the top's.
- The port registers are the ones that the stream and timestamp ports
  reach through at most five gates. They must sit in the south band for
  their branch to stay short, so after global placement any of them that
  the placer drew north (the ratio tracker's timestamp registers, up to
  127 um from their pins in top-route-4) is moved under its pins, and
  each clk scan chain starts and ends on one of them, since a chain's end
  registers are on port paths too. Sign-off holds every register on a
  clk port path to the mean, at any depth, and repair buffers put some
  beyond five gates (``u_ren_in/tready`` at six, the reset synchronizer's
  first stage), so from release 1.1 the tree stage takes the port branch
  from the timing paths that start or end at a clk port (430 registers in
  top-cts-15), and pads each port leaf that arrives more than 8 ps before
  the branch's latest with BUFx2.
- Release 1.0 built the top's leaves from the tree builder's H-tree
  regions, split afterwards into groups at most 14 um across. That cost
  1,486 tree cells, about four times a clustered tree, and every register
  was padded to the lane pins' arrival (485 ps mean at SS in sign-off's
  reading). From release 1.1 the top's clk tree is built by our own
  script, and the tree builder builds hclk only.
- Leaves. The registers of each register branch are grouped by clock
  domain (the free clock, each inferred gate, the drift estimator's
  coarse gate), and each domain is cut by location, halving the longer
  side of its box, until a group holds at most 24 clock pins inside a box
  of at most 30 um half-perimeter. A free group is driven by a leaf
  buffer at its centre. A gated group is driven by its own copy of the
  gate, an ICG with the original's enable and ``scan_en`` on SE, placed
  at its centre. Every register therefore has exactly one leaf cell
  between the tree and its clock pin, a buffer or a gate, and no register
  sits behind two gates. The gate copy is an ICGx4 (not a DC type, whose
  ENA setup is about 96 ps against 57) and the leaf buffer a BUFx8, which
  differ by under 1 ps at SS and FF for a leaf of 16 flops (G1). An ICGx1,
  as synthesis places it, would be 18 ps slower and break the 60 ps clock
  slew limit at ten flops. Their input pins differ (2.13 fF against
  0.82 fF), so a parent that drives only gate copies is slower than one
  that drives only buffers (G2); the tree report gives each branch's
  spread.
- Upper levels. Each register branch is built top down over its leaf
  cells' clock inputs by the same halving, into at most eight groups a
  level, with a BUFx12f (BUFx16f over 150 um) at the centre of each
  group, so that every leaf of a branch is at the same depth. A buffer that would fall in the lane row
  is moved to its nearer edge. Tree nets are routed on M5 and above.
- The lanes' clock pins sit on the row's north edge, 39.3 um apart over
  275 um. Their branch is a trunk of its own: a BUFx16f above the middle
  of the row and a balanced tree along the row's north edge, two inputs a
  level, whose last BUFx12f stands between two lane pins, routed on M5
  and above. The lanes must lead the registers' mean by 210 ps (the
  lane's 185 ps insertion at SS and the 25 ps lead), so the lanes'
  arrival sets the registers' mean, and the register branches are padded
  to it.
- Every branch starts at a BUFx16f beside the root buffer, so that the
  root drives five short wires, and reaches its head by a trunk of
  BUFx16f at most 120 um apart.
- Targets for the top's tree at SS: a mean arrival at the top's registers
  of 400 ps or less and at most 750 tree cells (buffers and delay cells,
  the gate copies counted apart), with port skew at most 47.2 ps and
  clock pin slew at most 60 ps at TT, read at SS and FF as well. The
  figures before and after are in ``runs/top_cts.rst``.
- Once the tree and the branch balance are built, every clock net and
  tree cell is marked dont_touch, so that no later repair buffers a clock
  net or sizes a tree cell (in top-route-4, global routing's long-wire
  repair put a BUFx24 on the port branch). The supplies are connected
  first, because global_connect skips a dont_touch cell.
- A lane's clock pin is a sink with the latency that the lane's views
  give. The top's final tree is built on the routed lane's views, because
  an earlier abstract carries a different latency.
- Clock gates are ASAP7 ICG cells, with SE driven by ``scan_en`` so that
  shift clocks every flop. The RTL's coarse gates sit behind
  ``asrc_clock_gate``. In the lane, register enables stay multiplexers.
  At the top, from release 1.1, synthesis infers a gate for each group of
  eight or more flops on one enable (power reduction after release 1.0's
  power report). Yosys's clockgate passes over a flop whose synchronous
  reset overrides its enable, which is every control register here, so
  synthesis first rewrites such a flop with its enable over its reset and
  (enable or reset) as the enable (G8). Its gate then opens for a reset
  while the enable is low. The output streams' pin registers keep their enable
  multiplexers on the free clock, because the port budgets count from
  their arrival, and the drift estimator's correlation and peak units,
  which sit behind its coarse gate, get no second gate. The first trial
  of inferred gates at the top (39 gates on release 1.0's stock tree)
  spread the registers from 235 to 710 ps, and hold repair ran out at
  10,116 buffers, which the leaf-by-leaf tree above answers.
- Two coarse gates cut the clock of blocks that are idle most of the
  time. Each lane's datapath clock is off while no tap is in flight, and
  the drift estimator's clock is off between its sweeps, which take about
  520 of every 8,192 cycles.

The tree's measured latency, skew and slew are in the README's results
table.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - where
   * - M1, M2
     - rails along the cell rows
     - both levels
   * - M5, M6
     - straps over the standard cells and across the SRAMs, whose M4
       rails they meet
     - both levels, M6 is the lane's supply pin layer
   * - M7
     - sparse straps that cross everything and land on the lanes' M6
     - top
   * - M8, M9
     - mesh that takes the bumps, 2 um straps of each rail every 10.8 um
     - top

The grid is fed at an assumed bump array over the block, which Chasm-ASRC
integration notes state. No signal uses M8 or M9, so the mesh is as dense
as M8's 2 um wire limit allows at the M7 strap pitch. The 0.4 ohm a square
that sign-off reads on M8 and M9 makes the lateral path from a bump the
largest part of the drop: with 1.6 um straps every 21.6 um the top read
2.26% on VDD. Static drop is limited to 3% of the supply, and
because the drops of the two levels add, it is shared as 2% for the top,
measured from the bumps to the cell and macro pins including the lanes'
M6 pins, and 1% inside a lane, measured from its M6 pins. At the typical
0.7 V that is 14 mV and 7 mV. The SRAMs' views carry no power, so the
analysis adds 3 mW for each 256x128 and 2 mW for each 256x64. The
measured drop of each level is in the README's results table.

Test
----

The design is fully scanned. Chains stay within one clock domain, so no
lockup latch is needed, and no chain ends on a synchronizer's first stage,
so that no ``scan_out`` follows a flop that samples an asynchronous
signal. Scan flops replace the functional flops after synthesis, and the
chains are stitched after global placement.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flops each
   * - 0 to 7, one per lane
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - clk
     - about 650
   * - 8 to 18, the top
     - ``scan_in[18:8]``, ``scan_out[18:8]``
     - clk
     - about 650
   * - 19, the bridge
     - ``scan_in[19]``, ``scan_out[19]``
     - hclk
     - about 90

No chain may hold more than 700 flops. The first plan gave the top eight
clk chains for an estimated 5,400 flops (finding R8). Synthesis gave the
top 7,102 clk flops, mostly in the drift estimator (2,408) and the
capture output queue (1,262), so eight chains would hold 888 each. The
top therefore has eleven clk chains of about 646 flops, and the scan
ports grow from 17 to 20 (finding S6). In the shift mode both clocks run
at 100 MHz with ``scan_en`` held at 1, so a load of the longest chain
takes about 7 us.

Within a chain, the flops behind one clock gate are stitched together.
The gated branches of the tree arrive up to 330 ps after the free one in
a lane, and a shift path between branches needs hold buffers.

At the top, release 1.0 stitched the chains by location after global
placement, and 4,596 hold buffers sat on shift paths (a flop's output to
the next flop's scan input), against 1,695 on functional paths. From
release 1.1 the top's clk chains are stitched again after the tree, leaf
by leaf: the leaves are taken in the upper tree's depth-first order, so
that consecutive leaves share a parent buffer, and the flops of one leaf
(one leaf buffer or one gate copy) follow each other. Each chain still
starts and ends on a port-branch register, stays within clk, holds at
most 700 flops and keeps its ports. Within a leaf a hop has no clock
skew. The hop from one leaf to the next crosses the skew between them,
and the hops to and from a chain's end registers cross from the port
branch to another branch, which shares only the root with it, so those
22 hops take hold buffers (G6). The aim is 500 shift-path hold buffers
or fewer.

Late changes
------------

Both changes come after netlist freeze, as ECO scripts on the routed
databases. Macros, pins, the clock tree and the grid stay as they are,
each change adds or moves at most 300 cells, and new flops join existing
clock leaves and scan chains. The revisions are ``base`` and ``eco``.

Rounding. The lane output changes from round half up to round half to
even before saturation. In ``asrc_lane_round`` the constant 2^16 becomes
2^16 - 1 with ``acc[17]`` as carry in, so a sum exactly half way rounds to
the even result. For example an ``acc`` of 0x30000 (1.5 in units of 2^17)
gives 2 in both revisions, and 0x10000 (0.5) gives 1 before and 0 after.
Only the carry into bit 17 is needed, which is ``acc[16]`` and either
``acc[17]`` or any bit of ``acc[15:0]``, so the change is a 16-bit OR and
one gate in front of the existing increment. With the cells that
synthesis may use this is five cells for each of the four results of a
lane (three OR5 on ``acc[14:0]``, an OR5 that adds ``acc[15]`` and
``acc[17]``, and an AND2 with ``acc[16]``), 20 a lane and 160 for the
eight.

The mapped rounding module reads ``acc[16]`` only as the increment's
carry in, at whichever gates synthesis gave it. The script
(``flow/scripts/eco_round.tcl``) therefore adds the five cells in each
rounding instance, named under its ``g_round[s].u_round/`` prefix, and
moves every pin of that instance on ``acc[16]`` to the new carry. Nothing
else in the module changes. It starts from the lane's final database,
which is the one that was signed off and that the ``[frozen]`` table
compares with. The filler is taken out, the new cells are legalized with
every other cell locked, the nets on the new cells are routed again
inside an incremental global route, and the filler is placed again. The
filler cells are named by their place, so the gaps that the change leaves
alone get the same cells back.

Drift clamp. The correction ``d`` is clamped to ±20 ppm, which is
±85,899 in units of 2^-32, as the loop filter (``asrc_drift_filter``)
writes it for ``d_reg``. While the clamp limits the correction, the
integrator holds: a window whose new ``d`` is clamped leaves the
integrator as it was. It therefore does not wind up while the drift is
out of range, and the loop recovers as soon as the drift comes back
within it. The filter keeps the new integrator value in ``d`` during the
second add and writes it to the integrator only once the clamp is
decided, so it needs no second copy of the integrator, at the cost of a
32-bit select on the adder's input.

A clamp that acts sets a sticky flag in ``DRIFT_STATUS`` bit 31, which
reads 0 in the base revision and is cleared by writing 1 in the eco
revision. A set and a clear in one cycle leave it set. The flag sits in
``asrc_regs`` beside the ``ERROR`` flags and resets as they do: the core
reset clears it, and ``hresetn`` leaves it, because a bridge reset leaves
the core's state alone. Its clear is decoded in the cycle in which the
other writes are applied, so it needs no select flop. ``DRIFT_CORR`` shows
the clamped value. The change adds two flops on clk leaves that the tree
already has, the flag (``u_regs/clamp_flag``) and the filter's one-cycle
clamp strobe (``u_drift_est/u_filter/clamped``). Both can change in any
cycle, so from release 1.1 each joins the nearest free leaf (a leaf
buffer, never a gate copy) among its unit's (G9). From release 1.1 the
base's ``d`` and integrator each sit behind a clock gate of their own,
open in step 5 and step 3 and in a reset, and their D pins carry the
saturated sum without a hold. The clamp moves the writes (``d`` in steps 3
and 5, the integrator after an unclamped step 5), so the script gives every
copy of the two gates a new enable from the clamp logic, and stops if a
copy also clocks another register. Run on top-route-11's base without
them, the eco top's proof found 64 registers whose next states differ and
the bench's clamp and drift cases failed. The clamp's read decode takes
the register file's state, ``access_word`` and held write bits through one
buffer each, placed at its register: loaded with the new logic's wire,
``access_word[7]`` alone put ``rdata[16]`` at -37.1 ps in the same run,
against +25.5 ps in its base. Two comparisons against
constants, the select on the adder's input, a 32-bit select between the
sum and the two limits, the flag and its decode come to well under 300
cells.

The lane change is made on the routed ``asrc_lane`` and the clamp on the
routed ``chasm_asrc``, which then takes the changed lane's views. The base
RTL, testbench and scripts stay as they are, so that make still rebuilds
the base revision. Every RTL or test change of the eco revision is a patch
in ``eco/``, and ``make eco-tree`` copies the tracked files to
``build/eco/tree`` and applies ``round_rtl``, ``round_bench``,
``clamp_rtl`` and ``clamp_bench`` there in that order. A patch that is
missing or does not apply exactly stops it. The copy is made again when
the content of a tracked file changes, and files that come out as they
were keep their dates, so make inside the copy reruns only what changed.

Each revision has its own sign-off configuration with the same locked
limits. The eco ones (``signoff/asrc_lane.eco.toml`` and
``signoff/chasm_asrc.eco.toml``) run in the copy, which holds the eco
results in its own build folder:

.. list-table::
   :header-rows: 1

   * - result
     - base, in the checkout
     - eco, in ``build/eco/tree``
   * - synthesized netlist
     - ``build/LEVEL/1_synth.v``
     - ``build/eco/LEVEL/1_synth.v``
   * - routed database and GDS
     - ``build/LEVEL/6_final.odb``, ``.gds``
     - ``build/eco/LEVEL/6_final.odb``, ``.gds``
   * - lane views
     - ``build/asrc_lane/asrc_lane.lef``, ``asrc_lane_CORNER.lib``
     - ``build/eco/asrc_lane/asrc_lane.lef``, ``asrc_lane_CORNER.lib``
   * - lane run that the top's levels check reads
     - ``build/signoff/asrc_lane``
     - ``build/signoff/asrc_lane.eco``

Their ``[frozen]`` table compares the eco database with the base one in
the checkout (the variable ``base``, three folders up from the copy):
ports, pin shapes and order, the outline, the clock tree apart from the
clamp's two new flops, and M8 and M9, which carry only the grid. Their
goal ``eco_cells``, the cells added plus the cells moved, is at most 37 in
the lane, 296 for the eight copies, and 300 at the top. ``make eco-ci``
runs the lock, design and bench checks of both for continuous
integration. The lock reads N/A in the copy, which has no locked files
beside it, so it also runs on the eco configurations in the checkout.

Verification
------------

The reference model (``model/asrc_model.py``) is bit-exact to the
interface specification and carries a self-test against the
unfolded table and the rounding rules. ``model/gen_cases.py`` writes the
vector cases in ``tests/cases``, which the testbench loads. The
self-checking top-level testbench (``tb/chasm_asrc_tb.sv``) was written
from the specification and selects a run with ``+test=NAME``, and with
``+case=NAME`` for another case where the run allows it.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - sustained traffic on both paths against the model, the frame time
       (at most 24,576 cycles for 48 instants), and the activity for power
   * - ``fold``
     - impulses with the phase in bins 0, 31, 62 and 63 (R1)
   * - ``drift``
     - the closed loop against the model's window records with
       ``DRIFT_PEAK``, a one-lag step or a ratio error, then silent
       windows of four decimated samples that must change nothing and
       end 64 capture instants apart (R3, R11, S1)
   * - ``startup``
     - output from an empty history, and a stop and re-enable in
       mid-traffic (R4)
   * - ``core_reset``
     - a core reset in mid-traffic, under a waiting output beat, with AHB
       accesses in each phase of the handshake, and an access in the
       first cycle after ready (R5)
   * - ``ahb_reset``
     - ``hresetn`` with a write in flight, then a write and a read in the
       first address phase after release (R6)
   * - ``resets``
     - random resets at their minimum lengths, alone and together (S5),
       then the restart sweep: a capture start whose clear ends at each
       clk cycle around the result of the last window of the run before,
       the new run checked against the model
   * - ``streams``
     - early and missing ``tlast`` and their error flags (S3)
   * - ``coef``
     - read-back of all 4,096 entries, the read-modify-write, illegal
       transfers, unlisted addresses, and the lock against an enable
   * - ``tracker``
     - timestamps against ``CODEC_PERIOD``, ``CAP_INC`` and ``REN_INC``
   * - ``enable``
     - each path enabled and disabled alone, and render enabled late with
       the estimator on (S2, S3, S4)

Sign-off is the installed ``signoff`` command, configured for
``asrc_lane`` and for ``chasm_asrc``. It runs the lane first and then the
top. Continuous integration runs its lock, design and bench checks and
the early checks of both levels, and the full run, from a clean checkout
to GDS with the late changes, runs outside it.

Short scripts of ours cover what the command does not measure:

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - four-state simulation (Icarus)
     - no control output is unknown after reset
   * - scan shift simulation
     - a pattern shifts through each of the 20 chains on the final
       netlist
   * - flat timing
     - setup and hold meet at SS and FF with both levels' netlists and
       parasitics read together
   * - floorplan and scan check
     - the placed design keeps the utilization, keep-outs, pin sides,
       macro orientations, chain lengths and routing layers stated here

Which of these ran, and their figures, are in the README's results table.
Misses that remain stand in the pending list of the sign-off
configuration with their figures.

Mutant survivors
~~~~~~~~~~~~~~~~

The mutant run on 70965e6 left six survivors. The drift run now catches
two of them, and the other four cannot change an output under legal
inputs, which SBY proves in ``tests/formal`` (``make -C tests/formal``).
The run on 81b4467 with this testbench leaves three, all among the proved
ones, because the lane 1 copy of ``issue_last`` was not drawn again.

.. list-table::
   :header-rows: 1

   * - survivor
     - answer
   * - ``asrc_drift_corr``, the term ``digit_one[3] && operand[15]`` stuck
       at 0
     - caught by ``drift``. The term is worth 2^21 in a product, which
       moves ``DRIFT_PEAK`` (M[47:16]) by 32 but seldom the lag, so every
       window's ``DRIFT_PEAK`` is now compared with the model.
   * - ``asrc_drift_est``, bit 7 of ``window_count + 1`` stuck at 1
     - caught by ``drift``. Windows of one or two decimated samples still
       end on time, so the silent tail now runs on windows of four, which
       the mutant closes after two, 32 capture instants apart instead of
       64.
   * - ``issue_last`` inverted in lanes 1 and 6
     - proved to change nothing, for any input after a reset
   * - ``cancelled`` never set, and ``req_seen`` not cleared by the
       synchronized ``hresetn``, in ``asrc_regs``
     - proved to change nothing under the reset rules at the specified
       clocks

The ``issue_last`` mutant inverts the flop's output and so its hold path,
which makes the stored bit toggle in every cycle between loads. Its only
reader, the ``stage1_done`` term, takes it at slot 3, three cycles after
the load, where the two inversions cancel.

The register file proofs take ``hresetn`` and ``req`` as the core samples
them. A reset of 4 hclk cycles (10 ns) holds 10 clk edges at 0.943 ns, and
the proofs let one of them be lost in the synchronizer. The bridge clears
``req`` within 6 samples of the fall and toggles it only after the
release. The longest core access, a coefficient read-modify-write, reaches
RESPOND 8 cycles after its start, and a cover shows such an access,
overtaken by a 9-cycle reset, in RESPOND in the last cycle but one of
that reset. With a reset of 8 cycles the ``req_seen`` mutant repeats the
overtaken coefficient access, and with 7 the ``cancelled`` mutant toggles
``ack`` after the bridge has stopped waiting for it. The 8-clk minimum of
``hresetn`` therefore allows resets for which the ``req_seen`` clear
matters, and so does a 4-hclk reset once clk runs below about 1 GHz. The
testbench runs clk at 0.943 ns only, so no run reaches these cases, and
the proofs stand in for a test.

Every new check has been seen to fail on a bad input. The proofs fail on
a lane that loads the inverted bit and on the two shorter resets
(``make -C tests/formal bad``, which the default target runs after the
proofs), and ``make -C tests/formal bench-bad`` builds the testbench on
the two mutated drift sources in ``tests/cases/survivors`` and requires
BENCH FAIL from ``drift_step``.

Known weaknesses
~~~~~~~~~~~~~~~~

- The top's static drop on VDD was 2.263% against its 2% share
  (top-route-2), in the north band between two bumps. The M8 and M9 mesh
  is now four times as dense (2 um straps every 10.8 um), and the top
  reads 1.223% (top-route-4).
- Sign-off's comparison of the top's final netlist with the RTL failed
  up to top-route-3 (34 registers differing, about 6,900 unmatched). The
  synthesized netlist passes it, and so does the netlist with scan flops
  whose SI pins are still open; the stitched one fails. Synthesis had
  folded the RTL's kept reset copies (``unit_rst_n[1..17]``) and the drift
  estimator's strobe copies into one flop each (Yosys's wreduce folds
  equal bits of a register even with keep) and recoded state machines,
  so the comparison could not pair those registers once the chains
  linked them to the rest. Top synthesis now splits the kept copies into
  flops of their own before coarse synthesis and keeps the encodings
  (-nofsm), and the check passes (top-route-4). Two points,
  ``u_ahb_bridge.addr[0..1]``, rest on the check's random runs and not on
  a proof.
- The top's final netlist failed the gate-level run test=resets from the
  all-ones and seed-3 start states in top-route-4 (``cap_out`` dropped
  tvalid before the beat was accepted). The fault was in the testbench.
  ``rst_n`` fell while the sink refused a capture beat, the reset cleared
  the pin register five clk edges later as it may, and the sink still
  held the beat as owed. The sinks now owe no beat across a cycle with
  ``rst_n`` low, and ``core_reset`` asserts its reset under a waiting beat.
  No register of the design decides the outcome. The start state reaches
  the run through the testbench's own clock, whose power-up value decides
  whether the stream sources draw random data at a falling edge at time 0,
  and every simulation model orders the sources' draws in its own way, so
  each netlist and start state gets one of two reset schedules. The
  sign-off gate-level runs pass 24 of 24 at each level since top-route-8,
  and in the release run top-route-9 at all four configurations.
- Up to top-route-4 the top's port branch spanned the stream registers on
  the south edge and the ratio tracker's timestamp registers 90 to 127 um
  north of them, and the tree's long-wire repair put a BUFx24 on it that
  drove a timestamp register's clock pin as well as six leaf buffers:
  141.9 ps of clock pin slew at the typical corner on 40 pins, and port
  skew 57.1 ps against 47.2. The port registers are now moved into the
  south band after placement, the tree is built without sink clustering,
  and nothing repairs a clock net after the tree (top-route-5).
- Hold at FF missed by up to 4.1 ps at three top endpoints, the worst an
  input path (top-route-4); the swap stage can only slow the
  low-threshold cells on a path, a few picoseconds each. A hold stage on
  the routed database now adds delay cells to 8 ps, routes their nets
  again incrementally and checks them with the router's checker. Its
  incremental detailed route still walks the whole die, which costs about
  as much as the router's first two passes, and in top-route-5 it stopped
  with DRT-1231 on a scan enable pin 130 um from every new cell, twice.
  The stage does not yet route such a pin's net again by itself.
- The top's last setup and slew misses are closed by threshold swaps on
  the routed database (RVT to LVT), and its last hold misses by the
  reverse swap, which adds only a few picoseconds a cell; extraction in
  the session that chooses them rewrites the wires, so the swaps are
  applied in a second session on the routed database. The port budgets
  are read again on the extracted arrivals there, since read before
  extraction they hid a -3.9 ps input hold (top-route-3).
  A third session, at TT alone, gives the leaf driver of every clock pin
  over 57 ps the next lower threshold (a gate copy LVT to SLVT), with the
  same footprint: in top-route-14 two gate copies of the capture queue's
  24-flop leaves put 12 clock pins at up to 62.9 ps at TT on their routed
  wires (sign-off 62.948 ps, over the 60 ps limit), and their SLVT
  variants read 58.4 ps on the same database.
- The first and last register of each of the top's scan chains are on
  port paths (scan_in to SI, QN to scan_out), so sign-off holds them to
  the port registers' mean arrival: one came 62 ps late against 47.2 ps
  allowed when the tree hung it on a register branch (top-route-3). A
  branch of their own spread them over 92 ps and broke hold on their
  chain neighbours' scan inputs. Every clk chain now starts and ends on a
  register of the port branch, taken from its own slice, so the last one
  of each chain adds one scan wire back to the south band.
- The detailed router did not count a corner spacing between two shapes
  of one net, a pin and a via of ``scan_enable_leaf_net_160`` on M2 in
  top-route-3, which its checker run afresh and the DRC deck both find.
  A later work region saw both shapes as fixed and dropped the marker.
  The routing stage and the hold stage now run the router's checker in
  tiles, confirm each marker with the work regions moved by half their
  size (the bare check reports false markers at their edges), route the
  named nets again and fail if any marker remains. At the top this adds
  several minutes, and a repair reroute walks the whole die again.
- The global router gives no capacity over a block on its top layer when
  the block obstructs the layer below. With M7 as its top layer, no
  vertical layer crossed the lanes (28,519 overflow, top-grt-1). The flow
  gives the router M8 with no capacity, so that M7 is not its top layer
  (``runs/top_route.rst``); a router version that changes this rule
  would bring the overflow back.
- The top's clock reaches its registers far later than the 300 ps
  planned (488 ps at SS in sign-off's reading of top-route-4, about 750
  ps in the flow's placement estimate of top-route-5). The lanes set it.
  Their branch reaches the eight lane clock pins, spread along 330 um, at
  about 570 ps, and a lane's registers come its own insertion (185 ps at
  SS) later, so the top's registers are padded to the lane pins' arrival
  plus 185 ps plus the 25 ps lead. The registers' own branches arrive at
  646 to 687 ps after the tree and take three to five delay buffers each
  (about 100 ps). On a path between two branches nearly all of this is
  unshared, so the 5% derate costs about 75 ps of setup there instead of
  the 15 ps budgeted (R9). Within one branch the common part includes the
  padding, and the derate costs 15 to 20 ps. A faster lanes' branch, with
  its own trunk of strong buffers along the lane row, would take 100 to
  150 ps off every register's arrival; it has not been built.
- The SRAM write data hold misses seen before repair (-532 ps in
  top-cts-1, -160 ps in top-cts-4) came from SRAM clock pins hung on a
  tree buffer up to 160 um away (165 ps of wire delay, 374 ps of slew).
  The SRAMs now have their own branch with a buffer beside each pin.
- The RTL's rules wait for a reset, a flag that only simulation keeps.
  In the lane that flag had a declaration value, which a simulator's
  random start state overrides, so the lane's tap rules could fire in the
  first nanoseconds before any reset (start states 4, 6, 10, 13, 19, 25
  and 40 of 40 in a Verilator sweep). Sign-off's start states hit it on
  top-route-6's final netlist (start state 3, every final run failed on
  ``tap_write_clash`` at 1 ns). The lane's flag now starts from an initial
  block and rises after four low edges of its reset in a row, as the
  top's does. Synthesis drops the checks, but the synthesized lane's cell
  names and flavours change with them, so the lane is laid out again.
- Without sink clustering the tree builder leaves each leaf buffer at its
  H-tree point. In top-route-6 eleven leaf buffers stood 6 to 29 um
  outside their registers' box, and one leaf's 12 registers saw 96 to
  99 ps of clock slew at SS. The tree stage now moves such drivers to
  their registers; the move lengthens the leaf's input wire instead,
  which the upper levels of the tree drive.
- The incremental detailed route of the hold stage reports markers that
  the main route did not: Metal Spacing between supply rails and the
  clock tree's upper nets (double spacing by the tree builder's
  non-default rule) at tree buffers' pins on M1 and M2, 87 in
  top-route-6. Sign-off's DRC passes them, so they are the rule's own
  margin, but the stage does not tell them apart from real markers except
  through the router's checker, which found none.
- The router can stop with DRT-1231 on a pin of an untouched cell in any
  incremental route of the top. The stages retry up to three times after
  removing the wires of that cell's nets; each retry costs a whole
  detailed-route pass over the die (about 28 minutes at 12 threads).
- Each netlist and start state gets one of two random reset schedules in
  test=resets, because the testbench's own clock starts at the start
  state's value and each simulation model orders the stream sources'
  draws differently. Separate random streams for the sources and sinks
  would make every run see one schedule.
- Eleven synthesized cells of the top still drive nothing. Eight are the
  tie cells and buffers behind the one-bit tap ports that the capture
  input, the render output and the render sequencer keep without their
  taps. Three are inverters that give the kept strobe copies ``pick_low``
  and ``first_copy[1:0]`` of ``u_drift_est.u_corr`` a Q net that nothing
  reads. The count comes from the release 1.1 synthesis.
- Release 1.1 is signed off by its release run top-route-17 (eef6d09,
  tag ``release-1.1``), every level of both revisions. Its first whole run with the gates and
  the new tree (top-route-11, a7c25f6) missed the frozen outline, because
  the floorplan derived it from the smaller netlist (fixed in the flow
  and met from top-route-14 on), and the record held release 1.0's rows
  (renewed since). It left thinner margins
  than release 1.0 in two places: hold at FF +0.8 ps against +7.3 (a lane
  output into the capture queue, behind a gate copy) and clock pin slew
  58.9 ps at TT against 46.3 (the capture queue's widest gated leaf, 24
  flops on one ICGx4). Its worst data slew was 319.2 ps against 318.6.
  In top-route-14 (9a054ae, the frozen outline) the same leaves of the
  capture queue read 62.9 ps, over the limit, and the threshold swap of
  their gate copies leaves 58.4 ps: the limit is met by 1.6 ps, not by
  design. The tree stage sizes every gate copy as an ICGx4 from the flop
  count alone; sizing each copy to its leaf's load and wire (an ICGx5
  read 56.4 ps in LVT and 53.7 ps in SLVT there) is not done.
- Flat timing of top-route-14b misses shift hold at FF by 0.6 ps on the
  hclk chain's scan input (``scan_in[19]`` to ``u_ahb_bridge.state[0]/SI``),
  a path that the top's own sign-off passes. The port budgets count from
  a reference register chosen at the mean clock arrival of the macros'
  clock pins; the lanes are macros in the top's session and flattened in
  the flat one, so the two sessions choose different registers
  (``u_ahb_bridge.addr[10]`` and ``u_ahb_bridge.reset_held``, 9 ps apart
  at FF). The top keeps 8 ps of hold at its scan inputs, less than that
  difference; release 1.0 kept 20 ps and passed at +6.9 ps. From a27773c
  the tree stage puts one delay cell (HB1xp67) in front of the SI pin that
  each scan input port feeds, 12 at the top; tried on top-route-14b's
  placed database, the stage placed them and ended normally, but no run
  has routed or timed them yet.
- Port skew at SS was 40.6 ps in top-route-14b and 47.5 ps in
  top-route-14c (limit 47.2), because the tree stage balanced the port
  branch to the other branches' mean, not to the mean arrival at all the
  clk flops that sign-off measures from; the branch sat 21.5 ps after
  that mean routed. From 19895bc the port branch is balanced to the
  flops' mean less 10 ps, an offset taken from top-route-14c's one
  reading of how much later the routed branch reads than the tree
  stage's estimate; in top-route-16 port skew is 27.1 ps at SS, 29.3 ps
  at TT and 31.2 ps at FF.
- The top's worst data slew in the released layout is 319.7 ps against
  the 320 ps limit at SS (``u_drift_est/_4299_/A``; release 1.2,
  top-route-22; release 1.0: 318.6 ps). It passes, but with less margin
  than release 1.0 kept, and it was not worked on.
- The eco clamp script judges hold at its new registers with placement
  parasitics, and keeps 45 ps there because the one reading of how much
  routing takes off (u_regs/clamp_flag in top-route-21's eco top: +14.3
  ps placed, -13.5 ps routed at FF) was 27.8 ps. It does not check hold
  again after routing, so a larger gap would pass the script and show
  only at sign-off. With the delay cells that path reads +26.7 ps routed,
  at FF alone, in the released eco top (release 1.2, top-route-22).
- The eco clamp places each new cell at the mean of its connections, so
  a new net can run long between a cell so placed and one anchored at a
  base register: in top-route-16's eco top an AND4x1 drove an AO21 over
  113 um with 341.4 ps of slew at SS, the eco top's one sign-off miss.
  524c5f4 buffers every new net over 60 um (eco-top-9 by hand, then the
  release run top-route-17: electrical passes). The placement of new
  cells at the mean of their connections is unchanged.
- The mean clock arrival at the top's clk flops misses its aim of 400 ps
  at SS: sign-off reads 430.8 ps in the released layout and 428.9 ps in
  its eco revision (release 1.2, top-route-22). The lanes set the top's
  clock latency: their pins must lead the registers' mean by 210 ps, and
  their branch along the row takes six stages of about 40 ps at SS, so
  the registers are padded to that mean.
- The flow's stages load the slow and the fast corner in one session. In
  top-route-11 the final hold stage read -28.7 ps of hold where FF alone
  read +0.8 ps, and the swap stage printed -566.6 ps of setup after its
  swaps where SS alone read +19.1 ps; the port budgets' reference register
  is also chosen across both corners. The flow's last hold repair works on
  those readings.
- The port branch's leaves are padded with 154 BUFx2 to bring them within
  25 ps of each other, a third of the top's 434 clk tree cells. The upper
  levels are balanced by depth, not by delay, so the north band's
  registers spread over about 110 ps at global route.
- The top's floorplan and scan check reads the placed database, whose
  chains the tree stage stitches again; the final chains are checked by
  ``make check-chains-final`` and the scan shift simulation.
- Up to release 1.0 no clock gates were inferred for register enables at
  the top, so every enable cost a multiplexer and its flops were clocked
  in every cycle. From release 1.1 the top's enables of eight or more
  flops are gated; the lane's stay multiplexers, because its inference
  selection named a module that synthesis had renamed and matched
  nothing, so the released lane has only its coarse gate.
- The ``req_seen`` clear in ``asrc_regs`` matters at the 8-cycle minimum of
  ``hresetn``, with about one cycle of margin, and only the proof covers it.
- The scan enable tree is built by location before the resizer sees the
  net, one leaf buffer for each 12 um square of loads. In the lane, beside
  the SRAM, one such leaf (BUFx6f) drove 85 flops and read 327.8 ps of
  slew at SS against 320 at sign-off (top-route-7, the lane's only miss);
  the lane's repairs never saw the net, since they ran with scan_en held
  at 0. A leaf now takes at most 48 loads, and the repairs after the tree
  and at global route run with scan_en free at both levels.
- At the top the global route stage computes no pin access ahead of the
  router: with it, the callback that the pin access table registers on
  cell moves stopped the hold repair with DRT-9419 (an instance moved by
  the repair's legalization was not in its table, top-route-7). The
  global router then takes the pins from their shapes, and the detailed
  router computes its own access, as it did before.
- The swap stage's own report after the swaps is not a reading of the
  database: in top-route-8 it read -742.7 ps of setup in the session that
  chose the swaps, where the same swaps replayed in a fresh session, and
  the hold stage after them, read +13.1 ps. The stage does not act on
  that report, so a swap that did break setup would be seen only by the
  next stage's reading and by sign-off.
- The last readings of the flow's hold and final stages are not
  sign-off's. After its routing the hold stage times the new nets on
  global-route estimates, and the final stage extracts in a session with
  both corners loaded; on top-route-8's final database both read hold at
  -20.9 ps and the final stage setup at +52.0 ps, where a session of the
  fast corner alone, reading the same extraction's SPEF, reads hold at
  +7.3 ps. Only the hold stage's first reading (the SPEF, before any
  change) steers its repair.
- The clamp ECO adds a gate after the base's own read multiplexer of
  ``rdata[31]`` and an operand between the filter's step register and its
  adder, both on paths with little slack in the base (the neighbouring
  ``rdata[30]`` is the base top's worst path, +13.1 ps). The eco top's
  setup therefore hangs on where the script places those gates and in
  which threshold: -20.1 ps with RVT cells, -41.7 ps in LVT with the read
  gate at the mean of its pins, +6.6 ps on the flow's extraction with it
  at its register (eco-top-3 to -5). The placement estimate read -3.8 to
  -7.0 ps in all three, so only a routed, extracted reading shows it.
- Finding R10 is met at both levels by sign-off's measure, with little to
  spare at the top: in top-route-9 port skew is 21.9 ps at SS in the lane
  (242 port registers) and 38.4 ps at SS at the top (429 port registers),
  against 47.2 ps. A change to the top's port branch can use up the
  remaining 8.8 ps.
- Limits of what release 1.0 (top-route-9) measured. The SRAMs have only
  a typical timing view, derated 10% at the slow and fast corners, so every
  path that touches them, and so every slack, is an estimate. The margins
  are thin where they bind: eco top setup +6.6 ps, flat hold across the
  lane boundary +1.6 ps, the top's worst slew 318.6 ps against 320 ps.
  The sign-off DRC deck ran on 154 of the top's 770 windows, a sample. Flat
  timing across the hierarchy (``make flat-timing``) was run on the base
  revision only, so the eco revision's boundary paths are read only
  through the eco lane's views. ASAP7 has no LVS deck and no antenna
  rules: sign-off traced the GDS's metal and vias to the cells' pins and
  extracted no device, and no antenna ratio was checked.
