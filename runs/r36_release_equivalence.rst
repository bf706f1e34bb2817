r36: the RTL against release 1.2 at the ports
=============================================

Every change of release 1.3 is meant to be cycle-exact, so the block's
outputs, and every register, hold the same value in every cycle as in
release 1.2. Run r36 tried to prove that with the equivalence tool, clock
gates taken as load enables, in two parts: ``make rtl-equiv`` on the RTL of
2ddc26f (equal to the release's RTL), and the same step split by commit.

Set-up
------

The release's RTL (be1ab85) and the new RTL are each synthesized by the
project's synthesis. Three proofs then chain them (``tools/README.rst``,
section Equivalence with a release): the release RTL against its netlist,
the release netlist against the new netlist with clock gates as enables and
each gated SRAM moved onto the gate's input clock with the gate's enable in
its ``ce_in``, and the new RTL against its netlist. Each proof is one-way and
only exit 0 passes. The tool pairs registers by name, so the registers that
moved into generate blocks (976, in ``tests/equiv/release_1.2_registers.txt``)
are given their release names in the middle proof.

Results
-------

.. list-table::
   :header-rows: 1

   * - Proof
     - Time
     - Verdict
   * - release RTL against its netlist
     - 1 to 2 minutes
     - EQUIVALENT (exit 0)
   * - be1ab85 to 2ddc26f, netlists, without the name rules
     - 600 s
     - INCONCLUSIVE (exit 2): no relation between the registers was found
   * - be1ab85 to 2ddc26f, with the name rules
     - 292 s
     - INCONCLUSIVE (exit 2), 41 points differ, all in the list builder
       (``e1_phase_next_q``, ``e1_offset_next_q``)
   * - be1ab85 to c66b83e (SRAM clock gates)
     - 46 s
     - EQUIVALENT (exit 0)
   * - c66b83e to 18303e1 (control units' gates), with the name rules
     - 19 s
     - EQUIVALENT (exit 0)
   * - the same with the drain gate's reset term taken out
     - 171 s
     - INCONCLUSIVE (exit 2), the diagnosis names ``u_regs.drain_q``
   * - 18303e1 to 2ddc26f (list builder and assembler gates), with the name
       rules, with and without the reset held for 4 cycles
     - 270 s, 538 s
     - INCONCLUSIVE (exit 2), 31 and 13 points differ in the list builder
   * - the same with the four modulo-6 reads taken out of a scratch copy
     - 268 s, 298 s
     - INCONCLUSIVE (exit 2), the lane output and skid gates and the intake
       gate reported without partner

The SRAM clock gates and the control units' gates are thus proved equal to
release 1.2 at the ports, and a wrong enable among them shows as no answer
naming the register, not as a pass. The step of the list builder and the
assembler gave no answer. Two causes stand in it. The builder's table reads
now take their index modulo 6, which differs from release 1.2 whenever an
index is 6 or 7, and the tool did not find that no reachable state holds
such an index (``runs/r34_builder_assembler_gates.rst``, section Table
reads, gives the ranges). Without those reads, the lanes' output, skid and
intake gates still stayed open.

What stands instead
-------------------

For that step the evidence is simulation and the sign-off's own checks:
the bench passes with every figure of release 1.2, the side-by-side runs of
the old and new RTL under the bench and in random runs compared every
register in every cycle without a difference (design review, section Clock
gating review), and the sign-off's comparison of the routed netlist with the
RTL passed in r35. None of these is a proof of the step. The open item is
listed in the README: a proof that the builder's indices stay within 0 to 5
(an induction with the open tools would stand in, since the equivalence tool
was seen to fail here) and a proof of the assembler's gates were not made.
