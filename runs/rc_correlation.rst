RC correlation
==============

Written by ``make rc-correlation`` (scripts/rc_correlation.py) on the routed block of run 017, built from the files of commit ``c991dfb``, and copied here. The values set before routing are those that ``flow/tech/make_platform.py`` writes into the flow's platform copy.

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
     - 41
     - 709
     - 0.1760
     - 0.1717
     - -2.5%
     - 30.33
     - 30.00
     - -1.1%
     - pass
   * - M3
     - 919
     - 19757
     - 0.1600
     - 0.1594
     - -0.4%
     - 31.10
     - 31.46
     - +1.2%
     - pass
   * - M4
     - 327
     - 8930
     - 0.1828
     - 0.1807
     - -1.1%
     - 18.02
     - 18.15
     - +0.7%
     - pass
   * - M5
     - 486
     - 15879
     - 0.1558
     - 0.1539
     - -1.2%
     - 18.94
     - 19.09
     - +0.8%
     - pass
   * - M6
     - 371
     - 9124
     - 0.1713
     - 0.1674
     - -2.3%
     - 11.92
     - 12.01
     - +0.7%
     - pass
   * - M7
     - 11
     - 547
     - 0.1816
     - 0.1541
     - -15.1%
     - 12.60
     - 12.61
     - +0.1%
     - FAIL
