r28 and r29: release 1.2, built and signed off from an empty build folder
=========================================================================

Run r28 is one ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` on a
clean clone of commit 1fafbdf with an empty build folder: the row weight of 3
(r25), ``ID`` 0x42445302 (r26) and the placement density of 0.62 (r27). It
took 82 minutes, with the DRC draws below and probes sharing the machine.
Release 1.2 is cut from it, and ``doc/integration.rst`` gives its figures.
Run r29 applied the sign-off command's release bars to r28's build.

Result
------

The placement, the tree and the route came out as r27's probe of the same
netlist at the same density::

   place: placed cells 79945, 14031.0 um2 (no taps), of them 18801 flops and 2645 buffers
   route: global route: 0 gcell edges over capacity at first, 0 after repair
   route: detailed route: 0 violations on signal nets, 0 between supply shapes alone, every net routed
   eco: repair: hold margin 10 ps (SRAM inputs 20 ps), 47 hold buffers at 47 pins in 2 rounds
   final: placed cells 90744, 15115.2 um2 (no taps or fillers), 4547 taps, 109393 fillers
   final: setup at SS: WNS 47.5 ps, TNS 0.0 ps
   final: hold at FF: WNS 12.5 ps, TNS 0.0 ps

The sign-off command gave (``runs/r28_signoff/summary.txt``)::

   PASS  slack        42 of 42 items passed, 1173 s
   PASS  mutants      2 of 2 items passed, 2039 s
           note: survivor 24 (all): rtl/bds_assembler.sv:437: bit 0 of a constant inverted in 'ring_state_q[q] <= FLIGHT;', ...
           note: survivor 107 (control): rtl/bds_reg_order.sv:387: 'state_q == SCALE' stuck at 1, ...
   PASS  drc          3 of 3 items passed, 2565 s
   PASS  ir           2 of 2 items passed, 3093 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... synth_cells=75081 ... cell_area_um2=15115 wire_length_um=8.1696e+05 power_mw=40.83 period_ns=1.0172 setup_slack_ns=0.057725 hold_slack_ns=0.011597 ...
   SIGNOFF PASS seremban_bds: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed (``8 passed, 0 failed``): the floorplan's 48 items,
the lanes, the clock arrivals (clk 298.6 ps mean at SS with every port
register within 14.5 ps), the SLVT share (2,685 of 90,744 cells, 2.96%), the
hand-off views in 818 s, the scan shift through all 17 chains and the
four-state reset check. The planted faults of ``make check-views-faults``
ran on r28's views after the run and both were caught in 36 s.

The worst setup path at SS, +57.7 ps, is the list builder's
``col_lo_q[4]`` to ``run_phase_q[3][2]``, through the row weight. The worst
hold at FF, +11.6 ps, is a scan link into the ring, from ``u_gold.bits_q[59]``
to ``gen_ring[0].data_q[103]``. Of the 90,744 routed cells, 9,322 are hold
buffers, and 7,669 of them lead to a scan input; each hold buffer was
followed through the buffers it drives to its first other pin, on r28's
database. The drop was 0.99% on VDD (6.90 mV at an SRAM clock buffer at
(120.3, 150.9) um) and 0.79% on VSS, on 40.83 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (release 1.1)
     - r25
     - r28 (release 1.2)
   * - worst level-16 read cycles over the bench
     - 28
     - 27
     - 27
   * - setup slack at SS, sign-off
     - +68.9 ps
     - +53.8 ps
     - +57.7 ps
   * - hold slack at FF, sign-off
     - +10.2 ps
     - +9.2 ps
     - +11.6 ps
   * - gcell edges over the adjusted capacity, first and after repair
     - 0 and 1
     - 0 and 0
     - 0 and 0
   * - placed and routed cells
     - 79,227 and 91,417
     - 79,341 and 90,782
     - 79,945 and 90,744
   * - cell area
     - 15,177 um2
     - 15,177 um2
     - 15,115 um2
   * - wire length
     - 792,790 um
     - 806,555 um
     - 816,962 um
   * - power on the workload
     - 40.53 mW
     - 40.67 mW
     - 40.83 mW
   * - static drop, VDD and VSS
     - 0.74% and 0.69%
     - 0.88% and 1.21%
     - 0.99% and 0.79%
   * - verdict
     - SIGNOFF OPEN (read-cycle goal)
     - SIGNOFF PASS
     - SIGNOFF PASS

Mutant 24
---------

The ``ID`` change moved the mutation check's draw, and mutant 24 survived
the full draw (29 of 30 caught). It makes a ring entry that one bank picks
enter READ in place of FLIGHT, so a read that a demapper write refuses in
the next cycle counts as read and the entry keeps an older REG's LLRs. The
same change in every entry fails ``+test=stalls`` at once. For that one entry
and bank no bench run had a refused read. Commit d448d56 appends ten
back-to-back occasions of every mapping, with the demapper streaming, to the
workload after its controlled reads. The bench of r28's mutation check, with
the new case::

   +test=workload, no mutant:   FIGURE cycles 6833 ... BENCH PASS
   +test=workload, mutant 24:   BENCH FAIL occasion 13 candidate 0 row 6: lane 14 seen -1 expected 17 ... (7 errors)

Run r30 is the sign-off command's function checks alone
(``--only design,bench,coverage,mutants -j 4``) on a clean clone of d448d56.
The bench passed in every run, coverage stayed at 98.55% of lines and 98.50%
of branches, and the mutation check caught 30 of 30 in the full draw, mutant
24 by ``+test=workload``, and 19 of 20 in the control draw, where mutant 107
survives as before::

   all | 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 2 set aside)
   control | 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)
   24,all,caught,test=workload,"rtl/bds_assembler.sv:437: bit 0 of a constant inverted in 'ring_state_q[q] <= FLIGHT;', ..."

Release bars
------------

Run r29 is ``signoff run signoff/seremban_bds.toml --release`` on r28's
build, from the clone once ``runs/signoff.csv`` of r28 had been committed
(8737ef0), with an output folder of its own. It took 57 minutes, with CI,
the function checks of r30 and two DRC draws sharing the machine
(``runs/r29_signoff/summary.txt``)::

   PASS  drc          3 of 3 items passed, 2343 s
   PASS  mutants      2 of 2 items passed, 2407 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS seremban_bds: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Under the release bars nothing was open, and the record check found the 19
figures within their tolerance of ``runs/signoff.csv``. Its mutation check
ran on the RTL and cases of r28 and kept mutants 24 and 107 as survivors, as
r28's did. The lock check printed N/A in the clone, which stands outside the
project's workplace.

DRC draws
---------

The DRC deck ran on its own draw of 80 windows in r28. Eight more draws,
``signoff run signoff/seremban_bds.toml --only drc --seed N`` at ``-j 3`` or
``-j 4`` for N from 1 to 8, each with an output folder of its own, ran on
r28's GDS two to four at a time beside the other runs::

   PASS  drc          3 of 3 items passed, 2792 s     (--seed 1)
   PASS  drc          3 of 3 items passed, 2823 s     (--seed 2)
   PASS  drc          3 of 3 items passed, 2403 s     (--seed 3)
   PASS  drc          3 of 3 items passed, 2483 s     (--seed 4)
   PASS  drc          3 of 3 items passed, 1878 s     (--seed 5)
   PASS  drc          3 of 3 items passed, 1799 s     (--seed 6)
   PASS  drc          3 of 3 items passed, 1530 s     (--seed 7)
   PASS  drc          3 of 3 items passed, 1541 s     (--seed 8)

``flow/drc_windows.py`` lists the windows of each draw in
``runs/r28_signoff/drc_windows.txt``: 280 of the 400 windows were checked with
no judged marker. Of the 120 left, 73 lie more than half over the SRAMs, where
the draws seldom fall: 8 of the 81 such windows were drawn. A seed drew nearly the same windows on r28 as on r14
(75 to 77 of 80 for the run's own draw and seeds 1 to 4), so further draws
add windows slowly.

CI
--

``.ci/run`` passed in a clean clone of 8737ef0 with an empty HOME in 26
minutes beside r29 and r30, and in a clean clone of d448d56 in 13 minutes
beside two DRC draws, 8 steps passed each. In the second the mutation check
kept only mutant 107 as a survivor.

What is open
------------

* The gcell edges at the start of detailed routing depend on the placement
  that the netlist draws (``r26_placement_density.rst``).
* Mutant 107 still survives the control draw, and stands on the project's
  proof (``r12_mutant107.rst``).
