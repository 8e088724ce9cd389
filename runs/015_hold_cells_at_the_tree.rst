Run 015: delay cells and macro clock level in the tree-stage hold repair
========================================================================

Run 014's tree-stage repair inserted 8,342 hold buffers, 12% of the placed cells, all of them ``BUFx2``. The
kit's don't-use list bars every ``*xp*`` cell, and with them the four ``HB*xp67`` delay cells, so each hold
path was padded with plain buffers. Counted by the class of the endpoints that each chain feeds
(``make -f flow/flow.mk report-hold-buffers``, through buffers and inverters), most served the register files'
write data, whose pins need 50 ps of hold, and the scan inputs.

Run 015 repeated only the clock-tree step on run 014's placed database (``3_place.odb`` of ``VARIANT=gates2``) in
two variants of its own on three cores each. Both free the ``HB*xp67_ASAP7_75t_R`` cells for the repair after the
tree (``HOLD_DELAY_CELLS``). Variant ``ctsA`` drives each macro's clock buffer from the net one buffer above its
register's leaf, as before. Variant ``ctsB`` drives it from two levels above (``MACRO_CLOCK_LEVELS = 2``), so that
a register file is clocked ahead of the registers that write it.

.. list-table::
   :header-rows: 1

   * - Hold cells after the tree
     - Run 014
     - ctsA
     - ctsB
   * - Total
     - 8,342 (``BUFx2``)
     - 4,547 (``HB4xp67``)
     - 3,732 (``HB4xp67``)
   * - Register-file write data
     - 3,612
     - 1,186
     - 490
   * - Register-file address and control
     - 34
     - 14
     - 0
   * - Scan inputs
     - 2,230
     - 2,183
     - 2,204
   * - Register data
     - 394
     - 0
     - 0
   * - Other logic
     - 1,633
     - 935
     - 910
   * - Feeding more than one class
     - 439
     - 229
     - 128
   * - Area of the hold cells
     - 608 um2
     - 464 um2
     - 381 um2
   * - Standard-cell area after the repair
     - 9,920 um2
     - 9,776 um2
     - 9,693 um2

Setup was repaired to +20.5 ps (ctsB +20.3 ps) before the hold repair, and the step ended with no setup
violation and at least 15 ps of hold at both corners in every variant. The flow now takes ctsB's settings
(commit ``b80a79c``).

The scan inputs keep about 2,200 hold cells in every variant. Chains are stitched by location before the tree,
so a link can join registers on two branches whose arrivals differ by more than a register's clock-to-output
time. Ordering the chains by leaf buffer after the tree would remove most of them, and is not done yet. The
tree-stage figures use placement parasitics, and the counts after routing come from the complete run.
