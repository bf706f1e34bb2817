r16: proof of mutant 28 of the list builder
===========================================

Mutant 28 of the draw over all modules (run r09) holds bit 1 of
``per_cce_q`` at 1 in the compare of the case arm ``2'd2`` on line 519 of
``rtl/bds_reg_order.sv``, so that the compare matches ``per_cce_q`` of 0 or 2.
The sign-off command set it aside by its rule, without a proof. The mutated
list builder was now proved equal to the list builder as written, at its
ports, by k-induction in SymbiYosys. The runs used the working tree of
29a1d3d, whose list builder is unchanged since c4610ae.

Which compare
-------------

Line 519 lies in the loop over ``g``, which Yosys unrolls into six compares of
``per_cce_q`` with 2, one for each ``bundle_cce[g]``, and the command's
description names the line, not the pass. The netlist of mutants that the
command writes into its output folder (from the CI run on b98fe53) ties the
select bit of mutant 28 into bit 1 of ``per_cce_q`` ahead of one such compare.
That compare chooses between two sums of the first CCE offset with ``ahead``,
and its ``ahead`` adds the interleaver's radix register to the first block
part once, with no shift or multiplier. The pass of ``g`` equal to 2 adds the
radix shifted by one, so the mutated compare is that of ``g`` equal to 1.
Writing the line as ``2'd0, 2'd2:`` would change all six compares. The script
therefore writes the mutant as::

   2'd2, (g == 1 ? 2'd0 : 2'd2): bundle_cce[g] = first_cce_offset + 4'(ahead >> 1);

An elaboration of that copy showed one compare of 2 or 0, on bits 16 to 19,
and five compares of 2 alone. The line-wide form ``2'd0, 2'd2:`` was proved as
well, in 136 s.

Proof
-----

``tests/proofs/mutant_proof.sh`` now takes the mutant as its second argument,
107 or 28, and an optional replacement of the mutated part of its line. It
checks the original text of the line, writes the mutated copy by replacing
that line alone and passes only on a k-induction proof, as before. From the
project root::

   tests/proofs/mutant_proof.sh OUT/m28 28
   tests/proofs/mutant_proof.sh OUT/m107 107
   make mutant-proof MUTANT_PROOF_DIR=OUT/make LOG_DIR=OUT/logs

``OUT`` was a work folder outside the build folder. The tools were Yosys 0.69
(``read_slang``), SymbiYosys v0.68 and Yices 2.7.0, at depth 3. The two
direct runs ran side by side and took 109 s for mutant 28 and 126 s for
mutant 107. The make target runs both proofs at once, each in its own folder
and log, and fails if either fails. It passed after 114 s::

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)
   mutant_proof: sby ended with 0 after 105 s
   mutant_proof: PASS, mutant 28 is proved equivalent

The miter of r12 was first run unchanged on mutant 28. Its base case failed
at step 1 after 18 s, on ``alike``, which asserts most registers equal in
every cycle. The trace powers up with ``e1_valid_q`` at 1 and
``per_cce_q`` at 0, and the reset cycle loads ``e2_cce_q`` from
``bundle_cce``, which differs there. Reset clears ``e2_valid_q`` in the same
cycle, and the list reads ``e2_cce_q`` only while ``e2_valid_q`` is set, which
happens only after a group has loaded it again. The miter therefore no longer
asserts ``e2_cce_q`` equal in every cycle. It asserts it equal while
``e2_valid_q`` is set, and asserts that ``per_cce_q`` is not 0 outside
``IDLE`` or while ``e1_valid_q`` is set. Mutant 107 was proved again with the
changed miter, in the runs above.

Bad input
---------

The same target with a replacement that is not equivalent, which matches
``per_cce_q`` of 1 as any build without interleaving gives::

   make mutant-proof MUTANT_PROOF_DIR=OUT/bad28 LOG_DIR=OUT/bad28_logs MUTANT_ARM="2'd1, 2'd2"

failed after 127 s, and make exited with 2. Mutant 107 passed beside it::

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned FAIL for induction
   summary:   failed assertion reg_order_miter._witness_.check_3901 at reg_order_miter.sv:176.7-176.30
   DONE (UNKNOWN, rc=4)
   mutant_proof: FAIL, mutant 28 is not proved equivalent

The failed assertion is ``e2_cce_q`` equal while ``e2_valid_q`` is set. The
script alone gave the same failure after 40 s. As in r12 the base case of
three cycles is too short to reach the list, so a short simulation of the two
copies stood in for a trace. One build of four CCEs without interleaving and
with a duration of 2 made ``list_cce`` of the two copies part once the first
group was written, with ``list_wp`` at 6. Entries 3 to 5 read CCE 1 as
written and CCE 0 in the control. That bench was not committed.

The bad input of r12 still fails. The target with
``MUTANT_CONDITION='state_q == PREPARE'`` exited with 2 after 107 s, on the
induction at ``setup_alike`` (line 164), while mutant 28 passed beside it.
Without arguments, with a mutant other than 107 or 28, with a line that no
longer reads as written, and with a replacement equal to the original text,
the script stops with exit code 1 before SymbiYosys runs.

What the proof assumes
----------------------

The assumptions of r12 hold unchanged.

* ``rst_n`` is low in the first cycle, and all inputs are free after it.
* Both copies power up in the same state, ``e2_cce_q`` included, except the
  four setup registers, which power up free in each copy.
* Reads past the end of the six-entry arrays read 0 in both copies.
* The proof is of the RTL as Yosys reads it, with one clock. It is of the
  module alone with free inputs, which covers the instance in the design, and
  says nothing of a netlist of the mutant.

The reading of mutant 28 as the compare of ``g`` equal to 1 rests on the
structure of the command's netlist of mutants, whose names are not those of
the RTL. The line-wide form, proved once, changes the other five passes too.

Equivalence check
-----------------

The equivalence check was then tried on mutant 28 in the way of r09 and r12,
on the module alone. A copy of the RTL with line 519 written as the script
writes it, which differed from the original in that line alone, was
synthesized with ``bds_reg_order`` as its top. Synthesis used the block's
script, its SS libraries of LVT and SLVT cells and its register settings, so
that registers keep their names and polarity, and it wrote its inner stages
for the check. It took 4 s and gave 6,040 cells, 869 of them flip-flops. The
netlist was checked against the unmutated RTL of the list builder from
``rst_n`` held low for two cycles, with the registers free otherwise and the
x of the reads past the array ends left open. The check ran at 4 threads with
a budget of 900 s and had the synthesis stages as its only hints.

It gave no answer, with exit code 2, after 707 s. Its search for a relation
between the registers used up its share of the budget at 703 s without
finding one, and it found no run from reset in which the two designs part.
With the registers paired by name, the loads of entries 1 to 5 of
``e2_cce_q`` differed in states with ``e1_valid_q`` at 1 and ``per_cce_q`` at
0. That is the power-up state on which the first miter failed above, and
which the changed miter rules out by its assertion on ``per_cce_q``. No such
relation was given to the check. One run was made.

As a check of the set-up, the unmutated list builder went through the same
synthesis and the same check against the same RTL. It passed with exit code
0 in 8 s, after 4 s of synthesis. The bad input of the proof was not run
through the equivalence check, since the mutant gave no answer.

Open
----

* The equivalence check gave no answer on mutant 28, as on mutant 107. The
  proof of both rests on the open tools alone.
* Both bad inputs failed through the induction, not through a trace of the
  proof at the outputs. The outputs were seen to part only in the simulation.
* The set-aside mutants 6, 8 and 95 still rest on the command's rule.
