Power at each corner
====================

Written by ``make corner-power`` (tests/power/corner_power.py) on the routed block of run 031, with the
sign-off's workload activity and port loads and each corner's extracted parasitics. The macros keep the
sign-off's typical-only power models at every corner, with the specification's 49 mW of estimates
added, so their figures are estimates and do not follow the corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply (V)
     - Standard cells (mW)
     - Internal
     - Switching
     - Leakage
     - Macros (mW)
     - Block (mW)
   * - SS
     - 0.63
     - 11.052
     - 5.857
     - 4.525
     - 0.671
     - 145.796
     - 156.848
   * - TT
     - 0.70
     - 12.888
     - 7.050
     - 5.758
     - 0.080
     - 145.799
     - 158.687
   * - FF
     - 0.77
     - 16.819
     - 9.478
     - 7.293
     - 0.047
     - 145.804
     - 162.623
