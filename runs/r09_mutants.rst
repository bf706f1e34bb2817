r09: mutants of the list builder and the read-ahead ring
========================================================

The list builder (``bds_reg_order``) and the row assembler's read-ahead ring
changed in commits c4610ae and 2588161. The mutants check ran on commit
00a51e5, with the design and bench checks before it, from the project root::

   signoff run signoff/seremban_bds.toml --only design,bench,mutants --out OUT

``OUT`` was a scratch folder outside the checkout. The run took about 11
minutes::

   PASS  design       14 of 14 items passed, 72 s
   PASS  bench        16 of 16 items passed, 132 s
   PASS  mutants      2 of 2 items passed, 454 s
         note: all: set aside by rule, without proof, and redrawn: 6, 8, 28. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
         note: control: set aside by rule, without proof, and redrawn: 95. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
         note: survivor 107 (control): rtl/bds_reg_order.sv:380: 'state_q == SCALE' stuck at 1, in the logic of u_assembler.u_reg_order.blocks_q

The draw over all modules caught 30 of 30 (one more proved equivalent by the
command), and the control draw 19 of 20 (one more proved equivalent). The
twelve bench runs took 19.4 s of simulation together (``rtl_simulation_s``).

.. list-table:: Mutant survivors
   :header-rows: 1

   * - Run
     - RTL
     - Survivors
   * - mutants check before c4610ae
     - intermediate list builder
     - 28 (all), 105 (control)
   * - r09
     - 00a51e5
     - 107 (control)

Survivor 107 is the same mutant as the earlier 105, under a new number. The
earlier survivor 28 is now set aside by the command's rule, and is discussed
below.

Survivor 107: the setup condition of the list builder
-----------------------------------------------------

The mutant holds the condition ``state_q == SCALE`` at 1 where it loads
``blocks_q``, ``first_block_q``, ``last_block_q`` and ``total_q`` (the
condition is one cell in the RTL as read, and the mutated copy shows it
driving the selects of all four registers). These registers then load every
cycle from ``cces_q``, ``per_cce_q``, ``first_q`` and ``n_cce_q``.

Those four source registers load only in ``IDLE`` with ``build_valid``, and
without ``abort`` or reset that cycle is followed by exactly one ``SCALE`` cycle, in
which the unmutated block loads the same products from the same sources. From
then until the next load of the sources the two designs hold equal values.
The four registers are read only in ``PREPARE``, ``MODULO``, ``TURN``,
``SPLIT`` and ``WALK`` (``columns_q``, the column bounds, the modulo,
``begin_offset`` and ``left_q``), and every path into ``PREPARE`` passes
through ``SCALE``. An ``abort`` or reset in the load cycle leaves the state in
``IDLE`` with new sources. The mutant then holds the new products and the
unmutated design the old ones, but neither is read before the next build,
whose ``SCALE`` cycle loads both again. The registers have no reset, so the
same holds from any power-up value. The mutant is therefore judged
equivalent: no input sequence from reset reaches an output through the
difference, and no bench occasion can kill it. The bench was left as it is.

The equivalence check was tried on the module alone, which is the stronger
claim because its inputs are free. The mutated ``bds_reg_order`` was written
into a scratch copy of the RTL, synthesized, and checked against the
unmutated RTL sequentially from ``rst_n`` held low for two cycles, with
registers free and the x of the RTL's reads past the end of the six-entry run
arrays left open. It gave no answer (exit code 2) at 4 threads, once with a
budget of 600 s and once with 1800 s, where its search for a relation gave
up after 1,343 s. The check found no relation between the
registers: pairing them by name fails in states that the relation allows but
no run reaches, because the designs agree only on the condition that the
state is past ``SCALE``, and that condition could not be given to the check
as a hint. The top level, with ``scan_en`` held at 0, was not
tried, since it holds the same difference inside the whole design. The
survivor therefore stays argued by reasoning and by the bench, whose twelve
runs pass with it, and not by a proof. No script for it was committed.

Set aside by rule: survivor 28 of the earlier run
-------------------------------------------------

Mutant 28 holds bit 1 of ``per_cce_q`` at 1 in the compare of the case arm
``2'd2`` that chooses ``bundle_cce``. That compare then matches
``per_cce_q`` of 0 or 2. After a build ``per_cce_q`` holds 1, 2 or 3, and 0 is
only a power-up value before the first build. ``bundle_cce`` reaches the list
only through ``e1_valid_q``, which needs ``WALK``, which follows a build. The
mutant is equivalent by this reasoning. The command set it aside without a
proof, and no proof was tried.

Open
----

* Mutant 107 (control) survives. It is equivalent by the reasoning above,
  but the equivalence check gave no answer, so it is not proved.
* Mutant 28 (all) and the other set-aside mutants (6 and 8 in the draw over
  all modules, 95 in the control draw) rest on the command's rule and were
  not proved.
* The case files were checked as up to date
  (``python3 tests/gen_cases.py --check``). No case was added.
