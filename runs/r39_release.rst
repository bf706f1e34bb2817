r39: release 1.4, the two RTL mends in one layout
=================================================

Run r39 is one ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` on a
clean clone of commit f96056e with an empty build folder, beside the project's
own sibling folders, so the lock was compared. Against release 1.3 the commit
holds two RTL mends. The selector's read port compares the rank on seven bits,
which gives the same logic at the delivered 44 entries (synthesis gave a
byte-identical netlist for that mend alone). The assembler marks a level-16
count disturbed when a first pass of its candidate waits for a row of the
previous candidate, before the count starts, while ``rb_ready`` holds back a
beat with the next beat ready behind it, which adds two flops. The layout is a
new run of the whole flow, since no ECO script of release 1.3 stays outside
the build: its ECO stage is the flow's own hold repair and runs in every
build. Release 1.4 is cut from f96056e.

Result
------

::

   place: placed cells 76856, 13754.6 um2 (no taps), of them 18803 flops and 2541 buffers
   route: global route: 3 gcell edges over capacity at first, 0 after repair
   route: global route: setup at SS 18.8 ps, hold at FF -3.5 ps; after repair 41.0 ps and 8.7 ps
   eco: repair: hold margin 10 ps (SRAM inputs 20 ps), 109 hold buffers at 100 pins in 3 rounds
   final: placed cells 89109, 14880.5 um2 (no taps or fillers), 4547 taps, 107701 fillers
   final: setup at SS: WNS 50.0 ps, TNS 0.0 ps
   final: hold at FF: WNS 10.2 ps, TNS 0.0 ps

The flow took about two minutes to GDS and the whole run 34.5 minutes. The
sign-off command gave (``runs/r39_signoff/summary.txt``)::

   PASS  bench        16 of 16 items passed, 94 s
   PASS  mutants      2 of 2 items passed, 785 s
   PASS  ir           2 of 2 items passed, 1011 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... synth_cells=72675 ... cell_area_um2=14880 wire_length_um=7.9268e+05 power_mw=22.299 period_ns=1.0172 setup_slack_ns=0.0553 hold_slack_ns=0.010705 ... logic_power_mw=8.233
   SIGNOFF PASS seremban_bds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote 18 figures to ``runs/signoff.csv``. The mutation check
caught every mutant of both draws or proved the survivors equivalent (27 in
the list builder, as in r35), and set aside 5 and 7 by its rule. The
sign-off's comparison of the routed netlist with the RTL left 13 of 57,813
compare points to 20,000 random cycles (12 of 57,807 in r35).

Every own check passed (``8 passed, 0 failed``): the floorplan's items with
18,799 scan flops in 17 chains, the lanes (6,374 registers in their columns,
512 pins in their lanes), the clock arrivals (``clk`` 297.9 ps mean at SS
with every port register within 22.1 ps), the SLVT share (1,991 of 89,109
cells, 2.23%), the hand-off views in 344 s, the scan shift through all 17
chains (1,426 shifts at 100 MHz) and the four-state reset check.

The worst setup path at SS, +55.3 ps, runs in the enumerator from
``y_q[2]`` to ``high_q[23]``. The worst hold at FF, +10.7 ps, runs from
lane 35's ``out_q[0]`` to the Gold generator's ``second_q[14]``. The SRAMs
are clocked 16.6 to 26.7 ps after the registers' mean at SS. ``make
report-srams`` on r39's database gave the gates' enables 472 to 602 ps of
setup slack at SS and 91 to 130 ps of hold at FF, the read paths 452 to
544 ps of setup slack at SS, and the SRAM inputs 20.0 to 22.2 ps of hold at
FF. The drop was 0.61% on VDD (4.28 mV) and 0.46% on VSS (3.20 mV), on
22.30 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - r35 (release 1.3)
     - r39 (release 1.4)
   * - power on the workload, and its logic
     - 22.59 mW, 8.52 mW
     - 22.30 mW, 8.23 mW
   * - clock tree, registers, combinational cells
     - 3.25, 2.84, 2.42 mW
     - 2.96, 2.85, 2.43 mW
   * - setup slack at SS, hold slack at FF, sign-off
     - +40.5 ps, +9.4 ps
     - +55.3 ps, +10.7 ps
   * - gcell edges over the adjusted capacity, first and after repair
     - 0 and 1
     - 3 and 0
   * - synthesized, placed and routed cells
     - 72,710, 76,857 and 89,039
     - 72,675, 76,856 and 89,109
   * - cell area
     - 14,859 um2
     - 14,880 um2
   * - hold buffers, of them on scan links
     - 10,316, 7,727
     - 10,528, 7,994
   * - ``clk`` insertion at SS, mean, and port registers from it
     - 287.7 ps, 22.3 ps
     - 297.9 ps, 22.1 ps
   * - static drop, VDD and VSS
     - 0.49%, 0.58%
     - 0.61%, 0.46%
   * - bench figures: level-16 reads, loaded, abort, cycles
     - 27, 33, 4, 6833
     - 27, 33, 4, 6833

The clock tree's power fell by 0.29 mW with no change to the clock gates
(520 in both). ``flow/power_table.py`` on r39 puts 1.78 mW in the 143
buffers above the gates that drive other buffers and gates, against 2.06 mW
in 198 such buffers in r35. The RTL added two flops and no gate, so the
smaller tree comes from the new placement.

DRC draws, planted view faults and what was not run
---------------------------------------------------

r39's own DRC draw and nine more draws on its GDS (``signoff run --only drc
--seed`` 1 to 9, ``-j 4``, 705 to 760 s each, three at a time) passed. They
cover 288 of the die's 400 windows (``runs/r39_signoff/drc_windows.txt``);
the other 112 were not checked on release 1.4's layout. ``make
check-views-faults`` ran on r39's views after the run, and caught both
planted faults.

The bench of commit 86ca1e5, with three more timed occasions in the stalls
run, was not part of r39; it changes no input of the layout.
