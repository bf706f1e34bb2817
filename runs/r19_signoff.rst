r19: sign-off of the first clock-leaf scan order, which broke the function
==========================================================================

Run r19 is one ``make signoff SIGNOFF_FLAGS=--record NUM_THREADS=8`` on a
clean clone of commit 416c598, the first version of the clock-leaf scan
order (``runs/r18_scan_order.rst``), with an empty build folder. It took 65
minutes and gave **SIGNOFF FAIL**. Its figures were not committed.

What failed
-----------

The layout itself came out as the work copy's: 84,974 placed cells of
14,648.9 um2, one gcell edge over the adjusted capacity after repair, and
setup +42.4 ps at SS and hold +11.9 ps at FF after extraction. Timing,
routing, DRC on the run's own 80 windows, LVS and the supply checks passed.
The function did not::

   FAIL  equiv        4 of 6 items passed
           fail registers: 380 of 18801 registers' next states differ from the synthesised netlist: ...
           fail macros: 1 of 834 macro inputs differ from the synthesised netlist: u_cce_store.u_bank1.u_ram/addr_in[0]
   FAIL  gatesim      12 of 24 items passed
           fail final/test=reg_order: fails from seed1, seed2, seed3, ones: BENCH FAIL occasion 0 candidate 0: header ...
   FAIL  rtl          4 of 6 items passed
   ERROR power, ir    the workload test=workload fails on the final netlist
   SIGNOFF FAIL seremban_bds (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir; open: goals

Every one of the twelve bench runs failed on the final netlist, while the
netlist of synthesis passed them. The project's own checks passed (the scan
shift through all 17 chains and the four-state reset check among them),
since neither compares the function with the RTL.
``runs/r19_signoff/summary.txt`` has the command's lines.

Cause
-----

The first version moved each chain's last flop: it connected the pin that
led from the old last flop's QN towards the scan output to the new last
flop's QN. Where that pin was the input of a buffer that placement's repair
had put on the old last flop's output, and that buffer also drove functional
loads, those loads were moved with it to another flop. The SRAM address bit
and the lane registers named above sit behind such buffers.

Fix
---

The scan order now keeps each chain's last flop last and leaves its path to
the scan output as it is, so that only scan inputs are connected anew and no
functional net changes. Built again in a work copy on r14's netlist and
placement, the layout passed the sign-off command's ``equiv`` and ``rtl``
checks (``--only equiv,rtl`` with its own ``--out``). Run r20 signs off the
fixed flow from a clean clone.
