r10 and r11: make signoff and the release run of commit 00a51e5
===============================================================

Run r10 is one ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` on a
clean clone of commit 00a51e5 with an empty build folder: the layout from
synthesis to GDS and the views, the whole sign-off command with ``--record``,
and the project's own checks. It is the first sign-off with the read-ahead
ring and the list builder's groups across runs (``runs/r08_read_cycles.rst``).
Run r11 is ``signoff run signoff/seremban_bds.toml --release`` on the same
build, with its own output folder. The clone stood outside the project's
workplace, so the lock check had no lock to compare and printed N/A in both;
CI compares it. Three draws of the DRC deck ran on r10's GDS, the run's own
and two with ``--seed``. CI ran on a clean clone of commit c380338, which
differs from 00a51e5 only in documents and run records, with an empty HOME:
``7 passed, 0 failed`` in 21 minutes, with run r11 sharing the machine.

Sign-off
--------

``runs/r10_signoff/summary.txt`` holds the command's lines. The verdict::

   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_max_al16_read_cycles: 28 (at most 27) [open: ...]
   SIGNOFF OPEN seremban_bds (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The worst setup path has moved into the list builder's setup tables, from
``col_lo_q`` to ``run_phase_q`` in ``bds_reg_order``, +54.5 ps at SS. Hold at
FF is bound by a scan path between two ring registers, +9.6 ps. The layout
took the route stage's gate with 63 gcell edges over the adjusted capacity at
the first global route and 92 after repair, and the detailed router left no
violation on signal nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r10
   * - setup WNS at SS, sign-off (ps)
     - +72.0
     - +54.5
   * - hold WNS at FF, sign-off (ps)
     - +10.3
     - +9.6
   * - gcell edges over the adjusted capacity, first and after repair
     - 14 and 11
     - 63 and 92
   * - DRC (judged rules)
     - 0
     - 0
   * - static IR drop, VDD and VSS
     - 0.65% and 0.67%
     - 0.81% and 0.84%
   * - power on the workload (mW)
     - 39.8
     - 40.5
   * - cells after synthesis, placed, routed
     - 59,691, 64,141 and 75,042
     - 74,721, 79,173 and 89,416
   * - utilization once placed
     - 56.21%
     - 62.72%
   * - cell area once routed (um2)
     - 12,764
     - 14,976
   * - SLVT share
     - 2.39%
     - 2.93%
   * - clk insertion at SS, mean; port-register skew at SS (ps)
     - 266.8; 7.7
     - 280.3; 17.6
   * - coverage, lines and branches
     - 98.8% and 98.5%
     - 98.5% and 98.5%
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 19 of 20
   * - level-16 read cycles, worst undisturbed; with the demapper streaming
     - 36 (one-window reader); 46
     - 28; 33

Own checks
----------

The project's own checks ran in the same ``make signoff`` call, and all
passed (``8 passed, 0 failed``, the sign-off command's step counted with
them)::

   check_floorplan: all passed
   check_lanes: PASS, every lane register in its column and every row-bus pin in its lane on build/seremban_bds/6_final.odb
   report_clocks: PASS clk at ss: insertion 261.4 to 301.9 ps, mean 280.3 ps; 1379 port registers within -16.6 ps of the mean (limit 30 ps)
   check_cells: PASS SLVT share: 2617 of 89416 cells SLVT, 2.93%, at most 25% (LVT 86799, RVT 0)
   check_views: PASS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of seremban_bds agree with the routed database in 777 s
   SCAN PASS: 17 chains, 18797 flops, 1426 shifts at 100 MHz
   rst_n alone: 256 clk cycles checked  PASS (dm_ready 1 rb_valid 00 reg_ack 0 rb_tag 0000000000000000)

The floorplan check read 62.72% utilization once placed (at most 66%), the
16 ``clk`` chains of 1,169 or 1,170 flops and the ``reg_clk`` chain of 82.
The whole call took 102 minutes, with the two extra DRC draws and run r11
sharing the machine for its second half.

DRC draws
---------

The DRC deck runs on 80 of the die's 400 windows of 9.815 x 9.585 um. Beside
r10's own draw, ``signoff run signoff/seremban_bds.toml --only drc --seed N -j 2``
ran on r10's GDS for seeds 1 and 2, each with an output folder of its own::

   PASS  drc          3 of 3 items passed, 4858 s     (--seed 1)
   PASS  drc          3 of 3 items passed, 4985 s     (--seed 2)

``runs/r10_signoff/drc_windows.txt`` lists the windows of each draw, written
by ``flow/drc_windows.py`` from the clips in each output folder. Together
the three draws checked 176 of the 400 windows, and none had a judged
marker. The other 224 windows were not checked.

Release run
-----------

Run r11 applied the release bars to the same build (``runs/r11_signoff/summary.txt``)::

   FAIL  goals        3 of 4 items passed, 0 s
           fail bench_max_al16_read_cycles: 28 (at most 27) [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL seremban_bds (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Under the release bars an item on the pending list fails, so the read-cycle
goal that r10 left open fails here, and nothing else does. The record check
compared the run's figures with ``runs/signoff.csv`` from r10 and found all
19 within 2%. The run took 61 minutes while CI and the DRC draws shared the
machine.

Not run or not judged
---------------------

* The lock check printed N/A in the clone; CI runs it on the project's own
  checkout.
* The SRAMs are black boxes in DRC and LVS, and paths through them are timed
  on their typical-only view with a 10% derate, so those slacks are
  estimates.
* The DRC deck judges the rules that stock blocks do not break; 44,759 markers
  in 15 rules that they break were not judged in r10.
