RC correlation
==============

Written by ``make rc-correlation`` (scripts/rc_correlation.py) on the routed block of run 020, built from the files
of commit ``c43bd05``, and copied here. The values set before routing are those that ``flow/tech/make_platform.py``
wrote at that commit, from runs 017 and 018 pooled. M2 fails, on 1% of its wire (see the run 020 record).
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
     - 50
     - 963
     - 0.1693
     - 0.1813
     - +7.1%
     - 30.02
     - 30.01
     - -0.0%
     - FAIL
   * - M3
     - 856
     - 18526
     - 0.1596
     - 0.1565
     - -1.9%
     - 31.47
     - 31.49
     - +0.1%
     - pass
   * - M4
     - 270
     - 7468
     - 0.1808
     - 0.1752
     - -3.1%
     - 18.15
     - 18.16
     - +0.1%
     - pass
   * - M5
     - 524
     - 16913
     - 0.1543
     - 0.1534
     - -0.6%
     - 19.09
     - 19.09
     - +0.0%
     - pass
   * - M6
     - 365
     - 9827
     - 0.1702
     - 0.1706
     - +0.2%
     - 12.01
     - 12.00
     - -0.1%
     - pass
   * - M7
     - 28
     - 1719
     - 0.1612
     - 0.1574
     - -2.3%
     - 12.61
     - 12.59
     - -0.2%
     - pass
