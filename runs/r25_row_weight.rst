r25: fourth attempt at the level-16 read cycles, the row weight of 3
=====================================================================

After three attempts (``r08_read_cycles.rst``) one CORESET type still took 28
read cycles for a lone level-16 candidate: 3 symbols, bundles of 3 and
interleaver size 6, at first CCE 64 and shift index 39 with N_CCE 96. The
fourth attempt changes the REG numbering of that one mapping, and r25 is the
whole layout and sign-off of the result.

Cause
-----

The two bundles of a CCE in this mapping stand in adjacent rows of one
interleaver column, and with a row weight of 1 they took adjacent banks.
Bank 5 then held list entries 0, 4 and 7 of the candidate, so the ring could
read only one of the first window's REGs in bank 5 per cycle, and with
nothing read ahead of a lone candidate the second window left two cycles after
the first. The model found the same conflict at some first CCE and shift for
every N_CCE from 33 to 128 (32 of the 37 legal sizes, N_CCE 33 to 126).

Fix
---

Commit 85f0ae9 numbers the REGs of this mapping with a row weight of 3, which
keeps the two bundles of a CCE three banks apart. Every other mapping keeps
its weight of 6/L_B - 1, since the list builder writes bundles that follow
each other in one interleaver row as groups of consecutive banks, and no
single weight gives 27 at all three interleaver sizes: a weight of 3 gives 28
with R = 2. The list builder derives the weight from the setup registers,
and the model test ``test_row_weight_three_symbols_bundles_of_three`` fails
with the old weight. The demapper must number its REGs by the same rule, so
the interface changed against release 1.1 (Seremban-BDS interface, section
REG numbering within a CCE).

Model, ``model/read_cycles.py`` with the ring of 16 REGs, for this mapping:

.. list-table::
   :header-rows: 1

   * - Figure
     - Row weight 1
     - Row weight 3
   * - level 16, worst over first CCE and shift (N_CCE 96)
     - 28 (CCE 64, shift 39)
     - 27 (CCE 80, shift 4)
   * - level 16, every legal N_CCE from 16 to 128
     - 28 at 32 of the 37 legal sizes
     - 27 at all 37
   * - level 16, demapper writing every cycle
     - 34
     - 35
   * - level 16, reader of one window at a time
     - 36
     - 45
   * - level 8
     - 16
     - 14
   * - level 4
     - 11
     - 12
   * - worst of the 21 types, ring of 14 REGs, idle and loaded
     - 28 and 43
     - 29 and 43
   * - worst of the 21 types, ring of 16 REGs, idle and loaded
     - 28 and 35
     - 27 and 35

The ring of 16 REGs needs no change for the new weight. More windows need one
bank twice (15 of the 27 windows of the candidate at CCE 0 with shift 0,
against 3), which the ring reads ahead, and that costs the reader of one
window at a time and the loaded count, which the specification does not bound.

Bench
-----

Commit 85f0ae9 regenerated the ``read_cycles`` and ``reg_order`` cases with
the model. In r25 the ``read_cycles`` run printed, for this mapping at the
model's worst first CCE and shift::

   level-16 read cycles 27 undisturbed, 27 any, model 27: D 3, interleaved, L_B 3, R 6, shift 4, N_CCE 96, first CCE 80
   FIGURE al16_read_cycles 27

and the six runs that print the figure gave 27 each, so
``bench_max_al16_read_cycles`` is 27 and the goal passed. The workload
printed ``FIGURE al16_read_cycles_loaded 33`` as before.

Layout and sign-off
-------------------

Run r25 is one ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` on a
clean clone of commit bdd707f with an empty build folder, whose layout inputs
are those of d337422. It took 87 minutes, with CI, the layout of r26 and
probes sharing the machine.
Route and final stage::

   route: global route: 0 gcell edges over capacity at first, 0 after repair
   route: detailed route: 0 violations on signal nets, 0 between supply shapes alone, every net routed
   final: placed cells 90782, 15176.6 um2 (no taps or fillers), 4547 taps, 103829 fillers
   final: setup at SS: WNS 44.9 ps, TNS 0.0 ps
   final: hold at FF: WNS 10.1 ps, TNS 0.0 ps

The sign-off command::

   PASS  slack        42 of 42 items passed, 963 s
   PASS  ir           2 of 2 items passed, 2350 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... synth_cells=74764 ... cell_area_um2=15177 wire_length_um=8.0656e+05 power_mw=40.668 period_ns=1.0172 setup_slack_ns=0.053758 hold_slack_ns=0.009224 ...
   SIGNOFF PASS seremban_bds: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed (``8 passed, 0 failed``), the views check in 620 s.
The worst setup path at SS runs from ``col_lo_q[4]`` to ``run_phase_q[3][2]``
of the list builder, through the new weight, at +53.8 ps. Hold at FF is
+9.2 ps on a scan link of the ring. The drop was 0.88% on VDD and 1.21% on
VSS (8.48 mV at a clock buffer at (33.5, 83.7) um), on 40.67 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (release 1.1)
     - r25
   * - worst level-16 read cycles over the bench
     - 28
     - 27
   * - setup slack at SS, sign-off
     - +68.9 ps
     - +53.8 ps
   * - hold slack at FF, sign-off
     - +10.2 ps
     - +9.2 ps
   * - gcell edges over the adjusted capacity, first and after repair
     - 0 and 1
     - 0 and 0
   * - routed cells, cell area
     - 91,417, 15,177 um2
     - 90,782, 15,177 um2
   * - wire length
     - 792,790 um
     - 806,555 um
   * - power on the workload
     - 40.53 mW
     - 40.67 mW
   * - verdict
     - SIGNOFF OPEN (read-cycle goal)
     - SIGNOFF PASS

Mutant 107 survived the control draw again, now at line 387 of the list
builder, and the project's proof of it (``runs/r12_mutant107.rst``) passed
in CI. The proof with ``state_q == WALK`` in the mutated line, which is not
equivalent, failed after 68 s, as it must.

What is open
------------

* Release 1.1 demappers number 3-symbol CORESETs with bundles of 3 and R = 6
  by the old rule. The review of the change (Seremban-BDS design review
  table, section Bank numbering review) found that the block cannot tell
  them apart, and ``ID`` was raised after r25, which moved the placement
  (``r26_placement_density.rst``).
* The level-4 count of this mapping rose from 11 to 12 and the loaded
  level-16 count from 34 to 35. The specification sets no figure for them.
