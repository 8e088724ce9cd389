Run 009: first complete sign-off from a clean checkout
======================================================

Run 009 is ``make signoff SIGNOFF_ARGS=--record THREADS=12 CPU_SET=0-11`` in a fresh clone of commit
``28d1221``, with ``build/`` linked to an empty cache folder. It built the block from RTL to GDS, ran the whole
sign-off (both modes, slow, typical and fast corners, extracted parasitics) and then the project's own checks.
The clone stood outside the project's usual place, so the sign-off's lock comparison had no lock folder to read
and reported N/A. ``signoff run --only lock`` in the working copy passed on the same committed limits.

Against run 007 it carried the packed register arrays, the scan-port buffers and ``scan_mode`` tree before
placement repair, a repair target of 20 ps, the stage margins taken from run 007, the measured layer RC values
and the SLVT swap after detailed routing.

Flow
----

The flow took 2 h 14 min on twelve cores, 1 h 25 min of it in detailed route (28.6 GB at its peak).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ps)
     - Violating endpoints
     - Hold
     - Area (um2), utilization
   * - Placement (ideal clocks)
     - +3.8
     - 0
     -
     - 15,564, 48%
   * - Clock tree, repaired
     - +20.8
     - 0
     - +15.0, 8,711 hold buffers
     - 49% before hold repair
   * - Global route, repaired
     - +20.2
     - 0
     - +15.0
     - 16,632, 51%
   * - Detailed route, after the swap
     - +1.4
     - 0
     - +3.3
     - 16,632, 51%

Global route had no overflow (20.1% of the derated resources used, M7 0.9%). Detailed route ended clean::

   [INFO DRT-0199]   Number of violations = 23099.
   [INFO DRT-0199]   Number of violations = 3297.
   [INFO DRT-0199]   Number of violations = 2434.
   [INFO DRT-0199]   Number of violations = 73.
   [INFO DRT-0199]   Number of violations = 0.

The swap then read the block's own extraction::

   eco: setup -3.3 ps, hold 3.3 ps before the swap
   eco: round 1 swapped 14 cells, setup 1.4 ps
   eco: setup 1.4 ps, hold 3.3 ps after the swap

Sign-off
--------

The verdict was ``SIGNOFF FAIL``: 17 checks passed, rtl, crossings, routing, drc, lvs, slack, clocks,
electrical and record failed, and mutants and ir were open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 009
   * - Setup slack, SS / TT / FF (ps)
     - -10.5 / +165 / +232
     - +1.4 / +156 / +223
   * - Hold slack, SS / TT / FF (ps)
     - +10.3 / - / +1.9
     - +3.7 / +7.8 / +4.8
   * - Port-register skew at SS, core_clk (ps, limit 45.5)
     - 48.7
     - 37.2
   * - Clock-pin slew at TT (ps, limit 60)
     - 54.7
     - 55.4
   * - Data slew over 320 ps at SS
     - 81 pins (``scan_mode``)
     - 10 pins (one net, 363 ps)
   * - Scan ports without a buffer
     - 12
     - 0
   * - Registers unmatched by the RTL comparison
     - 924
     - 0
   * - VSS drop (limit 2%)
     - 2.005%
     - 2.005%
   * - Power on the workload at TT
     - 167.9 mW
     - 167.6 mW (21.9 mW standard cells)
   * - Router's own checks on the final database
     - 0
     - 28,827
   * - Layout rule errors beyond a stock block's
     - none
     - 19,096

Four of the failures are only rows of ``signoff/pending`` that nothing failed under any more (slack, clocks'
port skew, electrical's port buffers, rtl), and record failed for its row too, since the run wrote
``runs/signoff.csv``. crossings failed because synthesis now keeps the Gray pointers' top bits under their Gray
names, so the entry's ``write_pointer_q[3]`` and ``read_pointer_q[3]`` named no crossing. mutants (25 of 30)
is the draw of this commit's bench, before the two new bench segments.

Routed database
---------------

routing, drc and lvs failed on a database that the router had left clean::

   FAIL  routing  rules/Min_Area/M2 18980 ..., rules/Corner_Spacing/M3 4704 ...
   fail rule/V1.M2.EN.2 17504 of 'enclosure of V1 by M2 on one side : 5nm' ...
   fail gds/wires: 23 wires, vias or pins of the database are missing from the GDS: on M2 at 80.934 2.583 um ...

The final DEF holds no patch (``RECT`` in a route) at all, against 119,957 in run 007, and has zero-extension
stubs such as ``( 80940 2583 ) ( 80937 * 0 )`` where the GDS misses a wire. The post-route hook had run the
extraction inside the routing process, and the routing stage wrote its database after it. The extraction
reorders the routed wires, and the database written afterwards kept neither the patches nor the end-of-line
extensions that the router had added for minimum area and via enclosure. Run 007 extracted only after its final
database was written.

The swap is now planned in a child openroad on a copy of the database, and the routing process applies only the
list of swaps. Run 010 tried it on run 007's routed block: 28 cells swapped, and routing, drc and lvs pass on the
result.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift on the final netlist
     - pass, 16 chains (709 or 710 flops on core_clk, 378 on fab_clk)
   * - Four-state simulation
     - pass, 443 cycles, no unknown output
   * - SLVT share
     - pass, 5.25% of standard cells
   * - Outline
     - pass, 154 by 216 um, 47.9% placed
   * - Stage margins
     - placement 0.53% over 160 ps and tree 0.79% over 60 ps pass, global route 2.14% over 25 ps fails
   * - RC correlation
     - fails, 34 to 235% above the values set on M2 to M6, and nothing measured on M7
   * - Idle power
     - fails, 4.82 mW idle against 21.94 mW at full load, 21.98% (limit 15%)

The RC correlation figures rest on the reordered database and differ from run 007's (-34 to +23%) far more than
the layer values that changed between the runs, so they are not taken as a measurement of the layers. The
global-route margin loss also rests on the extraction of that database.

Outline
-------

After routing, the standard cells take 9,741 um2 and the macros 6,661 um2, 51.2% of the core. At 50% and 1.4 to 1
that area gives a core of 153.1 by 214.3 um, and with the present 1.08 um ring on each side a die of about 155.2
by 216.5 um, 1% more area than the present 154 by 216 um.

Not run or not checked
----------------------

The lock comparison was N/A in the clone (see above). The last RTL change (the ingress gate rule, commit
``e7a1104``), the crossing entry, the slew margin and the swap in a separate openroad process came after this run and
have not been through the flow.
