M6 straps left unconnected by a direct M6 to M8 connection
==========================================================

The first power grid had M1 and M2 rails, M5 and M6 straps, supply-only straps on M8 and M9, and a connection
from M6 straight to M8 with the V6 cut pitch of the deck. The grid generator refused it::

   [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (138.8880, 194.6790) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The channel covers the whole core, which means that no M6 strap reached a layer above it. pdngen made no via
stack through M7 while the grid had no M7 shapes, so M6 was left without any connection to M8.

The grid now has M7 straps (0.544 um wide, 10.8 um pitch), and connects M6 to M7 with the 0.078 um cut pitch
and M7 to M8 with the default array. The M7 straps take about 10% of the M7 tracks, which the wide west to east
buses do not need because they cross the die on the horizontal layers.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Grid
   * - Before
     - power grid, failed
     - M6 unconnected
   * - After
     - floorplan complete
     - M1, M2, M5 to M9 connected

The via spacing of the new M6 to M7 array has not been checked against the DRC deck yet, because no GDS is
written before routing.
