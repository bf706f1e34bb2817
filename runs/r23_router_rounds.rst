r23: thinner SRAM stacks, and where the global router stops
==========================================================

Runs r14 and r17 start detailed routing with one gcell edge over the adjusted
capacity. This study measured two more causes on the placements after repair,
where the route stage runs its last global route. Neither gave a change of
the flow, so the layout of r14 stays.

Every probe ran the route stage's global route alone, with its layers,
adjustments and constraints, at 2 threads, on three placements after repair:
r14's (built again from b98fe53, identical to r14) and the draws of
``-random_seed`` 2 and 3 from ``runs/r15_gcell_edges.rst``. Stricter M4 and
M6 adjustments (0.15 and 0.20 in place of 0.10) show how close each placement
stands to the limit. Edges are over the adjusted capacity.

SRAM supply stacks
------------------

Each SRAM has 110 VDD and 110 VSS stripes on M4, 0.768 um apart, all in one
port of its supply pins, and the grid puts one single-cut stack on each. The
probes kept the stacks of one stripe in two, or one in four, and removed the
rest (5,016 or 7,500 shapes), with the placement unchanged.

.. list-table:: Edges over the adjusted capacity (r14, seed 2, seed 3)
   :header-rows: 1

   * - SRAM stacks
     - M4 and M6 at 0.10
     - at 0.15
     - at 0.20
   * - every stripe (r14's grid)
     - 1, 3, 4
     - 8, 18, 14
     - 15, 27, 49
   * - one stripe in two
     - 0, 2, 0
     - 5, 21, 23
     - 30, 27, 44
   * - one stripe in four
     - 0, 1, 0
     - 7, 22, 13
     - 21, 26, 35

At 0.10 every edge left with thinner stacks lies in the ring, lane or window
bands, where the change removed nothing. At 0.15 and 0.20 the edges over the
read-pin rows of banks 3 and 5 stayed: 1 to 20 in each probe with thinner
stacks, against 3 to 24 with every stack, with no order between the three
grids. The through-traffic of read data on M6 fills those rows, not the
stacks, so the grid was not changed.

The router's rounds
-------------------

In every probe and in the route stage itself, the router's extra rounds end
after the sixth once no edge is short of tracks, whatever is left over the
adjusted capacity. The route stage's last global route in r14::

   [INFO GRT-9038] Overflow: 9 tracks on 9 gcell edges, 0 edges short of tracks.
   [INFO GRT-0102] Start extra iteration 5/50
   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   [INFO GRT-0102] Start extra iteration 6/50
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The first global route reached 0 in its fifth round and stopped there. With
M4 and M6 at 0.20 the rounds went 944, 336, 101, 34 and 15, and the route
still ended after the sixth with 15. ``-congestion_iterations 100``,
``-early_end 0`` and ``-keep_to_tracks`` gave the same rounds and the same
result. Routing the nets through an edge again incrementally, with that
gcell's capacity cut by half or a fifth, raised the count from 1 to 2: the
router warns that an incremental route only reroutes changed nets and cannot
remove overflow that is already there.

So the count that detailed routing starts with is what six rounds reach from
a fresh route. It is 0 when the route converges within five, as at the first
global route of r14, and a few edges otherwise, at places that change with
every placement change. Each such edge still has free tracks, and the detailed
router left no marker in r14, r17 or r20.

Not done
--------

No whole layout ran with thinner stacks, and the drop with them was not
measured. The probes ran without the route stage's repair, so their
placements are the three above and no new draw.
