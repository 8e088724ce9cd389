RC correlation
==============

Written by ``make rc-correlation`` (scripts/rc_correlation.py) on the routed block of run 018, built from the files
of commit ``25b6367``, and copied here. The values set before routing are those that ``flow/tech/make_platform.py``
wrote at that commit, measured on run 007. M2 and M7 fail. Commit ``5d7f917`` sets every layer from runs 017 and
018 pooled, for the next run to judge.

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
     - 40
     - 647
     - 0.1760
     - 0.1667
     - -5.3%
     - 30.33
     - 30.04
     - -1.0%
     - FAIL
   * - M3
     - 902
     - 18971
     - 0.1600
     - 0.1598
     - -0.1%
     - 31.10
     - 31.48
     - +1.2%
     - pass
   * - M4
     - 292
     - 8282
     - 0.1828
     - 0.1809
     - -1.0%
     - 18.02
     - 18.15
     - +0.7%
     - pass
   * - M5
     - 459
     - 14974
     - 0.1558
     - 0.1546
     - -0.8%
     - 18.94
     - 19.09
     - +0.8%
     - pass
   * - M6
     - 408
     - 10375
     - 0.1713
     - 0.1726
     - +0.8%
     - 11.92
     - 12.00
     - +0.7%
     - pass
   * - M7
     - 10
     - 565
     - 0.1816
     - 0.1680
     - -7.5%
     - 12.60
     - 12.61
     - +0.1%
     - FAIL
