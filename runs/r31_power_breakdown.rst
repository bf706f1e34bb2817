r31: where the power of release 1.2 goes
========================================

Run r31 is ``signoff run signoff/seremban_bds.toml --only power,goals`` on
the routed layout of r28 (the RTL and flow of 1fafbdf, which release 1.2,
be1ab85, leaves unchanged) with the workload of d448d56, whose back-to-back
section added activity after r28 was measured. The power goals of release 1.3
fail there::

   fail power_mw: 41.509 (at most 28)
   fail logic_power_mw: 13.784 (at most 12.5)

The table below comes from ``flow/power_table.py`` on the run's
``power/instances.tsv`` and r28's routed netlist. Flops, clock gates and
SRAMs give their unit by name. A logic cell takes the unit of the first flop,
gate, SRAM or port that its output reaches. Figures are mW at TT on the
workload's activity. The table leaves out the specification's 1.8 mW for each
SRAM (10.80 mW), which the sign-off adds to the SRAMs' Liberty power.

.. code-block:: none

   ===================  ======  ==========  =====  ==========  ================  =====  ======  =============
   unit                 SRAM    clock tree  flops  hold, scan  hold, functional  logic  total   of it leakage
   ===================  ======  ==========  =====  ==========  ================  =====  ======  =============
   register port                            0.008                                0.003  0.011   0.001
   registers                                0.290                                0.006  0.296   0.009
   input buffer                             0.391                                0.182  0.573   0.003
   CCE store            16.924                                                   0.004  16.928  0.773
   quality table                            0.704                                0.278  0.981   0.020
   enumerator                               0.309                                0.028  0.338   0.006
   selector                                 0.352                                0.020  0.371   0.014
   dispatch                                 0.427                                0.033  0.460   0.003
   list builder                             1.050                                0.040  1.090   0.009
   Gold generator                           0.044                                0.041  0.085   0.003
   assembler ring                           0.090                                0.096  0.186   0.013
   lanes                                    1.653                                0.657  2.309   0.048
   assembler, other                         1.295                                0.143  1.438   0.017
   reset synchronizers                      0.003                                0.000  0.003   0.000
   clock tree                   4.719                                                   4.719   0.010
   hold buffers                                    0.070       0.410                    0.480   0.011
   scan links                                                                    0.000  0.000   0.000
   ports                                                                         0.440  0.440   0.001
   total                16.924  4.719       6.615  0.070       0.410             1.970  30.709  0.943
   ===================  ======  ==========  =====  ==========  ================  =====  ======  =============

   mW from the instance table, Liberty only; 18801 flops, 1801 clock tree cells, 7675 hold buffers on scan links, 1647 on functional paths
   clock tree: above the gates, driving flops 172 cells 1.977 mW, above the gates, other 194 cells 2.276 mW, below a gate 1013 cells 0.298 mW, clock gates 422 cells 0.169 mW
   sign-off figures: power_mw 41.51, macro_power_mw 27.72, clock_power_mw 4.72, sequential_power_mw 6.62, combinational_power_mw 2.45, leakage_power_mw 0.94, logic_power_mw 13.78

Causes
------

* SRAMs. The clock pin of ``fakeram_256x128`` takes 1.345 pJ on each edge,
  whether or not ``ce_in`` is high: 6 x 2 x 1.345 pJ x 983.04 MHz = 15.87 mW
  of the 16.92 mW. Each bank's ``ce_in`` is high in 13.93% of the workload's
  cycles (the run's activity file), so a clock that runs only in those cycles
  would take about 2.2 mW. Their leakage is 0.77 mW and their pin accesses
  the remaining 0.28 mW.
* Flops. 4,431 flops take more than 0.9 uW each, 5.45 mW together, at about
  1.2 uW, because their clock runs in every cycle. The other 14,370, behind
  the clock gates of the configuration sets, the quality table, the candidate
  table, the ring and the lane rows, take 1.16 mW. The largest ungated groups
  are the list builder (869 flops, 1.05 mW), each lane's output and skid rows
  (1,024 flops, 1.25 mW), the assembler's window, bank and stage registers
  (about 1,030 flops, 1.30 mW), dispatch (339), the enumerator (249) and the
  input buffer's counters.
* Clock tree. Of its 4.72 mW, the 366 buffers above the clock gates take
  4.25 mW, and 172 of them are leaves that drive 4,347 ungated flops
  (1.98 mW). The 1,013 buffers below the gates take 0.30 mW and the 422 gates
  0.17 mW (the script's clock tree line). Gating a group thus also
  moves its leaf buffers below a gate.
* Hold buffers. The 7,675 on scan links take 0.07 mW, since a scan link
  toggles only with the functional output of the flop before it, and the
  1,647 on functional paths 0.41 mW. The scan order of r18 would save a
  share of the first figure only, so it is not worth a change of the chains.
* Leakage. Of 0.94 mW, 0.77 mW is the SRAMs' view and 0.17 mW the standard
  cells. A threshold-voltage or size recovery could save at most a part of
  the second figure, so none is made.

What follows
------------

The SRAM clocks are gated by bank access and the ungated register groups by
their load conditions. r32 and the later records give each step's figures.
