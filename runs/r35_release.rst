r35 and r37: release 1.3, built and signed off from an empty build folder
=========================================================================

Run r35 is one ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` on a
clean clone of commit 2e503e3 with an empty build folder, beside the
project's own sibling folders, so the lock was compared. The commit holds
the SRAM clock gates (r32), the control units' gates (r33) and the list
builder's and assembler's gates (r34). Release 1.3 is cut from it, and
``doc/integration.rst`` gives its figures. CI ran beside it on commit
b081206 in a clean clone with an empty HOME and passed its 7 steps in 25
minutes, slowed by the sign-off run. It passed again on commit c3002b4 in 12
minutes, with two DRC draws beside it.

Result
------

::

   place: placed cells 76857, 13730.6 um2 (no taps), of them 18801 flops and 2466 buffers
   route: global route: 0 gcell edges over capacity at first, 1 after repair
   eco: repair: hold margin 10 ps (SRAM inputs 20 ps), 137 hold buffers at 106 pins in 4 rounds
   final: placed cells 89039, 14859.5 um2 (no taps or fillers), 4547 taps, 107980 fillers
   final: setup at SS: WNS 32.5 ps, TNS 0.0 ps
   final: hold at FF: WNS 10.2 ps, TNS 0.0 ps

The sign-off command gave (``runs/r35_signoff/summary.txt``)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1398 s
   PASS  mutants      2 of 2 items passed, 2477 s
   PASS  power        4 of 4 items passed, 2778 s
   PASS  ir           2 of 2 items passed, 3032 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... cell_area_um2=14859 wire_length_um=8.0616e+05 power_mw=22.586 period_ns=1.0172 setup_slack_ns=0.040526 hold_slack_ns=0.009378 ... logic_power_mw=8.517
   SIGNOFF PASS seremban_bds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals read ``power_mw: 22.586 (at most 28)`` and ``logic_power_mw: 8.517
(at most 12.5)``. The mutation check caught every mutant of both draws or
proved the survivors equivalent, and set aside the two that it sets aside by
rule. The record check wrote 18 figures to ``runs/signoff.csv``.

During r35's own checks, from 20:05 to 20:08, a regeneration of the pin
tables given the build folder by its absolute path found the stage stamps
changed (they hold the input paths) and ran the layout stages again in r35's
build folder. The rebuilt database, DEF, GDS, netlist and SPEF have the
hashes that r35's report and its views' stamp hold, the stage logs and
reports were rewritten with the same figures, and the stamps were put back,
so the scan and four-state checks ran on r35's own netlist. The views check
had read its files before 20:05, and its time of 406 s includes about four
minutes with that rebuild beside it.

Every own check passed (``8 passed, 0 failed``): the floorplan's items with
18,797 flops in 17 chains, the lanes (6,374 registers in their columns), the
clock arrivals (``clk`` 287.7 ps mean at SS with every port register within
22.3 ps), the SLVT share (2,148 of 89,039 cells, 2.41%), the hand-off views
in 406 s, the scan shift through all 17 chains (1,426 shifts at 100 MHz) and
the four-state reset check.

The worst setup path at SS, +40.5 ps, is still the list builder's
``col_lo_q[4]`` to ``run_phase_q[2][1]``. The worst hold at FF, +9.4 ps, is
a scan link from ``pending_level_q[1]`` to ``fill_length_q[11]``. The SRAMs
are clocked 16 to 22 ps after the registers' mean at SS (304 to 310 ps
against 287.7 ps), since their gate is slower than the leaf buffer that it
replaced. ``make report-srams`` on r35's database gave the gates' enables
452 to 604 ps of setup slack at SS and 71 to 110 ps of hold at FF, the read
paths from ``rd_out`` 444 to 541 ps of setup slack at SS, and the SRAM
inputs 20.2 to 21.5 ps of hold at FF. The drop was 0.49% on VDD (3.46 mV at
a clock leaf buffer near (153.4, 81.8) um) and 0.58% on VSS (4.05 mV near
(77.4, 109.1) um), on 22.59 mW. The sign-off's comparison of the routed
netlist with the RTL left 12 of 57,807 compare points to 20,000 random
cycles, as in release 1.2.

Power by unit and kind
----------------------

Release 1.2's layout on the same workload (r31) against r35, in mW, from
``flow/power_table.py`` (Liberty power only, so the specification's 10.8 mW
for the SRAMs is in neither column):

.. code-block:: none

   =====================  ======  ======  =======
   unit or kind           before  after   change
   =====================  ======  ======  =======
   register port          0.011   0.011   -0.001
   registers              0.296   0.036   -0.260
   input buffer           0.573   0.580   +0.008
   CCE store              16.928  3.276   -13.653
   quality table          0.981   0.683   -0.298
   enumerator             0.338   0.094   -0.243
   selector               0.371   0.102   -0.270
   dispatch               0.460   0.137   -0.323
   list builder           1.090   0.077   -1.012
   Gold generator         0.085   0.082   -0.003
   assembler ring         0.186   0.186   -0.001
   lanes                  2.309   1.122   -1.187
   assembler, other       1.438   1.215   -0.223
   reset synchronizers    0.003   0.003   -0.000
   clock tree             4.719   3.253   -1.465
   hold buffers           0.480   0.504   +0.024
   scan links             0.000   0.000   -0.000
   ports                  0.440   0.423   -0.016
   all: SRAM              16.924  3.269   -13.655
   all: clock tree        4.719   3.253   -1.465
   all: flops             6.615   2.844   -3.772
   all: hold, scan        0.070   0.064   -0.006
   all: hold, functional  0.410   0.440   +0.030
   all: logic             1.970   1.916   -0.055
   all                    30.709  11.786  -18.923
   =====================  ======  ======  =======
   sign-off figures after: power_mw 22.59, macro_power_mw 14.07, clock_power_mw 3.25, sequential_power_mw 2.84, combinational_power_mw 2.42, leakage_power_mw 0.93, logic_power_mw 8.52

Of the logic's 8.52 mW, the clock tree takes 3.25 mW, and 2.06 mW of it is
the 198 buffers above the gates that drive other buffers and gates; the 75
leaves that still drive ungated flops take 0.65 mW. The hold buffers take
0.50 mW (7,727 on scan links, 2,589 on functional paths).

The largest groups of flops left are the assembler's own registers that load
in every cycle (1.09 mW: read addresses, flight and capture entries, the
stage-3 select), the lanes' rows (0.47 mW, gated) and the input buffer
(0.40 mW). The input buffer's write registers were gated in release 1.2
already, and their gate is open in about half of the workload's cycles while
the demapper streams. Its beat counters (22 flops) stay on ``clk``, since
their exact enable is about 22 levels deep.

.. list-table::
   :header-rows: 1

   * - Figure
     - r28 (release 1.2)
     - r35 (release 1.3)
   * - power on the workload, and its logic
     - 40.83 mW, 13.17 mW (41.51 and 13.78 mW on today's workload, r31)
     - 22.59 mW, 8.52 mW
   * - setup slack at SS, hold slack at FF, sign-off
     - +57.7 ps, +11.6 ps
     - +40.5 ps, +9.4 ps
   * - gcell edges over the adjusted capacity, first and after repair
     - 0 and 0
     - 0 and 1
   * - placed and routed cells
     - 79,945 and 90,744
     - 76,857 and 89,039
   * - cell area
     - 15,115 um2
     - 14,859 um2
   * - clock gates
     - 422
     - 520
   * - hold buffers, of them on scan links
     - 9,322, 7,669
     - 10,316, 7,727
   * - ``clk`` insertion at SS, mean, and port registers from it
     - 298.6 ps, 14.5 ps
     - 287.7 ps, 22.3 ps
   * - static drop, VDD and VSS
     - 0.99%, 0.79%
     - 0.49%, 0.58%

Release bars, r37
-----------------

Run r37 is ``signoff run signoff/seremban_bds.toml --release -j 8`` on a
clone of commit ac29e17, which holds r35's ``runs/signoff.csv`` and the
bench case of review finding G5 in ``tb/pending``, with r35's build folder
(``runs/r37_signoff/summary.txt``)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS seremban_bds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``tb/pending`` row has a key of the project's own, which the command does
not judge, so the release bars passed with it.

Not run
-------

r35's own DRC draw checked 80 of the die's 400 windows. Eight more draws on
its GDS (``--seed`` 1 to 8, ``signoff run --only drc -j 3``, 34 to 46
minutes each) passed and brought the checked windows to 278
(``runs/r35_signoff/drc_windows.txt``). The other 122 windows were not
checked on release 1.3's layout. The planted faults of ``make check-views-faults`` ran on
r35's views after the run, and both were caught.
