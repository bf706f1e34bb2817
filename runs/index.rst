Runs
====

One row for each run of the flow that decided something. Setup is the worst
slack at SS and hold the worst at FF, both as the layout reported them (r01
and r02 with ideal clocks before the tree). Overflow counts global-route edges
over capacity, DRC the router's markers after detailed routing. Area is the
standard-cell area without taps, fill and SRAMs. ``signoff.csv`` is written
by the sign-off command when it runs with ``--record`` (run r04), and later
runs compare their main figures with it.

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
   * - `r04 <r04_clean_grid.rst>`_
     - 22151fe
     - GDS, whole sign-off
     - +77.5
     - 0
     - +10.1
     - 66
     - 0
     - 12,266
     - 71,458
   * - `r05 <r05_signoff_pass.rst>`_
     - efa1edb
     - whole sign-off, SIGNOFF PASS
     - +86.0 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 66
     - 0
     - 12,266
     - 71,458
   * - `r06 <r06_second_review.rst>`_ (stopped build)
     - 3dbd3bf
     - global route, stopped at the route gate
     - +86.1 (global route)
     - 0
     - +6.6 (global route)
     - 178
     - not routed
     - 12,287 (after the tree)
     - 69,894 (after the tree)
   * - `r06 <r06_second_review.rst>`_
     - 6f54f7d
     - GDS, whole sign-off, SIGNOFF PASS
     - +64.7 (+72.0 sign-off)
     - 0
     - +10.2 (+10.3 sign-off)
     - 11
     - 0
     - 12,764
     - 75,042
   * - `r07 <r07_make_signoff.rst>`_
     - 9c92fbf
     - ``make signoff`` from an empty build, SIGNOFF PASS
     - +64.7 (+72.0 sign-off)
     - 0
     - +10.2 (+10.3 sign-off)
     - 11
     - 0
     - 12,764
     - 75,042
   * - `r08 <r08_read_cycles.rst>`_ (ring left to placement)
     - a6438fe
     - global route, stopped at the route gate
     - +45.3 (global route)
     - 0
     - +8.6 (global route)
     - 167
     - not routed
     - 14,353 (after the tree)
     - 84,213 (after the tree)
   * - `r08 <r08_read_cycles.rst>`_ (ring clusters at 42 um)
     - a6438fe, cluster script
     - detailed route, with the route gate raised
     - +63.1 (routed)
     - 0
     - +11.3 (routed)
     - 148
     - 0
     - not read
     - 93,173 (routed)
   * - `r08 <r08_read_cycles.rst>`_ (chosen clusters)
     - d36a36e
     - GDS
     - +68.6
     - 0
     - +10.6
     - 154
     - not read
     - 15,023
     - 90,699
   * - `r09 <r09_mutants.rst>`_
     - 00a51e5
     - mutants of the new RTL
     -
     -
     -
     -
     -
     -
     -
   * - `r10 <r10_release.rst>`_
     - 00a51e5
     - ``make signoff`` from an empty build, SIGNOFF OPEN on the read-cycle
       goal
     - +45.0 (+54.5 sign-off)
     - 0
     - +10.3 (+9.6 sign-off)
     - 92
     - 0
     - 14,976
     - 89,416
   * - `r11 <r10_release.rst>`_
     - 00a51e5
     - sign-off with ``--release`` on r10's build
     - +54.5 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 92
     - 0
     - 14,976
     - 89,416
   * - `r12 <r12_mutant107.rst>`_
     - b930507 (proof), c4610ae (list builder)
     - proof of mutant 107
     -
     -
     -
     -
     -
     -
     -
   * - `r13 <r13_grid_stacks.rst>`_
     - 4b3c445
     - ``make signoff`` from an empty build, SIGNOFF FAIL on a port buffer
     - +33.2 (+39.3 sign-off)
     - 0
     - +10.0 (+8.9 sign-off)
     - 0 at first, 2 after repair
     - 0
     - 15,114
     - 91,503
   * - `r14 <r13_grid_stacks.rst>`_
     - 8457e0f
     - ``make signoff`` from an empty build, SIGNOFF OPEN on the read-cycle
       goal
     - +47.8 (+68.9 sign-off)
     - 0
     - +10.8 (+10.2 sign-off)
     - 0 at first, 1 after repair
     - 0
     - 15,177
     - 91,417
   * - `r15 <r15_gcell_edges.rst>`_
     - b98fe53 with trial changes, none landed
     - trial layouts to GDS and placement draws, no sign-off
     - +24.9 (stack columns on gcell edges)
     - 0
     - +12.0
     - 5 at first, 11 after repair; 0 to 11 after repair over six draws of
       two grids
     - 0
     - 15,220
     - 91,440
   * - `r16 <r16_mutant28.rst>`_
     - 29a1d3d with the proof's changes
     - proof of mutant 28 by k-induction, no layout
     -
     -
     -
     -
     -
     -
     -
   * - `r17 <r17_rebuild.rst>`_
     - 51c7773
     - ``make signoff`` from an empty build on a replaced machine, SIGNOFF
       OPEN on the read-cycle goal
     - +47.8 (+68.9 sign-off)
     - 0
     - +10.8 (+10.2 sign-off)
     - 0 at first, 1 after repair
     - 0
     - 15,177
     - 91,417
   * - `r18 <r18_scan_order.rst>`_
     - 131a48c to 16ce40c with trial changes; the scan order landed and
       was taken out after r20
     - probes of global routing, trial layouts to the route stage over up to
       five draws, the landed scan order to GDS in a work copy
     - +22.5 (scan order, r14's placement)
     - 0
     - +12.0
     - 1 at first, 4 after repair; 0 to 8 after repair over the draws of
       each trial
     - 0
     - 14,624
     - 85,098
   * - `r19 <r19_signoff.rst>`_
     - 416c598
     - ``make signoff`` from an empty build, SIGNOFF FAIL on the function
       (first scan order)
     - +29.6 (+42.4 sign-off)
     - 0
     - +11.3 (+11.9 sign-off)
     - 2 at first, 1 after repair
     - 0
     - 14,649
     - 84,974
   * - `r20 <r20_signoff.rst>`_
     - 16ce40c
     - ``make signoff`` from an empty build, SIGNOFF OPEN on the read-cycle
       goal; the scan order was then taken out again
     - +22.5 (+35.6 sign-off)
     - 0
     - +12.0 (+12.8 sign-off)
     - 1 at first, 4 after repair
     - 0
     - 14,624
     - 85,098
   * - `r21 <r21_release.rst>`_
     - d4fd198
     - ``make signoff`` from an empty build, SIGNOFF OPEN on the read-cycle
       goal; release 1.1
     - +47.8 (+68.9 sign-off)
     - 0
     - +10.8 (+10.2 sign-off)
     - 0 at first, 1 after repair
     - 0
     - 15,177
     - 91,417
   * - `r22 <r22_mutants_sram.rst>`_
     - bd6f373 with the proof's files
     - proofs of mutants 8 and 95, no layout
     -
     -
     -
     -
     -
     -
     -
   * - `r23 <r23_router_rounds.rst>`_
     - b98fe53 (r14's layout) with probe changes, none landed
     - global routing alone on three placements after repair, with thinner
       SRAM stacks and stricter adjustments
     - not timed
     - not timed
     - not timed
     - 1, 3 and 4 with r14's grid; 0 to 2 with thinner stacks
     - not routed
     - 15,177 (r14)
     - 91,417 (r14)
   * - `r24 <r21_release.rst>`_
     - d4fd198
     - sign-off with ``--release`` on r21's build
     - +68.9 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 1 after repair
     - 0
     - 15,177
     - 91,417
   * - `r25 <r25_row_weight.rst>`_
     - bdd707f
     - ``make signoff`` from an empty build, SIGNOFF PASS with the row weight
       of 3 (fourth read-cycle attempt)
     - +44.9 (+53.8 sign-off)
     - 0
     - +10.1 (+9.2 sign-off)
     - 0 at first, 0 after repair
     - 0
     - 15,177
     - 90,782
   * - `r26 <r26_placement_density.rst>`_
     - 42ec13e
     - ``make signoff`` from an empty build with ``ID`` 0x42445302, SIGNOFF
       PASS; its route started over the adjusted capacity
     - +44.8 (+50.8 sign-off)
     - 0
     - +10.8 (+8.4 sign-off)
     - 11 at first, 64 after repair
     - 0
     - 15,140
     - 91,150
   * - `r27 <r26_placement_density.rst>`_
     - 42ec13e and bdd707f with probe changes, one landed
     - placement to routing: ring logic padded, and a density of 0.62 on
       both netlists (GDS for 42ec13e)
     - +47.5 at 0.62 on 42ec13e (final stage)
     - 0
     - +12.5 at 0.62 on 42ec13e (final stage)
     - 1 and 2 padded; 0 and 0 at 0.62 on both
     - 0 (42ec13e at 0.62)
     - 15,115 (42ec13e at 0.62)
     - 90,744 (42ec13e at 0.62)
   * - `r28 <r28_release.rst>`_
     - 1fafbdf
     - ``make signoff`` from an empty build, SIGNOFF PASS; release 1.2
     - +47.5 (+57.7 sign-off)
     - 0
     - +12.5 (+11.6 sign-off)
     - 0 at first, 0 after repair
     - 0
     - 15,115
     - 90,744
   * - `r29 <r28_release.rst>`_
     - 8737ef0 (r28's layout and record)
     - sign-off with ``--release`` on r28's build, SIGNOFF PASS, 28 passed,
       record 19 of 19
     - +57.7 (sign-off)
     - 0
     - +11.6 (sign-off)
     - 0 after repair
     - 0
     - 15,115
     - 90,744
   * - `r30 <r28_release.rst>`_
     - d448d56
     - the function checks alone: mutants 30 of 30 and 19 of 20, no layout
     -
     -
     -
     -
     -
     -
     -
   * - `r31 <r31_power_breakdown.rst>`_
     - be1ab85 (r28's layout, d448d56's workload)
     - power and goals alone: 41.51 mW, logic 13.78 mW, both goals fail
     - +57.7 (r28 sign-off)
     - 0
     - +11.6 (r28 sign-off)
     - 0 after repair
     - 0
     - 15,115
     - 90,744
   * - `r32 <r32_sram_clock_gates.rst>`_
     - c66b83e
     - layout to the final database, power and goals alone: 27.54 mW,
       logic 13.47 mW
     - +31.6
     - 0
     - +10.9
     - 0 at first, 0 after repair
     - 0
     - 15,011
     - 90,484
   * - `r33 <r33_control_gates.rst>`_
     - 18303e1
     - layout to the final database, power and goals alone: 25.54 mW,
       logic 11.47 mW, both goals met
     - +20.7
     - 0
     - +10.0
     - 1 at first, 1 after repair
     - 0
     - 15,020
     - 90,416
   * - `r34 <r34_builder_assembler_gates.rst>`_
     - 2ddc26f (layout with the REG list as one array), 2ddc26f (function
       checks)
     - layout to the final database, power and goals alone: 22.80 mW,
       logic 8.74 mW; mutants passed with no survivor
     - +35.2
     - 0
     - +10.5
     - 2 at first, 3 after repair
     - 0
     - 15,031
     - 89,434
   * - `r35 <r35_release.rst>`_
     - 2e503e3
     - ``make signoff`` from an empty build, SIGNOFF PASS with 28 checks
       and the lock; release 1.3, 22.59 mW, logic 8.52 mW
     - +32.5 (+40.5 sign-off)
     - 0
     - +10.2 (+9.4 sign-off)
     - 0 at first, 1 after repair
     - 0
     - 14,859
     - 89,039
   * - `r36 <r36_release_equivalence.rst>`_
     - 2ddc26f against be1ab85, and c66b83e, 18303e1 between
     - equivalence at the ports: the SRAM and control-unit gates proved, the
       list builder and assembler step without an answer
     -
     -
     -
     -
     -
     -
     -
   * - `r37 <r35_release.rst>`_
     - ac29e17 (r35's layout and record)
     - sign-off with ``--release`` on r35's build, SIGNOFF PASS, 29 passed,
       record 20 of 20
     - +40.5 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 1 after repair
     - 0
     - 14,859
     - 89,039
   * - `r38 <r38_rebuild.rst>`_
     - 81aad87 (layout inputs of 2e503e3), on a replaced machine
     - sign-off, SIGNOFF PASS, 29 passed, record 20 of 20, r35's figures
     - +32.5 (+40.5 sign-off)
     - 0
     - +10.2 (+9.4 sign-off)
     - 0 at first, 1 after repair
     - 0
     - 14,859
     - 89,039
   * - `r39 <r39_release.rst>`_
     - f96056e, release 1.4
     - make signoff from an empty build folder, SIGNOFF PASS, 28 passed,
       own checks 8 of 8; 22.30 mW, logic 8.23 mW
     - +50.0 (+55.3 sign-off)
     - 0
     - +10.2 (+10.7 sign-off)
     - 3 at first, 0 after repair
     - 0
     - 14,880
     - 89,109
   * - `r40 <r40_ready_paths.rst>`_
     - f6cf0e4 (layout inputs of f96056e)
     - GDS, ``make report-ready check-clocks``, r39's figures
     - +50.0
     - 0
     - +10.2
     - 3 at first, 0 after repair
     - 0
     - 14,880
     - 89,109
   * - `r41 <r41_reset_values.rst>`_
     - 8e3632e (layout inputs of f96056e)
     - make signoff from an empty build folder, SIGNOFF PASS, 29 passed,
       own checks 8 of 8; the bench reads every configuration register
       after a ``clk`` reset; r39's figures
     - +50.0 (+55.3 sign-off)
     - 0
     - +10.2 (+10.7 sign-off)
     - 3 at first, 0 after repair
     - 0
     - 14,880
     - 89,109
   * - `r42 <r42_phase_handshake.rst>`_
     - 64110b2
     - make signoff from an empty build folder, SIGNOFF PASS, 28 passed,
       own checks 8 of 8; the hold flag's phase, first form; not released
     - +32.5 (+45.0 sign-off)
     - 0
     - +11.0 (+10.8 sign-off)
     - 1 at first, 0 after repair
     - 0
     - 15,093
     - 90,693
   * - `r43 <r43_release.rst>`_
     - 02e362e
     - make signoff from an empty build folder, SIGNOFF PASS, 28 passed,
       own checks 8 of 8; release 1.5
     - +70.4 (+81.1 sign-off)
     - 0
     - +10.2 (+9.5 sign-off)
     - 0 at first, 6 after repair
     - 0
     - 14,869
     - 88,950
