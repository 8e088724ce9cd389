RC correlation
==============

Written by ``make rc-correlation`` (scripts/rc_correlation.py) on the routed block of run 024, the release run
of version 1.1, and copied here. The values set before routing are those that ``flow/tech/make_platform.py``
writes, pooled from runs 017 and 018 for M3 to M6 and from runs 017, 018, 020 and 021 for M2 and M7 (commit
``bae2eb9``), the same as in run 022. Every layer passes. The worst layer is M4 at 3.1% low in capacitance, and
M7 reads 2.5% low on 23 nets (run 022: M4 3.6% low, M7 3.1% low).
Routed block ``build/flow/results/asap7/aucilla_tst/eco/6_final.odb``, extracted parasitics ``build/metrics/rc/6_final_rcx.spef``, layer values ``build/flow/platform/asap7/setRC.tcl``.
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
     - 49
     - 902
     - 0.1755
     - 0.1752
     - -0.2%
     - 30.02
     - 29.98
     - -0.1%
     - pass
   * - M3
     - 857
     - 17728
     - 0.1596
     - 0.1583
     - -0.8%
     - 31.47
     - 31.50
     - +0.1%
     - pass
   * - M4
     - 248
     - 7075
     - 0.1808
     - 0.1752
     - -3.1%
     - 18.15
     - 18.15
     - +0.0%
     - pass
   * - M5
     - 512
     - 16627
     - 0.1543
     - 0.1517
     - -1.7%
     - 19.09
     - 19.09
     - +0.0%
     - pass
   * - M6
     - 345
     - 9535
     - 0.1702
     - 0.1697
     - -0.3%
     - 12.01
     - 11.99
     - -0.2%
     - pass
   * - M7
     - 23
     - 1471
     - 0.1550
     - 0.1512
     - -2.5%
     - 12.61
     - 12.59
     - -0.2%
     - pass
