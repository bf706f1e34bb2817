r03: first full pass to GDS and the whole sign-off
==================================================

Commit d6126cc, ``CANDIDATES`` at 44 and the tag register reset, run by
``make all`` at 8 threads from synthesis to GDS and the hand-off views, then
``signoff run signoff/seremban_bds.toml`` in both modes (41 minutes).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Notes
   * - synthesis
     - 
     - 
     - 58,977
     - 16,952 flops, 396 clock gates, 1.9% SLVT
   * - placement
     - +53.4
     - -9.2 (ideal clocks)
     - 63,327
     - utilization 57.40%
   * - clock tree
     - +64.5
     - +9.3
     - 68,043
     - 1,356 clock buffers, insertion 260 ps at SS
   * - routing
     - +75.7
     - -8.8
     - 72,336
     - 73 global-route edges over capacity, 0 signal markers
   * - sign-off
     - +88.7
     - -17.2
     - 72,336
     - extracted, every mode and corner

The sign-off verdict was SIGNOFF FAIL, with 24 checks passing (among them
bench, coverage, mutants, gatesim on both netlists, equiv, rtl, structure,
crossings, placement, macros, routing, lvs, power, clocks, electrical, sdc,
constrained, exceptions and goals) and five failing::

   FAIL  grid   connected/VDD: 1000 pins and shapes are cut off: M6 (9.562um, 68.528um) ...
   FAIL  drc    rule/M6.S.2: 460 ... rule/M7.S.1: 296 ... rule/V8.S.1-2: 48 ...
   FAIL  slack  hold/func/FF: -0.017158 ns, u_dm_input.wr_data[46]$_DFF_P_/QN to
                u_cce_store.u_bank0.u_ram/wd_in[46]; 15 of 35000 endpoints miss
   ERROR ir     drop/VDD: VDD is not in one piece; see the check grid
   ERROR record runs/signoff.csv has no row for seremban_bds

The full summary is in ``r03_signoff/summary.txt``, the worst hold path in
``r03_signoff/hold_func_ff.txt`` and the worst setup path in
``r03_signoff/setup_func_ss.txt``.

Diagnosis and fixes:

* Grid, drop and DRC have one cause. The SRAMs' grid reaches their M4 supply
  pins through split-cut stacks from M4 to M9 whose M6 and M7 pieces are too
  close together, and some M6 pieces join nothing. The grid is reworked in
  ``flow/pdn.tcl`` before the next run.
* Hold misses by 17.2 ps at FF on the write data of bank 0, whose clock
  arrives about 21 ps after the register mean at the end of a long branch
  into the SRAM band. Sign-off's extraction reads the routed data wires about
  10 ps slower than the route stage's estimate, which had left -8.8 ps. A
  scripted ECO stage (``flow/eco.tcl``) now buffers each end below its margin
  after routing, with 20 ps on SRAM inputs; on this database it gave +10.4 ps
  in the layout and +9.8 ps with sign-off's extraction repeated.
* The record check needs ``runs/signoff.csv``, written by a run with
  ``--record`` once the figures are final.

Power on the workload was 39.6 mW, with the SRAMs counted as their view and
the 1.8 mW each that the drop analysis takes. The project's own checks passed on this database: the lane check (6,374
registers in their columns, 512 pins in their lanes), the SLVT share check
(2.19%), the clock report, the scan shift check (17 chains, 16,948 flops,
1,311 shifts at 100 MHz) and the four-state reset check (no unknown control
output after each of four resets).
