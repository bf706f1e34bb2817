r18: hold buffers on the scan links, and the last global-route edge again
=========================================================================

Runs r14 and r17 started detailed routing with one gcell edge over the
adjusted capacity, after the route stage's repair; the first global route
had none. This record reads what the repair puts in before that last route,
finds that most of it is hold buffers on scan links, and changes the order of
the scan chains (``flow/scan_order.tcl``, commit 416c598). It also records
the trials of the global-route residue that did not land. Run r19 signed off
the first version and failed on the function (``runs/r19_signoff.rst``); run
r20 signed off the fixed one, which was then taken out again
(``runs/r20_signoff.rst``).

All layouts here start from the synthesized netlist and floorplan of r14
(commit 8457e0f's layout inputs, unchanged since) and ran in work copies at
2 to 8 threads. Draw 1 is the default global placement; draws 2 to 5 are
``-random_seed`` 2 to 5.

What the route stage puts in
----------------------------

Counted on r14's routed database by following each hold buffer to the pin
that it serves:

.. list-table:: Hold buffers of r14 by the pin they serve
   :header-rows: 1

   * - Pin
     - Hold buffers
   * - scan input (SI) of a flop
     - 8,020
   * - data input (D) of a flop
     - 1,207
   * - SRAM write data, address and enables
     - 521
   * - other logic, and cells whose chain ends at a port
     - 899
   * - all
     - 10,647

The clock-tree stage put 4,348 of them in, the route stage 6,131 (of which
5,801 in its last round, on slacks between 0 and its 15 ps margin), and the
ECO stage 163. A shift path is a flop's QN wired to the next flop's SI. The
chains are stitched in a snake by location after global placement, before
the tree exists, so successive flops often hang on different clock leaves
and behind different clock gates. One path read at FF on r14's database,
for example, launched at 174.2 ps behind one gate and captured at 208.8 ps
behind another: 35 ps of skew against a 30 ps clock to QN, which a
16.5 ps buffer then mended.

Change
------

Once the tree is built, each chain keeps its flops, its length, its first
link and its last flop, and takes the others in a new order: the flops on one
clock leaf net stand together, the leaves follow in the order in which the
snake first reaches them, and within a leaf each next flop is the nearest one
left, starting from the last flop of the leaf before. Buffers and inverter
pairs that placement's repair had put on old links and that feed nothing
afterwards are taken out (30 to 40 a layout). Two other orders were tried
first: leaves in the order of their flops' mean place in the snake gave
73,200 um of links (r14's draw), and flops in snake order within a leaf
45,300 um. The first version also moved each chain's last flop, and with it
functional loads that shared a buffer with the scan output; run r19 found
that (``runs/r19_signoff.rst``), and the landed version leaves the last flop
and its path to the scan output as they are.

On r14's placement (draw 1), built again in a work copy with the landed
version:

.. list-table:: r14's placement with the chains in clock-leaf order
   :header-rows: 1

   * - Figure
     - r14
     - Clock-leaf order
   * - runs of flops on one clock leaf, 16 ``clk`` chains and one ``reg_clk``
     - 8,110
     - 1,811
   * - flop-to-flop distance of the chains
     - 27,698 um
     - 34,182 um
   * - hold buffers from the tree stage, the route stage and the ECO stage
     - 4,348, 6,131 and 163
     - 1,724, 2,430 and 265
   * - placed cells at the end (cell area)
     - 91,417 (15,176.7 um2)
     - 85,098 (14,624.0 um2)
   * - setup at SS after the tree stage's repair (flow's estimate)
     - +34.9 ps
     - +24.9 ps
   * - gcell edges over the adjusted capacity, first route and after repair
     - 0 and 1
     - 1 and 4
   * - setup and hold after the ECO stage (flow's estimate)
     - +48.0 ps and +10.8 ps
     - +22.9 ps and +12.0 ps

The hold buffers fell by 60%, and the routed cells by 7%. After repair, two
edges lie over bank 3 at its west strap column (x = 87.2 to 88.4 um,
y = 83.8 um), one at the top of the lane band and one in the lanes. The
first version on the same placement had left one, in the ring band: the
counts follow the draw, as below.

The last edge
-------------

Global routing alone, run again on the after-repair placements of three
draws (draw 1 is r14; draws 2 and 3 as r15's trial with repair in an
incremental session left them), reproduced r14's count and gave 3 and 4 on
the others. Supply-stack changes were measured there by editing the grid on
those databases (measurements, not layouts):

.. list-table:: Edges over the adjusted capacity, global route alone, draws 1 / 2 / 3
   :header-rows: 1

   * - Grid
     - Edges
   * - as built
     - 1 / 3 / 4
   * - rail stacks kept on every other crossing
     - 0 / 2 / 0
   * - no rail stacks
     - 0 / 0 / 3
   * - SRAM stacks moved onto gcell edges
     - 0 / 2 / 0
   * - both of the above
     - 2 / 3 / 0
   * - every stack on a gcell edge
     - 3 / 2 / 0

None of them gave none in every draw, so none went into a layout. Halving
the rail stacks would also have raised the drop, which r17 read at 0.74% on
VDD. On r14's placement this probe's one edge lay at the top of the lane
band (x = 64.98 um, y = 28.50 um), not over bank 3 as in the route stage.
Tearing up the 15 nets through it and routing them again in an incremental
session, three times, gave the same route and the same edge each time.

Whole layouts from placement, with the chains in clock-leaf order, counted
at the route stage (first global route / after repair), with setup and hold
after detailed routing before the ECO stage. These trials ran with the first
version of the order, which moved each chain's last flop; their routing
stands for the landed version's, their function does not:

.. list-table:: Route-stage counts by draw
   :header-rows: 1

   * - Layout
     - Draws
     - Edges, first
     - Edges, after repair
     - Setup / hold (ps)
   * - r14's flow (r15)
     - 1, 2, 3
     - 0, 0, 0
     - 1, 6, 7
     - +48.0 / -3.7 (draw 1)
   * - clock-leaf order
     - 1, 2, 3
     - 2, 0, 0
     - 1, 4, 0
     - +29.9 / -6.3, +56.8 / +7.2, +26.5 / +7.7
   * - clock-leaf order, repair in an incremental route session
     - 1, 2, 3
     - 2, 0, 0
     - 1, 1, 0
     - +30.7 / -2.2, +52.9 / +6.3, +25.4 / +8.2
   * - clock-leaf order, ring from lane 11
     - 1, 2, 3
     - 7, 2, 0
     - 8, 1, 0
     - +25.5 / +2.9, +50.7 / +8.0, +52.0 / -0.9
   * - clock-leaf order, ring from lane 8
     - 1 to 5
     - 0, 1, 0, 1, 0
     - 0, 0, 0, 3, 0
     - +51.4 / +10.8, +45.8 / +5.0, +28.0 / +4.9, +58.5 / +9.7, +47.2 / +4.4

The ring was moved west because the read data of all six banks cross bank 5
and bank 3 in the rows of the SRAMs' read pins (the lowest 36.6 um of each
SRAM, where ``rd_out`` leaves): across bank 3 there, r14's routed M6
carried 58 to 67 wires in each 6 um of height, 62 to 71% of its tracks,
against 13 to 44% in the 6 um bins above y = 104 um. A wire count puts the
clusters' best place near x = 70 to 90 um, west of their centre at about
118 um.

To tell margin from chance, the same global route alone was run with the M4
and M6 adjustments at 0.15 and 0.20 in place of 0.10 (edges, with where
most of them lie):

.. list-table:: Edges at stricter adjustments
   :header-rows: 1

   * - Layout
     - Draws
     - M4 and M6 at 0.15
     - at 0.20
     - Where
   * - r14's flow
     - 1, 2, 3
     - 8, 18, 14
     - 15, 27, 49
     - over banks 5 and 3, ring band
   * - clock-leaf order
     - 1, 2, 3
     - 13, 16, 24
     - 17, 36, 44
     - over banks 5 and 3, ring band
   * - clock-leaf order, ring from lane 11
     - 2, 3
     - 2, 14
     - 28, 23
     - lane band, over bank 3
   * - clock-leaf order, ring from lane 8
     - 1, 2, 3
     - 17, 21, 3
     - 54, 57, 35
     - lane band

Moving the ring west emptied the SRAM rows but filled the top of the lane
band, where the ring's wires to the east lanes run; detailed-route wire
length stayed between 776,000 and 806,000 um in every layout. It moved the
crowding rather than removing it, and it did not land. The clock-leaf order
did not change the margin either way.

Outcome
-------

The clock-leaf order of the scan chains landed for its hold buffers and
cells (commit 416c598, and its fix after run r19), and run r20 signed it off
with SIGNOFF OPEN on the read-cycle goal alone. Its route stage started
detailed routing with four gcell edges over the adjusted capacity, it saved
no power, and its setup margin on the default draw was 33 ps below r14's, so
it was taken out again and r14's layout stays (``runs/r20_signoff.rst``).

Over twenty layouts and probes in r15 and here, the edges left after repair
are one track over, in places that change from draw to draw: over the read-pin rows of banks 3
and 5, in the ring band and at the top of the lane band. The layout is close
to the router's adjusted capacity in those three places at once, and no
change tried here gave none in every draw. The item stays open.

DRC draws
---------

Six more draws of the DRC deck ran on r14's layout, in the main build, whose
GDS equals r17's (``runs/r17_rebuild.rst``), two to four side by side, each
with its own output folder::

   signoff run signoff/seremban_bds.toml --only drc --seed 15 -j 3 --out DIR

Each passed::

   --seed 15 PASS  drc          3 of 3 items passed, 2408 s
   --seed 16 PASS  drc          3 of 3 items passed, 2460 s
   --seed 17 PASS  drc          3 of 3 items passed, 2052 s
   --seed 18 PASS  drc          3 of 3 items passed, 2033 s
   --seed 19 PASS  drc          3 of 3 items passed, 2604 s
   --seed 20 PASS  drc          3 of 3 items passed, 2867 s

With the run's own draw and ``--seed`` 1 to 14 (``runs/r15_gcell_edges.rst``),
the 21 draws checked 309 of the 400 windows
(``runs/r14_signoff/drc_windows.txt``, listed by ``flow/drc_windows.py``);
these six added 8. Of the 91 windows never checked, 68 lie more than half
over an SRAM, counted from the SRAMs' outlines on the grid of 25 x 16
windows. In 21 draws 13 of the 81 such windows were drawn, against 296 of
the 319 others: the command's draw seldom falls on the SRAMs, so more draws
add little there.

