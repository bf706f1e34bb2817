r06: layout and sign-off after the second review's fixes
=========================================================

The second review's cases S1 to S5 (Seremban-BDS design review table,
section Second review) changed the RTL after the freeze: dispatch raises the
abort only on a found-DCI trip, the input buffer holds a beat until its set
is armed, the enumerator divides by M_max, the register port holds off
accesses after a ``clk`` reset until its handshake is answered, and REGs are
numbered by interleaver column and row. The outline and every layout script
stayed as they were. ``make all`` at 8 threads built the layout of commit
6f54f7d in 6 minutes, and the whole sign-off ran with ``--record`` on a clean
clone of that commit (46 minutes)::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS seremban_bds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path is new. It runs from ``col_q`` to ``e1_phase_q`` in
``bds_reg_order``, the bank phase of the REG numbering (a residue of the
interleaver column, an add of the row and a multiply, each modulo 6), and
has 72.0 ps at SS. Hold is bound by ``reg_addr[8]`` into the register port
at FF, as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04/r05
     - r06
   * - setup WNS at SS, sign-off (ps)
     - +86.0
     - +72.0
   * - hold WNS at FF, sign-off (ps)
     - +10.2
     - +10.3
   * - overflow after global-route repair (edges)
     - 66
     - 11
   * - DRC (judged rules)
     - 0
     - 0
   * - static IR drop, VDD and VSS
     - 0.70%
     - 0.65% and 0.67%
   * - power on the workload (mW)
     - 39.3
     - 39.8
   * - placed cells, and once routed
     - 63,100 and 71,458
     - 64,141 and 75,042
   * - scan flops in the chains
     - 16,948
     - 17,247
   * - cell area once routed (um2)
     - 12,266
     - 12,764
   * - port-register skew at SS, clk (ps)
     - 14.6
     - 7.7
   * - coverage, lines and branches
     - 98.6%, 98.3%
     - 98.8%, 98.5%

The project's own checks passed on the same database (``make
check-floorplan check-lanes check-clocks check-cells scan-check x-check``):
floorplan, lanes (6,374 registers in their columns, 512 pins in their lanes),
clocks (clk insertion 266.8 ps mean at SS, port registers within 7.7 ps of the
mean), SLVT share (2.39%, 1,793 of 75,042 cells), scan shift (17 chains,
17,247 flops) and four-state reset. CI (``.ci/run``) passed in a clean clone
of the same commit with an empty HOME in 16 minutes: 7 passed, 0 failed.

An earlier build of the first four fixes alone (commit 3dbd3bf) stopped at
the route stage's gate with 178 global-route edges over capacity (at most
100) in one gcell column at x = 115 um, in the lane band. The numbering
change followed before that layout was looked at further, and the rebuilt
netlist left 11 edges over capacity, so the cause was not traced.

Caveats as in r04: the DRC deck ran on 80 of the die's 400 windows, the SRAMs
are black boxes in DRC and LVS, and paths through them rest on a typical-only
view. The rtl check rests 14 of 53,151 compare points on random cycles. In
the control draw of the mutants, 17 of 20 were caught. Two survivors are the
ones listed since r04 (an assembler register read only when it equals the
unmutated value, and a REG-order setup register proved equal wherever it is
read). The third loaded ``SS_MAX_CANDIDATES`` of set 0, search space 1 on
every write to set 0. The bench now reads every configuration word of both
sets after all were written, and that mutant fails ``+test=slow_host``
(commit 638a01e, after this run).
