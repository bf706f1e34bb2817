r22: proof of the store mutants 8 and 95
========================================

Two of the mutants that the sign-off command sets aside by its rule, without a
proof, change the enable of one SRAM bank of the CCE store. Mutant 8 of the
draw over all modules holds the pin ``ce_in`` of ``u_bank0.u_ram`` at 1. The
command names line 10 of ``rtl/bds_sram.sv``, which is the line of the macro
instance, and the pin's connection is on line 16. Mutant 95 of the control
draw holds ``write[n]`` at 1 in ``enable[n] = write[n] || rd_en[n]`` on line 24
of ``rtl/bds_cce_store.sv``, for bank 1 alone. Either way the bank is enabled
in every cycle, so it reads the word at ``rd_addr`` while idle, and its
``rd_out`` then changes where the design as written holds it. Writes are
unchanged, because ``we_in`` is ``write[n]`` and the design as written
enables every write cycle. Both mutants were now proved equal to the design
as written at its ports. The runs used the working tree of bd6f373, whose RTL
is unchanged since c4610ae.

Proof
-----

The question is whether any state that reaches an output ever takes read data
that no granted read asked for. ``tests/proofs/sram_proof.sh WORK MUTANT``
answers it in two checks, and passes only if both pass.

The fan-out check (``read_fanout.ys``) reads the whole design as written into
Yosys 0.69, with the macros, clock gates and reset flops as black boxes, and
maps it to single-bit gates. It follows every bit of the six banks'
``rd_out`` forward through the logic to the first register, macro, clock gate
or port. Exactly 1,728 register bits are reached, the 108 data bits of each
of the 16 ring entries ``gen_ring[q].data_q``, and only at their data inputs,
which are driven by ``gen_ring[q].capture_data``. No output port, clock gate,
memory or other register is reached. The upper 20 bits of each word reach
nothing.

The miter (``cce_store_miter.sv``) holds the store as written and the mutated
store, each with its own six ``bds_sram`` wrappers, and one ``bds_assembler``
as written, which drives ``rd_en`` and ``rd_addr`` of both stores and reads
the unmutated one. All other inputs are free in every cycle, ``rst_n``,
``abort``, ``scan_en`` and the demapper writes included. SymbiYosys v0.68
with Yices 2.7.0 proved by k-induction at depth 2 that in every cycle

* ``rd_grant`` of the two stores is equal,
* each bank writes in both copies or in neither, and then with equal address
  and data,
* while ``capture_q[n]`` of the assembler is set, ``rd_data`` of bank n is
  equal in both stores,
* ``capture_data`` of every ring entry equals the OR of the words of the banks
  whose ``capture_q`` is set and whose ``capture_entry_q`` names that entry.

Together the two checks give equality at the ports by induction over the
cycles. Both designs hold the same state, except ``rd_out`` of the mutated
bank. No register but the ring data registers sees ``rd_data``, their clock
gates do not see it, and their data input takes bank n's word only while
``capture_q[n]`` is set, when the two words are equal. This step is argued
here from the two checks, and is not itself a run.

From the project root::

   tests/proofs/sram_proof.sh OUT/m8 8
   tests/proofs/sram_proof.sh OUT/m95 95
   make mutant-proof MUTANT_PROOF_DIR=OUT/proofs LOG_DIR=OUT/logs

Each direct run took 27 to 30 s, the fan-out check 10 to 11 s and the
induction 17 to 18 s. The make target now runs all four proofs at once. It
passed in 131 s and 133 s in two runs, in each the time of mutant 107
alone::

   sram_proof: mutant 95, line 24 of cce_store_mutant.sv: enable[n] = (n == 1 ? 1'b1 : write[n]) || rd_en[n];
   sram_proof: the fan-out check ended with 0 after 14 s
   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)
   sram_proof: sby ended with 0 after 19 s
   sram_proof: PASS, mutant 95 is proved equivalent

.. list-table:: Mutants of the store
   :header-rows: 1

   * - Mutant
     - r20
     - Now
   * - 8, ``ce_in`` of bank 0 at 1
     - set aside by rule
     - proved, 27 s
   * - 95, ``write[1]`` at 1 in the enable
     - set aside by rule
     - proved, 30 s
   * - 6, test enable of a quality gate at 0
     - set aside by rule
     - set aside by rule

Equivalence check
-----------------

The equivalence check was tried first, on the store alone. The store with
mutant 95 went through the block's synthesis script (84 cells, under a
second) and was checked against the store as written. It found the two not
equivalent after 3 s, with exit code 1, at the enable pin of bank 1. The
unmutated store passed the same set-up in 3 s. The check compares the
macros at their pins alone, and that pin does differ, so it cannot say
whether the difference reaches an output. The same holds for mutant 8, which
was not run.

Bad inputs
----------

Every check was seen to fail. Through the script with a replacement of the
mutated part of the line, and in scratch copies of the tree with one change
to the assembler:

.. list-table:: Bad inputs
   :header-rows: 1

   * - Input
     - Check that failed
     - Time
   * - mutant 8's pin at ``1'b0``
     - base case at step 0, write enable (line 124)
     - 32 s
   * - mutant 8's pin at ``write``, so reads are lost
     - base case at step 1, read data while captured (line 130)
     - 32 s
   * - mutant 95's term as ``(n == 1 ? 1'b0 : write[n])``
     - base case at step 0, write enable (line 124)
     - 31 s
   * - assembler capturing one cycle late, with mutant 8
     - base case at step 1, read data while captured (line 130)
     - 37 s
   * - ``capture_q[b]`` dropped from the ring's capture, with mutant 8
     - base case at step 0, ring capture data (line 134)
     - 34 s
   * - ``capture_q`` gated by ``rd_data[0]``, with mutant 8
     - fan-out check, while the miter passed
     - 33 s

The fan-out failure read::

   ERROR: Assertion failed: selection contains 1734 elements instead of the asserted 1728: @reached

The make target with ``MUTANT_PIN=write`` and
``MUTANT_ENABLE='(n != 1) && write[n]'`` exited with 2 after 128 s, with both
store proofs failing and mutants 107 and 28 passing beside them. With
``sby`` off the path the script stops at once with ``sram_proof: sby is
missing`` and exit code 1, and it also stops with 1 on a mutant other than 8
or 95 and on a replacement equal to the original text. A replacement with a
single apostrophe, such as ``1'b0``, cannot be passed through make, because
SymbiYosys parses make's flags at start-up and stops on the open quote. That
run failed for all four proofs, so the controls with ``1'b0`` ran the script
directly.

What the proof assumes
----------------------

* The macro's array is cut out. A cycle with ``ce_in`` high loads ``rd_out``
  with a word that is free in every cycle, and a cycle with it low holds
  ``rd_out``, as in the project's model. The words of the two copies are
  equal when both banks are enabled at the same address in the same cycle.
  That rests on equal array contents, which follow from equal contents at
  power-up and from the writes, which the miter asserts equal. Any rule for a
  read in a write cycle is covered, as long as it depends only on the array,
  the address and the write data.
* ``rd_out`` of the two copies is equal at power-up. No reset is assumed, and
  the assembler's registers power up free.
* The x of reads past the list builder's arrays are free in every cycle.
* The miter has one clock. The script checks that none of what the assertions
  read sits behind a clock gate.
* The latency of one cycle is that of the project's model. The kit's model of
  the macro was not used.
* The proof is of the RTL as Yosys reads it, and says nothing of a netlist of
  the mutants.

Open
----

* Mutant 6 stays set aside. It holds ``SE`` of the clock gate of quality
  table entry 235 at 0. In function ``scan_en`` is held at 0, as in every
  bench run and in the command's own equivalence check, so the gate behaves
  as written. Only shift mode shows the difference, where that entry's
  registers would be clocked only when the entry is updated, and the RTL has
  no scan chains for a bench run to shift. The scan shift simulation covers the chains of the netlist,
  which does not carry the mutant.
* The step that joins the two checks into equality at the ports is argued,
  not run.
* The failing base cases start from a free power-up state, not from a reset.
