r12: proof of mutant 107 of the list builder
============================================

Mutant 107 of the control draw (run r09) holds the condition
``state_q == SCALE`` at 1 where ``bds_reg_order`` loads ``blocks_q``,
``first_block_q``, ``last_block_q`` and ``total_q`` (line 380 of
``rtl/bds_reg_order.sv``). The mutated list builder was proved equal to the
list builder as written, at its ports, by k-induction in SymbiYosys. The run
used the scripts of commit b930507 on the list builder of c4610ae, which is
unchanged there. The equivalence check was tried first and again gave no
answer.

Proof
-----

From the project root::

   make mutant-proof RESULTS_DIR=OUT

``OUT`` was a scratch folder outside the checkout. The target runs
``tests/proofs/mutant_proof.sh``, which checks the text of line 380, writes
the unmutated and the mutated copy of the list builder under their own module
names (the mutant by a ``sed`` of that line), reads both with the miter
``tests/proofs/reg_order_miter.sv`` into Yosys 0.69 (``read_slang``) and runs
SymbiYosys v0.68 in prove mode with smtbmc and Yices 2.7.0 at depth 3. The
run took 256 s, with the base case and the induction in two processes::

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)
   mutant_proof: PASS, the mutant is proved equivalent

The miter asserts in every cycle that ``build_ready``, ``list_wp``,
``list_cce`` and ``list_bank`` of the two copies are equal. To make the
induction close it also asserts the relation below, which is stronger than
the claim.

.. list-table:: Relation asserted between the two copies
   :header-rows: 1

   * - Registers
     - Asserted
   * - the 41 other registers and arrays, ``list_q`` among them
     - equal in every cycle
   * - ``columns_q``, ``col_lo_q``, ``res_lo_q``, ``col_hi_q``, ``res_hi_q``,
       ``remainder_q``
     - equal in ``MODULO`` to ``WALK``
   * - ``first_offset_q``, ``offset_q``, ``left_q``
     - equal in ``WALK``
   * - ``blocks_q``, ``first_block_q``, ``last_block_q``, ``total_q``
     - in ``PREPARE`` to ``WALK``, equal in both copies and equal to their
       products of ``cces_q``, ``per_cce_q``, ``first_q`` and ``n_cce_q``

The middle rows are needed because the datapath has no reset and runs during
the reset cycle. From a power-up state past ``SCALE`` it loads these registers
from the setup registers, which may differ there, and each build loads them
again before they are read. A first miter that asserted them equal in every
cycle failed its base case at step 1 on ``remainder_q``. The reasoning of r09
followed only the reads of the four registers and missed this, but its
conclusion stands, since each build reloads these registers before it reads
them.

Bad input
---------

The same target with a non-equivalent mutation of the same line, which loads
the setup registers one state late::

   make mutant-proof RESULTS_DIR=OUT MUTANT_CONDITION='state_q == PREPARE'

failed after 94 s, and make exited with 2::

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned FAIL for induction
   summary:   failed assertion reg_order_miter._witness_.check_3879 at reg_order_miter.sv:150.7-150.28
   DONE (UNKNOWN, rc=4)
   mutant_proof: FAIL, the mutant is not proved equivalent

The failed assertion is ``setup_alike``. A base case of three cycles is too
short to reach the list outputs, so this run shows the script failing but no
trace in which the outputs part. A bounded check of the outputs alone to 24
cycles on this mutant was stopped at its third cycle after about 3 minutes.
With ``sby`` off the path the script stops at once with
``mutant_proof: sby is missing`` and exit code 1.

What the proof assumes
----------------------

* ``rst_n`` is low in the first cycle. All inputs, ``abort`` and ``rst_n``
  included, are free in every later cycle.
* Both copies power up in the same state, except the four setup registers,
  which power up free in each copy. Without this the registers that have no
  reset, ``list_q`` among them, would show different power-up contents at
  ``list_cce`` and ``list_bank``.
* Reads past the end of the six-entry arrays (the SV-276 warnings of
  synthesis) read 0 in both copies. Yosys reads ``next_length_q``,
  ``next_offset_q`` and ``next_phase_q`` as eight-word memories whose last two
  words nothing writes, and the other such reads as x. The script deletes the
  twelve padding words, ties their outputs to 0 and sets every remaining x to
  0, so each such read gives the same value in both copies, in the base case
  and in the induction step. The same run with 1 in place of 0, in a scratch
  copy, also passed.
* The proof is of the RTL as Yosys reads it, with one clock and its rising
  edges as the steps. It says nothing of a netlist of the mutant.

Equivalence check
-----------------

The equivalence check was run again on the module alone: the mutant
synthesized, against the reference of the unmutated RTL, from ``rst_n`` held
low for two cycles. This time the relation was given as hints. The 102
registers outside the setup block were paired one to one (the netlist's
flip-flops give the complement at their outputs), the setup registers were
related only in ``PREPARE`` to ``WALK``, and bounds kept the reads past the
array ends out of the relation (``res_q``, ``first_res_q`` and
``successor_q`` below 6 in ``WALK``, ``start_res_q`` at most ``radix_q`` in
``SPLIT``, ``radix_q`` at most 6 and ``cces_q`` from 1 to 16 from ``SCALE``
on). The check of the hints alone proved every step goal under this relation,
but did not show that the reset leads into it. Each full run at 4 threads
ended with no answer (exit code 2) and took the hints as data only: 13
minutes with a budget of 900 s comparing both designs after the reset, and 9
minutes with 600 s letting each power-up of the mutant stand for one of the
golden. The hint files were not committed.

Open
----

* The equivalence check still gives no answer on this mutant. The proof
  rests on the open tools alone.
* The bad input failed through the induction, not through a trace at the
  outputs.
* Mutant 28 (all) and the set-aside mutants 6, 8 and 95 still rest on the
  command's rule, as in r09.
