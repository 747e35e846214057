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
the slot after tap 127.

The capture sequencer keeps the drift correction in use, ``d_cur``. The
drift estimator presents a new value with the instant index from which it
applies. The phase update that gives the position of instant ``j`` uses it
once ``j`` has reached that index.

Drift estimator
---------------

The estimator takes reference samples from the render stream input (beat
and slot of ``ref_channel``, kept only when the instant is complete) and
capture samples from the capture results as they enter the output queue.
It decimates both by 16, queues up to 8 decimated reference samples, and on
each decimated capture sample sweeps the 512 lags, two per step. The lag
memory (256x128) holds two 64-bit accumulators per word and the delay line
(256x64) two 32-bit reference samples per word. A sweep is 256 reads and
256 writes of each single-port bank, about 1,040 cycles, against 8,192
cycles between decimated samples. At the end of a window the estimator
reads the lag memory once more for the peak, the mean and the neighbours,
refines the lag with an 8-step restoring division, and runs the loop
filter. The filter's output reaches the capture sequencer through one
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

Every register has a synchronous reset, because ASAP7 has no scan flop with
an asynchronous reset, except the bridge's address, write flag and write
data registers, which are loaded only with a new request (see below).
``rst_n`` passes a two-stage synchronizer into clk and then a register tree
to the units and the lanes. ``hresetn`` is used by the bridge straight from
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
