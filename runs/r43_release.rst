r43: release 1.5, the register handshake's phase in one layout
==============================================================

Run r43 is one ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` on a
clean clone of commit 02e362e with an empty build folder, beside the project's
own sibling folders, so the lock was compared. Against release 1.4 the commit
holds one RTL mend, in two commits. The core's hold flag after a ``clk``
reset carries a phase that the port side returns as its answer, so that the
core never takes the answer to an earlier hold as the answer to the current
one (commit 64110b2, signed off alone by run r42,
``runs/r42_phase_handshake.rst``). The port side's answer is 0 during a
``reg_clk`` reset, and the core reads that reset and keeps its phase equal to
the answer while it does not hold (commit 02e362e). The mend adds five flops,
and the sign-off's crossing list names the two new crossings. The layout is a
new run of the whole flow, since no ECO script of release 1.4 stays outside
the build: its ECO stage is the flow's own hold repair and runs in every
build. Release 1.5 is cut from 02e362e.

Result
------

::

   place: placed cells 76944, 13689.7 um2 (no taps), of them 18808 flops and 2501 buffers
   route: global route: 0 gcell edges over capacity at first, 6 after repair
   route: global route: setup at SS 5.0 ps, hold at FF -11.4 ps; after repair 66.2 ps and 9.7 ps
   eco: repair: hold margin 10 ps (SRAM inputs 20 ps), 78 hold buffers at 69 pins in 5 rounds
   final: placed cells 88950, 14869.2 um2 (no taps or fillers), 4547 taps, 104807 fillers
   final: setup at SS: WNS 70.4 ps, TNS 0.0 ps
   final: hold at FF: WNS 10.2 ps, TNS 0.0 ps

Detailed routing left no marker, with the 6 gcell edges over the adjusted
capacity that the repair after the first global route left. The whole run
took 21 minutes. The sign-off command gave (``runs/r43_signoff/summary.txt``)::

   PASS  bench        16 of 16 items passed, 70 s
   PASS  crossings    7 of 7 items passed, 143 s
   PASS  mutants      2 of 2 items passed, 689 s
   PASS  ir           2 of 2 items passed, 901 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... synth_cells=72787 ... cell_area_um2=14869 wire_length_um=7.9771e+05 power_mw=22.161 period_ns=1.0172 setup_slack_ns=0.081052 hold_slack_ns=0.009495 ... logic_power_mw=8.0951
   SIGNOFF PASS seremban_bds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check wrote 18 figures to ``runs/signoff.csv``. The mutation check
caught 30 of 30 mutants of the whole design and 20 of 20 of the control
units, proved one more of the first draw and two more of the second
equivalent, and set aside 5, 7 and 27 of the first by its rule, without
proof. Mutant 27 (``rtl/bds_reg_order.sv``) was listed as a survivor in
r41. The
sign-off's comparison of the routed netlist with the RTL left 12 of 57,828
compare points to 20,000 random cycles (13 of 57,813 in r39). Coverage was
98.83% of lines and 98.67% of branches.

Every own check passed (``8 passed, 0 failed``): the floorplan's items with
18,804 scan flops in 17 chains, the lanes (6,374 registers in their columns,
512 pins in their lanes), the clock arrivals (``clk`` 291.4 ps mean at SS
with every port register within 25.7 ps), the SLVT share (1,985 of 88,950
cells, 2.23%), the hand-off views in 180 s, the scan shift through all 17
chains (1,426 shifts at 100 MHz) and the four-state reset check.

The worst setup path at SS, +81.1 ps, runs in the assembler's REG order unit from
``e1_offset_q[4]`` to ``e2_cce_q[4][2]``. The worst hold at FF, +9.5 ps, is a
scan link in the read-ahead ring, from ``gen_ring[11].data_q[91]`` to the
scan input of ``gen_ring[10].data_q[94]``. The worst setup to an output is
+195.5 ps at SS (``dm_ready``), the worst hold at an output +33.3 ps at FF
(``rb_data[455]``), and an SRAM's minimum period leaves +860.2 ps. The SRAMs
are clocked 9.3 to 20.5 ps after the registers' mean at SS. ``make
report-srams`` on r43's database gave the gates' enables 519 to 635 ps of
setup slack at SS and 93 to 133 ps of hold at FF, the read paths 427 to
547 ps of setup slack at SS, and the SRAM inputs 20.2 to 23.1 ps of hold at
FF. ``make report-ready`` gave ``rb_ready`` +115.4 ps of setup slack at SS to
the output control's flops, +139.5 ps to the output rows' gate enables and
+107.7 ps to the skid rows', and +40.5 ps of hold at FF. The drop was 0.60%
on VDD (4.23 mV) and 0.62% on VSS (4.33 mV), on 22.16 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - r39 (release 1.4)
     - r43 (release 1.5)
   * - power on the workload, and its logic
     - 22.30 mW, 8.23 mW
     - 22.16 mW, 8.10 mW
   * - clock tree, registers, combinational cells
     - 2.96, 2.85, 2.43 mW
     - 2.90, 2.84, 2.36 mW
   * - setup slack at SS, hold slack at FF, sign-off
     - +55.3 ps, +10.7 ps
     - +81.1 ps, +9.5 ps
   * - gcell edges over the adjusted capacity, first and after repair
     - 3 and 0
     - 0 and 6
   * - synthesized, placed and routed cells
     - 72,675, 76,856 and 89,109
     - 72,787, 76,944 and 88,950
   * - cell area
     - 14,880 um2
     - 14,869 um2
   * - hold buffers, of them on scan links
     - 10,528, 7,994
     - 10,434, 8,098
   * - ``clk`` insertion at SS, mean, and port registers from it
     - 297.9 ps, 22.1 ps
     - 291.4 ps, 25.7 ps
   * - static drop, VDD and VSS
     - 0.61%, 0.46%
     - 0.60%, 0.62%
   * - bench figures: level-16 reads, loaded, abort, cycles
     - 27, 33, 4, 6833
     - 27, 33, 4, 6833

The RTL adds five flops and no gate, so the differences in cells, slack and
power come from the new placement that the changed netlist draws.

Tests of the mend
-----------------

The resets run of the bench ends with 64 pairs of ``clk`` resets a few
``reg_clk`` periods apart, with an ``ARM`` write of set 0 pending when the
second falls and ``CNT_IGNORED_WRITES`` read as 0 afterwards (commit 30bbe94).
On the RTL of 30bbe94 it failed in 14 of the 64 pairs; on 02e362e all twelve
runs pass, in r43 too. ``make handshake`` (``tests/handshake``) runs the
whole block against random ``clk`` resets with ``reg_clk`` resets between
accesses, and checks every access's outcome against Seremban-BDS interface,
section Reset of one domain. On 02e362e its six draws of 10,000 or 30,000
accesses passed in 51 s. It failed on the RTL of 30bbe94 (120 errors), on that
of 64110b2 (the answer unknown after the shortest power-up resets), and on
four of six hand-made faults of the new handshake; the two that survive are
listed in the README.

DRC draws, planted view faults and what was not run
---------------------------------------------------

r43's own DRC draw and nine more draws on its GDS (``signoff run --only drc
--seed`` 1 to 9, ``-j 4``, 650 to 699 s each, three at a time) passed. They
cover 286 of the die's 400 windows (``runs/r43_signoff/drc_windows.txt``);
the other 114 were not checked on release 1.5's layout. The draws left
41,749 to 46,775 markers in 13 to 17 rules that stock blocks break too,
which the command does not judge.

``make check-views-faults`` ran on r43's views after the run, and caught both
planted faults.

After the run, ``signoff run --release -j 6`` on r43's build, with an output
folder of its own, gave SIGNOFF PASS with 29 checks passed, the record check
among them comparing r43's figures with ``runs/signoff.csv``
(``runs/r43_signoff/release.txt``).

CI (``.ci/run``) passed in a clean clone of commit 223ff19 with an empty
HOME: 9 steps passed, 0 failed, in 385 s, the handshake bench among them.

``make rtl-equiv`` was not run: the RTL differs from every earlier release by
design.
