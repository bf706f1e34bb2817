r26 and r27: the ID change's placement, and the placement density
=================================================================

Run r26 is one ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` on a
clean clone of commit 42ec13e, which raised ``ID`` to 0x42445302 and changed
nothing else in the RTL. It signed off, but its route started with gcell
edges over the adjusted capacity, where r25 had none. Run r27 is three probes
of placement through global routing that found the cause and the fix.

Cause
-----

The one constant moved global placement. The route stage then read::

   route: global route: 11 gcell edges over capacity at first, 64 after repair

51 of the 64 edges are on M2 and 13 on M6, all horizontal, between y = 20 and
40 um and x = 60 and 180 um: the top of the lane columns and the bottom of
the ring regions, which start at 32 um. The congestion read at the end of
placement, a global route of the placed cells, already gave 1,497 edges over
the adjusted capacity there, against 47 for r25's placement. Cell area in
bins of 20 x 5 um over those lanes showed why:

.. list-table:: Cell area in 20 x 5 um bins, x 60 to 180 um
   :header-rows: 1

   * - Rows
     - r25 placed
     - r26 placed
     - r25 after repair
     - r26 after repair
   * - y 25 to 30 um
     - 39 to 61%
     - 73 to 81%
     - 42 to 63%
     - 78 to 87%
   * - y 35 to 40 um
     - 71 to 80%
     - 86 to 92%
     - 76 to 84%
     - 93 to 97%

In r26 the ring's capture and select logic, held in its regions, sat at the
bottom of them, 5,795 cells in y 32 to 45 um against 4,441 in r25, and the
lane logic below packed more tightly too. The route's repair then resized
1,926 cells and added about 5,400 hold buffers, and in those rows M2 ran
over the tracks that the adjustment leaves it. The placement density was
0.66, ten points over the target utilization of 0.56, so global placement
let those bins fill far past the rest of the core.

Probes, r27
-----------

Each probe reused r26's synthesis and floorplan (or r25's, for the last) and
ran placement, the tree and the route stage with the flow of 42ec13e and one
change. Edges are over the adjusted capacity.

.. list-table::
   :header-rows: 1

   * - Probe
     - Netlist
     - Congestion read at placement
     - Route, first and after repair
     - Setup and hold after the route stage
   * - r26, density 0.66
     - 42ec13e
     - 1,497
     - 11 and 64
     - +44.9 ps, +3.8 ps
   * - ring logic padded by one site each side
     - 42ec13e
     - 78
     - 1 and 2
     - +62.9 ps, +9.6 ps (after repair)
   * - density 0.62
     - 42ec13e
     - 46
     - 0 and 0
     - +48.0 ps, +10.1 ps
   * - density 0.62
     - bdd707f (r25)
     - 70
     - 0 and 0
     - +39.7 ps, -2.5 ps

The density of 0.62 gave no edge at either route of both netlists, and on the
ID change's netlist it reached GDS with setup +47.5 ps at SS and hold +12.5 ps
at FF after the ECO stage. Padding the ring's logic spread the regions but
left edges. Commit 1fafbdf sets the density six points over the target
utilization in place of ten. Run r28 is the layout of that commit
(``r28_release.rst``).

Sign-off of r26
---------------

Detailed routing finished with no violation, and r26 signed off::

   route: detailed route: 0 violations on signal nets, 0 between supply shapes alone, every net routed
   final: setup at SS: WNS 44.8 ps, TNS 0.0 ps
   final: hold at FF: WNS 10.8 ps, TNS 0.0 ps
   figures: ... synth_cells=75081 ... cell_area_um2=15140 wire_length_um=7.6682e+05 power_mw=40.389 period_ns=1.0172 setup_slack_ns=0.050754 hold_slack_ns=0.008407 ...
   SIGNOFF PASS seremban_bds: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with every own check passed (``8 passed, 0 failed``). It is not the release
layout, since its route started with 64 edges over the adjusted capacity.

What went unchecked
-------------------

The probes ran one placement each, so the density's margin against other
netlists is shown on two netlists only. The probes' thread counts (4 and 6)
differ from the flow's 8; r28 repeated the density on 8 threads.
