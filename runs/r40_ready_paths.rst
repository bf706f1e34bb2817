r40: the rb_ready paths of release 1.4's layout
===============================================

Run r40 is ``make gds NUM_THREADS=8`` from an empty build folder on a clean
clone of commit f6cf0e4, whose layout inputs are those of release 1.4
(commit f96056e), followed on that build by ``make report-ready
check-clocks``. It measures the slack of the ``rb_ready`` paths, which go
from the pins, unregistered, to the output control's flops and to the
enables of the output and skid rows' clock gates. The report target and
its script were added in the working copy for this run and are not layout
inputs.

The flow reached GDS in about four minutes and gave r39's figures line for
line::

   place: placed cells 76856, 13754.6 um2 (no taps), of them 18803 flops and 2541 buffers
   eco: repair: hold margin 10 ps (SRAM inputs 20 ps), 109 hold buffers at 100 pins in 3 rounds
   route: global route: 3 gcell edges over capacity at first, 0 after repair
   route: global route: setup at SS 18.8 ps, hold at FF -3.5 ps; after repair 41.0 ps and 8.7 ps
   route: detailed route: 0 violations on signal nets, 0 between supply shapes alone, every net routed
   final: placed cells 89109, 14880.5 um2 (no taps or fillers), 4547 taps, 107701 fillers
   final: setup at SS: WNS 50.0 ps, TNS 0.0 ps
   final: hold at FF: WNS 10.2 ps, TNS 0.0 ps

The clock report equals r39's as well::

   report_clocks: PASS clk at ss: insertion 283.0 to 327.0 ps, mean 297.9 ps; 853 port registers within +22.1 ps of the mean (limit 30 ps)
   report_clocks: PASS clk at ff: insertion 173.2 to 199.6 ps, mean 183.4 ps; 853 port registers within +9.9 ps of the mean (limit 30 ps)

The report on the routed database, with extracted parasitics, setup at SS
and hold at FF, and the clock arrival at SS at the endpoints' clock pins
(tabs shown as spaces, the long names shortened to the register)::

   kind          endpoints  setup_ss  worst_setup_at        hold_ff  worst_hold_at           clock_ss
   flops         31         120.3     sending_count_q[1]/D  25.1     done_index_q[3]/D       287.4 to 290.9
   output_gates  8          145.8     gen_out_gate[2] ENA   122.2    gen_out_gate[5] ENA     207.2 to 220.2
   skid_gates    8          136.7     gen_skid_gate[2] ENA  114.7    gen_skid_gate[6] ENA    206.3 to 220.1

The 31 flops are those of ``rb_valid`` (2) and the tag (14), the skid row's
valid flag, and the transfer reports and counts kept for dispatch
(``hdr_accepted_q``, ``last_accepted_q``, four ``sending_count_q`` bits and
eight ``done_*`` bits). Every one of them is a port register of the clock
report. The gates' clock pins see ``clk`` 77.7 to 91.6 ps before the port
registers' mean of 297.9 ps, which the specification's budget for the gate
enables takes as 92 ps.

The report stops on a database that is not routed. Run on the placed
database of this build (``CHECK_DB=build/seremban_bds/3_place.odb``) it
gave ``report_ready: FAIL build/seremban_bds/3_place.odb is not routed`` and
make stopped. Its other stops (an endpoint of an unknown kind, a kind with
no endpoint, a report line that does not parse) were not exercised.

Not run on this build: the sign-off command, the views, the picture and the
project's other checks. The hashes of the database and GDS were not compared
with r39's, which were not kept.
