r21 and r24: release 1.1, built and checked from an empty build folder
=====================================================================

Run r21 is one ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` on a
clean clone of commit d4fd198 with an empty build folder. Its layout inputs
are those of r14 and r17: the commits since r17 changed records, documents
and proofs, and the scan order that r18 to r20 tried was taken out again. It
took 72 minutes, with probes of global routing, the proofs of
``runs/r22_mutants_sram.rst`` and a layout compare sharing the machine. Release 1.1 is cut from it, and
``doc/integration.rst`` gives its figures. Run r24 applied the sign-off
command's release bars to r21's build.

Result
------

The layout came out as r14's and r17's. Its routed DEF, database, netlist,
SPEF files and views equal r17's byte for byte, and KLayout's layout compare
found its GDS equal to that of the build on which the seeded DRC draws ran
(the files differ only outside the layout, in time stamps). The sign-off
command gave::

   PASS  drc          3 of 3 items passed, 1895 s
   PASS  ir           2 of 2 items passed, 2285 s
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_max_al16_read_cycles: 28 (at most 27) [open: ...]
   figures: ... cell_area_um2=15177 wire_length_um=7.9279e+05 power_mw=40.533 period_ns=1.0172 setup_slack_ns=0.068916 hold_slack_ns=0.010217 ...
   SIGNOFF OPEN seremban_bds (not signed off): 26 passed; open: goals; ...

Every own check passed (``8 passed, 0 failed``): floorplan, lanes, clock
arrivals, SLVT share (2.03%), the hand-off views in 622 s, the scan shift
through all 17 chains and the four-state reset check. The figures written with
``--record`` equal r14's, so ``runs/signoff.csv`` did not change.
``runs/r21_signoff/summary.txt`` has the command's lines and the own checks'
verdicts.

The mutation check kept mutant 107 as the one survivor of the control draw
(19 of 20), as in r14 and r19, where r17 and r20 had set it aside. The
project's proof of it (``runs/r12_mutant107.rst``) does not depend on that
verdict. The command set mutants 6, 8, 28 and 95 aside by its rule, and the
project now proves 8, 28 and 95 (``runs/r16_mutant28.rst``,
``runs/r22_mutants_sram.rst``).

The planted faults of ``make check-views-faults`` ran on r21's views after
the run, with the check's timing kept from r21, and both were caught in 20 s.

Release bars
------------

Run r24 is ``signoff run signoff/seremban_bds.toml --release`` on r21's build,
from the clone, with an output folder of its own. It took 62 minutes, with CI
sharing the machine for its first half (``runs/r24_signoff/summary.txt``)::

   FAIL  goals        3 of 4 items passed, 0 s
           fail bench_max_al16_read_cycles: 28 (at most 27) [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL seremban_bds (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Under the release bars an item on the pending list fails, so the read-cycle
goal fails here, as it did for release 1.0 in r11, and nothing else does. The
record check compared the run's figures with ``runs/signoff.csv`` and found
all 19 within their tolerance. Its mutation check again kept mutant 107 as the
one survivor of the control draw. The lock check printed N/A in the clone,
which stands outside the project's workplace; CI compares it.

DRC draws
---------

The DRC deck ran on its own draw of 80 windows, the same 80 as r14's and
r17's own draws. Four more draws, ``signoff run signoff/seremban_bds.toml
--only drc --seed N -j 4`` for N from 21 to 24, each with an output folder of
its own, ran on the GDS of the project's build, which KLayout's layout compare
found equal to r21's. Three ran at once::

   PASS  drc          3 of 3 items passed, 1852 s     (--seed 21)
   PASS  drc          3 of 3 items passed, 1916 s     (--seed 22)
   PASS  drc          3 of 3 items passed, 1878 s     (--seed 23)
   PASS  drc          3 of 3 items passed, 1883 s     (--seed 24)

They added 3 windows to ``runs/r14_signoff/drc_windows.txt``, which now
lists 312 of the 400 windows as checked with no judged marker. Of the 88
windows left, 67 lie more than half over the SRAMs, and only 14 of the 81
such windows have been drawn in the 25 draws.

Not done
--------

Global routing started detailed routing with 1 edge over the adjusted
capacity, as in r14 (``runs/r23_router_rounds.rst``). The SRAMs are black
boxes in DRC and LVS.
