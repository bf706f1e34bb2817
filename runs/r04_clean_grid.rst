r04: clean grid, frozen outline and the ECO stage
=================================================

The layout of commit 22151fe, built by ``make all`` at 8 threads, with the
reworked grid, the outline fixed at RTL freeze (die 245.376 x 153.360 um),
and the scripted ECO stage between routing and the final database. The whole
sign-off ran with ``--record`` on a clean clone of that commit (34 minutes).

The three causes of r03's failures were fixed as follows:

* Grid, drop and DRC. The SRAM grid now stacks the M4 supply stripes up to
  each crossing M9 strap with four-cut arrays at a 0.114 um pitch, the rails
  get single-cut stacks to M9, and M8 straps are centred on rails and built
  after the stacks exist. The router's check of the grid alone went from
  69,269 markers to 0, and both nets pass ``check_power_grid``.
* Hold. The ECO stage put 66 buffers at 53 pins, with a 20 ps margin on the
  SRAM inputs, and rerouted 90 nets.
* The outline grew by 2.9% from r03's core, to 56% of r03's placed area.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - setup WNS at SS, sign-off (ps)
     - +88.7
     - +86.0
   * - hold WNS at FF, sign-off (ps)
     - -17.2
     - +10.2
   * - router markers on supply shapes
     - 69,269
     - 0
   * - DRC (judged rules)
     - 804
     - 0
   * - static IR drop
     - not run (grid in pieces)
     - 0.70% (4.9 mV)
   * - power on the workload (mW)
     - 39.6
     - 39.3
   * - placed cells, routed
     - 72,336
     - 71,458
   * - utilization once routed
     - 59.99%
     - 57.97%
   * - clock skew, port-register skew (ps)
     - 
     - 26.1, 16.6

::

   PASS  slack  42 of 43 items passed
   PASS  ir     static, with ideal supplies: VDD over its 29 pin shapes on M9
   PASS  drc    45936 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL seremban_bds (not signed off): 24 passed; failed: grid, ir, drc, slack, record

Every check that judges the design passed. The five failures were the
pending rows for grid, ir, drc, slack and record, under which nothing failed
any more; sign-off requires such rows to be removed, and they were. The
summary is in ``r04_signoff/summary.txt``.

The project's own checks passed on this database: floorplan, lanes (6,374
registers in their columns, 512 pins in their lanes), clocks (insertion 291
ps at SS, port registers within 14.6 ps of the mean), SLVT share (2.08%),
scan shift (17 chains, 16,948 flops) and four-state reset.

Caveats: the DRC deck ran on 80 of the die's 400 windows, the SRAMs are black
boxes with their LEF pins in LVS and DRC, and timing through the SRAMs rests
on their typical-only view with a 10% derate, so those paths are estimates.
The two control mutants that survive (a row-assembler register that is only
read when it equals the unmutated value, and REG-order setup registers
proved equal wherever they are read) change no output.
