Stage setup margins
===================

Written by ``make stage-margins`` (scripts/stage_margins.py) on the routed block of run 007, built from the files of commit ``de4c3f2``, and copied here.

Sign-off slacks ``build/metrics/6_final_endpoint_slack.tsv``, stage slacks ``build/flow/reports/asap7/aucilla_tst/base``.
A stage passes when at most 1% of the endpoints in both reports lose more than its margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ps)
     - Endpoints compared
     - Losing more
     - Share
     - Worst loss (ps)
     - Result
   * - placement
     - 60
     - 23744
     - 3610
     - 15.20%
     - 341.6
     - FAIL
   * - clock tree
     - 40
     - 23744
     - 542
     - 2.28%
     - 96.7
     - FAIL
   * - global route
     - 25
     - 23744
     - 22
     - 0.09%
     - 43.8
     - pass
