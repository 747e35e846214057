Sign-off script and pictures after release 1.0
==============================================

After release 1.0 (35132ea) four things changed in ``make signoff`` and
in the pictures. The eco levels are now signed off in a checkout that has
no locked limits beside it, every level is signed off again on every run,
flat timing across the hierarchy also runs on the eco revision, and the
placed and clock-tree pictures draw the standard cells. No flow stage
changed, and no level was signed off again for this record.

Eco lock in a checkout without locked limits
--------------------------------------------

``scripts/signoff.sh`` compared each eco configuration's lock from the
checkout with a lock-only run, and went on to the eco sign-off only if
that run passed. In a clone with no locked limits beside it, which is how
chip integration takes the repository, the lock check has nothing to
compare, and a run that judges nothing fails (the folder's name is left
out here):

.. code-block:: text

   N/A   lock         there is no ..., so nothing was compared
   SIGNOFF FAIL asrc_lane.eco (not signed off): 0 passed, and a run that judges nothing fails; not applicable: lock; ...

Neither eco level was signed off there, while the base levels were,
because their whole runs judge every other check. ``make eco-ci`` stopped
in the same way.

The lock now has targets of its own in ``eco/eco.mk``, ``make
eco-lock-asrc_lane`` and ``make eco-lock-chasm_asrc``. Each runs the
lock-only comparison and then reads the status of the lock check in the
run's ``report.json``. A pass goes on, N/A goes on and prints the
command's note, and any other status, or a run that wrote no report,
fails. ``scripts/signoff.sh`` calls them before each eco sign-off and
``make eco-ci`` before its design and bench runs, so a checkout that has
the locked limits beside it is still held to them. We ran ``make
eco-lock`` in four scratch clones:

.. list-table::
   :header-rows: 1

   * - checkout
     - lock check
     - ``make eco-lock``
   * - fresh clone of be7cfc4, no locked limits beside it
     - N/A at both levels
     - goes on, ``eco lock of asrc_lane: N/A there is no ..., so nothing
       was compared``
   * - clone of be7cfc4 beside the locked limits, which have changed
       since
     - ``1 of 6 locked files are missing or changed:
       signoff/chasm_asrc.limits.toml``
     - fails (make exit 2)
   * - the same clone with the top limits file as locked
     - pass, 2 of 2 items at both levels
     - goes on, ``eco lock of asrc_lane: PASS``
   * - the fresh clone with ``SIGNOFF=false``
     - no report
     - fails, ``eco lock of asrc_lane: no report``

In the fresh clone, ``make eco-ci ECO_JOBS=2`` then passed. The lock was
N/A at both levels, and in the patched copy design passed 14 of 14 at
both levels and bench 15 of 15 (eco lane) and 16 of 16 (eco top,
``bench_frame_cycles=24576``). The eco sign-off function of
``scripts/signoff.sh``, run alone in that clone, went past the N/A lock
and stopped only because the clone has no eco results
(``cd: build/eco/tree: No such file or directory``).

Every level signed off on every run
-----------------------------------

``scripts/signoff.sh`` let an earlier SIGNOFF PASS of a level stand when
its report was newer than every tracked file and the level's final
results. That judged the inputs by file dates, and a change outside the
checkout, such as another version of the ``signoff`` command, went
unseen. The shortcut is gone, so ``make signoff`` runs the command at
every level of both revisions each time.

Flat timing of the eco revision
-------------------------------

Flat timing across the hierarchy (``scripts/flat_timing.tcl``) ran on the
base revision only. ``make flat-timing-eco`` runs the same four sessions,
the func and shift modes with setup at SS and hold at FF, on the final
netlists and the SS and FF extraction of the eco levels' own sign-off
runs in the patched copy (``build/eco/tree/build/signoff/chasm_asrc.eco``
and ``asrc_lane.eco``), as the base sessions read the base runs. The
script takes the two run folders as ``FLAT_TOP_RUN`` and
``FLAT_LANE_RUN``, and its logs go to ``build/checks/eco/``.
``scripts/signoff.sh`` runs it after the eco top's sign-off, and make
signoff fails where it fails. The target builds nothing, so a missing
result fails the check.

Two new bad inputs show flat timing failing on routed netlists with
parasitics and propagated clocks, which the placed-netlist cases of
``make check-bad-inputs`` do not reach. ``make bad-flat-final`` reads the
base sign-off netlists and parasitics, and ``make bad-flat-eco`` the eco
results, each with the functional constraints at a 300 ps clock
(``tests/cases/checks/flat_short_period.sdc``), which must give negative
setup slack. make signoff runs the first after the top's sign-off and the
second after the eco top's.

No eco results and no routed top exist on this machine yet, so neither
the eco flat timing nor the two new bad inputs ran on real inputs. This
is what ran, in scratch clones:

- ``make -k flat-timing-eco`` with no eco results. Each of the four
  sessions failed with ``flat timing: FAIL,
  build/eco/tree/build/signoff/chasm_asrc.eco/layout/final.v is
  missing``, and make exited 2.
- ``make bad-flat-eco`` with no eco results, which fails itself:
  ``flat-eco: failed without 'setup at SS: worst slack -'``.
- Both new bad inputs on stand-ins: the placed top's netlist, a SPEF
  holding one of its nets, and the lane's final netlist and SPEF from the
  build in progress. Both failed as they should.
- ``make bad-flat-missing bad-flat-slack`` on the placed top of the build
  in progress and its lane after the tree.

.. code-block:: text

   flat-eco: failed as expected (setup at SS: worst slack -)
   flat-final: failed as expected (setup at SS: worst slack -)
     flat timing: FAIL, func setup at SS: worst slack -8393.8 ps, TNS -17728174.0 ps, 1106 nets partly annotated
   flat-missing: failed as expected (absent.spef is missing)
   flat-slack: failed as expected (setup at SS: worst slack -)
     flat timing: FAIL, func setup at SS: worst slack -484.2 ps, TNS -1783304.1 ps, 0 nets partly annotated (estimate)

Pictures
--------

The top's placed and clock-tree pictures showed only the macros, the
lanes and the outline. The viewer leaves out any cell smaller than about
a pixel unless it is highlighted, and at 800 pixels across the top every
standard cell is that small. ``flow/scripts/images.tcl`` now draws each
unit, the first level of the instance name, as a highlight group of its
own, largest first, since the viewer has 16 group colours. A unit with
at least 2% of the cells is labelled at the centre of its cells, and the
cells at the top of the hierarchy count as one unit, ``top level``.

The clock-tree view (``IMAGE_VIEW=clock``, ``make
build/LEVEL/4_cts_clock.png``) traces the tree from the input ports
through buffers, inverters and the clock pins of clock gates, and keeps
what reaches a net marked as a clock. Tracing from the ports is needed
because the top's port nets and root buffer nets are not marked. The
tree's cells are drawn in turquoise and its nets in orange (flight lines
before routing, wires after), the other cells in dark green, and the
macros and lanes as outlines. The view fails if it finds no tree.
``IMAGE_OUT`` names the file, by default beside the database, and the
script fails when the file was not written, because ``save_image`` only
warns. The routed picture is drawn as before, and from the current
lane's final database it comes out byte for byte as
``runs/asrc_lane_route.png``.

.. list-table::
   :header-rows: 1

   * - picture
     - database
     - what it shows
   * - lane, placed
     - build in progress
     - the lane's own cells (2,453), ``u_multiplier`` (2,370) and the four
       rounding units in colour, beside the SRAM
   * - lane, clock tree
     - the same, after its tree
     - 161 cells (100 buffers and clock gates that drive the tree's nets,
       61 loads that the tree builder added) and 101 nets
   * - lane, routed clock tree
     - the same, final
     - the tree's routed wires (drawn with ``IMAGE_STAGE=6_final``)
   * - top, placed
     - build in progress
     - 38,134 cells in 11 units, from ``u_drift_est`` (13,276) to the top
       level (1,152), around the lanes and the SRAMs
   * - top, clock tree
     - build in progress, after its tree
     - 737 cells and 731 nets, with flight lines to every clock pin

A clock view of a database before the tree fails as it should (``images:
no clock tree in build/chasm_asrc/3_2_place.odb``), and so does one that
can't write its file.

Not run
-------

A whole ``make signoff`` was not run. The eco flat timing and the bad
inputs ``bad-flat-final`` and ``bad-flat-eco`` have not yet run on real
routed results. The pictures were drawn from the build in progress, whose
top differs from release 1.0, and none of them was committed.
