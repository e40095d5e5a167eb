Run records
===========

Each run that decided something has a record in this folder. ``runs.csv`` lists every run in one row,
and ``signoff.csv`` holds the main figures of the recorded whole sign-off, against which the sign-off's
record check holds each later run.

Run table
---------

The columns of ``runs.csv`` have one meaning in every row. Slack and area come from the stage named in
``stage``: the flow's own reports for synthesis, placement, cts and route, the sign-off's report for
``signoff``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - column
     - meaning
   * - ``run``
     - the run's name, as the records use it
   * - ``stage``
     - the last stage of the run: synthesis, placement, cts, route or signoff
   * - ``wns_ps``
     - worst setup slack in the functional mode at the slow corner, in ps
   * - ``tns_ps``
     - total negative setup slack in the functional mode, in ps
   * - ``hold_ps``
     - worst hold slack in the functional mode, in ps (the shift mode's, where it is the worse, is in the
       note)
   * - ``overflow``
     - global-route overflow, in edges
   * - ``drc``
     - violations left by the detailed router
   * - ``area_um2``
     - instance area: standard cells, taps once placed, and the ten macros, without fill and decap cells
       (the placer's design area; at synthesis, cells and macros)
   * - ``cells``
     - instances on the same terms: standard cells, taps once placed, and the ten macros, without fill
       and decap cells
   * - ``note``
     - what changed and what the run showed

The sign-off reports its own cell area and count without taps and macros (11,056 um2 and 64,290 cells on
the final layout). Its rows add the 3,870 taps (112.8 um2) and the ten macros (5,698.2 um2) to give the
table's figures, which then equal the route row of the same layout (``route_fourth``: 16,867 um2 and
68,170 cells). Up to commit 6373dd1 the sign-off rows held the sign-off's own figures and the shift
mode's hold slack.
