r34: clock gates in the list builder and the row assembler
==========================================================

Run r34 built the layout of commit 2ddc26f's RTL, with the list builder's
REG list still held as one array (the commit splits it into registers of
each row, for the mutation check below, with the same logic), from synthesis
to the final database (``make all NUM_THREADS=8`` in a work copy with an
empty build folder). It then ran ``signoff run signoff/seremban_bds.toml
--only power,goals`` on that layout, the project's lane, clock, SLVT and
floorplan checks on it, and the function checks of the sign-off command
(``--only design,bench,coverage,mutants``) on the RTL of 2ddc26f itself.

Cause
-----

Both goals held after r33, but the list builder's 869 flops, the lanes'
output and skid rows (1,024 flops) and about 250 of the assembler's own
registers still ran on every edge, at 1.08, 1.25 and about 0.3 mW.

Change
------

* List builder: 18 gates over 857 of its 869 flops, one for each step of its
  sequence (setup, scale, prepare, search, turn, split, first, walk, emit,
  entry) and one for each of the eight rows of the REG list. A row gate opens
  when any of the row's entries is written, and the other entries take their
  own value back. ``state_q``, ``e1_valid_q``, ``e2_valid_q`` and ``wp_q``
  stay on ``clk``.
* Lanes: the output rows behind eight gates on ``out_load`` and the skid
  rows behind eight gates on ``skid_load``, each gate serving eight lanes, so
  that its gated net stays within 26 um of lane columns.
* Assembler: the descriptor registers on ``accept``, the sequence registers
  on ``sequence_load`` and the align stage on ``stage3_complete_q``.
  Registers that load in every cycle (``rd_addr``, the flight and capture
  entries, the stage-3 select) have no enable and stay on ``clk``. A gate for
  each ring entry's position, address and bank was tried and left out: its
  enable is about 20 levels deep, and the bench did not see two wrong forms of
  it.

Result
------

::

   figures: power_mw=22.802 logic_power_mw=8.7376

Before (r33) and after, in mW, from ``flow/power_table.py``:

.. code-block:: none

   =====================  ======  ======  ======
   unit or kind           before  after   change
   =====================  ======  ======  ======
   register port          0.011   0.012   +0.000
   registers              0.036   0.035   -0.000
   input buffer           0.568   0.573   +0.005
   CCE store              3.275   3.271   -0.004
   quality table          0.695   0.690   -0.005
   enumerator             0.096   0.092   -0.004
   selector               0.102   0.101   -0.001
   dispatch               0.138   0.136   -0.002
   list builder           1.081   0.077   -1.003
   Gold generator         0.089   0.080   -0.008
   assembler ring         0.187   0.187   -0.000
   lanes                  2.340   1.137   -1.203
   assembler, other       1.427   1.207   -0.219
   reset synchronizers    0.003   0.003   +0.000
   clock tree             3.769   3.438   -0.331
   hold buffers           0.466   0.534   +0.068
   scan links             0.000   0.000   -0.000
   ports                  0.453   0.427   -0.026
   all: SRAM              3.266   3.264   -0.001
   all: clock tree        3.769   3.438   -0.331
   all: flops             5.200   2.829   -2.371
   all: hold, scan        0.069   0.086   +0.017
   all: hold, functional  0.397   0.449   +0.051
   all: logic             2.035   1.936   -0.099
   all                    14.736  12.002  -2.734
   =====================  ======  ======  ======
   sign-off figures after: power_mw 22.80, macro_power_mw 14.06, clock_power_mw 3.44, sequential_power_mw 2.83, combinational_power_mw 2.47, leakage_power_mw 0.93, logic_power_mw 8.74

The flops fell by 2.37 mW, and the clock tree by 0.33 mW as another 36 leaf
buffers moved below a gate. The hold buffers rose by 0.07 mW (8,614 on scan
links and 2,212 on functional paths, against 8,032 and 1,756 in r33), since
gated and free branches of the tree are balanced more coarsely.

The layout's final report gave setup +35.2 ps at SS and hold +10.5 ps at FF,
with the worst setup path in the list builder (``col_lo_q`` to
``run_phase_q``) as before, and 89,434 placed cells (15,030.5 um2). Global
routing started with two gcell edges over the adjusted capacity and ended
with three, and detailed routing left no marker. The project's checks
passed::

   check_lanes: PASS lane registers in their columns: 0 of 6374 outside
   report_clocks: PASS clk at ss: ... 850 port registers within +14.2 ps of the mean (limit 30 ps)
   check_cells: PASS SLVT share: 831 of 89434 cells SLVT, 0.93%, at most 25%
   check_floorplan: all passed

The port registers now number 850, against 1,380 before, because ``rb_ready``
reaches the skid gates' enables and no longer the skid rows' data pins. The
output rows still count, through the ``rb_data`` pins that they drive.

Function checks
---------------

Design, bench and coverage passed (98.6% of lines, 98.5% of branches), with
``al16_read_cycles`` 27, ``abort_cycles`` 4 and ``al16_read_cycles_loaded``
33, as in release 1.2. A first mutation check with the REG list as one array
could not try its survivors for equivalence, since that array, written
under eight row clocks, stayed a memory that the prover cannot model
(``Cannot find the model for subcircuit $mem_v2``). With each row's entries
as registers of their own the check passed::

   PASS  mutants      2 of 2 items passed, 352 s
           note: all: set aside by rule, without proof, and redrawn: 5, 7.

Mutants 4, 27, 98 and 109 were proved equivalent by the command (98 and 109
are enables of the new gates forced high). Mutant 5 holds a gate's test
enable at 0 and mutant 7 holds a gated SRAM's ``ce_in`` at 1, and both were
set aside by the command's rule. The project's own proofs of release 1.2's
mutants 107, 28, 8 and 95 no longer apply, since the draw holds none of them
and leaves no survivor, and were removed with their CI step.

Table reads
-----------

Synthesis warned (SV-276) that eleven reads of the list builder's six-entry
tables could pass the end. Each index stays within 0 to 5 in every reachable
state:

* ``start_res`` (reads of ``below``, ``above``, ``filled_q`` and
  ``successor``): ``start_res_q`` is set to 0 in TURN and counts up in SPLIT
  only while it differs from the radix (1, 2, 3 or 6), so it is 0 to
  radix - 1 in SPLIT, the only state that uses the reads.
* ``begin_res`` (``run_length_q``, ``run_offset_q``, ``run_phase_q``): it is
  ``start_res`` or a successor entry, and every successor is r or
  (r + step) mod 6.
* ``res_q`` (``successor_q``, ``next_length_q``, ``next_offset_q``,
  ``next_phase_q``): it loads only from ``begin_res``, ``first_res_q``, the
  next residue or a successor entry, all 0 to 5, and is read only in WALK,
  after its first load in SPLIT.
* the next residue, read in the carry branch: a successor entry, loaded in
  SPLIT before any WALK.

Each index is now taken modulo 6, which keeps every value from 0 to 5 and lets
synthesis see the reads bounded. A clamp would have added a branch that the
bench cannot reach. The synthesis of 2ddc26f gives no SV-276 warning.

Tree, hold buffers and leakage
------------------------------

After the gates, the clock tree takes 3.44 mW, of which 2.21 mW is the 205
buffers above the gates that drive other buffers and gates, and 0.61 mW the
64 leaves that still drive ungated flops. The hold buffers take 0.53 mW, and
those on scan links 0.09 mW of it, so the clock-leaf scan order of r18, which
took away most of those, could save at most that share and was not taken.
Leakage stays at 0.93 mW, of which the SRAMs' view gives 0.77 mW, and no
threshold-voltage recovery was made.
