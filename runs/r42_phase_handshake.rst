r42: sign-off of the first form of the hold flag's phase
========================================================

Run r42 is one ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` on a
clean clone of commit 64110b2 with an empty build folder. That commit gives
the core's hold flag after a ``clk`` reset a phase bit, which the port side
returns as its answer, so that the core no longer clears the flag on the
answer to an earlier hold (Seremban-BDS specification, section Clocks, resets
and modes). Its resets run of the bench holds 64 pairs of close ``clk``
resets with an ``ARM`` write pending at the second; on the RTL of commit
30bbe94, the one before the mend, 14 of those pairs read
``CNT_IGNORED_WRITES`` as 1.

Result
------

The layout is a new run of the whole flow (``runs/r42_signoff/summary.txt``)::

   place: placed cells 77188, 13765.6 um2 (no taps), of them 18806 flops and 2312 buffers
   route: global route: 1 gcell edges over capacity at first, 0 after repair
   final: placed cells 90693, 15093.1 um2 (no taps or fillers), 4547 taps, 107813 fillers
   final: setup at SS: WNS 32.5 ps, TNS 0.0 ps
   final: hold at FF: WNS 11.0 ps, TNS 0.0 ps
   figures: ... synth_cells=72940 ... cell_area_um2=15093 ... power_mw=22.397 ... setup_slack_ns=0.045008 hold_slack_ns=0.01076 ... logic_power_mw=8.3295
   SIGNOFF PASS seremban_bds: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed (``8 passed, 0 failed``).

Why it was not released
-----------------------

While r42 ran, the handshake bench (``make handshake``, written at the same
time) found a second way to a double write in that commit's RTL. During a
``reg_clk`` reset the port side set its answer to 0 whenever its hold
synchronizer showed a hold, and that synchronizer still shows one for about
two edges after the core has cleared it. A ``reg_clk`` reset in that time left
the answer at 0 while the core, no longer holding, kept phase 1; the next
``clk`` reset loaded phase 1 again, which the port side had already seen and
returned at once, before it saw the new hold. The bench's draw that found it
was seed 23 with every synchronizer change late at random, 20,000 accesses:
one access written twice with no ``clk`` reset during it. Commit 02e362e
mends it, and run r43 signs that commit off. r42's layout and figures are
kept here only as the record of that commit; no document quotes them.
