r07: one make signoff from an empty build folder
================================================

``make signoff`` ran once on a clean clone of commit 9c92fbf (r06's design,
the bench's read-back of every configuration word, and ``runs/signoff.csv``
from r06) with an empty build folder, at 8 threads. It built the block from
the RTL to GDS and the hand-off views, ran the whole sign-off command, and
then the project's own scripts, in 48 minutes::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS seremban_bds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   X-CHECK PASS: dm_ready, rb_valid, reg_ack and rb_tag known after 4 resets
   7 passed, 0 failed

The layout equals r06's: the same 75,042 routed cells, 64.7 ps of setup and
10.2 ps of hold at the final stage, and the same sign-off figures (setup
+72.0 ps at SS, hold +10.3 ps at FF, 39.8 mW), so the record check compared
all 17 figures with r06's and passed. This is the first sign-off that ran as
the single call that the requirements name, and it closes the earlier note
that the pieces of ``make signoff`` had been run separately. The excerpt is in
``r07_signoff/summary.txt``.

The caveats of r06 hold. The mutant draw of this run caught 18 of 20 control
mutants; the two survivors are those listed since r04.
