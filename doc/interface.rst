Chasm-ASRC interface
====================

This is what a user of ``chasm_asrc`` sees at its ports and registers. The
testbench and the reference model are written from it, so every number that
they need is stated here once.

The block exists in two revisions. ``base`` is the design as frozen, and
``eco`` adds two late changes: the lanes round half to even, and the drift
correction is clamped to 20 ppm with a sticky flag. Everything below holds
for both revisions unless a rule names one of them.

Ports
-----

All stream and timestamp ports are synchronous to ``clk``. The AHB-Lite ports
are synchronous to ``hclk``. Every output is driven by a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.06 GHz (0.943 ns)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, released on an ``hclk`` edge
   * - ``cap_in_tdata``, ``_tvalid``, ``_tready``, ``_tlast``
     - in, in, out, in
     - 128, 1, 1, 1
     - clk
     - capture input from the audio port block
   * - ``cap_out_tdata``, ``_tvalid``, ``_tready``, ``_tlast``
     - out, out, in, out
     - 128, 1, 1, 1
     - clk
     - converted capture to the DSP cluster
   * - ``ren_in_tdata``, ``_tvalid``, ``_tready``, ``_tlast``
     - in, in, out, in
     - 128, 1, 1, 1
     - clk
     - render input from the DSP cluster
   * - ``ren_out_tdata``, ``_tvalid``, ``_tready``, ``_tlast``
     - out, out, in, out
     - 128, 1, 1, 1
     - clk
     - converted render to the audio port block
   * - ``ts_valid``, ``ts_value``
     - in
     - 1, 32
     - clk
     - codec sample-edge timestamps
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 3, 4, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 20, 20
     - clk or hclk
     - scan shift; ``scan_out`` is tied low until scan insertion

Clocks
------

``clk`` and ``hclk`` are asynchronous to each other. The ``clk`` period must
be at most twice the ``hclk`` period, so that every access ends within 32
``hclk`` cycles, the bridge's own bound. With ``clk`` 2.6 times slower than
``hclk`` an access can wait longer. ``hclk`` may stop outside the resets.
The core runs on, and a transfer in progress completes when ``hclk`` runs
again.

Stream beats
------------

A sample instant is a group of beats. Each beat carries four channels in
32-bit slots, slot ``s`` in ``tdata[32s+31:32s]``. A sample is 24-bit two's
complement in bits [23:0] of its slot.

.. list-table::
   :header-rows: 1

   * - stream
     - beats per instant
     - beat ``b`` carries
   * - ``cap_in``, ``cap_out``
     - 6
     - capture channels 4b to 4b+3
   * - ``ren_in``, ``ren_out``
     - 2
     - render channels 4b to 4b+3

``tlast`` is asserted on the last beat of an instant and on no other. On the
inputs, bits [31:24] of each slot are ignored. On the outputs, bits [31:24]
of each slot are copies of bit 23.

Every stream follows AXI4-Stream. Once ``tvalid`` is high on an output it
stays high, with ``tdata`` and ``tlast`` unchanged, until ``tready`` accepts
the beat. An input beat is accepted in a cycle in which ``tvalid`` and
``tready`` are both high.

Malformed input
~~~~~~~~~~~~~~~

An input instant is written to the history only when it is complete, that is
when its ``tlast`` beat is the 6th (capture) or 2nd (render) beat after the
previous instant. The write pointer then advances by one.

- Early ``tlast`` (on a beat before the last one): the partial instant is
  discarded, the write pointer does not move, ``ERROR.*_early_last`` is set,
  and the next beat is taken as beat 0.
- Missing ``tlast`` (the last beat arrives without it): the instant is
  discarded, ``ERROR.*_missing_last`` is set, and the following beats are
  discarded up to and including the next beat with ``tlast``. The beat after
  that is taken as beat 0.

Timestamps
----------

``ts_value`` is the value, at a codec sample edge, of the audio port block's
free-running counter of ``clk`` cycles, and ``ts_valid`` is high for one
cycle per edge. The block takes the difference of consecutive values modulo
2^32 as one codec period in ``clk`` cycles.

Conversion
----------

Each path keeps the index ``n`` of the newest input sample of its next output
instant and a 32-bit unsigned phase ``phase``. Both are zero when the path
starts. An output instant of one channel is

.. code-block:: text

   acc = sum over k = 0..127 of x[n-k] * c_k
   y   = sat24( (acc + 2^16) >>> 17 )                 (base)
   y   = sat24( (acc + 2^16 - 1 + acc[17]) >>> 17 )   (eco)

with ``x[m] = 0`` for ``m < 0`` (the bank is cleared when the path starts),
``acc`` the sum modulo 2^48 as a signed 48-bit number, ``>>>`` an arithmetic
shift, and ``sat24`` a clamp to [-2^23, 2^23 - 1]. ``acc`` differs from the
exact sum only where all 128 products are (-2^17)(-2^23), whose sum 2^47 is
held as -2^47 and gives -2^23. The base revision rounds half up and the eco
revision half to even, and they differ only where ``acc[16:0]`` is 0x10000
and ``acc[17]`` is 0. For example an ``acc`` of 0x30000 gives 2 in both,
0x10000 gives 1 in base and 0 in eco, and -0x30000 gives -1 in base and -2
in eco.
The coefficient of tap ``k`` is interpolated from the
stored prototype entries ``coef[j]`` (18-bit signed) and ``delta[j]``
(14-bit signed) with ``p = phase[31:26]`` and ``f = phase[25:12]``:

.. code-block:: text

   k <  64:  j = 64k + p,               w = f
   k >= 64:  j = 64(127 - k) + 63 - p,  w = 2^14 - f
   c_k = coef[j] + ((delta[j] * w + 2^13) >>> 14)

Because ``w`` lies in 0 to 2^14, ``c_k`` lies between ``coef[j]`` and
``coef[j] + delta[j]``. The lanes multiply 18 bits of it, so every
``coef[j] + delta[j]``, the centre ``coef[4095] + delta[4095]`` included,
must lie within -2^17 to 2^17 - 1.

After each output instant the position moves on:

.. code-block:: text

   s     = phase + inc + corr           (exact; phase unsigned, inc and corr signed 32-bit)
   phase = s mod 2^32
   n     = n + 1 + floor(s / 2^32)      (so n moves by 0, 1 or 2)

``inc`` is ``CAP_INC`` or ``REN_INC`` as in use. ``corr`` is the drift
correction ``d`` for capture (zero unless ``CTRL.drift_enable``), and the
occupancy trim for render. An instant with newest index ``n`` starts once
input ``n`` has been written and the output queue has room for its beats.
The occupancy of a path is ``O = W - 1 - n``, where ``W`` is the number of
complete input instants written since the path started. An input instant is
written to the history only while ``W <= n + 128``, with ``n`` the newest
index of the instant in flight or, while none is in flight, of the last
instant started, so that no sample of a running instant is overwritten.
Accepted beats wait in a buffer of four beats, and ``tready`` falls when it
is full.

Occupancy guard and trim
~~~~~~~~~~~~~~~~~~~~~~~~

When an instant is about to start, after ``n`` is known and input ``n`` is
present, the guard compares ``O`` with ``OCC_LIMIT``. If ``OCC_LIMIT.high``
is not zero and ``O > high``, ``n`` increases by one (a sample is dropped).
Otherwise, if ``OCC_LIMIT.low`` is not zero and ``O < low``, ``n``
decreases by one (a sample is repeated). ``OCC_LIMIT.low`` must be at most
127. The write cap keeps ``O`` at or below 128 at the guard, so a limit of
128 would make a full path repeat samples and take input only on phase
carries. Either slip sets the path's ``ERROR`` flag and happens at most
once per instant. Both limits are zero
after reset, which turns the guard off.

The render trim is ``corr = (O - REN_TRIM.setpoint) << REN_TRIM.shift`` as
a signed 32-bit value, with ``O`` taken when the render phase update is
computed. A shift of zero turns the trim off (``corr = 0``).

Ratio tracker
-------------

With ``CTRL.ratio_manual`` set, ``CAP_INC_SET`` and ``REN_INC_SET`` are used
as written. Otherwise the tracker computes both from the timestamps:

.. code-block:: text

   first timestamp:   last = ts
   second timestamp:  P = (ts - last) << 16;  last = ts
   later timestamps:  P = P + (((ts - last) << 16) - P) >>> K;  last = ts
   after each update of P:
       CAP_INC = floor(SYS_PERIOD * 2^32 / P) - 2^32
       REN_INC = floor(P * 2^32 / SYS_PERIOD) - 2^32

``P`` and ``SYS_PERIOD`` are unsigned Q16.16 numbers of ``clk`` cycles (the
codec period and the system sample period), ``K`` is ``TS_FILTER.shift``, and
both results are saturated to signed 32 bits (a zero divisor gives
0x7FFFFFFF). Until ``P`` exists both
values are zero. A new pair is used from the next phase update after the
sequential division ends, which takes at most 80 cycles. Each of the two
divisions reads ``SYS_PERIOD`` as it starts, ``CAP_INC``'s at the update of
``P`` and ``REN_INC``'s about 35 cycles later. A timestamp that
comes while a division runs updates ``P`` and restarts the division.
Timestamps must be at least 3 cycles apart, and deltas below 65,536
cycles, because ``P`` holds 16 integer bits. ``CAP_INC`` and ``REN_INC``
show the tracker's pair also while both paths are disabled.

Drift estimator
---------------

The estimator runs while ``CTRL.drift_enable`` is set and both paths are
running as ``STATUS`` shows them. A stopping path counts as running, so the
estimator runs until the path has stopped. It restarts whenever it starts
to run, which covers either path starting or restarting. A restart clears
the delay line, the decimators, the reference queue, the window and, unless
``CTRL.target_manual`` is set, ``DRIFT_TARGET.valid``. It keeps ``d`` and
the integrator. A window that has ended is processed and applied even if
the estimator stops or restarts before its result, and a restart's clear
of ``DRIFT_TARGET.valid`` follows that result. A capture path start,
however, drops every ``d`` that is not yet in use, including the ``d`` of a
window whose result comes after the start.

1. The reference is render input channel ``DRIFT_CTRL.ref_channel`` of every
   complete render input instant, taken as the instant is written to the
   history. The capture signal is output channel
   ``DRIFT_CTRL.cap_channel`` of every capture output instant (channels 24
   to 31 read as 0).
2. Each is decimated by 16: the sum of 16 consecutive samples, shifted
   right arithmetically by 4, gives a 24-bit decimated sample.
3. Decimated reference samples enter a queue of 8. The capture decimator
   runs from the estimator's start, and the first decimated capture sample
   formed once the queue holds 3 (one frame lead) is the first counted.
   Earlier decimated capture samples are dropped. Once counting has begun
   it stays on until the next restart. In one cycle a reference
   sample is taken before a capture sample, and a reference that finds the
   queue full overflows even if a capture sample leaves it in that cycle.
4. When a decimated capture sample ``x`` is formed, the oldest queued
   reference sample becomes the newest entry ``ref[0]`` of the 512-entry
   delay line, and for every lag ``l`` (0 to 511) ``acc[l] = x * ref[l]``
   on the first sample of a window, else ``acc[l] = acc[l] + x * ref[l]``,
   in 64-bit two's complement. A capture sample that finds the queue empty,
   or a reference sample that finds it full, sets
   ``ERROR.drift_sync_lost`` and restarts the estimator.
5. A window is 2^W decimated capture samples, ``W = DRIFT_CTRL.window``
   (0 to 15). At its end the peak lag ``L`` is the lag of the largest
   ``|acc[l]|`` (the lowest such lag on a tie), with ``M = |acc[L]|`` and
   ``S`` the sum of all 512 magnitudes. The window is valid when
   ``M >= DRIFT_THRESH * 2^16`` and ``64 M >= S``.
6. The lag is refined to 1/256 of a lag. With ``s`` the sign of ``acc[L]``,
   ``a = s acc[L-1]``, ``b = M`` and ``c = s acc[L+1]``, the fraction is
   ``q = floor(128 |c - a| / (2b - a - c))`` with the sign of ``c - a``, and
   zero when ``L`` is 0 or 511 or the divisor is 0 (``s`` is positive when
   ``acc[L]`` is 0). The measured lag is ``lag = 256 L + q``. The lag, the
   valid bit and ``M`` are reported for every window.
7. On a valid window: if ``DRIFT_TARGET.valid`` is clear, ``lag`` becomes the
   target and nothing else changes. Otherwise ``e = lag - target`` and

   .. code-block:: text

      integ = sat32(integ + (e << Ki))
      d     = sat32(integ + (e << Kp))

   with ``Ki`` and ``Kp`` from ``DRIFT_CTRL``. An invalid window changes
   nothing.

   The eco revision clamps ``d`` to 85,899 (20 ppm in units of 2^-32), and
   a window whose correction is clamped does not update the integrator:

   .. code-block:: text

      i = sat32(integ + (e << Ki))
      c = sat32(i + (e << Kp))
      if |c| <= 85899:  integ = i;  d = c
      else:             integ unchanged;  d = 85899 with the sign of c;  DRIFT_STATUS.clamp = 1

   The integrator therefore does not wind up while the drift is out of
   range, and the loop recovers once the drift comes back within it. A
   ``c`` of exactly ±85,899 is not clamped and sets no flag.
8. If a capture slip happened during the window (a slip belongs to the
   window whose last capture sample comes in the same cycle or later), the window updates
   nothing, and ``DRIFT_TARGET.valid`` is cleared (also when
   ``CTRL.target_manual`` is set), so that the next valid peak becomes the
   target. This lets the loop accept a new echo delay.
9. A new ``d`` is used from the phase update that gives the position of
   capture output instant ``m + 32`` (computed after instant ``m + 31``),
   where ``m`` is the index (since the capture path
   started) of the last capture instant of the window. Two new values can
   wait at once, so with ``W`` = 0 the ``d`` of every window is used from
   instant ``m + 32`` until the next one takes over at ``m + 48``.

Gains and ``DRIFT_THRESH`` written while the estimator runs are used by the
windows that end after the write, and a window being processed may use
either value. A new ``W`` applies at once, and a window that already holds
2^W samples or more ends with its next sample.

Registers
---------

Accesses are 32-bit (``hsize`` = 2) to word-aligned addresses. A transfer
with another size or an unaligned address gets the two-cycle ERROR
response and does nothing. Addresses not listed, and bits not listed in a
register, read 0 and ignore writes.
Reset values are zero unless stated.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x41535243
   * - 0x004
     - ``CTRL``
     - RW
     - [0] cap_enable, [1] ren_enable, [2] ratio_manual, [3] drift_enable,
       [4] target_manual
   * - 0x008
     - ``STATUS``
     - RO
     - [0] core_ready, [1] cap_running, [2] ren_running, [3] cap_clearing,
       [4] ren_clearing, [5] drift_running, [6] target_valid
   * - 0x00C
     - ``ERROR``
     - W1C
     - [0] cap_early_last, [1] cap_missing_last, [2] ren_early_last,
       [3] ren_missing_last, [4] cap_slip, [5] ren_slip, [6] coef_locked,
       [7] drift_sync_lost
   * - 0x010
     - ``SYS_PERIOD``
     - RW
     - system sample period, Q16.16 ``clk`` cycles, reset 0x56435555
   * - 0x014
     - ``TS_FILTER``
     - RW
     - [4:0] shift K, reset 6
   * - 0x018
     - ``CAP_INC_SET``
     - RW
     - manual capture ``inc``
   * - 0x01C
     - ``REN_INC_SET``
     - RW
     - manual render ``inc``
   * - 0x020
     - ``CAP_INC``
     - RO
     - capture ``inc`` in use
   * - 0x024
     - ``REN_INC``
     - RO
     - render ``inc`` in use
   * - 0x028
     - ``CODEC_PERIOD``
     - RO
     - ``P``, Q16.16
   * - 0x02C
     - ``CAP_PHASE``
     - RO
     - capture ``phase``
   * - 0x030
     - ``REN_PHASE``
     - RO
     - render ``phase``
   * - 0x034
     - ``OCCUPANCY``
     - RO
     - [7:0] capture ``O``, [23:16] render ``O``, each modulo 256, so that
       0x80 is 128 and every other value reads as signed. Reset 0x00FF00FF
       (``O`` = -1 in both fields)
   * - 0x038
     - ``REN_TRIM``
     - RW
     - [7:0] setpoint, unsigned (0 to 255), [12:8] shift
   * - 0x03C
     - ``OCC_LIMIT``
     - RW
     - [7:0] high, [15:8] low
   * - 0x040
     - ``DRIFT_CTRL``
     - RW
     - [4:0] cap_channel, [10:8] ref_channel, [15:12] window W (reset 8),
       [20:16] Kp, [28:24] Ki
   * - 0x044
     - ``DRIFT_THRESH``
     - RW
     - peak threshold
   * - 0x048
     - ``DRIFT_TARGET``
     - RW
     - [16:0] target lag (1/256 lag), [31] valid
   * - 0x04C
     - ``DRIFT_STATUS``
     - RO, [31] W1C in eco
     - [16:0] last measured lag, [24] last window valid, [31] clamp: set
       when the clamp acts, cleared by writing 1 (eco); reads 0 and ignores
       writes (base)
   * - 0x050
     - ``DRIFT_CORR``
     - RO
     - the ``d`` in use by the capture phase updates, shown also while
       ``drift_enable`` is clear and ``corr`` is 0. Signed, units of 2^-32,
       clamped in eco
   * - 0x054
     - ``DRIFT_PEAK``
     - RO
     - ``M`` bits [47:16] of the last window
   * - 0x058
     - ``DRIFT_INTEG``
     - RO
     - integrator
   * - 0x080
     - ``COEF_ADDR``
     - RW
     - [11:0] prototype entry index
   * - 0x084
     - ``COEF_DATA``
     - RW
     - [31:14] coef, [13:0] delta of entry ``COEF_ADDR``

A read or write of ``COEF_DATA`` then increments ``COEF_ADDR`` (modulo
4096). Entry ``j`` lives in word ``{p, g}`` with ``p = j[11:6]`` and
``g = j[5:2]``, in slot ``j[1:0]``, which is bits ``[32s+31:32s]`` of the
word. Banks hold words ``256 b`` to ``256 b + 255``. A write performs a
read-modify-write of the 128-bit word. The prototype memories power up
unknown, so software writes all 4,096 entries before enabling a path.

Coefficient accesses are performed only while both ``cap_enable`` and
``ren_enable`` are clear and neither path is running or clearing. Otherwise
a write is dropped, a read returns 0, ``ERROR.coef_locked`` is set, the
address still increments, and the response is OKAY.

Outcomes where requests meet
----------------------------

- Register write against a hardware update of the same register
  (``DRIFT_TARGET`` set by the loop, an ``ERROR`` flag or, in eco,
  ``DRIFT_STATUS.clamp`` set by an event):
  the bus write is applied after the hardware update, so it wins, except
  that a flag set and a write-1-to-clear in one cycle leave the flag set.
- ``SYS_PERIOD`` write against a division: a write between the starts of
  the two divisions reaches ``REN_INC`` one timestamp before ``CAP_INC``,
  never the reverse.
- Coefficient write against a path enable: the core performs register
  accesses one at a time in arrival order. A coefficient access that comes
  after the enable write is refused as above. One that comes before it
  completes first.
- History write against a history read: they never share a cycle. A write
  waits one cycle for a read slot to pass. An instant starts only after
  the write of its newest input has been performed in every lane of its
  path.
- The two paths on the coefficient banks: capture reads in cycles 4t and
  render in cycles 4t + 2, so they never meet.

Enabling and disabling a path
-----------------------------

Setting a path's enable starts it: the path clears its lanes' history banks
(256 cycles), resets ``n``, ``phase`` and ``W`` to zero, and then raises its
input ``tready``. The other path is not affected, and ``STATUS.core_ready``
stays high. Clearing the enable stops the path between instants: an input
instant already begun is completed (or discarded as malformed), the instant
being computed finishes, its output queue drains, and then the path stops
and its input ``tready`` stays low. The path does not stop in a cycle in
which its input ``tready`` is high, so an instant whose first beat meets
the stop is taken whole, or not at all if that beat comes after ``tready``
has fallen. Setting the enable again before the stop is complete takes
effect once the stop is complete. An enable cleared during the 256-cycle
clear lets the clear finish, and the path then starts if its enable is set
again by then, and otherwise stops.

Resets
------

``rst_n`` resets the core. It passes a two-stage synchronizer. While the
core is in reset and while it clears its banks afterwards, every input
``tready`` and output ``tvalid`` is low, ``STATUS.core_ready`` is low, and
the bridge answers every access, including one already waiting, with ERROR.
Every input ``tready`` and output ``tvalid`` is low from the fifth ``clk``
edge after ``rst_n`` falls.
Timestamps are taken from the end of the core's reset, within five ``clk``
edges of the rise of ``rst_n``, also while the banks are cleared. Both
counts assume that the synchronizer sees the change at the first edge, and
it may take one edge more. After the clear the core is ready, with both
paths disabled, and an access in the first ``hclk`` cycle in which the
bridge sees it ready is performed. A core reset keeps the prototype
memories. The AHB side keeps running through a core reset.

``hresetn`` resets the bridge alone, taken straight from the pin as a
synchronous reset. During it ``ahb_hreadyout`` is high and
``ahb_hresp`` OKAY. The core keeps running with its configuration, and
the ``ERROR`` flags and ``DRIFT_STATUS.clamp`` keep their values. A
synchronized copy clears the core's half of the handshake. A request in
flight when ``hresetn`` falls is either performed whole, with the address
and data that the master gave, or dropped. A transfer in the
first address phase after ``hresetn`` rises is performed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``hclk`` cycles
   * - ``hresetn``
     - 4 ``hclk`` cycles and 8 ``clk`` cycles

Either reset may be asserted at any time, alone or with the other. No
stream transfer is accepted while the logic behind the port is in reset,
whatever the source drives.
