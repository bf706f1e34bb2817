r41: reset values of the configuration registers
================================================

The resets run of the bench read only ``CORESET`` of set 0 after its first
``clk`` reset. A configuration field whose reset value was wrong therefore
passed the run unless an occasion used the field before the host wrote it.
Commit 8e3632e makes the case generator read all 44 listed addresses of
both sets after that reset (``CORESET``, ``MAPPING``, ``LIMITS``, ``ARM``,
the four words of each search space and ``SS_MAX_CANDIDATES``) and expect 0,
as the Seremban-BDS interface states in its section Reset of one domain.
Both sets hold written values before that reset. The RTL is unchanged.

Reset-value faults in the resets run
------------------------------------

Each fault below is a one-line change of ``rtl/bds_regs.sv``: a field's
reset value ``'0`` made ``'1``, or for a one-bit field ``rst_n && d`` made
``!rst_n || d``. The first is the fault ``rnti_r <= rst_n ?
port_wdata[15:0] : '1;``. For each, a copy of the RTL with that one line
changed was built by Verilator with the sign-off command's bench build line,
and the resets run (``+test=resets``, seed 1, ``+period_ns=1.0172``) was run
with the case file of fd7828c (old) and with that of 8e3632e (new). The
script was a scratch script outside the repository, and only the resets run
was run for each fault, not the other eleven runs of the bench.

.. list-table::
   :header-rows: 1

   * - Field (register)
     - Old case
     - New case, first error
   * - RNTI (``SS_RNTI`` 15:0)
     - passes
     - register 111 reads 0000ffff, expected 00000000
   * - scrambling n_RNTI (``SS_RNTI`` 31:16)
     - passes
     - register 111 reads ffff0000
   * - n_ID (``SS_SCRAMBLING_ID``)
     - passes
     - register 112 reads 0000ffff
   * - candidates (``SS_CANDIDATES``)
     - passes
     - register 113 reads 000fffff
   * - enabled (``SS_CONFIG`` 0)
     - passes
     - register 110 reads 00000001
   * - type (``SS_CONFIG`` 1)
     - passes
     - register 110 reads 00000002
   * - priority (``SS_CONFIG`` 4:2)
     - passes
     - register 110 reads 0000001c
   * - n_CI (``SS_CONFIG`` 10:8)
     - passes
     - register 110 reads 00000700
   * - payload A (``SS_CONFIG`` 23:16)
     - passes
     - register 110 reads 00ff0000
   * - interleaved (``MAPPING`` 0)
     - passes
     - register 101 reads 00000001
   * - L_B (``MAPPING`` 2:1)
     - passes
     - register 101 reads 00000006
   * - R (``MAPPING`` 4:3)
     - passes
     - register 101 reads 00000018
   * - n_shift (``MAPPING`` 24:16)
     - passes
     - register 101 reads 01ff0000
   * - blind-decode limit (``LIMITS`` 7:0)
     - passes
     - register 102 reads 000000ff
   * - CCE limit (``LIMITS`` 15:8)
     - passes
     - register 102 reads 0000ff00
   * - found-DCI limit (``LIMITS`` 23:16)
     - passes
     - register 102 reads 00ff0000
   * - N_CCE, slot, D, CORESET index (``CORESET``)
     - fails, register 100 read
     - fails, register 100 read
   * - M' (``SS_MAX_CANDIDATES``)
     - fails, wrong header of occasion 0
     - fails, wrong header of occasion 0

Sixteen of the 21 faults passed the old case, and every one of the 21 fails
the new one. A copy of the RTL with no line changed, built the same way,
passed both cases.

Sign-off of the commit
----------------------

Run r41 is one ``make signoff NUM_THREADS=8`` on a clean clone of 8e3632e
with an empty build folder, without ``--record``. It took 30 minutes. The
layout inputs are those of release 1.4, and the flow's final summary equals
r39's: setup at SS 50.0 ps, hold at FF 10.2 ps, 89,109 cells,
14,880.5 um2, 0 markers on signal nets (``r41_signoff/summary.txt``).

The sign-off command gave ``SIGNOFF PASS seremban_bds: 29 passed``, with
setup 55.3 ps, hold 10.7 ps and 22.299 mW (8.233 mW logic), r39's figures.
Its bench check ran the twelve runs with the new case (the resets run ends
at 16 us of simulated time, 11 us before), and its gate-level check ran
them on the synthesized and the routed netlist from three random starts and
from all ones, 24 of 24 items passed. The mutation check passed with the
notes that r39 gave: 5 and 7 set aside by its rule, and survivor 27 in the
list builder. The project's own checks passed, ``8 passed, 0 failed``.

The twelve runs of the bench alone took 27 s on the RTL with the new case,
as before it (``signoff run --only bench`` on 8e3632e's tree).

Not run on this build: the layout picture, which is r39's since the layout
inputs did not change, and ``make rtl-equiv``. The database and GDS were
not compared with r39's by hash.
