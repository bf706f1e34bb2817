Seremban-BDS integration
========================

Seremban-BDS (``seremban_bds``) is one flat ASAP7 macro that schedules the
PDCCH blind decodes of the modem's two polar list decoders. It takes demapped
REGs from the demapper on its west edge, sends candidates to the two decoders
on a 512-bit row bus along its south edge, takes their results and the host's
register port on its east edge, and holds six SRAMs along its north edge. The
modem carries one instance.

Every figure names its run. The figures come from run r43, one
``make signoff`` on a clean clone of commit 02e362e with an empty build
folder, and release 1.5 is built from it. Figures that r43 did not measure
name their own run: release 1.4's run r39 (commit f96056e), release 1.3's run
r35 (commit 2e503e3), release 1.2's run r28 (commit 1fafbdf), the views of
run r10 (release 1.0, commit 00a51e5) or the earlier layout of run r06. The
tables of pins are generated from r43's routed database and are rewritten by
``make integration-tables``.

Change against release 1.4
--------------------------

Release 1.5 mends the register port's handshake after a ``clk`` reset and is
laid out again. The core's hold flag now carries a phase that the port side
returns as its answer, and the core reads the port side's reset, so that an
access pending when ``rst_n`` falls is performed exactly once however closely
``clk`` resets follow each other (Seremban-BDS specification, section
Clocks, resets and modes). Before, a ``clk`` reset that ended within about
three ``reg_clk`` periods of the core's clearing of its flag after an earlier
one could let an access be performed twice, so that an ``ARM`` write was
counted in ``CNT_IGNORED_WRITES`` or a counter was cleared twice. The outcomes
and latencies of Seremban-BDS interface, sections Register port and Reset of
one domain, are unchanged. The mend adds five flops: the phase, its
synchronizer on the port side, and the core's synchronizer of the port side's
reset, with chain 16 growing from 82 to 84 flops. Ports, pins, outline,
supply straps and the register map are unchanged, r43's LEF is the same file
as r39's, and ``ID`` still reads 0x42445302. The parent sees a new netlist,
new timing models and new parasitics, and the figures below.

Change against release 1.3
--------------------------

Release 1.4 mends two RTL faults and is laid out again. With ``CANDIDATES`` at
64 every rank read entry 0 of the table, which the delivered 44 entries never
did. A level-16 count whose first pass waited for a row of the previous
candidate, before the count started, while ``rb_ready`` held back a beat with
the next beat ready behind it was kept as undisturbed in ``L16_READS`` bits
7:0 (Seremban-BDS interface, section Occasion flow). Ports, pins, outline,
supply straps and the register map are unchanged, and ``ID`` still reads
0x42445302. The parent sees a new netlist, new timing models and new
parasitics, and the figures below.

Change against release 1.2
--------------------------

Release 1.3 lowered the block's power. Each SRAM's clock is gated on the
access of its bank, by an ``ICGx4_ASAP7_75t_L`` at the SRAM's clock pin that
takes the place of a leaf buffer of the ``clk`` tree and is enabled with the
bank's ``ce_in``. Most register groups that were clocked on every edge in
release 1.2 now stand behind clock gates on their load conditions, in the
enumerator, dispatch, the selector, the register block, the quality table,
the list builder and the row assembler (Seremban-BDS specification, sections
Clocks, resets and modes, and Clock tree). The routed netlist of r43 holds 520
clock gates, six of them at the SRAMs, against 422 in r28.

The RTL is designed to be cycle-exact against release 1.2, which means that
every output takes the same value in every cycle for the same inputs. Ports,
pins, outline, supply straps, the interface and the register map are
unchanged, and r43's LEF is the same file as r28's, r35's and r39's. ``ID`` still reads
0x42445302. In four-state simulation some gated registers hold a known value
after power-up where release 1.2 held x until their first load, and no port
is x where release 1.2 was known.

Release 1.2 changed the REG numbering of one mapping against release 1.1.
In CORESETs of 3 symbols with REG bundles of 3 and an interleaver size of 6,
the row weight is w = 3, where release 1.1 took w = 6/L_B - 1 = 1
(Seremban-BDS interface, section REG numbering within a CCE). The block
never checks the bank that a beat carries, so a demapper that still numbers
such a CORESET by the rule of release 1.1 (``ID`` 0x42445301) writes its REGs
into the wrong banks, and every candidate of that CORESET is decoded from
wrong LLRs with no error reported. The demapper must number REGs by the rule
of the ``ID`` that it reads.

The new gates moved the cells and the clock tree, and the figures below
changed. Release 1.2's power was measured in r28 before the workload gained
its back-to-back section, and on the current workload the layout of r28
reads 41.51 mW, of which 13.78 mW is logic (run r31).

.. list-table:: Layout figures of releases 1.2 to 1.5
   :header-rows: 1

   * - Figure
     - r28 (release 1.2)
     - r35 (release 1.3)
     - r39 (release 1.4)
     - r43 (release 1.5)
   * - setup slack at SS, hold slack at FF, after extraction
     - +57.7 ps, +11.6 ps
     - +40.5 ps, +9.4 ps
     - +55.3 ps, +10.7 ps
     - +81.1 ps, +9.5 ps
   * - ``clk`` insertion at SS, mean and port registers from the mean
     - 298.6 ps, within 14.5 ps
     - 287.7 ps, within 22.3 ps
     - 297.9 ps, within 22.1 ps
     - 291.4 ps, within 25.7 ps
   * - ``reg_clk`` insertion at SS, mean
     - 140.2 ps
     - 135.1 ps
     - 143.0 ps
     - 136.9 ps
   * - cells after routing, without macros, taps and fill, and their SLVT
       share
     - 90,744, 2.96%
     - 89,039, 2.41%
     - 89,109, 2.23%
     - 88,950, 2.23%
   * - power on the workload at TT (estimate)
     - 40.83 mW (41.51 mW on the current workload, r31)
     - 22.59 mW
     - 22.30 mW
     - 22.16 mW
   * - logic power, that is clock network, registers and combinational
       logic (estimate)
     - 13.17 mW (13.78 mW on the current workload, r31)
     - 8.52 mW
     - 8.23 mW
     - 8.10 mW
   * - static drop of the block alone, VDD and VSS (estimate)
     - 6.90 mV, 5.53 mV
     - 3.46 mV, 4.05 mV
     - 4.28 mV, 3.20 mV
     - 4.23 mV, 4.33 mV

Macro
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - outline
     - 245.376 x 153.360 um (37,631 um2), a rectangle of 1.6:1, fixed at RTL
       freeze
     - r43
   * - core inside the outline
     - 241.056 x 149.040 um (35,927 um2), 2.160 um from every die edge
     - r43
   * - orientation
     - R0 only, as the LEF gives it
     -
   * - signal layers
     - M2 to M7 inside, pins on M4 and M5
     - r43
   * - supply layers
     - rails on M1 and M2, straps on M8 and M9, supply pins on M9
     - r43

The macro must be placed in R0. The row bus on the south edge faces the
decoders, which abut it, and lane 0 must stay at the west end, so neither
mirror image is allowed. The demapper's partition lies to the west, and the
decoders' result ports and the host lie to the east.

.. list-table:: Interfaces by edge
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Ports
   * - demapper
     - west, below the SRAMs
     - M4
     - ``dm_valid``, ``dm_ready``, ``dm_data[127:0]``
   * - row bus
     - south, lane 0 at the west end
     - M5
     - ``rb_data[511:0]``, then ``rb_tag[15:0]``, ``rb_valid[1:0]``,
       ``rb_ready[1:0]``
   * - decoder results
     - east, at the north end
     - M4
     - ``res0_valid``, ``res0_data[7:0]``, ``res1_valid``, ``res1_data[7:0]``
   * - register port
     - east
     - M4
     - ``reg_req``, ``reg_write``, ``reg_addr[9:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
   * - clocks and resets
     - east
     - M4
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``
   * - scan
     - east, at the south end
     - M4
     - ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
   * - supply
     - straps over the whole height
     - M9
     - ``VDD``, ``VSS``

The LEF obstructs the whole outline on every metal from M1 to M9 (and on the
threshold-voltage marker layers). The parent can route no signal and no
supply strap across the macro on any of these layers, and reaches it only at
its pins. Signals between the west and east partitions must go around it.
The supply pins lie inside the M9 obstruction and stay accessible as pins.
V9 and the Pad layer above M9 are not obstructed.

Pins
----

Every signal pin is a rectangle 0.084 um deep from its die edge and 0.024 um
wide, on M4 (west and east edges) or M5 (south edge). Positions below are the
pin centres along the edge. Each lane of the row bus holds its eight
``rb_data`` pins in bit order, lane i on ``rb_data[8i+7:8i]``, so a lane is
eight pin pitches wide. The register port, results, clocks and scan share the
east edge at one pitch, and the pins are snapped to the M4 tracks, so single
steps differ from the mean pitch by a few nanometres.

.. pin table begin

.. generated by flow/pin_table.py from build/seremban_bds/6_final.def and rewritten by make integration-tables

.. list-table:: Signal pins (um from the die's lower-left corner)
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pins
     - Mean pitch
     - Pin at the lowest coordinate
     - Pin at the highest coordinate
   * - demapper
     - west
     - M4
     - 130
     - 0.493
     - ``dm_data[127]`` at y = 2.412
     - ``dm_valid`` at y = 65.964
   * - row bus data
     - south
     - M5
     - 512
     - 0.452
     - ``rb_data[0]`` at x = 2.364
     - ``rb_data[511]`` at x = 233.484
   * - row bus tag, valid and ready
     - south
     - M5
     - 20
     - 0.452
     - ``rb_tag[0]`` at x = 233.916
     - ``rb_ready[1]`` at x = 242.508
   * - decoder results
     - east
     - M4
     - 18
     - 1.112
     - ``res1_data[7]`` at y = 131.724
     - ``res0_valid`` at y = 150.636
   * - register port
     - east
     - M4
     - 77
     - 1.112
     - ``reg_rdata[31]`` at y = 46.092
     - ``reg_req`` at y = 130.620
   * - clocks and resets
     - east
     - M4
     - 4
     - 1.120
     - ``reg_rst_n`` at y = 41.628
     - ``clk`` at y = 44.988
   * - scan
     - east
     - M4
     - 35
     - 1.112
     - ``scan_out[16]`` at y = 2.700
     - ``scan_en`` at y = 40.524

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - First strap
     - Last strap
     - y extent
   * - ``VDD``
     - M9
     - 29
     - 1.600
     - 8.307
     - x = 7.614
     - x = 240.210
     - 2.151 to 151.209
   * - ``VSS``
     - M9
     - 29
     - 1.600
     - 8.307
     - x = 5.014
     - x = 237.610
     - 2.120 to 151.240 or 151.209

.. pin table end

The M9 straps stand in pairs, VSS to the west of VDD with 1.0 um between
them, one pair every 8.307 um. Each strap is a pin shape of its net.

Clocks and budgets
------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Scan shift
     - Domain
   * - ``clk``
     - ``clk``
     - 983.04 MHz (1017.2 ps)
     - 100 MHz
     - everything but the port side of the register port
   * - ``reg_clk``
     - ``reg_clk``
     - 122.88 MHz (8138 ps)
     - 100 MHz
     - the port side of the register port, up to its synchronizers

The two clocks are asynchronous, and the parent must not time paths between
them. The register port crosses inside the block by a four-phase handshake
through two-flop synchronizers, and its held address, data and read data are
bounded inside the block to one ``clk`` period. No port of one clock is
timed against the other.

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. The port registers (the first register
behind an input pin and the last one before an output pin) are held within
30 ps of that mean, so it is also their arrival to within that skew. The
parent must therefore clock its own interface registers so that their edge
coincides with that mean, which lies one insertion delay after the edge at
the block's clock pin.

.. list-table:: Insertion delay from the clock pin (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean over all registers
     - Range over all registers
     - Port registers from the mean
     - Run
   * - ``clk``
     - SS
     - 291.4
     - 271.5 to 322.3
     - within 25.7 (854 registers)
     - r43
   * - ``clk``
     - FF
     - 178.9
     - 168.0 to 200.1
     - within 13.5
     - r43
   * - ``reg_clk``
     - SS
     - 136.9
     - 135.8 to 137.9
     - within 1.0 (78 registers)
     - r43
   * - ``reg_clk``
     - FF
     - 82.7
     - 81.5 to 84.1
     - within 1.5
     - r43

These are the project's own clock report on the routed database with
extracted parasitics. The sign-off command's clock check measures the
arrivals in its own way and gives a ``clk`` mean of 292.7 ps at SS and
180.3 ps at FF, with port registers within 24.9 ps of the mean. For
``reg_clk`` it gives 137.3 ps and 83.1 ps (r43). Release 1.2 counted 1,380 port registers of ``clk``
(r28). From release 1.3 on ``rb_ready`` reaches the enables of the skid rows'
clock gates instead of the skid registers, which are therefore no longer
port registers.

Each SRAM clock pin is driven by its own clock gate, which hangs on the
``clk`` register tree in place of a leaf buffer and opens only in the cycles
that access its bank. The SRAM clock pins see 300.7 to 312.0 ps at SS and
184.1 to 191.9 ps at FF, which is 9.3 to 20.5 ps late against the mean at SS
and 5.2 to 13.0 ps late at FF (r43). In scan shift (``scan_en`` at 1) every
clock gate is open, those of the SRAMs included. The port budgets are
unchanged from release 1.2, and the view constraints carry their reference
point to the parent, as described under Views.

The budgets below are the external delays of the block's constraints in
functional mode. An input's maximum is the time after the reference edge by
which the parent must have the data at the pin (its launch register's
clock-to-output and the wire). An output's maximum is the time that the
parent may spend after the pin before the next reference edge (its wire and
the setup of its capture register). A minimum of 0 means that new data may
reach an input pin no earlier than the reference edge, and that the parent's
capture register behind an output may need no hold time past that edge. Every port is
timed with a ``BUFx4_ASAP7_75t_L`` driver and every output with a 5 fF load.

.. list-table:: Port budgets, functional mode (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Direction
     - Maximum outside
     - Minimum outside
   * - ``dm_valid``, ``dm_data``
     - ``clk``
     - in
     - 510
     - 0
   * - ``dm_ready``
     - ``clk``
     - out
     - 510
     - 0
   * - ``rb_ready``
     - ``clk``
     - in
     - 410
     - 0
   * - ``rb_data``, ``rb_tag``, ``rb_valid``
     - ``clk``
     - out
     - 410
     - 0
   * - ``res0_*``, ``res1_*``
     - ``clk``
     - in
     - 460
     - 0
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - in
     - 4000
     - 0
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - out
     - 4000
     - 0
   * - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - in, out
     - 508.6 (half the period)
     - 0
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``reg_clk``
     - in, out
     - 4069 (half the period)
     - 0

In scan shift every port has half of the 10 ns period on its own clock, with
a minimum of 0. The reset pins carry no budget. Each is bounded inside the
block to one ``clk`` period from the pin to the clear pins of its
synchronizer, and removal is judged at the synchronized release, not at the
pin.

Modes
-----

The block has two modes, each signed off with its own constraints.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
   * - functional (``func``)
     - held at 0
     - ``clk`` 983.04 MHz, ``reg_clk`` 122.88 MHz
   * - scan shift (``shift``)
     - held at 1
     - both at 100 MHz, asynchronous to each other

In functional mode ``scan_en`` must be held at 0 as a static level. The
functional constraints set it constant, equivalence was proved with it at 0,
and a change of ``scan_en`` while ``clk`` runs is timed in no mode. In scan
shift it is held at 1 for the whole load and unload. It has a buffer tree of
its own inside the block, and with it at 1 every clock gate stays open, so
every flop and every SRAM sees each edge of its clock. Capture cycles run
with ``scan_en`` at 0, in which the gates follow their enables. No capture
mode is signed off separately.

Every flop except the four reset synchronizer flops is a scan flop of the
kit's ``SDFHx1_ASAP7_75t_L``, whose only output is QN, so each chain inverts
at every stage. No chain crosses between the clocks, and no chain ends on a
synchronizer's first stage.

.. list-table:: Scan chains (r43)
   :header-rows: 1

   * - Chains
     - Input and output
     - Shift clock
     - Flops
   * - 0 to 15
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 1,170 each, 18,720 in all
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``reg_clk``
     - 84

A full load takes 1,170 shifts, about 11.7 us at 100 MHz. Run r43's shift
check pushed a pattern through all 17 chains (18,804 flops, 1,426 shifts) on
the routed netlist, and every chain passed.

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain, both active low. Each enters a two-flop synchronizer in its own
domain with asynchronous clear, so it asserts at once and is released on the
second rising edge of its clock after the pin rises. The synchronizer flops'
asynchronous set and clear need a minimum pulse of 28 to 53 ps at SS in the
kit's Liberty for input slews up to 40 ps, and more at slower slews, so a
shorter pulse can leave part of the block out of reset. ``dm_ready``,
``rb_valid`` and ``reg_ack`` are each a flop gated by the synchronized reset,
so they fall as soon as their reset asserts, and no port completes a transfer
into logic in reset.

A ``clk`` reset alone clears the occasion state, the candidate table, the
limits, counters and quality sums, the arm bits and the row bus, and frees
both occasion buffers. The configuration registers return to 0 and ``DRAIN``
to 2048. After the release, dispatch waits ``DRAIN`` cycles, so that results
of candidates sent before the reset arrive while nothing awaits them and are
counted as stale. A demapper beat is taken in the first cycle after the
release and waits in the input buffer until its set is armed again. The port
side of the register port learns of the reset through a synchronizer and
withdraws its request. Every access pending when ``rst_n`` falls, or
requested during the reset, is performed exactly once after the release,
however closely ``clk`` resets follow each other, except one whose
acknowledge had already been taken, which is never performed again.

A ``reg_clk`` reset alone clears only the port side of the handshake.
``reg_ack`` falls at once and ``reg_rdata`` is cleared at the next edge. A
write that the core had already performed stays done, an access whose
request had reached the core is performed once, and one that had not is not
performed. The ``clk`` domain runs on undisturbed.

The parent must follow this sequence:

1. Assert ``rst_n`` and ``reg_rst_n`` together at power-up, or either alone
   later. Hold each low for at least one period of its own clock.
2. Release them in either order, with both clocks running. Each domain is out
   of reset at the second rising edge of its clock after its pin rises.
3. After a ``clk`` reset, the host must rewrite both configuration sets and
   write each ``ARM`` register last, because the reset cleared them. A
   register access may be requested in the first cycle after the release.
4. The decoders must return the result of every candidate sent before a
   ``clk`` reset within 2048 ``clk`` cycles of the release, the reset value
   of ``DRAIN``. By the rules of Seremban-BDS interface, section Results, a
   later result could meet a new candidate of the same index and buffer
   that awaits its result, and would be applied to it.

The demapper has no reset sequence of its own, and its beats wait in the
input buffer until their set is armed. It must number REGs by the rule of the
``ID`` that it reads (Seremban-BDS interface, section REG numbering within a
CCE), because the block never checks the bank that a beat carries.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no power domain or
switch. Its grid has M1 and M2 rails under the rows and M9 straps 1.6 um
wide over the whole core height. A single-cut stack from M2 to M9 joins each
rail to every M9 strap of its net that crosses it. The stacks under one strap
are staggered over three columns 0.6 um apart, taken in turn from rail to
rail, to leave routing tracks free in the strap's column. M8 straps of each
net every 10.8 um, each centred on a rail of its net and kept off the SRAMs,
are joined to the M9 straps. Each M4 supply stripe of an SRAM has one
single-cut stack to an M9 strap of its net, and successive stripes take the
straps that cross the SRAM in turn. The 29 VDD and 29 VSS straps on M9 are
the supply pins.

The parent's grid must connect to every strap. The straps cannot be reached
on M8 or M9 from across the macro, because the LEF obstructs both, so the
parent joins them at their north and south ends on M9 or drops V9 onto them
from the Pad layer along their length. The block's own drop was analysed
with every strap held ideal over its whole length. The drop along the straps
themselves therefore belongs to the level above. As an estimate from the
strap's shape, not from a run, a strap of 1.6 x 149 um has about 93 squares,
or about 37 ohm at the 0.401 ohm a square that the sign-off analysis takes
for M9. With r43's 22.2 mW at 0.7 V, about 32 mA spread over 29 straps, and
each strap fed only at its two ends, its middle would drop about 5.2 mV. That
fits within the 9.8 mV that r43 leaves to the levels above on VDD and the
9.7 mV on VSS, but leaves the parent less than 5 mV on either rail for its
own grid.
With every bank accessed in every cycle the block would draw about 36 mW, as
derived below, and the strap alone would drop about 8.3 mV. The parent should
therefore feed the straps along their length with V9 from the Pad layer.

.. list-table:: Power and static drop
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power on the workload's activity at TT
     - 22.16 mW, an estimate with the SRAMs on their typical view and no
       glitch power
     - r43
   * - share of the six SRAMs
     - 14.07 mW, of which 10.8 mW is the specification's 1.8 mW for each
       SRAM
     - r43
   * - share of the registers, the clock network and the combinational logic
     - 2.84 mW, 2.90 mW and 2.36 mW, together 8.10 mW of logic
     - r43
   * - internal, switching and leakage power from the Liberty views of the
       cells and SRAMs, which leave out the 10.8 mW
     - 6.90 mW, 3.53 mW and 0.93 mW
     - r43
   * - static drop of the block alone, VDD
     - 0.604% of 0.7 V, 4.23 mV (estimate, as the power)
     - r43
   * - static drop of the block alone, VSS
     - 0.619% of 0.7 V, 4.33 mV (estimate, as the power)
     - r43
   * - specification's limit per rail, the whole chain
     - 2%, 14 mV at the typical corner (0.7 V, 25 C)
     -
   * - left to the levels above, VDD
     - 1.396%, about 9.8 mV
     - r43
   * - left to the levels above, VSS
     - 1.381%, about 9.7 mV
     - r43

The drops of the levels add, so the parent's drop from its supply to the
block's M9 straps, the drop along the straps and any level above the parent
must together stay within the share left over. The activity comes from the
testbench's workload run, simulated without cell delays over 20,846 ns in r43.
It holds eight back-to-back monitoring occasions in CORESETs of 96 and 128
CCEs with UE-specific and common search spaces, two level-16 candidates read
with no demapper traffic, and ten back-to-back occasions of 96 CCEs, one for
each CCE-to-REG mapping. In both back-to-back parts the demapper streams into
whichever buffer is free. The last part was added after r28, which measured
the first two parts over 11,967 ns.

The SRAMs' clock power now follows the rate at which the workload accesses
each bank. The SRAM view charges 1.345 pJ on each clock edge, so a bank
clocked in every cycle takes 2.65 mW, as every bank did in release 1.2. In the
workload each bank is accessed in 13.9% of the cycles (r35), and the six SRAMs
take 3.27 mW from their view. A parent whose own traffic accesses the banks
more often will read more, up to 2.65 mW a bank for the clock pin alone, or
about 13.7 mW more for the block than on the workload. The drop analysis takes
each SRAM at the specification's 1.8 mW plus its view's power on the workload,
2.34 to 2.36 mW in r35, so it does not cover a higher access rate. Release
1.2, whose SRAMs were clocked in every cycle, read 6.90 mV on VDD (r28).

The SRAMs' power is only what their typical-only view and the
specification's 1.8 mW for each SRAM give, which is not a sign-off figure,
so the power and both drops are estimates. In r43 the worst VDD drop lay at
a ``clk`` leaf buffer near (153.4, 96.9) um, just east of bank 5, and the
worst VSS drop at a ``clk`` tree buffer near (83.4, 92.9) um, in the channel
between banks 2 and 3, as in r35.

Views
-----

``make views`` writes the views into ``build/seremban_bds/views``, and
``make gds`` writes the GDS beside the routed database. Each Liberty file is
written in a session of its own, from the final functional constraints
without their driving cells, with the routed netlist, the SPEF and the
corner's cell libraries.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Content
     - Corner
     - Constraints
   * - ``seremban_bds.lef``
     - abstract with size, pins, supply straps and the obstruction of M1 to M9
     -
     -
   * - ``seremban_bds_ss.lib``
     - timing model, ``func`` mode
     - SS, 0.63 V, 100 C, LVT and SLVT cells, SRAMs typical with 10% derate
     - ``seremban_bds.sdc``
   * - ``seremban_bds_ff.lib``
     - timing model, ``func`` mode
     - FF, 0.77 V, 0 C, LVT and SLVT cells, SRAMs typical with 10% derate
     - ``seremban_bds.sdc``
   * - ``seremban_bds.v``
     - routed netlist, without fill, decap and tap cells
     -
     -
   * - ``seremban_bds_ss.spef``, ``seremban_bds_ff.spef``
     - extracted parasitics of the routed block
     - SS and FF (one set of RC rules serves both, so the files are equal)
     -
   * - ``seremban_bds.sdc``
     - final ``func`` constraints, 5% OCV derate, without set_driving_cell
     -
     -
   * - ``6_final.gds``
     - layout with the kit's cell layouts and the SRAMs as abstracts
     -
     -

The view constraints give every port delay against the clock pin of one
register of the block (``-reference_pin``), chosen so that its arrival stands
for the mean at each corner, which is how the budgets' reference point
reaches a parent's constraints. Only the functional mode has views, and the
scan shift mode has no timing model.

The views have these known limits:

* The SRAMs have a typical-only timing view, which both models use with a
  10% derate at SS and at FF. Every internal path through an SRAM is an
  estimate, and so is every slack that includes one, the models' minimum
  period among them.
* The SRAMs are black boxes in DRC and LVS, checked only as their LEF pins.
* The models' arcs leave out the driving cell, because the views' constraints
  carry none. The parent's own driver at each input, and its load at each
  output, are its to time.
* The clock-to-output arcs carry no OCV derate, so that the parent's derate
  applies to them as to any cell. The setup and hold arcs include the
  block's own 5% derate and no clock uncertainty.
* Every arc includes the block's own insertion delay, and each clock pin has
  its insertion as a clock-tree-path arc. The parent must time with
  propagated clocks. With ideal clocks OpenSTA takes that insertion out
  again. In a probe top that holds the macro alone with r10's SS model and a
  5 fF load, ``rb_tag[9]`` read 114.7 ps ideal and 413.7 ps propagated. This
  probe was run on r10's views only and was not repeated on r28's or
  r35's.
* The model gives each output pin the capacitance of the block's own wire to
  it (up to 29.8 fF, on ``scan_out[4]``, in r35's SS model), and indexes the
  clock-to-output tables by the whole net's capacitance, that pin included.
  OpenSTA adds the driver pin's capacitance to the net and so reads the
  block's own timing. A timer that left it out would be optimistic. Read
  from r10's SS tables at 5 fF with and without the pin's capacitance, the
  error was up to 111 ps (``scan_out[13]``). That reading was not repeated
  on the models of r28 or r35.
* ``scan_en`` has no arc in the functional models, because it is constant
  there. ``rb_tag[7]`` and ``rb_tag[8]`` have none, because they are 0 by the
  tag's format.
* ``rst_n`` and ``reg_rst_n`` have a setup arc to their clock for the release
  and no hold arc. The models have no arc from a reset pin to the outputs
  that fall with it, so the asynchronous assertion at ``dm_ready``,
  ``rb_valid`` and ``reg_ack`` is not timed at the parent.
* The model writer leaves out exceptions given with -through or -to. The
  views' constraints hold only the clock-to-clock and reset exceptions,
  which stay inside the block.

Check of the views
------------------

``make check-views`` reads the views as a parent level would, and
``make check-views-faults`` shows that it fails on a moved pin in a copy of
the LEF and on a removed setup arc in a copy of the SS Liberty. The check
compares the LEF's size with the die and each LEF pin's layer, shape and
edge with the routed DEF, and the Liberty pins and the netlist ports with the
RTL's ports. It confirms that the netlist and both SPEF files are the routed
database's own files and that every name is ``seremban_bds``. It then times
the routed netlist with the corner's libraries, the SPEF and the view
constraints in OpenSTA, one session a corner, and compares each port's worst
setup and hold requirement and its latest and earliest clock-to-output with
the Liberty tables at the constraints' slew (none) and load (5 fF, to which
the output pin's own capacitance in the model is added, as a timer adds it).
A model may be 2 ps optimistic, for the tables' two decimals and the
interpolation between load points. Where it is more than 2 ps pessimistic it
is listed, and beyond 20 ps it fails as a model of another corner or
database.

In r43 the check passed. The LEF's 798 pins (134 on the east edge and 130
on the west edge on M4, 532 on the south edge on M5, and 29 straps of each
supply on M9) agree with the routed DEF, and its size equals the die. The
netlist's 88,956 instances equal the routed DEF's, whose other 109,354 cells
are fill, decap and tap cells. The sign-off command's parasitics check
passed at every corner (r43).

.. list-table:: Liberty against the block's own timing (r43)
   :header-rows: 1

   * - Arcs
     - Count a corner
     - Largest difference at SS (ps)
     - Largest difference at FF (ps)
   * - setup
     - 212
     - +2.19 at ``dm_valid``
     - +1.19 at ``dm_valid``
   * - hold
     - 210
     - +5.74 at ``rb_ready[1]``
     - +5.06 at ``rb_ready[1]``
   * - clock to output, latest
     - 579
     - +0.97 at ``rb_valid[0]``
     - +0.47 at ``rb_valid[1]``
   * - clock to output, earliest
     - 579
     - +0.67 at ``dm_ready``
     - +0.23 at ``scan_out[14]``

A positive difference is pessimistic, that is the model asks more of the
parent than the block needs. Five arcs of r43's models were listed as
pessimistic by more than 2 ps, at SS the setup of ``dm_valid`` (+2.2 ps) and
the hold of ``rb_ready[0]`` (+5.6 ps) and ``rb_ready[1]`` (+5.7 ps), and at
FF the hold of ``rb_ready[0]`` (+2.8 ps) and ``rb_ready[1]`` (+5.1 ps). Each
is below the 20 ps at which the check fails. In r39 the largest was +3.4 ps,
in r35 +13.4 ps and in r28 +2.9 ps. The check keeps each corner's
timing of the block in ``build/seremban_bds/check_views``
(``timing_ss.tsv``, ``timing_ff.tsv``).

``make check-views-faults`` ran on r43's views after the run, and both
planted faults were caught. The moved pin (``rb_data[100]``) was reported
with its LEF shape at x = 48.192 um against the DEF's 47.616 um, and the
removed arc as a setup arc of ``dm_data[64]`` that the block needs
(-109.2 ps at SS) and the Liberty lacks. On r28's views the same faults were
caught in 36 s. The loop's own failure was shown only on the layout of r06,
where, with the pin moved by 0 um in a scratch copy of the check, the loop
stopped with "views check passed with fault pin", as it must. That was not
repeated on r21, r28 or r35.

.. list-table:: Run times of the views check
   :header-rows: 1

   * - Invocation
     - Layout
     - Time
   * - ``make check-views``, two sessions at one thread, inside
       ``make signoff``
     - r43
     - 180 s
   * - ``make check-views``, two sessions at one thread, inside
       ``make signoff``
     - r39
     - 344 s
   * - ``make check-views``, two sessions at one thread, inside
       ``make signoff``, with another layout job beside it for about four
       of its minutes
     - r35
     - 406 s
   * - ``make check-views``, two sessions at one thread, inside
       ``make signoff``
     - r28
     - 818 s
   * - ``make check-views-faults``, timing kept from the run before
     - r28
     - 36 s
   * - ``make check-views``, two timing sessions side by side at two threads
     - r06
     - 444 s
   * - ``make check-views``, two sessions at one thread, with the machine's
       load near 20
     - r06
     - 631 s
   * - ``make check-views-faults``, timing redone after a change of the
       timing script
     - r06
     - 610 s

The rows of r06 were measured on that layout and were not repeated on
r21, r28 or r35.
The timing of each corner is kept in the work folder with the hashes of its
inputs, and is redone only when the netlist, the SPEF, the constraints or the
timing script change.

What was checked at hand-off and what was not
---------------------------------------------

Run r43 ended in SIGNOFF PASS, with 28 of the sign-off command's checks
passed and none open or failed. The goals passed with them: the level-16
read-cycle goal at 27, the abort at 4 cycles, the outline, and the power
goals at 22.16 mW (at most 28.0) and 8.10 mW of logic (at most 12.5). A lone
level-16 candidate takes 27 read cycles in all 21 CORESET types, which is
the specification's limit. The lock check compared the project's lock. The
frozen, antenna, rebuilt, levels, faults and record checks did not apply to
this run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - whole sign-off command, ``func`` and ``shift``
     - SIGNOFF PASS, 28 checks passed, the level-16 read-cycle goal met at
       27 and both power goals met
     - r43
   * - setup at SS, hold at FF, after extraction
     - +81.1 ps and +9.5 ps
     - r43
   * - the project's own checks: floorplan, lane placement, clock arrivals,
       SLVT share (2.23%), scan shift, four-state reset
     - all passed
     - r43
   * - views against the routed database and the block's own timing
     - passed in 180 s, 1,580 arcs a corner within 2 ps or pessimistic
     - r43
   * - DRC on the judged rules
     - 0 violations on the run's own draw and nine more, 286 of the 400
       windows
     - r43
   * - LVS by tracing metal and vias to the cells' pins
     - passed
     - r43

.. list-table:: Worst paths after extraction (r43)
   :header-rows: 1

   * - Check
     - Corner
     - Slack (ps)
     - Path
   * - setup, ``func``
     - SS
     - +81.1
     - ``u_assembler.u_reg_order.e1_offset_q[4]`` to
       ``u_assembler.u_reg_order.e2_cce_q[4][2]``
   * - hold, ``func`` and ``shift``
     - FF
     - +9.5
     - ``u_assembler.gen_ring[11].data_q[91]`` to the scan input of
       ``u_assembler.gen_ring[10].data_q[94]``
   * - setup, ``shift``
     - SS
     - +160.6
     - ``u_reg_port.core_addr[8]`` to ``u_regs.gen_counter[1].count_r[10]``
   * - setup to an output, ``func``
     - SS
     - +195.5
     - ``u_reset_sync.u_stage2`` to ``dm_ready``
   * - hold at an output, ``func``
     - FF
     - +33.3
     - ``u_assembler.gen_lane[56].u_lane.out_q[7]`` to ``rb_data[455]``
   * - an SRAM's minimum period, ``func``
     - SS
     - +860.2
     - ``u_cce_store.u_bank0.u_ram``

The last three rows are the sign-off command's slack items for outputs and
minimum periods, which the note quoted from r35 up to release 1.4.

Neither of the two worst paths passes through an SRAM. Every path that does
is timed on the SRAMs' typical-only view with a 10% derate, so its slack is
an estimate.

The following were not checked or rest on estimates:

* No parent level exists yet. The SS model was read only by a probe top
  that holds the macro alone (r10), and no flat timing of the block inside a
  parent has been run.
* The scan shift mode has no timing model.
* Timing through the SRAMs, and the power and drop figures, rest on the
  SRAMs' typical-only view, with a 10% derate in timing. The drop was
  analysed at the workload's SRAM access rate only.
* The DRC deck ran on 80 of the die's 400 windows in r43's own draw, and
  nine further draws (``--seed`` 1 to 9) on r43's GDS brought the checked
  windows to 286 of the 400, all passing. The other 114 were not
  checked on r43's layout. Markers in
  the rules that stock blocks break too were not judged (43,561 in 15 rules
  in r43's own draw). The SRAMs are black boxes in DRC and LVS, checked only
  as their LEF pins, and LVS traced metal and vias to the cells' pins without
  device extraction.
* Equivalence with the RTL was proved with ``scan_en`` at 0 only, without
  the ``scan_out`` pins, and 12 of its 57,828 compare points rest on 20,000
  random cycles instead of a proof (r43).
* The RTL of release 1.5 differs from release 1.4 in the register handshake
  after resets, and that of release 1.4 from release 1.3 in ``L16_READS``,
  both by design, and no equivalence with an earlier release was run on
  either.
* Equivalence of release 1.3's RTL with release 1.2 at the ports was proved for the
  SRAM clock gates and the control units' gates, and gave no answer for the
  gates of the list builder and the row assembler (r36). That step rests on
  the testbench, which gives every figure of release 1.2, and on
  simulations of both RTLs side by side that found no register differing in
  any cycle.
* The drop is static. No dynamic drop or electromigration analysis was run.
