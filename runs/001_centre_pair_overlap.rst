Crossbar-select pair overlaps the ingress-address pair
======================================================

The first macro placement ran on a stand-in netlist that had the block's ports and its 22 macros under their
final instance names, on a 140 x 196 um die. The floorplan script placed all six single-port macros in one row
at the south end of the walls, and the centre pair ran into the west pair::

   [ERROR MPL-0041] Couldn't place u_conn_mem.u_select_a.u_macro. Found overlap with other macros:
   u_conn_mem.u_ingress_addr_b.u_macro.

Each pair stands side by side with a 12 um channel between its pin edges, so it is 45.4 um wide, while a wall is
only 32.7 um wide. Three such pairs need 136 um of the 138 um core, which leaves no room between them.

The crossbar-select pair now stands at the foot of the walls, in the centre between the inner columns, where it
is beside the crossbar and clear of the address pairs below. The floorplan generator also checks every pair of
macros before it writes the script, and stops when two overlap or leave a gap narrower than 4 um, so that a
change of die size can no longer produce this placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Macros placed
   * - Before
     - macro placement, failed
     - 18 of 22
   * - After
     - floorplan complete
     - 22 of 22

Timing was not looked at in this run, since the netlist was only a stand-in.
