r15: the last global-route edge, and stack columns on gcell edges
=================================================================

Run r14 started detailed routing with one gcell edge over the adjusted
capacity, after the repair on global routes (none at the first global
route). This record reads that edge, measures what the supply stacks cost the
router, and tries a change of the grid. The change did not land: the layout
as of r14 stays, and so does its one edge.

All layouts here ran on the replaced machine from the synthesized netlist of
commit b98fe53, whose layout inputs are those of r14 (later commits changed
records and documents only). Built again there at 8 threads, the layout gave
r14's figures: no edge over at the first global route and 1 after repair,
setup +47.8 ps at SS and hold +10.8 ps at FF after the ECO stage, 91,417
routed cells of 15,176.7 um2.

The edge
--------

The router's congestion report after repair names one horizontal edge, at
the gcell (89.49, 88.92) to (90.06, 89.49) um, over bank 3, capacity 4 and
usage 5. Over an SRAM, M6 is the only horizontal signal layer. The five nets
on it carry read data of banks 0 and 1 (for example ``rd_out[76]`` and
``rd_out[77]`` of bank 1, ``rd_out[77]`` and ``rd_out[87]`` of bank 0) from
the SRAMs' west pin edges to the read-ahead ring's select cells at x 142 to
154 um and y 49 to 62 um, 16 loads each, so they cross banks 1 to 4. The
edge's east end, x = 90.06 um, carries the M6 pad (x 90.057 to 90.111 um) of
a VDD stack of an SRAM supply stripe, in the west column of the strap at
x = 90.684 um.

The router's gcells are 0.57 um squares from the die's origin (430 by 269).
The stack columns stand 0.6 um apart about each strap's centre, and the
straps stand every 8.307 um, so the columns fall at every phase of the gcell
grid.

Measurement
-----------

Global routing alone on r14's clock-tree database (layers and adjustments as
in the route stage, 4 threads), with every stack column moved as a whole in
x, and nothing else changed. This is a measurement, not a layout: moved
after placement, a stack may touch cell pins, and a column could stand up to
1.0 um from its strap's centre, off the strap (the grid rule tried below
keeps 0.7 um). The probe read no constraints, so its route weighs no net by
slack; that is why r14's columns count 1 edge here and none at the route
stage's first route. Resources are the router's derated totals.

.. list-table:: Stack columns against the gcell grid
   :header-rows: 1

   * - Columns
     - M4 resources
     - M6 resources
     - Edges over
   * - as in r14 (0.6 um apart about the strap's centre)
     - 863,357
     - 853,478
     - 1
   * - on three neighbouring gcell edges
     - 866,256
     - 863,236
     - 0
   * - on three neighbouring gcell centres
     - 854,389
     - 817,886
     - 2

A pad on a gcell's centre costs the two edges of that gcell; a pad near a
gcell edge costs that edge alone. Columns on gcell edges give M6 1.1% more
resources than r14's, and columns on gcell centres 4.2% fewer.

Trial layouts
-------------

Each trial ran the layout from the floorplan with the one change. Edges are
counted at the first global route and after repair. Setup and hold are those
of the route stage before the ECO stage.

.. list-table:: Trial layouts
   :header-rows: 1

   * - Change
     - Placement setup (ps)
     - First
     - After repair
     - Setup / hold after detailed route (ps)
   * - none (r14's layout)
     - +87.2
     - 0
     - 1
     - +48.0 / -3.7
   * - stack columns at gcell centres, kept 0.08 um from gcell edges
     - +54.7
     - 6
     - 10
     - +42.0 / -6.3
   * - stack columns on gcell edges, kept 0.06 um from gcell centres and
       within 0.7 um of the strap's centre
     - +48.7
     - 5
     - 11
     - +25.0 / -1.5
   * - as above, at 4 threads in place of 8
     - +48.7
     - 5
     - 11
     - +25.0 / -1.5
   * - r14's grid, placement with ``-routability_driven``
     - +87.2
     - 0
     - 1
     - +48.0 / -3.7
   * - r14's layout, the router's rounds given as ``-congestion_iterations 50``
     - (route stage only)
     - 0
     - 1
     -

With the columns on gcell edges no edge over an SRAM was left, but the
placement was another one: after the clock tree setup stood at -286 ps
against r14's -36 ps, and the 11 edges after repair lay in the lane and
window band (y 20 to 37 um) beside stack columns, where r14's placement had
none. The thread count changed nothing. Placement with
``-routability_driven`` gave the same layout as without it, since the placer
already judges global routes in its rounds. Given a number of rounds, the
router still stopped after its sixth round with the one edge.

Placement draws
---------------

Since each grid gave one placement, both grids were judged over three draws
of global placement (``-random_seed`` 1, which is the default draw, 2 and 3;
4 threads), each with the route stage as it stands (a full global route after
repair) and with the repair inside an incremental route session, which keeps
the first route of the nets that repair leaves alone. Counts are edges over
the adjusted capacity, at the first global route and after repair.

.. list-table:: Edges over the adjusted capacity by placement draw
   :header-rows: 1

   * - Grid
     - Draw
     - First
     - After repair, full route
     - After repair, incremental
   * - r14's columns
     - 1 (r14)
     - 0
     - 1
     - 2
   * - r14's columns
     - 2
     - 0
     - 6
     - 1
   * - r14's columns
     - 3
     - 0
     - 7
     - 4
   * - columns on gcell edges
     - 1
     - 5
     - 11
     - 8
   * - columns on gcell edges
     - 2
     - 1
     - 4
     - 1
   * - columns on gcell edges
     - 3
     - 0
     - 0
     - 1

A step after repair that cut another 30% of the capacity in the gcells
around each edge left over and routed again, up to three rounds, made r14's
draw worse: 1 edge, then 3, 10 and 16, most of them at the west pin edge of
bank 3, since the count is then taken against the lower capacity. It was
stopped before detailed routing.

The edges left after repair are one track over the adjusted capacity each,
with free tracks, at places that change from draw to draw: over bank 3, in
the channels between the SRAMs, below them, and in the lane and window band. Neither grid nor either way
of routing after repair gave none in every draw. The incremental session
halved the mean with r14's columns (from 4.7 to 2.3) but gave r14's own draw
2 edges in place of 1. The detailed router left no marker in any of these
layouts.

Outcome
-------

None of these changes landed, and r14's layout with its single edge over
bank 3 stays. The stack columns on gcell edges are the better grid by the
router's own count of resources, but over three placement draws they left as
many edges after repair as r14's columns. Choosing the one draw that gave
none would pick a placement by luck, not mend a cause, so it was not done.
The edge is over the adjusted capacity only: the router reported free tracks
on it, and the detailed router left no marker.

DRC draws
---------

The DRC deck checks 80 of the die's 400 windows a draw. On the layout built
again here, whose GDS comes from the same files as r14's, draws 2 to 14 ran
with their own output folders, up to four side by side, for example::

   signoff run signoff/seremban_bds.toml --only drc --seed 2 -j 4 --out DIR

Each passed::

   --seed 2  PASS  drc  3 of 3 items passed, 1767 s
   --seed 3  PASS  drc  3 of 3 items passed, 2279 s
   --seed 4  PASS  drc  3 of 3 items passed, 1862 s
   --seed 5  PASS  drc  3 of 3 items passed, 1864 s
   --seed 6  PASS  drc  3 of 3 items passed, 2023 s
   --seed 7  PASS  drc  3 of 3 items passed, 2150 s
   --seed 8  PASS  drc  3 of 3 items passed, 2170 s
   --seed 9  PASS  drc  3 of 3 items passed, 1715 s
   --seed 10 PASS  drc  3 of 3 items passed, 1673 s
   --seed 11 PASS  drc  3 of 3 items passed, 1665 s
   --seed 12 PASS  drc  3 of 3 items passed, 1892 s
   --seed 13 PASS  drc  3 of 3 items passed, 1906 s
   --seed 14 PASS  drc  3 of 3 items passed, 1949 s

With the run's own draw and ``--seed 1`` of r14, the 15 draws checked 301
of the 400 windows (``runs/r14_signoff/drc_windows.txt``). The last six
draws added only 21 windows, since the draws seldom fall on the windows
over the SRAMs. Of the 99 windows never checked on this layout, 71 lie more
than half over an SRAM, where the grid's SRAM stacks and the M5 to M7 wires
across the SRAMs were therefore checked only in part. The SRAMs stay black
boxes in every draw. Run r17's own draw, on a third build from the same files, chose
the same 80 windows as r14's, and its routed DEF and GDS equal those that
these draws ran on (``runs/r17_rebuild.rst``).
