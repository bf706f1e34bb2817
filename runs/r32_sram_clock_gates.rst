r32: SRAM clocks gated by bank access
=====================================

Run r32 built the layout of commit c66b83e from synthesis to the final
database (``make all NUM_THREADS=8``, in a work copy with an empty build
folder) and ran ``signoff run signoff/seremban_bds.toml --only power,goals``
on it. The commit puts a clock gate in front of each SRAM's clock pin, enabled
by the bank's ``ce_in``, and places the gate at the pin in place of the leaf
buffer that clocked the SRAM before (``flow/cts.tcl``).

Cause
-----

Run r31 found 15.87 mW of the block's 41.51 mW in the SRAMs' clock pins, which
the SRAM view charges on every edge whether or not ``ce_in`` is high. Each
bank is accessed in 13.93% of the workload's cycles.

Result
------

::

   fail logic_power_mw: 13.471 (at most 12.5)
   figures: power_mw=27.535 logic_power_mw=13.471

``power_mw`` meets its goal. The SRAMs' Liberty power fell from 16.92 to
3.26 mW, close to the 2.2 mW that the access rate predicts for the clock pin
plus the 1.05 mW of leakage and pin power. Before and after by unit and kind,
in mW, from ``flow/power_table.py`` on r31 and r32 (Liberty power only, so the
specification's 10.8 mW for the SRAMs is in neither column):

.. code-block:: none

   =====================  ======  ======  =======
   unit or kind           before  after   change
   =====================  ======  ======  =======
   register port          0.011   0.011   -0.000
   registers              0.296   0.304   +0.008
   input buffer           0.573   0.571   -0.002
   CCE store              16.928  3.273   -13.656
   quality table          0.981   0.991   +0.010
   enumerator             0.338   0.335   -0.002
   selector               0.371   0.371   -0.000
   dispatch               0.460   0.465   +0.005
   list builder           1.090   1.078   -0.012
   Gold generator         0.085   0.084   -0.001
   assembler ring         0.186   0.187   +0.000
   lanes                  2.309   2.349   +0.040
   assembler, other       1.438   1.416   -0.022
   reset synchronizers    0.003   0.003   -0.000
   clock tree             4.719   4.395   -0.324
   hold buffers           0.480   0.479   -0.001
   scan links             0.000   0.000   -0.000
   ports                  0.440   0.422   -0.018
   all: SRAM              16.924  3.264   -13.660
   all: clock tree        4.719   4.395   -0.324
   all: flops             6.615   6.562   -0.054
   all: hold, scan        0.070   0.077   +0.007
   all: hold, functional  0.410   0.402   -0.008
   all: logic             1.970   2.035   +0.064
   all                    30.709  16.735  -13.974
   =====================  ======  ======  =======
   sign-off figures after: power_mw 27.53, macro_power_mw 14.06, clock_power_mw 4.40, sequential_power_mw 6.56, combinational_power_mw 2.51, leakage_power_mw 0.95, logic_power_mw 13.47

The clock tree lost 0.32 mW with the six leaf buffers that the gates
replaced and a tree that came out about 20 ps shorter.

Timing of the gates
-------------------

Read on r32's routed database with extracted parasitics (SS for setup, FF for
hold) by ``flow/report_srams.tcl`` (``make report-srams``), and from the
layout's clock report:

.. list-table::
   :header-rows: 1

   * - Check
     - Six banks
   * - setup slack at the gates' enable pins, SS
     - 402 to 556 ps
   * - hold slack at the gates' enable pins, FF
     - 85 to 112 ps
   * - SRAM clock arrival at SS, against the registers' mean of 278.0 ps
     - 293.0 to 301.9 ps (r28: 290.4 to 311.4 against 298.6)
   * - worst setup slack of the read paths from ``rd_out``, SS
     - 453 to 545 ps
   * - worst hold slack at the SRAM inputs, FF
     - 20.2 to 22.9 ps

The enable leaves the same logic that drives ``ce_in``, and the gate's clock
is one leaf earlier than the registers', so the enable has more than 400 ps
to spare. The SRAMs are clocked 15 to 24 ps after the registers' mean, as
before within the tree's spread, so neither the read path nor the hold at the
SRAM inputs moved by more than the tree's own variation. The layout's final
report gave setup +31.6 ps at SS (r28: +47.5) and hold +10.9 ps at FF
(r28: +12.5), with the worst setup path in the list builder
(``col_lo_q`` to ``run_phase_q``), not at the SRAMs. Global routing started
and ended with no gcell edge over the adjusted capacity. In ``shift`` the
gates are open, so the SRAMs see every edge as before.

Not checked
-----------

The rest of the sign-off was not run on this layout. The gate timing above
comes from the layout tool's own timing, not from the sign-off's.
