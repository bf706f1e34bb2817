===================
Design review table
===================

The plan of Seremban-BDS was reviewed before any design work, against the
requirements alone, by reading and arithmetic. Concrete cases were worked
through the plan step by step, its budgets were recomputed, and only faults
that could be shown with a failing case were kept. The table records each
finding with its severity, the fix as adopted in Seremban-BDS specification,
or the reason for none, and the testbench run or flow run that covers it.
Testbench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - R1, candidate LLR order. In a 1-symbol interleaved CORESET (bundle 6,
       interleaver size 2, N_CCE 8) the CCEs of a level-4 candidate at CCE 0
       lie in frequency order 0, 2, 1, 3, and in a 2-symbol non-interleaved
       CORESET the candidate's symbol-0 REGs all come before its symbol-1
       REGs. Reading each CCE's REGs 0 to 5 in turn gives the wrong e order,
       every CRC fails, and one 2-symbol window needs bank 0 twice.
     - serious
     - The configuration carries duration and CCE-to-REG mapping,
       ``bds_reg_order`` lists each candidate's REGs in the order of
       3GPP TS 38.211, clause 7.3.2.5, the demapper numbers banks so that a
       symbol's REGs of consecutive CCEs fall in consecutive banks, and a
       window that needs a bank twice takes two reads. 27 reads hold for
       1-symbol CORESETs with bundles of 6. Other types are tabulated, and a
       level-16 count above 27 is a listed miss.
     - ``+test=reg_order``, rows bit-exact against the model over durations 1
       to 3, interleaved and not, and ``al16_read_cycles`` from
       ``+test=workload``
   * - R2, scrambling RNTI. A USS with C-RNTI 17921, no scrambling ID and
       cell ID 500 hashes from Y(p,-1) = 17921 but scrambles with
       c_init = 500. One RNTI field gives
       c_init = 17921 x 2^16 + 500 = 1,174,471,156, and every CRC fails.
     - serious
     - Each search space has a hashing RNTI, a scrambling n_RNTI and n_ID.
       The scrambling pair gives ``c_init`` and decides duplicates.
     - ``+test=headers`` with exactly this configuration, and the model's own
       test
   * - R3, decoder inputs. Two level-4 candidates with K = 64 and K = 81 both
       have E = 432, N = 512, puncturing and 8 rows. The tag carries neither
       K, E nor the RNTIs to try, so neither candidate can be decoded.
     - serious
     - A header beat before each candidate's rows carries K, E, N, level,
       first CCE, mode, ``c_init`` and the RNTIs of every search space that
       shares the candidate.
     - ``+test=headers`` with these two candidates, and every run checks
       each header against the model
   * - R4, duplicate keeps the lower priority. A priority-1 and a priority-3
       common search space with Y = 0, equal scrambling pair and DCI size
       give the same four level-4 candidates. The priority-1 copies are
       inserted first, the priority-3 copies are dropped, and the shared
       candidates sort behind every priority-2 candidate.
     - serious
     - The kept entry takes the higher rank and the union of the search
       spaces.
     - ``+test=headers`` with this pair and a blind-decode limit that cuts
       below priority 2
   * - R5, a declined candidate never closes. With a CCE limit of 56 and four
       disjoint level-16 candidates whose CRCs fail, three are sent (48
       CCEs) and the fourth would reach 64, so it is never sent. No count
       reaches its limit, the buffer is never released and ``dm_ready``
       stays low. A blind-decode limit of 0 does the same.
     - serious
     - Blind decodes and CCEs are charged at dispatch, the candidate that
       would exceed a limit trips it, a tripped limit closes every candidate
       not yet sent, a limit of 0 trips when the occasion opens, and release
       waits only for sent or closed entries and outstanding results.
     - ``+test=limits``, with each limit at 0, at an exact fit and in this
       case, each ending in release
   * - R6, late and stale results. Candidate 5 of buffer 0 is fully sent,
       then a ``clk`` reset alone clears the block while the decoder works
       on. Its CRC pass arrives during the next occasion of buffer 0 and is
       charged there, so with a found-DCI limit of 1 that occasion aborts
       before anything is decoded.
     - serious
     - An awaiting bit per entry, stale results counted and ignored, a drain
       time after a ``clk`` reset (``DRAIN``, 2048 cycles from reset), and an
       occasion whose beat count is not 6 N_CCE dropped and counted.
     - ``+test=stale``, with a pass delivered in the drain after the reset, a
       duplicated pass and short occasions
   * - R7, reset synchronizers of plain flops. ``rst_n`` falls just after an
       edge while beats stream. Plain synchronizers clear ``dm_ready`` only
       at the third edge, so two or three beats are accepted and then lost
       to the reset, and a pulse shorter than a period is missed.
     - serious
     - Synchronizers of ``DFFASRHQNx1_ASAP7_75t_L`` assert at once and
       release on an edge, and stay out of the scan chains. ``dm_ready``,
       ``rb_valid`` and ``reg_ack`` fall with the reset.
     - ``+test=resets``, three ``clk`` resets and three ``reg_clk`` resets
       alone in mid-traffic and at handshake phases, each followed by an
       access in the first cycle after release; after the first ``clk``
       reset, which follows writes to both sets, every configuration
       register of both sets is read as 0
   * - R8, configuration race at buffer reopen. The demapper refills a
       released buffer in about 150 cycles, while the host needs about
       1.2 us to write 30 words. If the other occasion ends quickly,
       enumeration runs on a mix of old and new settings and can read CCEs
       that this occasion never wrote.
     - serious
     - An arm bit per set, written last. Enumeration starts only with both
       the last REG and the arm bit, writes to an armed set are ignored and
       counted, and release clears the quality sums by their valid bits.
     - ``+test=slow_host``, with the demapper ahead of a slow host
   * - R9, abort count and compare in one cycle. Charging a result's
       uncounted CCEs needs a table lookup, a 128-bit mask select, a 16-bit
       population count, an add and a compare, about 1,030 ps at SS against
       about 800 ps for a register path, and two results on overlapping CCEs
       in one cycle add about 170 ps. The spare abort cycle is lost.
     - serious
     - Blind decodes and CCEs are charged at dispatch (R5), so the result
       path only adds to the found count and compares. The abort takes four
       register stages, and ``rb_valid`` falls in the fourth cycle.
     - ``+test=abort``, with ``abort_cycles`` including both result ports
       valid in one cycle, and setup timing of that path on the routed design
   * - R10, outline sized before the scan swap. Sizing the outline from the
       synthesized area with plain flops (13,400 x 0.2916 + 3,150 + 8,427 =
       15,484 um2) and then swapping to ``SDFHx1_ASAP7_75t_L`` (0.3645 um2)
       adds 977 um2 and puts placement at 59.5%, not 56%.
     - serious
     - The core is sized with every flop counted as a scan flop (29,394 um2,
       216.864 x 135.540 um), the die is 1.6:1, and the utilization check
       reads the placed design after the swap.
     - the floorplan check in CI
   * - Register port across a ``clk`` reset. The reset lands after the core
       has acknowledged, and the core repeats the access.
     - minor
     - The core leaves reset holding off new accesses until the port side
       has withdrawn its request and answered this hold (case S4 below).
     - ``+test=resets``, with ``clk`` resets while a register write is
       pending; ``make handshake``
   * - Power above M7. The first plan put straps on M5, which is a signal
       layer.
     - minor
     - The mesh is on M8 and M9 only, with via stacks to the rails and the
       SRAMs' M4 supply pins.
     - the floorplan check in CI (routing layers) and the IR-drop run
   * - Figures. Register paths have about 800 ps, SRAM reads about 650 ps and
       ``rb_ready`` about 520 ps, not 850, 700 and 600. The read window needs
       81 entries, not 90, and a candidate has 2, 4 or 8 rows.
     - minor
     - Corrected in the specification, together with the stored payload size
       A, fill values inserted after descrambling, a skid row for the beat
       pushed while ``rb_ready`` holds back the one in the output row, beats
       with bank 6 or 7 or a CCE beyond N_CCE dropped, and saturating quality
       sums.
     - setup timing at SS on the routed design, ``+test=stalls +seed=1`` and
       ``+test=abort`` for the skid row, and ``+test=stale`` for dropped
       beats
   * - Demapper streaming. A demapper writing one beat a cycle into the other
       buffer stretches the reads of a level-16 candidate from 27 to about
       95 cycles.
     - minor
     - None. Demapper writes win by the requirements, and the specification
       states the worst case.
     - ``al16_read_cycles_loaded`` from ``+test=workload``
   * - Cell count. The estimate left out the hold buffers on about 756 SRAM
       inputs, the clock tree and the taps.
     - minor
     - ``CANDIDATES`` and the outline are set from the trial run's placed
       count.
     - the trial synthesis and placement
   * - SRAM clock power. The SRAM view charges 1.345 pJ on each clock edge,
       about 2.6 mW ungated at 983.04 MHz, above the 1.8 mW that the drop
       analysis takes.
     - minor
     - None. The drop analysis takes the specification's 1.8 mW, and power
       reports show the view's figure.
     - the power run
   * - Insertion delay against the output budgets. With 350 to 400 ps of
       insertion, ``dm_ready`` would miss its 510 ps budget.
     - not a fault
     - Port budgets count from the mean clock arrival at the port registers,
       so insertion cancels and only their skew against the mean binds.
     - the sign-off clocks check (port-register skew)

Second review
=============

A second review read the plan and the requirements again after the RTL
freeze and reported five cases, each worked by hand. Each was turned into a
bench case and run on the design as it stood (S1 to S4 failed there, S5
read the right LLRs in 96 cycles), and the design was fixed at the cause.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - S1, a blind-decode trip cuts a candidate within the limit. With a
       blind-decode limit of 2, candidates 0 and 1 are charged and sent.
       Dispatch charges candidate 2 as soon as a decoder is free, which can
       be while candidate 1's rows are held on the bus by ``rb_ready``. The
       trip then cut candidate 1, which was within the limit, so the outcome
       depended on back-pressure.
     - serious
     - Only a found-DCI trip raises the abort. A blind-decode or CCE trip
       closes the candidate that tripped it and those after it, and the
       candidate on the bus is sent to its last row.
     - ``+test=limits``, an occasion whose candidate 1 is held on the bus
       for 300 cycles while candidate 2 trips, and the CCE-limit case of R5;
       the bench now treats any withdrawal of ``rb_valid`` without a found
       trip as an error
   * - S2, beats judged against the previous occasion's N_CCE. Buffer 0 runs
       an occasion of N_CCE 16, and the demapper's beats for the next one
       (N_CCE 48) wait in the input buffer. At release they entered at once,
       before the host could write the new set, and every beat of CCEs 16 to
       47 was dropped (192 beats), so the occasion was dropped.
     - serious
     - A beat leaves the input buffer only for an armed set whose buffer is
       neither filled nor active, so it is judged against its own occasion's
       N_CCE. The demapper can still run ahead of the host, and its beats
       wait for the arm.
     - ``+test=slow_host``, the refill of buffer 0 with N_CCE 48 while the
       host is still writing the set, and the demapper starting before the
       set is written
   * - S3, hashing divisor. 38.213 10.1 divides by the largest candidate
       count of the level over every carrier of the search space. For a USS
       with N_CCE 48, level 4, two candidates for n_CI 1 and four for n_CI 0,
       Y mod 12 = 0 and m = 1, the first CCE is 4 (3 + 1) = 16, but the block
       divided by its own count and gave 28. The model had the same formula,
       so no test could see it.
     - serious
     - ``SS_MAX_CANDIDATES`` per search space holds M_max for each level.
       A USS divides by the larger of M_max and M, a CSS by M, and M stays
       the number of candidates enumerated. The model and its hand-worked
       test follow.
     - ``+test=headers`` with this case (RNTI 13, slot 0, CORESET index 0)
       and a second search space with M_max at every level, and the model's
       test of the divisor
   * - S4, a short ``clk`` reset during a register access. A 3 ns reset lands
       after the core has acknowledged an arm and the port side has taken the
       acknowledge. The core leaves reset about 5 ns later, still sees the
       request high through its synchronizer, and performs the arm again,
       so a set with a cleared configuration is armed and the host's
       rewrites of it are ignored.
     - serious
     - The core leaves reset holding a flag that crosses to the port side
       with a phase that differs from every answer given before the reset's
       last cycle. The port side withdraws its request and answers by
       returning the phase, the core clears the flag only on that answer
       with the request low, and the port side raises the request again
       only for an access that ``reg_ack`` has not answered, after it has
       seen the flag fall. During a ``reg_clk`` reset the core keeps the
       phase equal to the answer unless it holds (Seremban-BDS
       specification, section Clocks, resets and modes).
     - ``+test=resets``, two 3 ns ``clk`` resets during a write, one before
       and one after the port side has taken the acknowledge, and 64 pairs
       of ``clk`` resets a few ``reg_clk`` periods apart with an ``ARM``
       write pending at the second, each followed by a read of
       ``CNT_IGNORED_WRITES`` that expects 0; ``make handshake``, random
       ``clk`` resets and synchronizers made late at random against every
       access's outcome, with ``reg_clk`` resets only between accesses
   * - S5, one bank four times in a window. In a 3-symbol CORESET with
       N_CCE 48, bundles of 3, R = 6 and shift 0, the level-16 candidate at
       CCE 0 starts with the REGs of CCEs 0, 3, 6 and 9, and the numbering by
       CCE put all four in bank 0. The assembler already read such a window
       again until every REG had come, so the LLRs were right and the case's
       missing REGs did not occur, but the candidate took 96 read cycles
       against 27.
     - serious
     - The REG numbering follows the interleaver: a REG's bank is
       (u (c + (6 / L_B - 1) r) + e + l 6/D) mod 6 from its bundle's column c
       and row r. Every CCE keeps six banks, this candidate takes 30 cycles,
       and the worst level-16 count over all types falls from 108 to 36.
       15 of 21 types stay above 27 and are listed.
     - ``+test=reg_order`` with this CORESET at N_CCE 48 and 96, rows
       bit-exact and read cycles against the model, the model's tests of the
       numbering (six banks per CCE for every legal N_CCE), and the
       read-cycle table of the specification

Read-ahead review
=================

The read-ahead ring and the list builder's groups changed the architecture of
the row assembler, so a reviewer who had no part in them read the requirements
and the changed sections of the specification and the interface, and looked
for failing cases. The reviewer traced the RTL and the model, and ran the
bench with cases of its own (all 21 CORESET types with random shifts, levels 1
to 16 in every order, ``rb_ready`` from 5% to 100% and the demapper at 30% to
100%). Four findings came back.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - A1, a bench built locally in the RTL simulator with the project's
       gate-level model of the clock-gate cell (tests/cells) misses some
       gated edges, and reports wrong rows and orderings for a design that
       is right (five of the reviewer's ten stress cases). That model waits
       on its inputs and compares with ``===`` for the four-state gate-level
       checks, and the RTL simulator does not always wake it on a falling
       clock.
     - serious for verification
     - None in the design. The sign-off command's bench builds its cell
       models from the kit's Liberty files as latches and is not affected.
       The five cases pass in the RTL simulator with those models. The
       project's own model serves the four-state gate-level checks, which
       run in the four-state simulator.
     - the sign-off bench; the five cases rerun with the Liberty-built
       models at commit d36a36e
   * - A2, the interface said that a read refused by a demapper write is
       repeated in the next cycle. The ring reads that REG again two cycles
       later at the earliest, and the bank may read a later REG first.
     - minor
     - The interface's beat handling and collision table now say so.
     - ``+test=workload`` and ``+test=stalls``, which stream beats during
       reads and check every row
   * - A3, the interface said that a count is disturbed when a write takes a
       bank that a window still needs. The RTL marks it on any refused ring
       read from the end of the previous count, also for the next
       candidate's reads, so it marks more counts than the text. No
       disturbed count can be reported as undisturbed.
     - minor
     - The interface now states the RTL's rule.
     - ``+test=workload``, whose loaded section is disturbed and whose quiet
       section is checked exactly
   * - A4, the read-cycle count leaves out the gap between candidates.
       Between back-to-back level-16 candidates the first window of the next
       leaves at least 7 cycles after the last of the previous one, because
       its first pass into row 0 waits for the previous row 0 to leave the
       accumulators and its list is written only after the previous list. The
       specification claimed that the next candidate's first REGs are read
       while the previous candidate's last windows go out, which did not
       happen for level-16 pairs.
     - minor
     - The specification states the gap and the period of about 34 cycles,
       and no longer makes the claim. The decoders take far longer than 34
       cycles for a candidate of N 512.
     - the reviewer's traces; listed in the README as open

The reviewer also worked these cases through without a failure: an entry is
refilled only after the window that needs its old position has been loaded
(a window that leaves in cycle L is loaded at L + 2, and the earliest refill
lands at L + 5); a write that wins over a look-ahead read sends the entry back
to waiting, and no window leaves without it; no bank can be starved, since
each picks its earliest waiting entry from the base; a puncturing first window
that starts before its list, and a partial last window; windows of two
candidates with different buffers and first CCEs, each entry taking its
address when it enters the ring; a level-1 candidate after a level-16 one and
the reverse; an abort or a ``clk`` reset with reads in flight, which clear the
read enables, the captures and the ring states; back-pressure on the row bus;
and the model's table, which regenerates to the same file. A found-DCI abort
during level-16 reads and ``clk`` resets other than those of ``+test=resets``
were not tried.

The runs named for A2 did not refuse a read of every ring entry in every bank.
In r28's mutation check, mutant 24, which lets one entry picked by one bank
count a refused read as read, survived them. The workload now ends with ten
back-to-back occasions of every mapping under demapper writes, which catch it
(``runs/r28_release.rst``).

Bank numbering review
=====================

The row weight of 3 for 3-symbol CORESETs with bundles of 3 and R = 6 changed
the REG numbering of the interface, so a reviewer who had no part in it read
the requirements and the changed sections of the interface and the
specification, traced the RTL and the model, and ran cases of its own: the
numbering rule against its own implementation of the interleaver of
3GPP TS 38.211, clause 7.3.2.2, for every duration, bundle size, interleaver
size and legal N_CCE from 1 to 128 at seven shifts (7,902 CORESETs, every CCE
in six banks); the RTL list builder alone against the model in 129,960 builds
of the changed mapping and 63,392 of the others, with the setup changed in
the cycle after each build started (no mismatch, and 203,853 mismatches in
10,000 builds with the old weight); the model's ``--sizes`` mode; and the
bench with cases of this mapping under back-pressure (``rb_ready`` 20% to
100%), the demapper at 30% to 100%, found-DCI aborts, the ``resets`` run
with its CORESETs changed to this mapping, and 36 lone level-16 candidates
chosen for the heaviest ring use, each giving 27 as the model does. Five
findings came back.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - B1, the block cannot tell a demapper that follows release 1.1. The
       block takes the bank of each beat from the demapper and computes
       banks only for reads. At N_CCE 96 and shift 0, 384 of the 576 REGs
       of such a CORESET change bank, and every CCE keeps six banks under
       either rule, so no beat is dropped and no counter moves. A bench built
       with the old weight against the new cases failed in ``reg_order``,
       ``read_cycles`` and three of the reviewer's cases with wrong LLRs
       (lane 0 read -27 where -11 was expected). ``ID`` still read
       0x42445301.
     - serious
     - ``ID`` reads 0x42445302, and the interface (section REG numbering
       within a CCE) and the integration note state the change against
       release 1.1.
     - ``+test=resets`` and ``+test=slow_host``, which read ``ID``
   * - B2, the weight's decode (a compare of the bundle and interleaver
       codes, then a multiplexer) lies on the list builder's phase registers,
       the block's worst setup path in r10. Synthesized alone with estimated
       port delays, the module's worst path to ``run_phase_q`` lost 10 to
       107 ps against the old RTL, depending on the threshold voltages
       offered. No layout had been timed after the change.
     - minor
     - None in the design. The layouts of the change were timed at
       sign-off, and in r25 the worst setup path at SS ran through the
       weight, from ``col_lo_q`` to ``run_phase_q``, with +53.8 ps.
     - runs r25, r26 and r28, setup at SS after extraction
   * - B3, the bench ran the changed mapping only in three controlled
       occasions of levels 8 and 16, with no demapper traffic, no
       back-pressure, no abort and beats in model order. The reviewer's
       cases of that mapping all passed.
     - minor
     - The mixed occasions of ``reg_order`` include the mapping, and the
       first occasion of ``stalls`` takes it, with shuffled beats, the
       demapper at 60% and ``rb_ready`` at 55% with bursts.
     - ``+test=reg_order``, ``+test=stalls``
   * - B4, the README, the integration note, the specification's freeze
       paragraph and the run records still described the state before the
       change.
     - minor
     - All four were brought up to date with run r28.
     - runs r25 and r28's records
   * - B5, in this mapping the worst level-4 count rose from 11 to 12 read
       cycles over every legal N_CCE, shift and first CCE, and the level-8
       count fell from 16 to 14. The list builder writes runs of one bundle
       here, two list entries a cycle, and a level-4 list ready at once
       would take 8.
     - none
     - The specification sets no figure below level 16.
     - the read-cycle table of the specification

The reviewer also worked these cases through without a failure: illegal and
reserved settings fall back to a weight of 0, which the interface leaves
undefined; non-interleaved sets are forced to bundles of 6 by dispatch; the
weight is used only after it is latched and feeds only bank phases, never
list lengths or control; armed sets ignore writes; and the model's tests,
which fail with the old weight. The ring's state at the moment of a ``clk``
reset or abort with reads in flight, illegal N_CCE in this mapping and the
loaded count at other N_CCE than 96 were not tried.

Clock gating review
===================

Release 1.3 gates each SRAM's clock on its bank access and puts most of the
register groups that ran on every edge behind clock gates, which changes the
clocking plan. A reviewer who had no part in the change read the
requirements and the changed sections of the specification, traced the RTL
and ran cases of its own: the release-1.2 RTL and the changed RTL side by
side under the bench's twelve runs, comparing every port, the SRAM read data
and the 389 registers moved behind a gate in every cycle (two-state with
Verilator and four-state with the simulator), with a widened skid enable
flagged at once while the bench still passed; the assembler and the CCE store
alone, old against new, in four random runs of 200,000 cycles with random
candidates, demapper writes, back-pressure and aborts; synthesis of both, and
the timing of the 520 gate enables on the new netlist with ideal clocks; and
the delays of the SRAM gate cell against the tree's buffers from the Liberty
views. The layout, the netlist's scan and four-state checks, the mutation
check, power and equivalence were not part of the review. No functional fault
was found. Seven findings came back.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - G1, the project's four mutant proofs (``make mutant-proof``, in CI)
       stopped at their line checks, since the lines that they patch moved or
       no longer exist, and the CCE store's miter left the new ``scan_en``
       port open. The change also renumbers the mutants.
     - serious
     - The proofs and their CI step were removed. The mutation check of the
       changed RTL (run r34) holds none of their mutants, and each survivor
       of its draw is proved equivalent or set aside by the command's rule,
       so no own proof is needed.
     - run r34, function checks; ``make ci``
   * - G2, a file left over from a patch (``rtl/bds_assembler.sv.orig``) stood
       in the work tree.
     - minor
     - Removed before any commit.
     - ``git status`` of the release commit
   * - G3, the list builder takes several residues modulo 6. This is not
       part of the clock gating and changes no reachable state, which the
       side-by-side runs with random and illegal interleaver settings showed.
     - minor
     - None in the design. It answers the synthesis warnings on reads past
       the end of six-entry tables, with each index's range stated in the
       run record.
     - ``runs/r34_builder_assembler_gates.rst``, section Table reads
   * - G4, the SRAM gate (``ICGx4_ASAP7_75t_L``) is slower than the leaf
       buffer that it replaced (54 to 61 ps against 33 to 34 ps at SS, 30 to
       32 ps against 19 to 21 ps at FF, at 30 fF), so the SRAM clock lags the
       registers unless the tree evens it out. At FF that takes hold margin
       on about 840 SRAM inputs, and at SS the read path loses the same.
     - minor
     - None in the design. The routed layouts give the SRAMs' arrival
       against the registers' mean and the slacks at the SRAM pins
       (``make report-srams``).
     - runs r32 and r35, clock report and SRAM slacks
   * - G5, no abort of the bench falls while reads run ahead: none of its ten
       abort cycles has a read request or a capture in flight. The
       reviewer's random runs had 33 to 53 such aborts a seed, with no
       difference.
     - minor
     - The case is not written, and stands open in ``tb/pending``:
       found-DCI limit 1, and a passing result for candidate
       0 while candidate 1's level-16 reads run, with the demapper streaming
       into the other buffer.
     - none in the bench
   * - G6, neither mode times ``scan_en`` to the gates' test-enable pins,
       since both hold it constant, so its fall before the capture edge now
       reaches 104 more pins untimed, at 5 ns a half period in shift.
     - minor
     - None. The scan shift check pushes a pattern through every chain of
       the routed netlist, with the gates open.
     - ``make scan-check``
   * - G7, the registers that drive ``rb_data`` now stand behind eight gates
       while those of ``rb_tag`` and ``rb_valid`` do not, so the port
       registers' 30 ps band around their mean rests on the tree's balance.
     - minor
     - None in the design.
     - ``make check-clocks`` on each routed layout (r34, r35)

The reviewer also worked these cases through without a failure: a demapper
write and a read of the same bank in one cycle give one edge with the write's
address, and the read is not granted and is repeated (723 times in the
workload, with the read data equal in every cycle); the gate's latch keeps no
state across an idle, and ``rd_out`` is read only in the cycle after a grant;
in four-state simulation, eight gated registers and the port's read data load
a known value at power-up where release 1.2 held x until their first load,
and none is x where release 1.2 was known; back-pressure holds the output and
skid rows exactly; every former synchronous reset or clear is part of its
gate's enable, and taking that term out of the counter, drain or valid-bit
gate fails the ``stale`` and ``resets`` runs; no union enable is narrower
than a member's load condition; in shift every gate is open and the SRAMs see
every edge with random writes, as before; and a ``rst_n`` assertion that
shortens one gated pulse only reaches registers that are reset in the next
cycles or qualified by a reset valid bit.
