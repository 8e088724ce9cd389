RC correlation
==============

Written by ``make rc-correlation`` (scripts/rc_correlation.py) on the routed block of run 011, built from the files of commit ``e89b815``, and copied here. The values set before routing are those that ``flow/tech/make_platform.py`` writes into the flow's platform copy.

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
     - 54
     - 848
     - 0.1760
     - 0.1697
     - -3.6%
     - 30.33
     - 30.02
     - -1.0%
     - pass
   * - M3
     - 924
     - 18365
     - 0.1600
     - 0.1608
     - +0.5%
     - 31.10
     - 31.47
     - +1.2%
     - pass
   * - M4
     - 394
     - 9786
     - 0.1828
     - 0.1821
     - -0.4%
     - 18.02
     - 18.16
     - +0.8%
     - pass
   * - M5
     - 501
     - 15493
     - 0.1558
     - 0.1586
     - +1.8%
     - 18.94
     - 19.10
     - +0.8%
     - pass
   * - M6
     - 359
     - 7290
     - 0.1713
     - 0.1689
     - -1.4%
     - 11.92
     - 12.03
     - +1.0%
     - pass
   * - M7
     - 23
     - 695
     - 0.1816
     - 0.1775
     - -2.3%
     - 12.60
     - 12.66
     - +0.4%
     - pass
