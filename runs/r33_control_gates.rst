r33: clock gates in the control units
=====================================

Run r33 built the layout of commit 18303e1 from synthesis to the final
database (``make all NUM_THREADS=8``, in a work copy with an empty build
folder) and ran ``signoff run signoff/seremban_bds.toml --only power,goals``
on it. The commit adds 55 clock gates to the enumerator, dispatch, the
selector, the register block and the quality table's valid bits, over about
1,170 flops, each gate on the load condition of its group.

Cause
-----

After r32, ``logic_power_mw`` stood at 13.47 mW against 12.5. r31 found about
4,400 flops on ungated clocks at about 1.2 uW each, against about 0.14 uW for
a gated one, and the leaf buffers that clock them at about 2 mW. The
enumerator, dispatch and the selector's compare registers work only while an
occasion is enumerated or dispatched, and the event counters only on an
event.

Result
------

::

   figures: power_mw=25.536 logic_power_mw=11.47

Both goals are met. Before (r32) and after, in mW, from
``flow/power_table.py``:

.. code-block:: none

   =====================  ======  ======  ======
   unit or kind           before  after   change
   =====================  ======  ======  ======
   register port          0.011   0.011   +0.000
   registers              0.304   0.036   -0.268
   input buffer           0.571   0.568   -0.003
   CCE store              3.273   3.275   +0.002
   quality table          0.991   0.695   -0.296
   enumerator             0.335   0.096   -0.239
   selector               0.371   0.102   -0.269
   dispatch               0.465   0.138   -0.327
   list builder           1.078   1.081   +0.002
   Gold generator         0.084   0.089   +0.005
   assembler ring         0.187   0.187   +0.001
   lanes                  2.349   2.340   -0.009
   assembler, other       1.416   1.427   +0.011
   reset synchronizers    0.003   0.003   -0.000
   clock tree             4.395   3.769   -0.626
   hold buffers           0.479   0.466   -0.013
   scan links             0.000   0.000   +0.000
   ports                  0.422   0.453   +0.031
   all: SRAM              3.264   3.266   +0.001
   all: clock tree        4.395   3.769   -0.626
   all: flops             6.562   5.200   -1.362
   all: hold, scan        0.077   0.069   -0.008
   all: hold, functional  0.402   0.397   -0.005
   all: logic             2.035   2.035   +0.001
   all                    16.735  14.736  -1.999
   =====================  ======  ======  ======
   sign-off figures after: power_mw 25.54, macro_power_mw 14.07, clock_power_mw 3.77, sequential_power_mw 5.20, combinational_power_mw 2.50, leakage_power_mw 0.95, logic_power_mw 11.47

The flops lost 1.36 mW and the clock tree 0.63 mW, because 110 of the leaf
buffers that drove ungated flops now stand below a gate. The gates' enables
go as deep as about 18 two-input levels (the class match of the enumerator
and the drain count of dispatch), and the layout met them: its final report
gave setup +20.7 ps at SS and hold +10.0 ps at FF, with the worst setup path
again in the list builder. Global routing started and ended with one gcell
edge over the adjusted capacity, and detailed routing left no marker.

