Runs
====

One row for each run of the flow that decided something. Setup is the worst
slack at SS and hold the worst at FF, both as the layout reported them (r01
and r02 with ideal clocks before the tree). Overflow counts global-route edges
over capacity, DRC the router's markers after detailed routing. Area is the
standard-cell area without taps, fill and SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - `r01 <r01_trial_place.rst>`_
     - 9c50144 (RTL), b52079c (flow)
     - placement
     - +87.5
     - 0
     - -8.7
     - not routed
     - not routed
     - 11,646
     - 64,328
   * - `r02 <r02_ci_place.rst>`_
     - 07a9e0a
     - placement (CI)
     - +49.8
     - 0
     - -8.7
     - not routed
     - not routed
     - 11,624
     - 64,270
   * - `r03 <r03_first_route.rst>`_
     - d6126cc
     - GDS, whole sign-off
     - +75.2
     - 0
     - -8.8
     - 73
     - 0 signal, 69,269 supply
     - 12,380
     - 72,336
