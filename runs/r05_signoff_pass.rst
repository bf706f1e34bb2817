r05: sign-off of the committed state
====================================

The whole sign-off command on a clean clone of commit efa1edb, which holds
r04's layout scripts unchanged, the bench with the held register request,
``runs/signoff.csv`` from r04 and no pending rows, read against r04's layout
database (33 minutes)::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS seremban_bds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal r04's (setup +86.0 ps at SS, hold +10.2 ps at FF, IR drop
0.70%, power 39.3 mW). The full summary is in ``r05_signoff/summary.txt``.
The project's own checks ran on the same database under r04 and passed. The
caveats of r04 hold: the DRC deck sampled 80 of 400 windows, the SRAMs are
black boxes in DRC and LVS, and paths through them rest on a typical-only
view.
