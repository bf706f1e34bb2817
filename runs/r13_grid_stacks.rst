r13: supply stacks staggered under the M9 straps
================================================

Run r10 started detailed routing with 92 global-route edges over the
adjusted capacity (63 at the first route). All of them were horizontal and
lay in the gcell columns under the M9 straps: in the lane and window bands
(y 20 to 40 um) and over the SRAMs (banks 3 and 5, y 65 to 95 um). The grid
put a single-cut stack from M2 to M9 on every crossing of a rail with a strap
of its net, all in the strap's centre column, and four-cut stacks on every
crossing of an SRAM stripe with a strap. Each stack takes M4 and M6 tracks in
its gcell, and over an SRAM M6 is the only horizontal signal layer.

Cause
-----

The stacks were changed on r10's database after the clock tree, with the
placement held, and only global routing was run again (4 threads,
without timing). The counts are edges over the adjusted capacity:

.. list-table:: Global route of r10's placement with changed stacks
   :header-rows: 1

   * - Stacks
     - Edges
     - Where
   * - as in r10
     - 43
     - strap columns, bands and SRAMs
   * - every other rail stack removed (a measurement, not a grid)
     - 17
     - over bank 5
   * - rail stacks all removed (a measurement)
     - 16
     - over banks 4 and 5
   * - rail stacks in two columns 1.0 um apart
     - 15
     - over banks 4 and 5
   * - as above, each SRAM stripe stacked to one strap
     - 5
     - over banks 3 and 5, two in the band
   * - rail stacks in three columns 0.6 um apart, SRAM stacks removed (a
       measurement)
     - 0
     -

The rail stacks alone explain the bands, and the SRAM stacks the rest.

Trial layouts
-------------

Each trial ran the layout from the floorplan on r10's synthesized netlist,
with the grid or placement change alone. Edges are at the first global route
and after repair, when detailed routing starts.

.. list-table:: Trial layouts
   :header-rows: 1

   * - Change
     - First
     - After repair
     - Note
   * - rail stacks in three columns, four-cut SRAM stacks one per stripe
     - 4
     - 2
     - over bank 5 and in the band
   * - as above, SRAM stacks only under the straps away from the pin edge
     - 11
     - 46
     - the far straps over bank 5 overflow instead
   * - first row, with a 50% placement blockage in the channel of banks 4
       and 5 during global placement
     - 3
     - 2
     - the overflow moves over bank 3
   * - as above, in the channels of banks 2 to 5
     - 5
     - 7
     -
   * - as above, in all three channels
     - 78
     - 97
     - the logic moves into the window band
   * - register file, enumerator, selector and quality table held in a region
       east of the SRAM band
     - over 20,000
     - not run
     - their logic stays west and crosses bank 5; setup -417 ps
   * - single-cut SRAM stacks under every strap, not staggered
     - 42
     - 60
     -
   * - single-cut SRAM stacks under every strap, staggered
     - 18
     - 27
     -
   * - single-cut SRAM stacks one per stripe, all stacks staggered
     - 0
     - 2
     - chosen

The first trial moved only the stacks' part from V2 to V7, on the belief that
the V8 via's M8 enclosure spans the strap. It spans only the cut, so the
detailed router reported 31,068 markers between supply shapes (minimum area,
width and step of the V7 via's M8 enclosure). The whole stack now moves, and
its V8 is the kit's plain via, whose M9 square lies inside the strap. The
router then reported no marker between supply shapes.

Fix
---

``flow/pdn.tcl`` builds single-cut SRAM stacks at minimum width, keeps one
stack per SRAM stripe (the straps of its net taken in turn), and moves the
stacks of successive rails and stripes to three columns 0.6 um apart under
each strap. ``flow/route.tcl`` now reads the overflow from the router's
closing summary: with no overflow the router writes no congestion report,
and the old count stopped the stage on the missing file in the chosen trial.

Run r13
-------

One ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on a
clean clone of commit 4b3c445 (layout and sign-off command at 8 threads,
with the DRC deck's own draw of 80 windows). The layout matched the chosen
trial: no edge over the adjusted capacity at the first global route, 2 after
repair, no marker from the detailed router. The sign-off command gave::

   FAIL  electrical   12 of 13 items passed, 1082 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_rst_n
   PASS  grid         7 of 7 items passed, 184 s
   PASS  drc          3 of 3 items passed, 2381 s
   PASS  ir           2 of 2 items passed, 3306 s
   SIGNOFF FAIL seremban_bds (not signed off): 25 passed; failed: electrical; open: goals; ...

Placement's repair had put a slew buffer on ``reg_rst_n``. The clock-tree
stage's port-buffer step therefore saw a buffer at the port and added none,
and repair after the tree removed that buffer, which left the port on the
reset synchronizer's flops. The same step in r10 had found the port on the
flops and buffered it. Commit 8457e0f holds such buffers, as it holds the
port buffers (616 of them in r14). ``runs/r13_signoff/summary.txt`` has the
report lines.

Run r14
-------

The same call on a clean clone of commit 8457e0f, with an empty build
folder. Global routing had no edge over the adjusted capacity at first and 1
after repair, over bank 3 (capacity 4, usage 5 on M6). The detailed router
left no marker, and the ECO stage added 163 hold buffers. The sign-off
command gave **SIGNOFF OPEN** with the read-cycle goal as the only open item,
and every own check passed. ``runs/signoff.csv`` is recorded from this run,
and ``runs/r14_signoff/summary.txt`` has the report lines::

   PASS  electrical   13 of 13 items passed, 864 s
   PASS  grid         7 of 7 items passed
   PASS  drc          3 of 3 items passed, 2317 s
   PASS  ir           2 of 2 items passed, 2999 s
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN seremban_bds (not signed off): 26 passed; open: goals; ...

.. list-table:: r10 against r14
   :header-rows: 1

   * - Figure
     - r10
     - r14
   * - global-route edges over the adjusted capacity, first and after repair
     - 63 and 92
     - 0 and 1
   * - setup slack at SS, sign-off
     - +54.5 ps
     - +68.9 ps
   * - hold slack at FF, sign-off
     - +9.6 ps
     - +10.2 ps
   * - static drop on VDD and VSS
     - 0.81% and 0.84%
     - 0.74% and 0.69%
   * - power on the workload
     - 40.5 mW
     - 40.5 mW
   * - placed and routed cells
     - 79,173 and 89,416
     - 79,227 and 91,417
   * - cell area
     - 14,976 um2
     - 15,177 um2
   * - SLVT share of routed cells
     - 2.93%
     - 2.03%
   * - clk insertion at SS, mean, and port-register skew
     - 280.3 ps, 17.6 ps
     - 298.7 ps, 23.5 ps

The clock tree came out 18 ps longer and its port-register skew 6 ps wider,
within the 30 ps limit. The grid's change holds the topology (each rail
still meets a stack under every strap of its net) and each SRAM stripe now
has one single-cut stack instead of two four-cut ones. The drop fell. Where
the change lowered it was not analysed.

Not done or still open
----------------------

* Detailed routing starts with 1 edge over the adjusted capacity, where none
  was planned. The edge lies over bank 3, where the wires
  from the channel of banks 2 and 3 cross the SRAM on M6. Keeping logic out
  of the channels moved such edges between SRAMs or into the window band.
* The DRC deck checks 80 of the die's 400 windows a draw. On r14's GDS,
  ``signoff run signoff/seremban_bds.toml --only drc --seed 1 -j 2`` ran
  beside the run's own draw, with an output folder of its own, and passed
  (``PASS  drc  3 of 3 items passed, 2920 s``). The two draws checked 134
  windows. Draws 2 to 14 ran later on the same layout built again from the
  same files (``runs/r15_gcell_edges.rst``), and all 15 draws together
  checked 301 windows (``runs/r14_signoff/drc_windows.txt``, written by
  ``flow/drc_windows.py``). The other 99 were not checked on this layout.
  r10's three draws had reached 176 windows of the earlier grid.
* The staggered stacks were judged by the router's own checks and by the
  sign-off command's grid, routing, DRC and IR checks. No separate check
  of the stack geometry was written.
