RC correlation
==============

Written by ``make rc-correlation`` (scripts/rc_correlation.py) on the routed block of run 007, built from the files of commit ``de4c3f2``, and copied here.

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
     - 723
     - 0.1845
     - 0.1760
     - -4.6%
     - 46.23
     - 30.33
     - -34.4%
     - FAIL
   * - M3
     - 993
     - 18337
     - 0.1540
     - 0.1600
     - +3.9%
     - 36.33
     - 31.10
     - -14.4%
     - FAIL
   * - M4
     - 418
     - 10199
     - 0.1894
     - 0.1828
     - -3.5%
     - 20.31
     - 18.02
     - -11.3%
     - FAIL
   * - M5
     - 421
     - 11874
     - 0.1716
     - 0.1558
     - -9.2%
     - 19.30
     - 18.94
     - -1.9%
     - FAIL
   * - M6
     - 384
     - 7894
     - 0.1761
     - 0.1713
     - -2.7%
     - 11.86
     - 11.92
     - +0.5%
     - pass
   * - M7
     - 22
     - 528
     - 0.1470
     - 0.1816
     - +23.5%
     - 12.53
     - 12.60
     - +0.5%
     - FAIL
