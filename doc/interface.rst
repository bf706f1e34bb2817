Seremban-BDS interface
======================

Seremban-BDS (``seremban_bds``) is the PDCCH blind-decode candidate scheduler.
A demapper writes the REGs of a monitoring occasion into one of two occasion
buffers, the host configures and arms that buffer through the register port,
and the block then sends each surviving candidate to one of two polar list
decoders as a header beat followed by its rate-recovered rows. The decoders
answer with a CRC result for each candidate. This page gives everything that
is seen at the ports and registers.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``
     - in
     - main clock, 983.04 MHz, every interface but the register port
   * - ``rst_n``
     - in
     - active-low reset of the ``clk`` domain, asynchronous assertion
   * - ``reg_clk``
     - in
     - register port clock, 122.88 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - active-low reset of the ``reg_clk`` domain, asynchronous assertion

Each reset is taken through a two-flop synchronizer in its own domain. It
asserts at once and is released on the second rising edge of its clock after
the pin rises. Each reset pin must stay low for at least one period of its own
clock, which covers the minimum pulse width of the synchronizer flops' set and
clear inputs.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``dm_valid``
     - 1
     - in
     - ``clk``
     - demapper beat valid
   * - ``dm_ready``
     - 1
     - out
     - ``clk``
     - block accepts a beat; a beat transfers on a rising edge with both high
   * - ``dm_data``
     - 128
     - in
     - ``clk``
     - one REG, see `Demapper beat`_
   * - ``rb_data``
     - 512
     - out
     - ``clk``
     - row bus data, lane i in bits 8i+7 to 8i, shared by both decoders
   * - ``rb_tag``
     - 16
     - out
     - ``clk``
     - row bus tag, see `Tag`_
   * - ``rb_valid``
     - 2
     - out
     - ``clk``
     - bit d: the beat on ``rb_data`` and ``rb_tag`` is for decoder d
   * - ``rb_ready``
     - 2
     - in
     - ``clk``
     - bit d: decoder d accepts a beat
   * - ``res0_valid``, ``res1_valid``
     - 1
     - in
     - ``clk``
     - result of decoder 0 or 1 valid for one cycle (no back-pressure)
   * - ``res0_data``, ``res1_data``
     - 8
     - in
     - ``clk``
     - result, see `Results`_
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - register request, four-phase
   * - ``reg_write``
     - 1
     - in
     - ``reg_clk``
     - 1 for a write, held with ``reg_req``
   * - ``reg_addr``
     - 10
     - in
     - ``reg_clk``
     - word address, held with ``reg_req``
   * - ``reg_wdata``
     - 32
     - in
     - ``reg_clk``
     - write data, held with ``reg_req``
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - register acknowledge, four-phase
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high (0 after a write)
   * - ``scan_en``
     - 1
     - in
     - none
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 17
     - in
     - none
     - scan chain inputs, 16 chains in ``clk`` and chain 16 in ``reg_clk``
   * - ``scan_out``
     - 17
     - out
     - none
     - scan chain outputs; 0 in the RTL, connected by the scan stage

Demapper beat
-------------

A beat carries one REG of one CCE. The demapper may send the REGs of an
occasion in any order, and may pause at any time.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 107:0
     - 18 LLRs, LLR j in bits 6j+5 to 6j, two's complement, in transmission
       order within the REG (LLR 0 first); a positive value favours bit 0
   * - 115:108
     - REG quality, unsigned
   * - 118:116
     - bank number n of the REG within its CCE (0 to 5)
   * - 125:119
     - CCE index (0 to 127)
   * - 126
     - occasion buffer (0 or 1)
   * - 127
     - last REG of the occasion

REG numbering within a CCE
~~~~~~~~~~~~~~~~~~~~~~~~~~

The demapper numbers each REG by the REG bundle that holds it. Bundle x of
the CORESET (x = j 6/L_B + t for bundle t of CCE j, with L_B = 6 without
interleaving) has the interleaver column c = floor(x / R) and row r = x mod R
of 3GPP TS 38.211, clause 7.3.2.2, and without interleaving c = x and r = 0.
A bundle holds u = L_B / D REGs in each of the D symbols. The REG in symbol l
(0 to D-1) at offset e (0 to u-1, in frequency) within its bundle is numbered

    n = (u (c + w r) + e + l 6/D) mod 6

with the row weight w of the table below.

.. list-table::
   :header-rows: 1

   * - L_B
     - R
     - w
   * - 2
     - 2, 3 or 6
     - 2
   * - 3
     - 2 or 3
     - 1
   * - 3
     - 6
     - 3
   * - 6
     - 2, 3 or 6
     - 0

Every CCE then has its six REGs in six different banks, for every legal
interleaver and shift. Bundles that follow each other in frequency within one
interleaver row take consecutive groups of banks. With L_B = 3 and R = 6 many
read windows still need one bank twice, and the assembler reads those REGs
ahead. Without interleaving the number is
(j 6/D + l 6/D + k) mod 6, with k the rank of the REG in frequency among the
REGs of CCE j in symbol l, and for D = 1 it is simply k.

Release 1.1 (``ID`` 0x42445301) numbered every mapping with w = 6/L_B - 1,
which is 1 for L_B = 3 and R = 6. The block with ``ID`` 0x42445302 takes
w = 3 there, and the other mappings are unchanged. The block never checks the
bank that a beat carries, so a demapper that numbers such a CORESET by the
older rule writes REGs into banks from which the row assembler does not read
them, and every candidate of that CORESET is decoded from wrong LLRs with no
error reported. The demapper must number REGs by the rule of the ``ID`` that
it reads.

Beat handling
~~~~~~~~~~~~~

* Beats for a free buffer whose set is armed are taken one a cycle, with
  ``dm_ready`` high.
* A beat leaves the two-entry input buffer only when its buffer is free
  (its last REG has not arrived and its occasion is not active) and the
  buffer's set is armed. Until then it waits, and ``dm_ready`` is low while
  both entries are full. A waiting beat also holds back the beats behind it,
  so the demapper should fill the buffers alternately, and the host must arm
  a set before the demapper can fill its buffer. The demapper can start an
  occasion before the host has written the set, and its beats then wait for
  the arm.
* A beat whose bank is 6 or 7, or whose CCE is at or beyond the N_CCE of the
  armed set, is dropped when it leaves the input buffer and counted in
  ``CNT_DROPPED_BEATS``. It still ends the occasion if bit 127 is set.
* The first beat to a CCE of a buffer loads its quality sum, and later beats
  to the same CCE add to it, saturating at 2047.
* A beat for a free buffer is written to the CCE store in the cycle after it
  leaves the input buffer. The write takes the bank's SRAM port, and a ring
  read of the same bank in that cycle is refused (demapper writes win). The
  REG is read again two cycles later at the earliest, and the bank may read a
  later REG in between.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. The host raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` held, the block raises
``reg_ack`` with ``reg_rdata`` valid, the host drops ``reg_req``, and the
block drops ``reg_ack``. The host must not raise ``reg_req`` again before
``reg_ack`` has fallen. Outside the withdrawal after a ``clk`` reset (see
`Reset of one domain`_), ``reg_ack`` rises at the fourth rising ``reg_clk``
edge after ``reg_req`` rises, or at the fifth when ``reg_req`` fell before the
first rising edge after ``reg_ack`` rose and rises again before the first
rising edge after ``reg_ack`` has fallen, since an access starts only once the
core's acknowledge of the previous one has come back low. ``reg_ack`` falls at
the first rising edge after ``reg_req`` falls. A read samples its register
once, between the rise of ``reg_req`` and that of ``reg_ack``. An access is
performed once however long the host holds ``reg_req`` after ``reg_ack`` has
risen, and ``reg_ack`` and ``reg_rdata`` hold until ``reg_req`` falls. Every
address holds one 32-bit word; bits not listed read as 0 and ignore writes. A
read of an unlisted address returns 0.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ``ID``
     - R
     - 31:0 constant 0x42445302
   * - 0x001
     - ``DRAIN``
     - RW
     - 15:0 cycles that dispatch spends draining after a ``clk`` reset (reset
       value 2048), see `Reset of one domain`_
   * - 0x002
     - ``STATUS``
     - R
     - 0 set 0 armed, 1 set 1 armed, 2 buffer 0 filled, 3 buffer 1 filled,
       4 buffer 0 active, 5 buffer 1 active, 6 draining, 7 limit tripped in
       the active occasion. Bits 2 to 5 show the buffer states of
       `Occasion flow`_, so filled clears when the buffer becomes active and
       the two are never set together.
   * - 0x004
     - ``CNT_DROPPED_BEATS``
     - R, write clears
     - 15:0 beats dropped for bank or CCE range
   * - 0x005
     - ``CNT_IGNORED_WRITES``
     - R, write clears
     - 15:0 register writes to an armed set that were ignored
   * - 0x006
     - ``CNT_DROPPED_OCCASIONS``
     - R, write clears
     - 15:0 occasions dropped because the beat count was not 6 N_CCE
   * - 0x007
     - ``CNT_TABLE_OVERFLOW``
     - R, write clears
     - 15:0 candidates that fell out of a full candidate table
   * - 0x008
     - ``CNT_STALE_RESULTS``
     - R, write clears
     - 15:0 results for a candidate that was not awaiting one
   * - 0x009
     - ``CNT_OCCASIONS``
     - R, write clears
     - 15:0 occasions released after enumeration
   * - 0x00A
     - ``CNT_HEADERS``
     - R, write clears
     - 15:0 header beats accepted by a decoder
   * - 0x00B
     - ``CNT_FOUND``
     - R, write clears
     - 15:0 results with the CRC pass bit set that were charged
   * - 0x00C
     - ``CNT_ABORTS``
     - R, write clears
     - 15:0 occasions in which a limit tripped
   * - 0x00E
     - ``L16_READS``
     - R, write clears
     - 7:0 largest read-cycle count of an undisturbed level-16 candidate,
       15:8 largest read-cycle count of any level-16 candidate; each count
       saturates at 255. A candidate is counted when its last window leaves,
       and one cut by an abort before or in that cycle is not counted.

Counters saturate at 0xFFFF. A write of any value to a counter clears it.

Configuration sets
~~~~~~~~~~~~~~~~~~

Set b (0 or 1) configures occasion buffer b and starts at base 0x100 * (b + 1).
While the set's arm bit is 1, every write to the set's 256 addresses is
ignored and counted in ``CNT_IGNORED_WRITES``. Reads always return the stored values.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
   * - 0x00
     - ``CORESET``
     - 7:0 N_CCE (1 to 128), 14:8 slot number n (0 to 79), 17:16 duration D
       (1 to 3), 23:20 CORESET index p (0 to 11)
   * - 0x01
     - ``MAPPING``
     - 0 interleaved, 2:1 REG bundle size L_B (0: 2, 1: 3, 2: 6), 4:3
       interleaver size R (0: 2, 1: 3, 2: 6), 24:16 shift index n_shift
       (0 to 274)
   * - 0x02
     - ``LIMITS``
     - 7:0 blind-decode limit, 15:8 CCE limit, 23:16 found-DCI limit
   * - 0x03
     - ``ARM``
     - 0 arm bit; writing 1 arms the set, writing 0 does nothing; cleared at
       release and by a ``clk`` reset
   * - 0x10 + 4s
     - ``SS_CONFIG`` of search space s (0 to 7)
     - 0 enabled, 1 type (0 common, 1 UE-specific), 4:2 priority (7 is
       dispatched first), 10:8 n_CI (applied as written; the host writes 0
       for a common search space), 23:16 DCI payload size A (12 to 140)
   * - 0x11 + 4s
     - ``SS_RNTI``
     - 15:0 RNTI, used for hashing (UE-specific only) and for the CRC;
       31:16 scrambling n_RNTI (the C-RNTI or 0)
   * - 0x12 + 4s
     - ``SS_SCRAMBLING_ID``
     - 15:0 scrambling identity n_ID (the cell identity, or the configured
       PDCCH scrambling identity up to 65535)
   * - 0x13 + 4s
     - ``SS_CANDIDATES``
     - 3:0, 7:4, 11:8, 15:12, 19:16 candidates M at levels 1, 2, 4, 8 and 16
       (0 to 8)
   * - 0x30 + s
     - ``SS_MAX_CANDIDATES``
     - 3:0, 7:4, 11:8, 15:12, 19:16 largest candidate count M_max at levels
       1, 2, 4, 8 and 16 over every n_CI configured for the search space
       (0 to 8); a value below the level's M, 0 included, stands for M, and
       a common search space ignores the register

A non-interleaved CORESET uses bundles of 6 whatever ``MAPPING`` holds, and
takes any N_CCE from 1 to 128, whether or not it is a multiple of D. An
interleaved one needs L_B of 2 or 6 for D = 1 and of D or 6 otherwise, and
N_CCE * 6 / (L_B * R) must be whole. Other settings give undefined candidate
orders but never stall the block.

Occasion flow
-------------

A buffer is free, filled (its last REG has arrived), active (enumerated and
dispatched) and released back to free. Its beats are taken only while its set
is armed.

1. The host writes set b and writes its ``ARM`` register last.
2. The demapper writes the REGs of buffer b. The beat with bit 127 set fills
   the buffer.
3. When a buffer is filled and its set armed, no other occasion is active
   and the drain after a ``clk`` reset has ended, it becomes active. If both are ready, the one filled first goes
   first. If the buffer did not receive exactly 6 N_CCE beats that were not
   dropped, the
   occasion is dropped, counted in ``CNT_DROPPED_OCCASIONS``, and released at
   once without counting ``CNT_OCCASIONS``.
4. The enumerator computes the candidates of every enabled search space, in
   the order search space 0 to 7, level 1 to 16, candidate m = 0 to M-1:

   * Y = 0 for a common search space. For a UE-specific one,
     Y(-1) is the RNTI and Y(k) = (A_p Y(k-1)) mod 65537 for k = 0 to n, with
     A_p = 39827, 39829 or 39839 for p mod 3 = 0, 1 or 2 (38.213 10.1).
   * first CCE = L ((Y + floor(m N_CCE / (L M')) + n_CI) mod floor(N_CCE / L)),
     where M' is the larger of M and ``SS_MAX_CANDIDATES`` for a UE-specific
     search space and M for a common one (38.213 10.1 divides by the largest
     count over all carriers of the search space).
     A level with L above N_CCE gives no candidate.
   * quality = the sum of the quality sums of its L CCEs.

5. Each candidate is inserted into the candidate table of 44 entries
   (``CANDIDATES``), sorted by higher priority, then higher quality, then
   earlier enumeration. A candidate with the same first CCE, level, scrambling
   pair (n_RNTI, n_ID) and payload size A as an entry is merged into it: the
   entry takes the higher priority (moving up if needed), keeps its earlier
   place among equals, and adds the search space to its search-space mask.
   When the table is full, the lowest of the entries and the new candidate
   falls out and is counted in ``CNT_TABLE_OVERFLOW``.
6. Dispatch takes the entries from the top. The candidate index is the
   entry's rank in the finished table (0 first). For each candidate it
   computes K = A + 24, E = 108 L, N by 38.212 5.3.1 (n_min 5, n_max 9,
   R_min 1/8), the mode (repetition when E >= N, else puncturing when
   K / E <= 7/16, else shortening), and c_init =
   (n_RNTI 2^16 + n_ID) mod 2^31.
7. Dispatch charges the candidate before its header: one blind decode, and
   each of its CCEs not charged before in this occasion. If either count
   would then exceed its limit, that limit trips. Each CRC pass charges one
   found DCI, and the found count trips its limit when it reaches it. A
   limit of 0 trips when the occasion becomes active. Such an occasion is
   still enumerated, so ``CNT_TABLE_OVERFLOW`` counts, and its release
   counts ``CNT_OCCASIONS`` and ``CNT_ABORTS``.
8. A blind-decode or CCE trip closes the candidate that tripped it and every
   candidate after it. Every candidate charged before it is sent in full and
   awaits its result, whatever the row bus's back-pressure. A found-DCI trip
   closes every candidate not yet sent and also cuts the candidate on the
   row bus (see `Abort`_).
9. The occasion is released when every entry has been sent or closed and no
   sent candidate awaits its result. Release clears the arm bit and frees the
   buffer, and counts ``CNT_OCCASIONS``.

The read cycles of a candidate run from the cycle in which its first window
leaves the read stage to the cycle in which its last window does, both
counted, as defined in the specification's row assembler section. A window
leaves in the cycle in which the last of its REGs is read. A count is
disturbed when a demapper write refuses any ring read between the end of the
previous count and the end of this one, whatever candidate the read was for,
or when a first pass of the counted candidate into a row waits for that row of
the previous candidate to be loaded for the row bus, either from the cycle in
which the candidate's first window leaves or, before that, while ``rb_ready``
holds back a beat on the row bus and the next beat is ready behind it. The
next beat is ready when it is a header, or a row of a candidate whose rows
have all been accumulated. Any other wait of a first pass before the first
window leaves is the normal gap between candidates and leaves the count
undisturbed. ``L16_READS`` keeps the undisturbed and all counts apart.

Decoder choice
~~~~~~~~~~~~~~

A decoder is free when no candidate is being sent to it and no candidate that
it received awaits its result. A candidate goes to decoder 0 if it is free,
else to decoder 1 if it is free, else it waits. It is charged against the
limits when it is handed to a free decoder. The decoder is chosen then,
which can be many cycles before the candidate's header appears, and a
decoder that becomes free after that is not considered for it. A candidate
that trips the blind-decode or CCE limit then is closed, and the candidate
still on its way to the other decoder is sent to the end.

Row bus
-------

Each candidate is sent as one header beat and then N/64 row beats, all with
the same ``rb_valid`` bit. At most one ``rb_valid`` bit is high. A beat
transfers on a rising edge where ``rb_valid[d]`` and ``rb_ready[d]`` are both
high. Once raised, ``rb_valid`` and the beat stay until the beat transfers,
except when an abort or a ``clk`` reset withdraws them. Beats of one candidate
can be separated by idle cycles.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``rb_data`` bits
     - Field
   * - 5:0
     - candidate index
   * - 6
     - occasion buffer
   * - 9:7
     - level code (0 to 4 for L = 1, 2, 4, 8, 16)
   * - 16:10
     - first CCE
   * - 27:17
     - E
   * - 31:28
     - log2 N (7, 8 or 9)
   * - 40:32
     - K
   * - 42:41
     - mode (0 repetition, 1 puncturing, 2 shortening)
   * - 50:43
     - search-space mask (bit s: search space s shares the candidate)
   * - 64+16s+15 to 64+16s
     - RNTI of search space s where its mask bit is set, else 0
   * - 222:192
     - c_init
   * - all others
     - 0

Row beat
~~~~~~~~

Row r of a candidate carries the rate-recovered LLRs y(64r) to y(64r+63), y
being the sub-block interleaver's output order of 38.212 5.4.1.1. Lane i
(``rb_data`` bits 8i+7 to 8i) holds y(64r+i), two's complement, from -127 to
+127. With e(k) the k-th received LLR of the candidate (k = 0 to E-1) and
c(k) the Gold sequence of 38.211 5.2.1 with c_init above, the descrambled
value is d(k) = -e(k) where c(k) is 1, else e(k). Then:

* repetition (E >= N): y(j) is the saturating sum of d(j), d(j+N), d(j+2N)
  and so on, added in increasing k, each step saturating at +/-127.
* puncturing: with P = N - E, y(j) = 0 for j < P and y(j) = d(j-P) above.
* shortening: y(j) = d(j) for j < E and +127 from E to N-1.

The received LLR order e follows 38.211 7.3.2.5: the candidate's REGs sorted
first by symbol and then by frequency, each REG's 18 LLRs in order. The REGs
of a CCE and the CCEs' REG bundles follow 38.211 7.3.2.2, with the
interleaver of ``MAPPING``.

Tag
~~~

.. list-table::
   :header-rows: 1

   * - ``rb_tag`` bits
     - Header beat
     - Row beat
   * - 5:0
     - candidate index
     - candidate index
   * - 6
     - occasion buffer
     - occasion buffer
   * - 11:7
     - 0
     - first sub-block index of the row, 64r * 32 / N
   * - 13:12
     - 0
     - mode
   * - 14
     - 0
     - 1 on the last row
   * - 15
     - 1
     - 0

Results
-------

``resN_data`` carries bit 7 CRC pass, bit 6 occasion buffer and bits 5:0 the
candidate index. A result applies to the candidate of that index in that
buffer if the buffer is active and the candidate awaits a result, that is,
its last row has transferred and no result came for it yet. Any other result
is stale: it is counted in ``CNT_STALE_RESULTS`` and changes nothing. Both
ports can be valid in one cycle. Both results are then applied together, and
two passes add two to the found count. Two results for the same candidate in
one cycle apply port 0's and count port 1's as stale.

Abort
-----

When the found-DCI limit trips, the candidate on the row bus (header sent,
last row not yet transferred) is cut: its ``rb_valid`` falls and no more of its beats are
sent. ``rb_valid`` is low at the latest in the fifth cycle after the cycle in
which the tripping result is valid at ``res0_valid`` or ``res1_valid``, even
while the output stage is stalled by ``rb_ready``. A cut candidate receives no
result from a decoder that follows this interface: the decoder discards a
partial candidate when the next header arrives. A result that still comes for
it is stale.

Reset of one domain
-------------------

``clk`` reset (``rst_n`` low):

* ``dm_ready`` and ``rb_valid`` fall in the same cycle as ``rst_n``, without
  waiting for a clock edge.
* The occasion state, candidate table, limits, counters, quality sums, arm
  bits and the row bus are cleared, and both occasion buffers are free. The
  configuration registers other than the arm bits return to 0, and
  ``DRAIN`` to 2048.
* After the release, dispatch waits until ``DRAIN`` cycles have been spent
  draining since the release, so that results of candidates sent before the
  reset arrive while nothing awaits them and are counted as stale. A write
  to ``DRAIN`` takes effect at once, and a larger value written after the
  drain has ended holds dispatch again for the difference (4522 written
  after the 2048 cycles of the reset value holds it for another 2474
  cycles). A demapper beat is taken in the first cycle after the release,
  and it waits in the input buffer until its set is armed again. A register
  access requested in the first cycle after the release is served.
* The port side learns of the reset through a synchronizer, at the second
  rising ``reg_clk`` edge after the core entered reset. It then withdraws its
  request, and the core takes no access until the port side has answered.
  An access whose ``reg_ack`` rises by the third rising ``reg_clk`` edge
  after ``rst_n`` falls is answered as usual and is never performed again.
  If the core performed it before the reset, the reset has cleared its
  effect. Every other access that is pending when ``rst_n`` falls, or
  requested during the reset, is performed exactly once after the release
  and answered then.
  Because the reset clears the configuration and the arm bits, the host
  rewrites both configuration sets after a ``clk`` reset and arms them last.

``reg_clk`` reset (``reg_rst_n`` low):

* ``reg_ack`` falls in the same cycle as ``reg_rst_n``, and ``reg_rdata``
  is cleared at the next edge.
* Only the port side of the handshake is cleared. A write that the core had
  already performed stays done. An access whose ``reg_req`` falls during the
  reset is performed once if ``reg_rst_n`` falls after the second rising
  ``reg_clk`` edge at which ``reg_req`` is high, because the port side has
  then raised it to the core and the core's synchronizer sees the request
  for at least one ``reg_clk`` period. It is not performed if ``reg_rst_n``
  falls before the first such edge, and between the two edges it is
  performed once or not at all. A ``reg_req`` still high after the release
  is a new access, and a request raised in the first cycle after the release
  is served.
* An access that a ``clk`` reset has left pending, and that ``reg_ack`` has
  not answered when a ``reg_clk`` reset follows, is performed at most once.
  It is lost if the ``reg_clk`` reset comes before the port side has raised
  it to the core again.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - demapper write and ring read of the same bank in one cycle
     - the write is done, the read is refused and the REG read again two
       cycles later at the earliest
   * - both result ports valid in one cycle
     - both are applied together; the order is free
   * - register write to an armed set
     - ignored and counted
   * - ``ARM`` write of 1 to an armed set
     - ignored and counted
   * - result for a released buffer or a candidate not awaiting
     - stale, counted, no effect
   * - abort while the output stage is stalled by ``rb_ready``
     - ``rb_valid`` falls within 5 cycles all the same, and the held beat is
       dropped
   * - result for the candidate on the bus (last row not transferred)
     - stale
   * - beat for a buffer that is filled or active
     - waits in the input buffer until release
   * - beat for a buffer whose set is not armed
     - waits in the input buffer until the ``ARM`` write
   * - blind-decode or CCE trip while the previous candidate is on the row bus
     - the previous candidate is sent in full and awaits its result
   * - ``clk`` reset during a register access
     - performed at most once after the release, as in `Reset of one domain`_
   * - host write of a counter while it counts
     - the write wins; the event of that cycle is lost
