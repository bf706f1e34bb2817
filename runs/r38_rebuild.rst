r38: release 1.3 rebuilt on a replaced machine
==============================================

Run r38 is ``make gds views picture NUM_THREADS=8`` from an empty build
folder on commit 81aad87, whose layout inputs are those of release 1.3
(commit 2e503e3), on a machine that had replaced the one of r35, followed by
``signoff run`` on that build. It shows whether ``make`` rebuilds release
1.3 from the committed files alone, before the RTL mends of release 1.4 go
into a new layout.

The flow reached GDS, views and picture in about 3.5 minutes, against 6 to 15
on the earlier machine, and gave r35's figures line for line::

   place: placed cells 76857, 13730.6 um2 (no taps), of them 18801 flops and 2466 buffers
   route: global route: 0 gcell edges over capacity at first, 1 after repair
   eco: 137 hold buffers in 4 rounds, hold at FF 10.1 ps
   final: placed cells 89039, 14859.5 um2 (no taps or fillers), 4547 taps, 107980 fillers
   final: setup at SS: WNS 32.5 ps, TNS 0.0 ps
   final: hold at FF: WNS 10.2 ps, TNS 0.0 ps

The sign-off command took about 16 minutes, against 55 for r35, and gave::

   PASS  record       20 of 20 items passed, 0 s
   figures: bench_al16_read_cycles=27 bench_abort_cycles=4 bench_cycles=6833 bench_al16_read_cycles_loaded=33 synth_cells=72710 die_area_um2=37631 core_area_um2=35927 cell_area_um2=14859 wire_length_um=8.0616e+05 power_mw=22.586 period_ns=1.0172 setup_slack_ns=0.040526 hold_slack_ns=0.009378 timed_endpoints=78810 exceptions=14 excepted_endpoints=8516 max_delays_ns=1.0172 logic_power_mw=8.517
   SIGNOFF PASS seremban_bds: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals r35's. The DRC draw is the command's own, the same 80
windows as r35's. The project's own checks were not run on this build, and
the hashes of the database and GDS were not compared with r35's, which were
not kept.
