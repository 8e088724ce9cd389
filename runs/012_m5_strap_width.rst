Run 012: M5 power straps at the kit's power width
=================================================

Run 009 missed the static drop limit on VSS by a hair, next to the register file of ingress port 3:

::

   fail drop/VSS: 2.005 % (at most 2), 14 mV at g_port[3].u_ingress.u_ram.u_macro (39.604, 159.264)

Each register file draws 2.5 mW from its M4 supply pins, which reach the grid only through the M5 straps that
cross them. At 0.12 um those straps carried up to 1 mA a segment beside the macros, and they joined the M4 pins
through single V4 cuts. The kit's technology LEF has a via rule for M5 power straps of exactly 0.216 um
(``M5_M4widePWR0p864``), whose V4 bar spans the whole strap.

Run 012 took run 009's routed database, removed the VDD and VSS special wiring and built the grid again with
``pdngen``, once with the committed script (control) and once with M5 at 0.216 um, and then ran the sign-off's
``ir`` check alone on each, with the sign-off's own power figures per instance:

::

   control  VSS: Worstcase IR drop: 1.40e-02 V  Percentage drop : 2.00 %  Maximum current : 2.06e-03 A
   0.216 um VSS: Worstcase IR drop: 1.06e-02 V  Percentage drop : 1.52 %  Maximum current : 2.07e-03 A

.. list-table::
   :header-rows: 1

   * - M5 strap width
     - VDD drop
     - VSS drop
     - ir check
   * - 0.12 um (control, as run 009)
     - 1.86%
     - 2.005%
     - fail
   * - 0.216 um
     - 1.34%
     - 1.52%
     - pass

The control reproduced run 009's figure, so the re-gridding itself changed nothing. ``flow/pdn/pdn.tcl`` now draws
M5 at 0.216 um. The wider pair blocks four more M5 tracks in each 5.4 um pitch, where run 009's global route used
14% of M5, and the M2-to-M5 via stacks get wider V2 and V3 arrays (six and four cuts against three and two).
Routing, drc and lvs were not run on the re-gridded database, since its straps overlap the old signal wiring.
The next routed run must confirm that the wider straps route and pass drc.
