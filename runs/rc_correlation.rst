RC correlation
==============

Written by ``make rc-correlation`` (scripts/rc_correlation.py) on the routed block of run 031 and copied here.
The values set before routing are those that ``flow/tech/make_platform.py`` writes (commit ``bae2eb9``), as in
releases 1.0 and 1.1. M2, M5 and M7 fail in capacitance against 5%: M2 reads 7.7% less than its set value on
70 nets, M5 5.8% more on 478 nets and M7 12.5% more on 100 nets. Every layer is within 0.2% in resistance.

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
     - 70
     - 1011
     - 0.1755
     - 0.1621
     - -7.7%
     - 30.02
     - 29.97
     - -0.2%
     - FAIL
   * - M3
     - 748
     - 16091
     - 0.1596
     - 0.1585
     - -0.7%
     - 31.47
     - 31.52
     - +0.2%
     - pass
   * - M4
     - 255
     - 6663
     - 0.1808
     - 0.1853
     - +2.5%
     - 18.15
     - 18.15
     - +0.0%
     - pass
   * - M5
     - 478
     - 19121
     - 0.1543
     - 0.1632
     - +5.8%
     - 19.09
     - 19.09
     - -0.0%
     - FAIL
   * - M6
     - 286
     - 7625
     - 0.1702
     - 0.1678
     - -1.4%
     - 12.01
     - 11.99
     - -0.1%
     - pass
   * - M7
     - 100
     - 5465
     - 0.1550
     - 0.1743
     - +12.5%
     - 12.61
     - 12.60
     - -0.1%
     - FAIL
