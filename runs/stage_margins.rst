Stage setup margins
===================

Written by ``make stage-margins`` (scripts/stage_margins.py) on the routed block of run 011, built from the files of commit ``e89b815``, and copied here. The margins are those of ``scripts/stage_margins.tsv`` at that commit (160, 60 and 25 ps), set from run 007's losses before run 011 was made. The global-route margin has since been raised to 40 ps from run 011's own losses (99th percentile 31.8 ps), which only the next routed run can confirm.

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
     - 23632
     - 54
     - 0.23%
     - 375.6
     - pass
   * - clock tree
     - 60
     - 23632
     - 155
     - 0.66%
     - 80.9
     - pass
   * - global route
     - 25
     - 23632
     - 456
     - 1.93%
     - 59.5
     - FAIL
