Standard-cell power by unit
===========================

The tables in ``release_1_1.txt`` split the standard-cell power of the routed block of release 1.1 (run 025,
``aucilla_tst`` after the ECO) by the sign-off's groups, by unit and, within the four largest units, by register
group, from the sign-off's per-instance power at TT with the workload activity. Clock cells are shared out by the
sinks that they drive, and every other logic cell goes to the unit that holds most of the endpoints of its fan-out
cone. ``power_by_unit.py`` wrote the excerpt, and you can run it on a block built at ``main`` with
``openroad -python -no_splash -exit runs/power/power_by_unit.py --instances build/signoff/aucilla_tst/power/instances.tsv
--odb build/flow/results/asap7/aucilla_tst/base/6_final.odb --report build/signoff/aucilla_tst/report.json
--output runs/power/NAME.txt --run NUMBER``. It fails when an input is missing or cut short, when the table and the
database disagree on an instance, or when a group sum is more than 0.5% off the sign-off's figure.
