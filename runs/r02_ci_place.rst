r02: placement in a clean clone, as CI runs it
==============================================

Commit 07a9e0a, run by ``.ci/run`` in a fresh clone with an empty ``HOME``,
``CANDIDATES`` still at 48 and the array indices of the enumerator and
selector kept in range. Every step passed::

   7 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - model tests
     - 49 passed
     - 0.5 s
   * - function checks (lock, design, bench, mutants)
     - design 14/14, bench 15/15, mutants 2/2
     - 7 min
   * - synthesis and placement
     - 60,181 cells, 17,164 flops, 2.1% SLVT
     - 3 min
   * - floorplan check and its three planted faults
     - 48 items pass; each fault fails
     - 1 min
   * - early sign-off on the placed DEF
     - lock, placement, exceptions, constrained, sdc pass
     - 8 min
   * - equivalence of the placed netlist and the RTL
     - equivalent
     - 2 min

::

   utilization 57.83 % (cells, taps and macros over 34898.7 um2 of core)
   placed cells 64270, 11624.0 um2 (no taps), of them 17164 flops and 2071 buffers
   setup at SS: WNS 49.8 ps, TNS 0.0 ps
   hold at FF: WNS -8.7 ps, TNS -1594.5 ps

The worst setup paths are in the enumerator's hashing arithmetic
(``u_enumerator.y_q`` to ``high_q`` and ``low_q`` to ``product_q``), 26 full
adders deep, which is a multi-cycle sequence by design and has 49.8 ps left.
The lane accumulate loop, the row-bus ready path and the SRAM read paths have
more slack at this stage. Setup moved from +87.5 ps in r01 to +49.8 ps
without a change of logic in those paths, which is the spread of
multithreaded placement between runs.

The run took 37 minutes on a machine shared with other runs, with the
function checks and the flow one after the other. CI now runs the function
checks beside the flow.

Not checked in this run: clock tree, routing and everything after, coverage.
The equivalence check accepted don't-care values where the reference leaves
them open (``golden_x: dont_care``).
