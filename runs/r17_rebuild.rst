r17: the whole sign-off again on a replaced machine
===================================================

The machine that built r14 was replaced by one of the same kind with a newer
operating system and the same versions of the synthesis, layout, simulation
and equivalence tools and of the sign-off command (``tools/README.rst``). The
build folder started empty. Run r17 is one
``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` on a clean clone of
commit 51c7773, whose layout inputs are those of r14. It took 62 minutes.

Result
------

The layout came out as r14's. Global routing had no edge over the adjusted
capacity at first and 1 after repair, over bank 3. The final stage reported
91,417 placed cells of 15,176.7 um2, setup +47.8 ps at SS and hold +10.8 ps at
FF. The sign-off command gave::

   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_max_al16_read_cycles: 28 (at most 27) [open: ...]
   SIGNOFF OPEN seremban_bds (not signed off): 26 passed; open: goals; ...
   figures: ... power_mw=40.533 period_ns=1.0172 setup_slack_ns=0.068916 hold_slack_ns=0.010217 ...

Every own check passed (``8 passed, 0 failed``). The figures that the command
wrote with ``--record`` equal r14's, so ``runs/signoff.csv`` did not change.
``runs/r17_signoff/summary.txt`` has the command's lines and the own checks'
verdicts.

One verdict differed from r14. The mutation check set mutant 107 aside by
its rule and drew another in its place, where r14 had reported it as the one
survivor of the control draw. Both draws were then caught in full (30 of 30
and 20 of 20), with mutants 5 and 100 proved equivalent by the command. The
project's own proofs of mutants 107 and 28 (``runs/r12_mutant107.rst``,
``runs/r16_mutant28.rst``) do not depend on that verdict.

Not done
--------

The DRC deck ran on its own draw of 80 windows, the same 80 as r14's own
draw. Its routed DEF equals, line for line, that of the build on which draws
2 to 14 ran (``runs/r15_gcell_edges.rst``), and KLayout's layout compare
found the two GDS files equal (the files differ only in bytes outside the
layout, such as time stamps). No release was cut from this run.
