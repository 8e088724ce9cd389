RC correlation
==============

Written by ``make rc-correlation`` (scripts/rc_correlation.py) on the routed block of run 021, built from the files
of commit ``62b3004``, and copied here. The values set before routing are those that ``flow/tech/make_platform.py``
wrote at that commit, from runs 017 and 018 pooled, and for M2 from runs 017, 018 and 020. M7 fails, on 24 nets
(see the run 021 record).
Routed block ``build/flow/results/asap7/aucilla_tst/base/6_final.odb``, extracted parasitics ``build/metrics/rc/6_final_rcx.spef``, layer values ``build/flow/platform/asap7/setRC.tcl``.
Each layer takes the nets that have at least 90% of their wire on it and 10 um of wire in all.
The estimate is each net's length on every layer times that layer's set_layer_rc value.
The extracted capacitance is the net's ground and coupling total, without pin capacitance.
The extracted resistance is the sum of the net's resistors less its vias, each at the cut resistance that the database holds, so it is that of the wire alone.
A layer passes within 5% in capacitance and 10% in resistance.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets
     - Wire (um)
     - C set (fF/um)
     - C extracted (fF/um)
     - C error
     - R set (ohm/um)
     - R extracted (ohm/um)
     - R error
     - Result
   * - M2
     - 53
     - 972
     - 0.1743
     - 0.1785
     - +2.4%
     - 30.02
     - 29.99
     - -0.1%
     - pass
   * - M3
     - 857
     - 17668
     - 0.1596
     - 0.1586
     - -0.6%
     - 31.47
     - 31.50
     - +0.1%
     - pass
   * - M4
     - 251
     - 7201
     - 0.1808
     - 0.1752
     - -3.1%
     - 18.15
     - 18.16
     - +0.0%
     - pass
   * - M5
     - 508
     - 16558
     - 0.1543
     - 0.1522
     - -1.4%
     - 19.09
     - 19.09
     - +0.0%
     - pass
   * - M6
     - 344
     - 9485
     - 0.1702
     - 0.1697
     - -0.3%
     - 12.01
     - 11.99
     - -0.1%
     - pass
   * - M7
     - 24
     - 1514
     - 0.1612
     - 0.1477
     - -8.3%
     - 12.61
     - 12.59
     - -0.2%
     - FAIL
