Run 025: release 1.1 in one make signoff from a clean clone
===========================================================

Run 024 signed release 1.1 off on a build that had been started at an earlier commit and taken forward by
fast-forward, with the views committed between its steps. Run 025 repeats it in the way that a chip team would
repeat it: a clean clone of main at commit ``01bd68b`` (documents only since ``effad7a``), placed beside the lock
folder, with ``build`` linked to an empty cache folder, and one command::

   make signoff SIGNOFF_ARGS=--release THREADS=14 CPU_SET=0-13

It ended with status 0 after 4 h 31 min, with 30.0 GB at its peak::

   readback: combinational arcs from an input to an output at slow: 0
   readback: PASS
   SIGNOFF PASS aucilla_tst-eco: 32 passed; not applicable: antenna, levels
   own-checks: all passed

.. list-table::
   :header-rows: 1

   * - Step
     - Run 024
     - Run 025
   * - Release 1.0's flow to global route
     - 1 h 01 min (fourteen threads on eleven cores)
     - 54 min
   * - Resynthesis, cones and the ECO script
     - 5 min
     - 4 min
   * - Route stage: detailed route, then the routed-block ECO
     - 2 h 29 min
     - 2 h 21 min
   * - Fill, final report, GDS and views with their read-back
     - 20 min
     - 19 min
   * - Sign-off with ``--release``
     - 32 min
     - 31 min
   * - Own checks
     - 16 min
     - 22 min

The build repeated run 024 exactly. ``3_place.odb``, ``4_cts.odb`` and both ``5_1_grt.odb`` files (release 1.0's
and the ECO's) have the same checksums, as do the ECO's ``5_route.odb``, ``6_final.def`` and ``6_final.v``. The
router counted the same violations in every iteration (23,438, 3,561, 2,689, 80, 11, 11 and 0, then 479 to 0 in
the routed-block ECO). Every file that ``make eco-handoff`` wrote, the LEF, the three Liberty views and the six
SDCs, equals the committed one byte for byte, so ``rebuilt`` compared equal files. Every item of the sign-off
report reads as in run 024, apart from the folder names in its paths and the bench's simulation time, so every
figure of the README's target table for release 1.1 stands as run 024 gave it.

What was read and not run
-------------------------

The sign-off's ``rtl`` check passed as in runs 022 and 024 with a note that 16 of its 35,409 compare points,
the parity registers of the ingress and egress ports, rest on 20,000 random cycles rather than a proof. The
verification document now lists it in its section What is not covered. ``make model`` was not run, because the protocol
and its RTL did not change.
