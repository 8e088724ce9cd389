Stage setup margins
===================

Written by ``make stage-margins`` (scripts/stage_margins.py) on the routed block of run 009, built from the files of commit ``28d1221``, and copied here. The margins are those of ``scripts/stage_margins.tsv``, set from run 007's losses before run 009 was made. Run 009's routed database had lost the router's patches (see its record), so the sign-off slacks rest on a layout that is not clean.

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
     - 160
     - 23744
     - 127
     - 0.53%
     - 375.5
     - pass
   * - clock tree
     - 60
     - 23744
     - 187
     - 0.79%
     - 98.5
     - pass
   * - global route
     - 25
     - 23744
     - 509
     - 2.14%
     - 50.7
     - FAIL
