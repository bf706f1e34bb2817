r20: sign-off of the clock-leaf scan order, and why it was not kept
===================================================================

Run r20 is one ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` on a
clean clone of commit 16ce40c, the fixed clock-leaf scan order
(``runs/r18_scan_order.rst``, ``runs/r19_signoff.rst``), with an empty build
folder. It took 59 minutes.

Result
------

The sign-off command gave::

   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_max_al16_read_cycles: 28 (at most 27) [open: ...]
   figures: ... cell_area_um2=14624 wire_length_um=7.9546e+05 power_mw=40.526 period_ns=1.0172 setup_slack_ns=0.035579 hold_slack_ns=0.012781 ...
   SIGNOFF OPEN seremban_bds (not signed off): 26 passed; open: goals; ...

and every own check passed (``8 passed, 0 failed``): floorplan, lanes,
clocks, SLVT share, hand-off views, the scan shift through all 17 chains and
the four-state reset check. ``runs/r20_signoff/summary.txt`` has the lines.
Against r14 and r17, which ran the same netlist and placement with the chains
in their stitched order:

.. list-table:: r20 against r14
   :header-rows: 1

   * - Figure
     - r14, r17
     - r20
   * - hold buffers (tree, route and ECO stages)
     - 10,642
     - 4,419
   * - placed cells at the end, cell area
     - 91,417, 15,176.7 um2
     - 85,098, 14,624.0 um2
   * - setup at SS after extraction
     - +68.9 ps
     - +35.6 ps
   * - hold at FF after extraction
     - +10.2 ps
     - +12.8 ps
   * - power on the workload
     - 40.533 mW
     - 40.526 mW
   * - static drop on VDD
     - 0.74%
     - 0.74%
   * - wire length
     - 792,792 um
     - 795,460 um
   * - gcell edges over the adjusted capacity, first route and after repair
     - 0 and 1
     - 1 and 4

Decision
--------

The order was made to take the hold buffers off the scan links and, with
them, the crowding that the route stage's repair adds before its last global
route. It did the first: 6,223 fewer hold buffers and 6,319 fewer cells. It
did not do the second, and it saved no power: the workload's power came out
0.007 mW lower. On this draw setup came out 33 ps lower and the edges
after repair 4 against 1. Over the draws of r18, setup after detailed routing
and the edges after repair spread as widely with either order, so these two
figures say little about the order itself; but they are the figures that
the block would be handed off with. With no gain in power or routing, a
lower setup margin on the default draw, and a new layout whose DRC windows
would have to be drawn again (r14's draws have checked 301 of 400), the order
was taken out again, and the flow is that of r14. ``runs/signoff.csv`` keeps
r14's figures, and the layout of r14 and r17 stays the block's.
