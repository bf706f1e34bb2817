==========================
Seremban-BDS specification
==========================

Seremban-BDS (``seremban_bds``) schedules the PDCCH blind decodes of the
modem's two polar list decoders. It holds the demapped REGs of two monitoring
occasions in six SRAM banks, enumerates the candidates of each occasion by the
hashing function of 3GPP TS 38.213, clause 10.1, removes duplicates and orders
the rest. It then reads each candidate's REGs in transmission order,
descrambles and rate-recovers its LLRs into rows of 64, and sends a header and
the rows to a free decoder. Decoder results count against the occasion's
limits, and a tripped limit closes the candidates that are left. The block is
one flat ASAP7 macro at 983.04 MHz with about 64,000 placed standard cells and
six ``fakeram_256x128``, and ``seremban_bds`` is also the name of its only
sign-off level.

What is seen at the ports and registers is specified in Seremban-BDS
interface.

Data flow
=========

An occasion passes through the block in the order of Seremban-BDS interface,
section Occasion flow. The host writes a configuration set and arms it, the
demapper writes the REGs of the same occasion buffer, and enumeration starts
once the buffer holds its last REG. The input buffer lets a beat through only
to an armed set that is not filled or active, so every beat is judged against
the N_CCE of its own occasion, even when the demapper runs ahead of the host. The enumerator walks
the search spaces and levels one at a time, and the selector inserts each
candidate with its summed CCE quality into a sorted table of ``CANDIDATES``
entries. The plan put it at 48, with 44 to 64 accepted after trial synthesis.
The trial placement counted 64,328 placed cells at 48 entries, well above the
estimate of 50,000, so ``CANDIDATES`` is set to 44, the nearest setting.
Dispatch then takes the table from the top, charges each candidate against
the blind-decode and CCE limits, and hands a descriptor to the row assembler,
which streams the header and the rows onto the row bus. Results from the
decoders close candidates and charge found DCIs. The table and the buffer are
released when every entry has been sent or closed and no sent candidate awaits
its result.

The enumeration steps (hashing up to the slot number, the modulo of the first
CCE, the quality sum) run as multi-cycle sequences with a register between
steps. None of them is constrained as a multicycle path.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 60 18

   * - Module
     - Function
     - Region
   * - ``seremban_bds``
     - top level, wiring only
     -
   * - ``bds_reg_port``
     - ``reg_clk`` side of the register port, four-phase handshake into
       ``clk``
     - east edge
   * - ``bds_regs``
     - global registers, counters and the two configuration sets with their
       arm bits
     - control
   * - ``bds_dm_input``
     - two-entry input buffer for demapper beats, range checks, store writes,
       beat counts
     - west end of the window band
   * - ``bds_cce_store``
     - six ``bds_sram`` banks with per-bank address and enable, writes win
       over reads
     - SRAM band
   * - ``bds_sram``
     - wrapper around one ``fakeram_256x128``
     - SRAM band
   * - ``bds_quality_table``
     - summed REG quality of each CCE of both buffers, 256 entries of 11 bits
       with a valid bit
     - control
   * - ``bds_enumerator``
     - hashing and candidate CCE indices, one search space and level at a
       time
     - control
   * - ``bds_selector``
     - sorted candidate table, duplicate removal on insert
     - control
   * - ``bds_dispatch``
     - candidate order, decoder choice, limits, abort, results and awaiting
       bits
     - control
   * - ``bds_reg_order``
     - each candidate's REG list in the order of 3GPP TS 38.211, clause
       7.3.2.5, up to six entries a cycle, built while the previous
       candidate is read
     - window band
   * - ``bds_gold``
     - Gold sequence of 3GPP TS 38.211, clause 5.2.1, 64 bits a cycle
     - window band
   * - ``bds_assembler``
     - read-ahead ring of 16 REGs with its bank reads, windows, read window,
       header and row output
     - channels, window band
   * - ``bds_lane``
     - one lane of read, align, accumulate and output registers
     - lane columns
   * - ``bds_clock_gate``, ``bds_sync``, ``bds_reset_sync``
     - wrappers for the kit's clock gate, two-flop synchronizers and reset
       synchronizers
     - where used

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Clock
     - Domain
     - ``func``
     - ``shift``
   * - ``clk``
     - everything but the ``reg_clk`` side of the register port
     - 983.04 MHz, 1017.2 ps in the SDC
     - 100 MHz
   * - ``reg_clk``
     - ``bds_reg_port`` up to its synchronizers
     - 122.88 MHz, asynchronous
     - 100 MHz

The SDC period of ``clk`` is rounded down from 1017.25 ps. Each reset
(``rst_n``, ``reg_rst_n``) enters a ``bds_reset_sync`` in its own domain,
built of two ``DFFASRHQNx1_ASAP7_75t_L`` with asynchronous clear, so it
asserts at once and releases on a clock edge. Every other flop is reset
synchronously from the synchronizer output or not at all, and datapath
registers carry no reset because valid bits qualify them. ``dm_ready``,
``rb_valid`` and ``reg_ack`` are each a flop ANDed with the synchronized
reset, so they fall while the reset is asserted and no port completes a
transfer into logic in reset. The paths from ``rst_n`` and ``reg_rst_n``
through the synchronizers' clear to these three outputs are bounded to one
period of their clock by a maximum delay.

The register port crosses by handshake. ``reg_req`` enters ``clk`` through a
``bds_sync`` and the core's acknowledge returns through another. Address,
direction and write data are held while the request is high, and read data
while the acknowledge is high, so these buses carry no synchronizer and are
bounded to one ``clk`` period by a maximum delay without clock latency. The
synchronized request that qualifies them arrives two edges later.

The sign-off modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1
and both clocks run at 100 MHz. Clock gates are ``bds_clock_gate`` instances
of ``ICGx1_ASAP7_75t_L`` with ``scan_en`` on the test enable, so every gate is
open while ``scan_en`` is 1. A gate's enable is the condition under which the
registers behind it load. Where one gate serves registers with different load
conditions, its enable is their union, and a register whose own condition is
false in a cycle in which the gate's enable is true takes its own value back.
With ``scan_en`` at 0 every register therefore holds the same value in every
cycle as it would on an ungated clock. With ``scan_en`` at 1 every gate is
open, and a register without a hold term of its own (a configuration word of
``bds_regs`` or the drain count of ``bds_dispatch``, for example) loads on
every edge, so the function is defined only with ``scan_en`` at 0.

.. list-table:: Clock gates of ``clk``
   :header-rows: 1

   * - Unit
     - Gated groups
   * - ``bds_sram``
     - each SRAM's clock pin, enabled by its ``ce_in``
   * - ``bds_regs``
     - the configuration sets, the event counters, the drain time, the
       level-16 figures and the read data of the port
   * - ``bds_quality_table``
     - each entry's sum, and the valid bits in groups of 16
   * - ``bds_enumerator``
     - the hashing, multiply, divide and quality-sum registers, each on its
       step of the sequence
   * - ``bds_selector``
     - the candidate table, the new candidate and the compare results
   * - ``bds_dispatch``
     - the descriptor, the charge counts and masks, the awaited results and
       the drain count
   * - ``bds_reg_order``
     - the setup, search, split, walk and entry registers on their steps, and
       the REG list in eight rows
   * - ``bds_assembler``
     - the descriptor and sequence registers, the align stage, the ring
       entries' data, the lanes' read, align, accumulate, header, output and
       skid rows (the output and skid rows in groups of eight lanes)

The gate in ``bds_sram`` runs the SRAM's clock only in cycles that access the
bank, a demapper write or a read, which are the cycles in which ``ce_in`` is
high. The SRAM view charges its clock pin 1.345 pJ on each edge whether or not
``ce_in`` is high, so an ungated bank takes 2.65 mW at 983.04 MHz, and a gated
one that share of it. The macro sees a rising edge in exactly the cycles in
which it would have sampled ``ce_in`` high, and keeps ``rd_out`` in the
others as it does with ``ce_in`` low, so the read data are the same in every
cycle. ``ce_in`` stays on the enable too. The enable leaves the same logic
that drives ``ce_in`` (a bank's write decode ORed with its read request), and
the gate's latch takes it while ``clk`` is low. A write and a read of one bank
in the same cycle give one edge, with the write's address, and the read is
repeated in the next cycle as before. In ``shift`` the gates are open and the
SRAMs see every edge, as without them.

A ``clk`` reset alone clears the occasion state, the candidate table, the
counters, the arm bits and the row bus, and empties both buffers. The core
leaves reset holding a flag, which crosses to the port side through a
synchronizer with a phase bit beside it through another. In every cycle of
the reset the core loads the phase with the complement of the answer that it
sees, so no answer given before the last reset cycle, whether to an earlier
hold or earlier in this reset, equals it. The port side withdraws its
request while it sees the flag or a phase that it has not answered. Its
answer returns the phase, through a third synchronizer, at a ``reg_clk`` edge
at which its request is low. It raises no request at that edge, since the
phase and the answer differ there, and none until it has seen the flag fall
after it, and then raises the request again only for an access that
``reg_ack`` has not answered. The core clears the flag once it sees an answer
equal to the phase with the request low. It therefore never takes an answer
to an earlier hold as the answer to the current one, nor a request level from
before that answer as a new access, whatever the spacing of ``clk`` resets,
and no access waits for a rising request that does not come. Outside this
withdrawal the answer equals the phase, and the port side starts an access at
the first edge after ``reg_req`` rises.
A ``reg_clk`` reset alone clears the port side of the handshake, and its
answer is 0 while the reset lasts. The core reads that reset through a
fourth synchronizer. While it sees that reset, the core loads the phase with
the answer that it sees if it does not hold, so that the two are equal again
when the port side starts the first access after the release, and with the
complement of that answer, 1 once the 0 has arrived, if it holds, to be
answered after the release. The core sees the request fall and completes its
own side, and a write that the core has performed stays done. At power-up
both resets fall together, and the phase and the answer are known once the
port side has taken its reset, even where ``rst_n`` rises first. The outcomes
at the ports are those of Seremban-BDS interface, section Reset of one domain.

Timing budget
=============

Timing is signed off at SS, 0.63 V and 100 C with 5% OCV early and late, and
hold also at FF. The uncertainty is 30 ps for setup and 8 ps for hold. The
budgets below use these values from the kit's views:

* clock to QN of ``SDFHx1_ASAP7_75t_L`` at SS, about 80 ps (40 ps clock
  slew, 3 fF load), and its setup, about 30 ps
* clock OCV of about 30 ps, which is 5% of the planned 300 ps insertion on
  both the launch and the capture side before pessimism removal
* the SRAM's 218 ps clock to output and 50 ps setup and hold, each taken
  10% larger because the view is typical only, so that timing which rests on
  it is an estimate

Logic and wire are derated by 1.05, so each budget is the time left divided
by 1.05. Port budgets count from the mean clock arrival at the port registers,
so insertion delay cancels on them and only the skew of those registers
against their mean remains.

.. list-table::
   :header-rows: 1
   :widths: 32 44 24

   * - Path class
     - Arithmetic (ps)
     - Logic and wire
   * - register to register
     - (1017.2 - 30 - 30 - 30) / 1.05 - 80
     - about 800 ps
   * - SRAM read data to ring entry
     - (1017.2 - 30 - 30 - 30 - 1.1 x 218) / 1.05
     - about 650 ps
   * - register to SRAM input
     - (1017.2 - 30 - 30 - 1.1 x 50) / 1.05 - 80
     - about 780 ps
   * - ``rb_ready`` pin (410 ps outside) to the output control's flops
       (``rb_valid``, the tag, the skid row's valid flag and the transfer
       reports and counts kept for dispatch)
     - (1017.2 - 410 - 30 - 30) / 1.05
     - about 520 ps
   * - ``rb_ready`` pin (410 ps outside) to the enables of the output and
       skid rows' clock gates, whose clock arrives up to 92 ps before the
       port registers' mean (run r40)
     - (1017.2 - 410 - 30 - 30 - 92) / 1.05
     - about 430 ps
   * - ``res0_*``, ``res1_*`` pins (460 ps outside) to the result register
     - (1017.2 - 460 - 30 - 30) / 1.05
     - about 470 ps
   * - ``dm_valid``, ``dm_data`` pins (510 ps outside) to the input buffer
     - (1017.2 - 510 - 30 - 30) / 1.05
     - about 425 ps
   * - output register to ``rb_data``, ``rb_tag``, ``rb_valid`` (410 ps
       outside)
     - (1017.2 - 410 - 30) / 1.05 - 80
     - about 470 ps
   * - output register to ``dm_ready`` (510 ps outside)
     - (1017.2 - 510 - 30) / 1.05 - 80
     - about 375 ps
   * - register port, 4.0 ns outside on ``reg_clk``
     - (8138 - 4000 - 30 - 30) / 1.05 - 80
     - about 3.8 ns

The specification gives 510 ps only for the demapper's inputs. ``dm_ready``
crosses the same partition boundary and is held to the same 510 ps, and
``rb_ready`` gets the row bus's 410 ps because the decoders abut. Every port
is driven by ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF. In
``shift``, every port has 50% of the 10 ns period.

``rb_ready`` is not registered. In the cycle in which it arrives it steers
the loads of the output and skid rows and the enables of their clock gates.
A beat transfers on the edge at which ``rb_valid`` and ``rb_ready`` are both
high, and a beat pushed while ``rb_ready`` holds back the one in the output
row goes into the skid row (section Row assembler). Release 1.5's layout,
run r43, gives ``rb_ready`` at SS +115.4 ps of setup slack to the output
control's flops (at the assembler's ``sending_count_q[3]``), +139.5 ps to
the output rows' gate enables and +107.7 ps to the skid rows', and at FF
+40.5 ps of hold slack (at ``done_index_q[0]``), all with extracted parasitics
(``make report-ready``). Every output leaves a flop directly or through the
one reset gate. Hold into the SRAM inputs at FF (55 ps in the derated view
plus 8 ps) needs hold buffers on the 756 used inputs (6 x 126). The paths expected to be critical are the bank
rotation across the width, the accumulate loop, the selector's compare and
shift, and that hold repair.

Memories
========

The CCE store is six ``fakeram_256x128`` macros, each 16.72 x 84 um, single
port, with every signal pin on M4 along one 84-um edge (read data at the
south end, write data in the middle, address, enables and clock at the north
end). Bank n holds REG n of every CCE of both occasion buffers.

.. list-table:: Bank word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 127:116
     - 0
   * - 115:108
     - REG quality, as received
   * - 107:0
     - 18 LLRs, LLR j in bits 6j+5 to 6j, as received

The address is {occasion buffer, CCE}, which fills the 256 words. The bank
number n is the one that the demapper puts in the beat, numbered as
Seremban-BDS interface, section REG numbering within a CCE, prescribes. That
numbering keeps the six REGs of a CCE in six banks and follows the
interleaver's columns and rows, so that bundles adjacent in frequency within
one interleaver row, and consecutive CCEs of a CORESET without interleaving,
take consecutive banks. A numbering by CCE alone put the first REGs of CCEs 0,
3, 6 and 9 of a 3-symbol CORESET with bundles of 3 and R = 6 in one bank, and
its level-16 candidate took 96 read cycles with a reader of one window at a
time. The numbering by column and row, with the read-ahead ring, reads it in
27. Every write is a whole word, so the macro's write mask is
not used.

A demapper write always takes its bank's port. A read window that needs that
bank in the same cycle is not granted and is repeated in the next cycle, so
writes win. The row path uses only the 108 LLR bits of a word, because the
quality sums come from ``bds_quality_table``.

The kit's behavioural model of this macro ORs a write into the old word and
returns X from a cycle without enable. The project simulates the macro with
its own behavioural model of the same name, which replaces the word on a write
and returns the addressed word one cycle after a read. The row path captures
read data only in the cycle after a granted read.

Row assembler
=============

Rows are built in the rate-matched order y of 3GPP TS 38.212, clause 5.4.1.
Row r of a candidate holds y(64r) to y(64r+63). With P = N - E, puncturing
takes e(k) to y(k+P) and leaves y below P at 0, shortening takes e(k) to y(k)
and sets y from E upward to +127, and repetition adds e(k) into y(k mod N).
Each read cycle therefore needs 64 consecutive e positions starting at
s = 64r - P, 64r or 64r + jN. The fill values are inserted after
descrambling.

The e order is the order in which 3GPP TS 38.211, clause 7.3.2.5, maps the
candidate onto its REGs, frequency first across all its CCEs and then by
symbol. ``bds_reg_order`` lists the candidate's 6L REGs in that order, as CCE
and bank, from the CORESET's duration and CCE-to-REG mapping. Each cycle it
writes a group of up to 6 / w bundles of w REGs a symbol, at most six list
entries, into a list of 64 entries. A group takes the rest of one interleaver
run and, where that run ends inside the group, the head of the next run of
the same symbol. A window of 64 LLRs that starts at
any of the 18 offsets in a REG spans at most ceil((17 + 64) / 18) = 5
consecutive REGs of the list, and needs at most 81 of their LLRs.

The REGs reach the read stage through a read-ahead ring of 16 entries, which
holds list positions p to p + 15 at entry position mod 16. Its base p is the
first REG that the waiting window needs. Up to eight list positions a cycle
enter the ring once the list builder has written them, and each bank picks,
every cycle, its earliest waiting entry from the base on and reads it in the
next cycle. A demapper write to that bank in the read cycle wins, and the
entry waits to be picked again. The waiting window leaves in the cycle in
which the last of its REGs is read, and the next window waits from the
following cycle, so at most one window leaves a cycle. Each bank holds
exactly 16 of a level-16 candidate's 96 REGs, so the banks have ample
bandwidth and only the list order can hold a window back. The read data of a
bank are captured into the ring entry one cycle after the read, and the read
stage loads the window's five REGs from the ring two cycles after the window
leaves. An entry is given a new list position only after every window that
needs its old one has left, and a read into it lands at least three cycles
later, after that load. The ring runs on into the next candidate's list once
the list builder has written it. The list builder starts a candidate only
after the previous one's list is complete, and the list holds 64 entries, so
after a level-16 candidate the next list is written while its last windows go
out and its first REGs are read only after them.

.. list-table:: Assembler stages
   :header-rows: 1
   :widths: 14 52 34

   * - Stage
     - Registers
     - Placement
   * - address
     - window start, REG list entries, six bank addresses and enables
     - channels beside the SRAM pins
   * - ring
     - 16 x 108 bits captured from ``rd_out``, with their list positions,
       addresses and states
     - window band, in clusters by LLR index over the middle of the lanes
   * - read
     - 81 LLRs of the window in list order, entry k in lane k's column and
       entries 64 to 80 in the columns of lanes 47 to 63
     - lane columns
   * - align
     - each lane's LLR after the 0 to 17 shift, descrambling and fill, 8 bits
     - lane columns
   * - accumulate
     - 8 rows of 8 bits a lane, saturating at +/-127
     - lane columns
   * - output
     - ``rb_data``, ``rb_tag``, ``rb_valid`` and the skid row
     - lane columns, under the pins

The Gold generator keeps the sequence state after the 1600-step start of
3GPP TS 38.211, clause 5.2.1, as a constant GF(2) matrix applied to
``c_init``, and advances 64 positions a cycle. Two consecutive 64-bit blocks
and a shifter give the 64 bits for any window start s.

The accumulate is a one-cycle loop. The row select, the 8-bit add and the
saturation close in one cycle, and the first pass into a row loads instead of
adding. Rows leave in order once their last pass is done.

The read cycles of a candidate run from the cycle in which its first window
leaves the read stage to the cycle in which its last one does, both counted. A
level-16 candidate has E = 108 x 16 = 1728 and N = 512 (n_max 9), so it is
repeated, and its windows start at s = 0, 64, 128 and so on up to 1664. That
is 1728 / 64 = 27 windows, so 27 read cycles are the fewest possible. The
count leaves out the gap between candidates. The first pass of a candidate
into a row waits until the previous candidate's row has been accumulated and
pushed out, and its first REGs wait for its list, so back-to-back level-16
candidates leave their first windows at least 7 cycles after the previous last
window. The list builder takes a candidate at the earliest 16 + g + h cycles
after the one before, where g is the candidate's count of list-builder cycles
(16, or 18 with three symbols) and h the interleaver rows that its search for
the shift index steps over (R at shift index 0). With the decoders always
ready, results at once and no demapper write, each header from the second of
an occasion on follows the one before by at most 40 ``clk`` cycles in the 21
CORESET types, counted from the cycle in which one header beat is valid on the
row bus to the cycle in which the next one is. The bound is reached with three
symbols, R = 6 and shift index 0, and one symbol without interleaving gives
33. The second header of an occasion follows the first by up to 63 cycles,
because the first is sent before its rows are read. The reference model gives
these spacings in the section Header spacing below. A count is disturbed when
a demapper write refuses a ring read between the end of the previous count and
the end of this one, or when a first pass of the candidate waits for a row of
the previous candidate that has not been pushed out, from the cycle in which
the candidate's first window leaves or, before that, while the skid row is
full. The skid row is full while ``rb_ready`` holds back the beat in the
output row and the next beat has been pushed behind it; that beat is a header,
or a row of a candidate whose rows have all been accumulated. A wait before
the first window leaves is kept by candidate parity until that candidate's
count starts. Any other wait before the first window leaves is the normal gap,
and with the decoders always ready the skid row never fills. ``L16_READS``
keeps the largest undisturbed and the largest of all counts.

The reference model counts the ring cycle by cycle, with the list builder's
write cycles, and gives the RTL's count exactly in every bench occasion that
checks it. With 16 entries a level-16 candidate takes 27 read cycles in every
one of the 21 CORESET types, at every first CCE and shift index, for every
legal N_CCE from 16 to 128. The ring size was chosen from the model. With
the demapper idle and streaming, 14 entries give 29 and 43, and 16 give 27
and 35.

That row weight is now 3 (Seremban-BDS interface, section REG numbering
within a CCE). With a weight of 1, bank 5 held list entries 0, 4 and 7 of
the level-16 candidate at first CCE 64 and shift index 39 (N_CCE 96), so its
second window left two cycles after the first when nothing had been read
ahead, and it took 28 read cycles. The same bank conflict gave 28 at some
first CCE and shift for every N_CCE from 33 up. A weight of 3 keeps the two
bundles of a CCE, which stand in adjacent rows of one column, three banks
apart. It makes more windows need one bank twice (15 of the 27 windows of
the candidate at CCE 0 with shift 0, against 3), which the ring reads ahead,
and a reader that took one window at a time would need up to 45 read cycles
in this type, against 36 with a weight of 1. Neither weight gives 27 in all
three interleaver sizes of this mapping, since a weight of 3 gives 28 with
R = 2.

Demapper writes stretch these counts. With the demapper writing one beat a
cycle into the other buffer, through the six banks in turn, a level-16
candidate takes up to 35 read cycles in the model. The occasion in the other
buffer has at most 768 beats, which bounds the stretch.

The read-cycle table below is generated by the reference model. It gives the
worst count of one candidate at every level, with no demapper write, for each
duration and CCE-to-REG mapping, and the level-16 count with the demapper
streaming.

.. include:: read_cycles.rst

Limits and abort
================

Limits are charged and tripped as Seremban-BDS interface, section Occasion
flow, states. Dispatch charges the blind decode and the CCEs before it sends
the header, with a 128-bit mask per occasion marking the CCEs already
counted, so a result only adds to the found count. Dispatch prepares and
charges a candidate while the one before it is still on the row bus, so only
a found-DCI trip raises the abort. A blind-decode or CCE trip closes the
candidate being charged and the rest of the table, and the candidate on the
bus runs to its last row, so its outcome never depends on back-pressure. Each table entry has an
awaiting bit, set when the candidate's last row is accepted and cleared by its
result, which separates a live result from a stale one. After a ``clk`` reset
a counter counts the cycles spent draining, and dispatch is held while the
count is below the current value of ``DRAIN``.

The abort path from a result pin to a found-DCI trip takes four register
stages:

1. the result register at the east pins
2. the found count, with its add of one or two passes and the compare
3. the abort register in ``bds_dispatch``
4. ``rb_valid`` cleared in the output stage, with the skid row dropped

``rb_valid`` is therefore low in the fourth cycle after the cycle in which
the result is valid at the port, one cycle inside the bound of five cycles.
No stage may be added to this path.

Floorplan
=========

The die is a rectangle 1.6 times as wide as it is high, with the core 2.16 um
inside each of its edges. The core is sized for a starting utilization of 56%
(cells, taps and macros) with every flop counted as ``SDFHx1_ASAP7_75t_L``,
whose LEF and Liberty area is 1.35 x 0.27 = 0.3645 um2. With F flops, G other
cells of mean area a, T um2 of well taps and the six SRAMs, the die height h
solves::

    A_core = (0.3645 F + a G + T + 6 x 16.72 x 84) / 0.56
    (1.6 h - 2 x 2.16) (h - 2 x 2.16) = A_core

The core height h - 4.32 is then rounded to a whole multiple of 2.16 um
(8 rows), so that the core's top edge, where the SRAMs stand, falls on the M4
track grid of their pins, and the die is 1.6 times as wide as the rounded
height. At the planned F = 13,400, G = 35,000 and a = 0.09 um2, with the taps
left out, this gives (4,884 + 3,150 + 8,427) / 0.56 = 29,395 um2 and a core of
216.864 x 133.920 um. The outline is fixed at RTL freeze with the same formula
from a trial run's placed area.

RTL freeze and outline
----------------------

The RTL is frozen at commit f1ee925. From then on an RTL change needs a reason
from a report, a review or a failing test, named in its commit. The cases S1
to S5 of the second review (Seremban-BDS design review table, section Second
review) changed ``bds_dispatch``, ``bds_dm_input``, ``bds_enumerator``,
``bds_regs``, ``bds_reg_port`` and ``bds_reg_order`` after the freeze. The
level-16 read-cycle goal over every CORESET type then changed ``bds_reg_order``
(groups of up to six list entries a cycle, also across runs), ``bds_assembler``
(the read-ahead ring) and ``bds_lane`` (read registers fed from the ring),
run r08. The same goal then changed the row weight of the REG numbering of
3-symbol CORESETs with bundles of 3 and R = 6 in ``bds_reg_order`` (run r25),
and ``bds_regs`` reports the new numbering with a new ``ID`` (Seremban-BDS
design review table, section Bank numbering review). The power goals of
release 1.3 then put clock gates into ``bds_sram``, ``bds_regs``,
``bds_quality_table``, ``bds_enumerator``, ``bds_selector``,
``bds_dispatch``, ``bds_reg_order``, ``bds_assembler`` and ``bds_lane``, and
bounded the list builder's table reads (runs r32 to r34, Seremban-BDS design
review table, section Clock gating review). The outline stayed as frozen, and
the placed design of run r35 takes 62.0% instead of 56.2%.

The outline was fixed at freeze from the placed design of run r03 after the
scan swap, whose cells, taps and SRAMs take 20,032 um2. At 56% that asks for
a core of 35,771 um2. With a 2.16 um margin on every side, a core height that
is a whole multiple of 2.16 um (8 rows, so that the core's top edge, where
the SRAMs stand, falls on the M4 track grid of their pins) and the die at
1.6:1, the outline is:

.. list-table:: Frozen outline
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 245.376 x 153.360 um, 37,631 um2 (``die_area_um2``)
   * - core
     - 241.056 x 149.040 um, 35,927 um2, 4,464 sites by 552 rows
   * - utilization of r03's placed area
     - 55.8%

The trial run's netlist is larger than the plan assumed (16,952 flops and
58,977 cells after synthesis). The layout scripts compute the SRAM positions,
the channels, the lane pitch and the pin positions from the frozen core and
the SRAM's LEF by query, and the figures below are theirs. They were read back
from the routed database of the current scripts, which is the layout of runs
r06 and r07.

Coordinates below are in um from the core's lower-left corner, which lies at
(2.160, 2.160) in the die. The scripts fix the SRAM band, the channels, the
lane columns and the row-bus tail. The control region and the window band are
the space that is left, and no region, group or blockage holds a unit in
them. Their contents in the table are where global placement put each unit's
registers in runs r06 and r07.

.. list-table:: Regions
   :header-rows: 1
   :widths: 24 22 18 36

   * - Region
     - x
     - y
     - Contents
   * - SRAM pair 0
     - 0 to 49.856
     - 65.04 to 149.04
     - bank 0 (mirrored), channel 16.720 to 33.136, bank 1
   * - SRAM pair 1
     - 49.856 to 99.712
     - 65.04 to 149.04
     - bank 2 (mirrored), channel 66.576 to 82.992, bank 3
   * - SRAM pair 2
     - 99.712 to 149.568
     - 65.04 to 149.04
     - bank 4 (mirrored), channel 116.432 to 132.848, bank 5
   * - control
     - 149.568 to 241.056
     - 65.04 to 149.04
     - the whole quality table, a third of the selector, most of the
       register port
   * - window band
     - 0 to 241.056
     - 27.54 to 65.04
     - the read-ahead ring in 18 clusters, one for each LLR index, LLR j
       from x = 3.618 (14 + 2j) to 3.618 (16 + 2j) and y = 29.84 to 60.84;
       around them most of the register file, selector, enumerator and
       dispatch, the REG order, the demapper input and the assembler control
   * - lane columns
     - 0 to 231.552
     - 0 to 27.54
     - lane i from 3.618 i to 3.618 (i + 1), Gold generator between the
       register stacks
   * - row-bus tail
     - 231.552 to 241.056
     - 0 to 27.54
     - tag, valid and ready pins and their port buffers

The SRAMs stand in native orientation and height along the north edge, flush
with the core's top, in three facing pairs from the west. The west bank of
each pair is mirrored about its vertical axis so that the pin edges of both
face the channel between them, and the pairs stand back to back with no gap.
A channel holds the address and write drivers of its two banks and the hold
buffers on their inputs. About 470 wires leave it southward (2 x 108 read
bits, 2 x 116 write bits and the addresses and enables), and the read bits
run on to the ring clusters. M3, M5 and M7 offer about 64 vertical tracks a micron, and with half
of them usable the wires need 14.7 um, so a channel is at least 15 um wide.
Its rows keep 1.08 um from the SRAMs on either side and must still be 14 um
long to get a well tap, which asks for 16.16 um. The width is rounded up to
the 0.432 um grid that the sites and the M5 tracks share::

    c = ceil(max(15, 14 + 2 x 1.08) / 0.432) x 0.432 = 38 x 0.432 = 16.416 um

The band is then 6 x 16.72 + 3 x 16.416 = 149.568 um wide, and a pair repeats
every 49.856 um. With the keep-outs snapped to sites, the rows in a channel
are 14.202 um long. No blockage is set over the channels. In runs r06 and r07
global placement put 658 um2 of cells into them, about a fifth of their rows,
among them 361 of the 654 bank registers that the ring has since replaced.

The lane pitch follows from the core width W = 241.056 um. The 20 tag, valid
and ready pins follow lane 63 at the row-bus pin pitch p / 8, so they take
2.5 lane widths, and the pitch is rounded down to whole sites so that every
lane column starts on a site::

    p = floor(W / (64 + 20 / 8) / 0.054) x 0.054
      = floor(67.13) x 0.054 = 67 sites = 3.618 um

Lane i occupies x = 3.618 i to 3.618 (i + 1) from x0 = 0, the core's west
edge, and the 64 lanes end at 231.552 um. The 532 south pins (``rb_data`` in
bit order, then ``rb_tag``, ``rb_valid`` and ``rb_ready``) are on M5 in slots
of p / 8 = 0.45225 um, each at the slot's centre snapped to the nearest M5
track (0.048 um). Bit b of lane i is thus at x = 3.618 i + 0.45225 (b + 0.5),
neighbouring pins stand 0.432 or 0.480 um apart (9 or 10 tracks), and every
pin's edge keeps at least 0.19 um from its lane's edge (0.192 um in the
database). The tail pins stand from 231.756 to 240.348 um.

The lane placement stacks a lane's registers one flop to a row, centred in the
column and stepped aside from taps, because a row of 3.618 um holds
int(0.56 x 3.618 / 1.35) = 1 ``SDFHx1_ASAP7_75t_L`` at the target
utilization. The lanes hold 94, 100 or 102 registers, so the stacks are 25.38
to 27.54 um high, and the lane band ends at 27.54 um. A stack takes 1.35 um of
its column's width, and the lane's other cells are placed around it.

A placement script finds the lane registers (read, align, accumulate,
header, output and skid) by query, places them in bit-ordered stacks in their columns and
fixes them before global placement, after the manner of Design Methodology
for Semi Custom Processor Cores, section Pre-placement of latches and clock
splitters, and Structured APR: A Hybrid Approach for Efficient Custom Design,
section Implementation using RP Directives. A second script places the
ring's registers in 18 clusters, one for each LLR index, so that the SRAMs'
bits of LLR j and the five 16-to-1 selects of LLR j meet in one place and 30
wires leave it for the lanes. Each cluster's 96 registers stand three to a row
in a column two lanes wide, and the logic traced from them (the capture
selects before and the read selects after) goes into an inclusive region
31 um tall over the column. Global placement places the rest of the logic
around the fixed stacks and clusters. Left to itself it had made the ring
one block west of the middle, and the wires from it to the lanes crowded the
top of the lane band (run r08). Its density target is 0.62, six points over
the target utilization. At 0.66 one netlist packed the bottom of the ring
regions and the top of the lane columns to over 90%, and its route started
with 64 gcell edges over the adjusted capacity (run r26). The lane check on the routed database shows
every lane register inside its lane's column and every ``rb_data`` pin within
its lane's span.

The west and east pins are on M4 and spread evenly over their span, each at
its slot's centre snapped to the nearest M4 track (0.048 um). The 130
demapper pins fill the west edge from 1 um below the SRAM band (y = 64.04) to
the core's bottom edge, and the 134 other pins fill the east edge from the
core's top edge down, in the order of the table.

.. list-table:: Pins
   :header-rows: 1
   :widths: 34 14 26 26

   * - Pins
     - Edge
     - Pin centres
     - Slot (spacing on tracks)
   * - ``rb_data``, then ``rb_tag``, ``rb_valid``, ``rb_ready`` (532)
     - south, M5
     - x = 0.204 to 240.348
     - 0.45225 (0.432 or 0.480)
   * - ``dm_valid``, ``dm_ready``, ``dm_data[0]`` to ``[127]`` (130)
     - west, M4
     - y = 63.804 down to 0.252
     - 64.04 / 130 = 0.4926 (0.480 or 0.528)
   * - ``res0_*``, ``res1_*`` (18)
     - east, M4
     - y = 148.476 down to 129.564
     - 149.04 / 134 = 1.1122 (1.104 or 1.152)
   * - register port, ``reg_req`` to ``reg_rdata`` (77)
     - east, M4
     - y = 128.460 down to 43.932
     - as above
   * - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
     - east, M4
     - y = 42.828 down to 39.468
     - as above
   * - ``scan_en``, ``scan_in``, ``scan_out`` (35)
     - east, M4
     - y = 38.364 down to 0.540
     - as above

Signals route on M2 to M7 (the clocks on M5 to M7), and M8 and M9 carry only
the supply.

Power grid
==========

Standard-cell rows have M1 and M2 rails. The mesh is on M8 and M9 only, and
M3 to M7 carry no supply strap, since they are signal layers.

* M9 carries VDD and VSS straps 1.6 um wide in pairs 1.0 um apart, one pair
  every 8.307 um, which is one sixth of the period of the SRAM pairs. Each
  channel between facing SRAMs gets the same two pairs about its centre, so
  no rail point is more than about 6 um from a stack of its net. The M9
  straps are the block's supply pins.
* Every crossing of a rail with an M9 strap of its net carries a single-cut
  stack from M2 to M9, at minimum width on M3 to M7.
* M8 carries straps 0.32 um wide every 10.8 um (40 rows), each centred on a
  rail of its own net, joined to the M9 straps by arrays of 2 x 14 cuts at
  a pitch of 0.114 x 0.228 um. M8 stays off the SRAMs.
* Each of an SRAM's M4 supply stripes carries one single-cut stack to M9, at
  minimum width on M5 to M7, under one of the M9 straps of its net that
  cross the SRAM. Successive stripes take those straps in turn, so a macro
  has 109 VDD and 110 VSS stacks.
* Along each strap the stacks of successive rails and stripes stand in
  three columns 0.6 um apart, and a moved stack ends in the kit's plain V8
  via, whose M9 square lies inside the strap.

A stack takes horizontal tracks on M4 and M6 in its gcell. With a stack on
every crossing in one column under each strap, the columns ran short of
horizontal tracks at global route, in the lane and window bands and over the
SRAMs, where M6 is the only horizontal signal layer. Run r13 has the
analysis and the before-and-after figures.

The first grid, with split-cut stacks from M4 to M9 over the SRAMs, left M6
pieces joined to nothing and broke M6, M7 and V8 spacing (run r03). The
SRAM stacks then had four cuts a level up to run r11, and are single-cut
like the rail stacks from run r13 on.

The static drop is judged at the typical corner (0.7 V, 25 C) and is limited
to 2% (14 mV) on each rail, with each SRAM taken at 1.8 mW. The block's power
is estimated at that corner from its cell count and clock:

* clock, 13,400 flops at about 1.5 fJ a cycle each (clock pin energy of the
  ``SDFHx1_ASAP7_75t_L`` view with its share of the tree), 19.8 mW at
  983.04 MHz with every clock running and about 8 mW with the gated groups
  idle
* logic, 35,000 cells at about 1.5 fJ a toggle and 15% toggling a cycle,
  about 7.7 mW
* SRAMs, 6 x 1.8 = 10.8 mW

This estimate is about 26 mW (38 mA) and 38 mW (55 mA) with no clock gated.
The grid is sized for the larger figure. Without the SRAMs, 39 mA spreads
over about 77,700 um of rows, which is about 1.0 uA a micron on each VDD rail
fed from both sides. The M1 and M2 rails together have about 28 ohm/um, so
the rail between stacks 9.72 um apart drops
1.0e-6 x 28 x 9.72^2 / 8 = 0.3 mV. Each stack carries about 10 uA through
about 81 ohm of single cuts from V2 to V8, which is 0.8 mV. Three times that
density in the lane columns still leaves the drop below 4 mV. An SRAM draws
2.6 mA through the stacks of one strap onto about 110 stripes of its net in
parallel, about 0.4 ohm, which is 1.1 mV. The power run on the workload's
activity replaces the estimate, and the IR-drop run measures the drop.
An analysis of the routed grid at a flat 15% activity (63 mW) read 8.2 mV
(1.2%) on VDD and 8.6 mV on VSS; at the analysis tool's default activity
(89 mW) it read 22.8 mV (3.3%) on VDD, around an adder cluster below bank 4.
These are estimates; sign-off's drop check on the workload's power decides.

The SRAMs' clock view charges 1.345 pJ on both edges, about 2.65 mW a bank at
983.04 MHz with every cycle clocked. The bank's clock gate (section Clocks, resets
and modes) clocks the SRAM only in the cycles that access it, 13.9% of the
workload's cycles on each bank, so the power run takes about 0.37 mW a bank
for the clock pin. The drop analysis still takes the specification's 1.8 mW
for each SRAM.

The power run on the workload's activity replaces the estimate. Release 1.2
read 41.51 mW (run r31), 15.9 mW of it in the SRAMs' clock pins. Release 1.5
reads 22.16 mW (run r43): 14.07 mW in the SRAMs (the specification's 10.8 mW
and 3.27 mW from their view), 2.90 mW in the clock tree, 2.84 mW in the
registers and 2.36 mW in the combinational cells, with 0.93 mW of leakage
within these. ``flow/power_table.py`` splits a run's power by unit and kind,
and the run records r31 to r35 give the steps.

Clock tree
==========

The ``clk`` tree is rooted near the centre of its sinks, which the clock
script computes from the placed flops and SRAM clock pins, and is fed from
the ``clk`` pin on the east edge. Its trunk and upper levels use large
buffers on M5 and above, and insertion at SS is aimed at 300 ps. The SRAMs'
clock gates hang on the register tree in place of a leaf buffer, with no
separate macro tree: each gate is an ``ICGx4_ASAP7_75t_L`` at its SRAM's clock
pin, fed by a branch buffer beside the parent of the nearest leaf that drives
ungated flops. The SRAM is then clocked with the registers, so the SRAM read
path and the hold into the SRAM inputs see little skew, and the gate's enable
is timed against a clock one leaf earlier than the registers'. Port budgets count from the mean arrival at the port
registers, and the tree keeps those registers within 30 ps of their mean.
Clock slew at register pins is kept below 60 ps at the typical corner.

``reg_clk`` has a small tree of its own, rooted at ``bds_reg_port`` on the
east edge. ``scan_en`` gets a buffer tree of its own.

Scan
====

After the floorplan, every flop except the four reset synchronizer flops is
swapped to ``SDFHx1_ASAP7_75t_L``. Its only output is QN, so every chain
inverts at each stage, and the shift simulation expects that. Chains are
stitched by location after the first global placement: 16 chains in ``clk``
of about 1,170 flops each on ``scan_in[15:0]`` and ``scan_out[15:0]``, and one
chain in ``reg_clk`` on ``scan_in[16]`` and ``scan_out[16]``. No chain ends on
a synchronizer's first stage. A full load at 100 MHz takes about 11.7 us. A
shift simulation pushes a pattern through every chain.

The stitching reads the flops in a snake over bands of 16 rows, before the
clock tree exists, so that successive flops of a chain often hang on
different clock leaves, many of them behind different clock gates. A QN to
SI link is a short wire, and where the next flop is clocked later than the
one before it, shift misses hold at FF: in run r43, 8,098 of the block's
10,434 hold buffers lead to a scan input. They toggle only with the flop
before them and take 0.07 mW of the workload's power. An order by clock leaf after the tree
took 60% of the hold buffers away but lowered neither the power nor the
edges left over after global routing's repair, and was not kept
(``runs/r18_scan_order.rst``, ``runs/r20_signoff.rst``).

Threshold voltages
==================

LVT is the main flavour, and flops and clock buffers are LVT. SLVT may be used
on at most 25% of the cells, and is given to paths by slack after placement.
The share is counted on the routed netlist by the project's own check, since
the sign-off command does not measure it.

Hazards
=======

Four features of the design cannot be absorbed by adding pipeline stages.

The accumulate loop reads a row, adds, saturates and writes it back in one
cycle, because the next window can add into the same row in the next cycle.
The row select, the 8-bit add and the saturation are estimated at about
300 ps at SS, inside the 800 ps of a register path, and every register of the
loop sits in its own lane column.

The abort bound of 5 cycles is met by four register stages, and the result
path holds only the found count's add and compare. Any logic added to it must
fit in the existing stages.

SRAM read data leaves little of the cycle for wire. ``rd_out`` drives only
the ring's capture selects, and each LLR's bits go to one cluster, at most
about 100 um from the pins. The 650 ps of this path rests on a typical-only
view with a fixed clock to output, so it is an estimate until a view at SS
exists.

The SRAMs' 648 LLR bits fan into the ring and leave it as the read stage's
486 bits, which must reach the lanes and the align network at the foot of the
window band. The global router reports the band's horizontal demand at the
top of the lane band and beside the clusters (run r08), and the detailed
router routes it.

Verification figures
====================

The testbench prints each figure as a ``FIGURE`` line. Sign-off takes the
largest ``al16_read_cycles`` and the largest ``abort_cycles`` over all runs.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Figure
     - Definition
     - Bound
   * - ``al16_read_cycles``
     - the largest read-cycle count of an undisturbed level-16 candidate in
       the run, printed by every run that reads one; ``+test=read_cycles``
       reads one in each of the 21 CORESET types at the model's worst first
       CCE and shift index
     - 27
   * - ``al16_read_cycles_loaded``
     - the largest count of any level-16 candidate in the workload, whose
       demapper streams into the other buffer
     - reported only
   * - ``abort_cycles``
     - cycles from a tripping result at ``res0_valid`` or ``res1_valid`` to
       ``rb_valid`` low, largest over the run and including both result ports
       valid in one cycle
     - 5 (4 by design)

The same read counts are visible in the ``L16_READS`` register. The workload
run also gives the activity for the power run.

The sign-off bench builds the delivered table of 44 entries. The same bench
also runs on the RTL with ``CANDIDATES`` at 64, the most that is accepted, on
two cases made for that size (ranks beyond 44, full tables, and limits that
trip beyond rank 44) and on every other case whose tables hold at 64
(``make bench-wide``).

Figures from runs
=================

The figures of this document that rest on estimates are replaced by these
runs as they are made:

* flop and cell counts, and with them the outline and ``CANDIDATES``, from the
  trial synthesis and placement
* the routing demand of the window band, from the global router's congestion
  report on the trial run
* setup and hold slack per path class, insertion and port-register skew, from
  the sign-off timing run on the routed design, with the SRAM paths marked as
  estimates
* power and static drop, from the power and IR-drop runs on the workload's
  activity
* the SLVT share, from the project's own check on the routed netlist
* ``al16_read_cycles``, ``al16_read_cycles_loaded`` and ``abort_cycles``, from
  the testbench
