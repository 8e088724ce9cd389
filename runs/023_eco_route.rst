Run 023: release 1.1's functional ECO, stopped in detailed route
================================================================

Run 023 was meant to be the release run of version 1.1. It was made from a clean clone of main at commit
``e25b116``, placed beside the lock folder, with ``build`` linked to an empty cache folder, and
``make finish THREADS=14 CPU_SET=0-13`` rebuilt release 1.0's routed block first. The clone then took the ECO
commits up to ``d429380`` and ran ``make eco-handoff THREADS=14 CPU_SET=0-13``. The ECO stopped in its detailed
route, so no release 1.1 block, view or sign-off came out of this run.

Release 1.0's block
-------------------

RTL to ``6_final.odb`` took 3 h 20 min on fourteen threads, a little longer than run 022 because other work
shared the machine. ``6_final.def`` and ``6_final.v`` are byte for byte those of run 022, and every stage
database up to the tree had the same checksum, so the ECO started from release 1.0's block itself. The route
stage's own ECO split the same four nets as run 022 (``net11043`` among them).

ECO up to the route
-------------------

The patched RTL synthesized to 65,208 cells. ``eco/cone.py`` found the cones of the 66 changed outputs: 76 cells,
bounded by 78 register outputs and no input port. ``eco/functional.tcl`` then did what it was written to do::

   eco: 6_final.odb holds 172826 cells; cones of 66 outputs, 76 cells
   eco: 76 cells added and 66 output buffers moved
   eco: 67 dead cells removed: _068702_ ... _068769_ _116776_ _116777_ _116778_ place11365
   eco: 225 nets to route again

The 67 removed cells are the 64 gates that forced ``ahb_hrdata`` to zero from ``fab_rst_n``, the three gates of
the old ``ahb_hresp`` cone and one buffer that fed only them. Legalization moved only the 76 new cells, by
10.1 um in all and 1.1 um at most.

The same steps, with the route left out, were checked on run 022's block in a development build: the sign-off's
``equiv`` check proved the ECO netlist equal to the synthesized patched RTL, ``structure`` and ``size`` passed,
and ``frozen`` passed pins, pin order, outline and clock tree, with placement failing only on the 67 removed
cells, which ``signoff/aucilla_tst_eco.toml`` now lists. At SS, with placement parasitics, the changed outputs
kept +786.3 ps of setup (``ahb_hresp``) and +45.0 ps of hold (``ahb_hrdata[59]``). The flow's routed-block ECO,
sourced after the route, planned no swap on that block at SS.

Detailed route
--------------

The first route stopped 14 minutes in, with 144 violations counted at 30% of the first iteration::

   [ERROR DRT-1231] Pin u_path_assign.enable_output_q\[345\]$_SDFF_PP0_/SE does not have access point

That pin is on the ``scan_en`` tree in the middle of the block, on a net that the ECO did not touch. Commit
``d429380`` made the script unroute the nets of such pins and route again in the same openroad process. The second
attempt passed that point but did not converge::

   Number of violations = 519     (first iteration)
   Number of violations = 428     (second)
   Number of violations = 427     (third)
   Metal Spacing      M1 113   M2 271   M3 3

The 113 M1 and 271 M2 spacing violations did not change from one iteration to the next, so the run was stopped by
hand. For comparison, the route stage's own reroute of the four split nets in this run went from 502 violations
to none in five iterations.

Cause and next step
-------------------

The cause is not found yet. Two differences from the route stage's reroute stand out. First, the ECO destroys
the wires of every net that lost a pin, which includes the buffered ``fab_rst`` nets that fan out across the
fabric domain, so far more wire is routed again than the 225 changed nets suggest. Second, every other cell is
locked while the new cells go into the gaps that the removed fill left, next to pins whose access vias were
placed before. A development run on run 022's block, on the same fourteen threads, repeated the first route
exactly: 144 violations at 30%, DRT-1231 at the same pin, and 519 violations after the retry's first iteration.
It was stopped before the router wrote its report, so where the violations lie is still to be read. The fix
goes into the next release run, which must start from an empty build again.

Run 024 later found that the same detailed route fails on release 1.0's final database without any edit, and
moved the ECO to release 1.0's global-routed block (``runs/024_release_1_1.rst``).

What was not run
----------------

No hand-off view, sign-off, record or own check of release 1.1 was run. The release 1.1 bench, coverage,
mutants, four-state and ``SLOTS`` = 48 runs passed on the patched sources in development builds (bench 12 of 12,
coverage 100% of lines and 99.5% of branches, mutants 27 of 30 and 16 of 20 with release 1.0's survivors).
