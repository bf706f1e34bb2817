r01: trial placement at full size
=================================

The first pass of the whole block through synthesis, floorplan and placement,
with ``CANDIDATES`` at the planned 48. The RTL was that of commit 9c50144 with
the 16-bit scrambling identity, and the flow that of commit b52079c, run by
``make place`` at 8 threads.

Synthesis gave 60,154 standard cells and 17,164 flops, against the plan's
estimate of about 50,000 cells and 13,400 flops. The quality table (3,083
flops) and the candidate table (2,635 flops) account for most of the
difference. The floorplan sized the core from the flop count with every flop
counted as ``SDFHx1``, which gave a core of 237.60 x 146.88 um instead of the
planned 217 x 135 um, and the lane pitch followed at 3.564 um.

::

   utilization 57.89 % (cells, taps and macros over 34898.7 um2 of core)
   placed cells 64328, 11646.2 um2 (no taps), of them 17164 flops and 2094 buffers
   setup at SS: WNS 87.5 ps, TNS 0.0 ps
   hold at FF: WNS -8.7 ps, TNS -1508.9 ps

Hold at FF is measured with ideal clocks before the tree, and the misses are
input ports with a minimum delay of 0 into registers. The congestion read of
the placed design showed 315 grid edges over their adjusted capacity in the
read-window and align band (x 60 to 180 um, y 10 to 50 um), not at the mouths
of the SRAM channels, so no soft blockage was added there.

Decision: the placed count of 64,328 is far above the estimate of 50,000, so
``CANDIDATES`` goes to 44, the lowest setting the specification accepts. The
range cannot reach 50,000: the four entries saved are worth about 800 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - r01
   * - flops
     - 13,400
     - 17,164
   * - standard cells after synthesis
     - about 50,000
     - 60,154
   * - placed cells
     - about 50,000
     - 64,328
   * - core (um)
     - 217 x 135
     - 237.60 x 146.88
   * - setup WNS at SS (ps)
     - 0 or better
     - +87.5

Not checked in this run: the early sign-off (run on the previous netlist
only), the clock tree, routing and the equivalence check of this netlist.
