Repairs of release 1.2
======================

Release 1.1 lost data in two legal cases, in both revisions. We added a
bench run for each that fails on release 1.1's RTL, repaired the RTL, and
laid the design out again in one run of the whole flow.

Torn instant at a path stop
---------------------------

A path stops once it has no instant in flight, its stream input is idle
and its output queue is empty. The stream input's ``busy`` sees a beat
taken at the pins only in the cycle after the handshake, so a beat that
arrived in the first cycle of ``STOP`` let the sequencer stop under it.
tready was high for one more cycle, two of the six beats were taken, and
the other four became the first beats of the next run, which then flagged
``cap_early_last`` and lost the instant.

The stop sweep (case ``stop_sweep``), which ends the bench run
``+test=enable`` and runs alone as ``+test=stop_sweep``, stops a dry path
while the other converts, with the first beat of an instant offered from
12 clk cycles before the ``CTRL`` write's address phase to 30 after it,
for the capture and then the render path. Each of the 86 trials checks
that the instant is taken whole or not at all, that ``STATUS`` and
``ERROR`` are clean at the stop, and that three instants after the restart
match the model. Each trial starts at the same phase of ``clk`` against
``hclk``, because the write reaches ``clk`` through a synchronizer whose
delay follows that phase, so the offsets step one ``clk`` cycle at a time
against the stop. On release 1.1's RTL (2456f37, bench of bf7e9c1) the
trial at offset 9 tears the instant, in the enable run and alone::

  BENCH FAIL stop sweep capture, offset 9 (first beat 9 clk cycles after the write's address phase): 2 of 6 beats taken before the stop
  BENCH FAIL cap_out: beat 6 (instant 1, beat 0): got ffffffd7000000090000003900000013 expected fffffffd00000014ffffffce0000002e
  BENCH FAIL stop sweep capture, offset 9: 12 output beats after the restart, expected 18
  BENCH FAIL stop sweep capture, offset 9 after the restart: ERROR flags: register 0x00c reads 0x00000001, expected 0x00000000 under mask 0x000000ff
  stop sweep capture, offset:beats taken ... 7:6 8:6 9:2 10:0 11:0 ...
  BENCH FAIL 9 checks failed in test enable

An earlier form of the sweep, without the phase alignment, tore at
offsets 8 and 9 when run alone and stepped over the tearing cycle inside
the enable run (8:6, then 9:0).

A render instant is two beats, so the render trials take both or none
even on the old RTL. The same module serves both paths, and the repair
covers both.

The first repair (71a2b4a) added ``tvalid & tready`` to ``busy``. It
passed the bench, but ``busy`` also feeds the sequencer's start decision
and its clock gates, so the capture input pin, with its 470 ps input
budget, now reached ``u_cap_sequencer``. A full flow preview of that RTL
(top-route-18, in the top's route record) missed setup at the top by
60.1 ps. The repair that
stands (96d9c24) gives the sequencer its stream input's tready, which is a
register, and the sequencer does not stop in a cycle in which it is high.
``busy`` is as released, so the start decision of a stopping path is
unchanged.

Drift corrections replaced before use
-------------------------------------

A new ``d`` is used from the phase update of instant m + 32, and with a
window of one decimated sample (W = 0) a window ends every 16 instants,
so two corrections can wait at once. The capture sequencer held one, and
each new ``d`` replaced the waiting one before it was due, so no
correction was ever applied. The sequencer now holds a head and one
queued behind it (71a2b4a). A third would need a window shorter than half
the apply delay, which no setting gives.

A second defect showed while the bench case was written: a window that
ended in one capture run and was processed after the path had started
again passed its ``d`` on with an index of the old run, which names an
unrelated instant of the new one. The estimator now passes no ``d`` from
a window of an earlier capture run (1db1809).

The one-sample window test (cases ``drift_window0`` and
``drift_window0_restart``), which ends the bench run ``+test=core_reset``
and runs alone as ``+test=window0``, runs W = 0 with every window valid and ``d``
moving at each window. It polls ``DRIFT_CORR`` and the window records
against the capture output count and requires every ``d`` to be seen in
use from its instant m + 32. It stops the capture path after 112 instants
with two corrections waiting and starts it again on the model's restarted
case, then resets the core with two more waiting and runs the whole case.
On release 1.1's RTL it fails from instant 47 on, in all three parts::

  BENCH FAIL window0 first run: after 47 to 48 capture outputs DRIFT_CORR is 0x00000000, expected 0xffff7800 to 0xffff7800
  BENCH FAIL cap_out: beat 288 (instant 48, beat 0): got 00001a120000335b00000850000008a5 expected 00001a0a0000336400000850000008b0
  BENCH FAIL window0 after the core reset: idle after 160 instants, DRIFT_CORR 0x00000000, expected 0xffff6ca0
  BENCH FAIL 1783 checks failed in test window0
  checks done: bench 49, ahb 0, cap_out 1734, ren_out 0 failures

Bench results
-------------

Verilator builds of the sign-off bench (``+period_ns=0.943``). Sign-off
allows a bench 12 runs, so the new tests end two of the existing runs;
the other ten runs are unchanged and pass on both RTLs (release 1.1's
sign-off, and the runs of 37e7294's tree).

.. list-table::
   :header-rows: 1

   * - run
     - release 1.1 RTL (2456f37), bench of bf7e9c1
     - repaired RTL (bf7e9c1)
     - simulated time
   * - ``enable`` (ends with the stop sweep)
     - FAIL, 9 checks (capture offset 9 torn)
     - PASS (capture: 22 whole, 21 not taken; render: 22 whole, 21 not
       taken; none torn)
     - 993 us
   * - ``core_reset`` (ends with the one-sample window test)
     - FAIL, 1,783 checks
     - PASS (5, 7 and 8 corrections seen in use in the three parts)
     - 626 us
   * - ``stop_sweep`` alone
     - FAIL, 9 checks
     - PASS
     - 498 us
   * - ``window0`` alone
     - FAIL, 1,783 checks
     - PASS
     - 387 us

Both new cases give the same vectors from the eco revision's model: no
sum ends in exactly half an LSB, and no ``d`` reaches the clamp. On the
eco revision's RTL and bench the four runs passed before the phase
alignment was added to the sweep, and the eco levels' sign-off in the
release run runs them with it.

Drift corrections at a restart that meets a window's result
-----------------------------------------------------------

Two more defects of both revisions at bf7e9c1 show when a capture path
start or an estimator restart falls on the cycles in which a window's
result leaves the peak search and its ``d`` leaves the loop filter.

- The estimator marked a window as one of the current capture run
  (``x_current``) until the cycle after ``cap_running`` rose, and the
  sequencer drops ``d_update`` only while it clears. A ``d`` that left the
  filter in the last cycle of the clear or the first cycle of the run
  reached the sequencer with an index of the old run and became the first
  waiting correction, ahead of the new run's own. ``x_current`` is now
  low whenever ``cap_running`` is, so such a ``d`` is dropped.
- A restart in the very cycle of a window's result neither cleared the
  target at once (``window_pending`` was still set) nor deferred the
  clear (``clear_deferred`` was set a cycle later, after the result), so
  the target stayed valid until the next window's result, and the new
  run's first valid window was taken as an update against the old target.
  A restart in the cycle of a result now clears the target in that cycle,
  after the filter has applied the result, and the clear is deferred only
  while the result is still to come.

The restart sweep (cases ``drift_restart`` and ``drift_restart_restart``),
which ends the bench run ``+test=resets +seed=3`` and runs alone as
``+test=restart_sweep``, runs W = 0 with an automatic target for 48
capture instants, stops the capture path after the last output beat of
window 47 and starts it again with a ``CTRL`` write 330 to 345 ``clk``
cycles after that beat, one cycle a trial. Each of the 16 trials starts
from a core reset released at a fixed phase of ``clk`` against ``hclk``,
starts the first run at a fixed phase, and moves the write by making one
low phase of ``hclk`` longer by whole ``clk`` periods; the bench fails
unless the measured write times step by one. In a probe of the RTL with
hierarchical references (not part of the bench) the restart came from 5
cycles before window 47's result to 10 cycles after it: at 335 the
restart meets the result, at 342 and 343 the ``d`` leaves the filter in
the first cycle of the run and in the last cycle of the clear. An
earlier form with 24 trials, to 353, failed and passed at the same
trials; it was cut to 16 because sign-off repeats the bench runs at gate
level and for every mutant. After the
start each trial checks that window 47's lag and integrator stand, the
target is clear and ``DRIFT_CORR`` is unchanged, then runs 64 instants of
the new run against the model's restarted case, polling ``DRIFT_STATUS``,
``DRIFT_TARGET``, ``DRIFT_INTEG``, ``DRIFT_PEAK`` and ``DRIFT_CORR`` and
comparing every capture output.

Verilator builds of the bench of the commit that adds the repairs, with
its cases, on ``-O0`` (``+period_ns=0.943``). On bf7e9c1's RTL the trials
at 335, 342 and 343 fail and the other 13 pass::

  restart sweep: offset 5, enable written 335 clk cycles after the last output beat, FAILED
  restart sweep: offset 12, enable written 342 clk cycles after the last output beat, FAILED
  restart sweep: offset 13, enable written 343 clk cycles after the last output beat, FAILED
  BENCH FAIL restart sweep, offset 5: target cleared after window 47's result: register 0x048 reads 0x80000000, expected 0x00000000 under mask 0x80000000
  BENCH FAIL cap_out: beat 348 (instant 58, beat 0): got ffffa88affff52e2ffffe3baffffdd16 expected ffffa884ffff52e2ffffe3bdffffdd1a
  BENCH FAIL restart sweep, offset 5, new run: 32 misses in 67 polls
  BENCH FAIL restart sweep, offset 12, new run: after 63 to 63 capture outputs DRIFT_CORR is 0x00000000, expected 0x00000165 to 0x00000165
  BENCH FAIL restart sweep, offset 13, new run: d 0x00000165 of window 1 (due at instant 63) never seen in DRIFT_CORR
  BENCH FAIL 28 checks failed in test restart_sweep

.. list-table::
   :header-rows: 1

   * - run
     - bf7e9c1's RTL, new bench
     - repaired RTL, base
     - repaired RTL, eco
     - simulated time
   * - ``restart_sweep`` alone
     - FAIL, 28 checks (trials at 335, 342, 343)
     - PASS, 16 trials
     - PASS, 16 trials
     - about 1.0 ms
   * - ``resets`` (ends with the restart sweep)
     - FAIL, 28 checks (trials at 336, 343, 344)
     - PASS
     - PASS
     - about 1.2 ms (0.24 ms before the sweep)

In the ``resets`` run the clocks stand at another phase when the sweep
begins, and the failing trials are those written at 336, 343 and 344: the
bench measures the write at the ``clk`` count of the ``hclk`` edge that
samples its address phase, and where in that cycle the edge falls decides
whether the synchronizer takes it a cycle earlier. The trials still step
by one and span the same cycles around the result. The other eleven runs
pass on the repaired RTL in both revisions (builds of the 24-trial form). Both new cases give the same vectors from the eco revision's
model (no sum at exactly half an LSB, no ``d`` at the clamp). EQY of the
repaired RTL against release 1.0 with the repairs in its gold: 2,472
partitions proved.
