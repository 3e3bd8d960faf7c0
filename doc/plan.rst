Octans-ENCAP design plan
========================

Octans-ENCAP sits between the match-action pipeline and one 200GbE MAC. A frame comes from the
fast path or the exception path with its outer headers and a bare Geneve header, and a
descriptor that names a template and up to four metadata values comes ahead of it. The engine
builds the option area from the template and the metadata, splices it in after the Geneve header,
corrects the lengths and checksums as the frame passes, and hands the frame to the MAC clock
through a two-clock FIFO. The block is about 50,000 standard cells and ten SRAM macros in ASAP7
and is signed off flat as ``octans_encap``. The interface specification gives what is seen at the
ports and registers.

Units
-----

The datapath runs on ``core_clk``. A descriptor goes from the ingress through the template store
and the merge unit, its frame goes from the ingress straight to the inserter, and the two meet
there. Every SRAM, clock gate, clock multiplexer, synchronizer and reset synchronizer sits behind
a small wrapper of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 9 40 35

   * - unit (instance)
     - clock
     - job
     - main registers
   * - ingress (``u_ingress``)
     - core
     - Takes frames and descriptors from both sources. A packet-granular round-robin arbiter that
       masks the last grant picks the next descriptor, and the frame multiplexer follows the
       grant order.
     - per source a 2-entry frame skid buffer (2 x 289 bits) and a 2-entry skid buffer for
       descriptor beat 0, the registered ``tready`` outputs, the grant, and an 8-entry grant queue
   * - template store (``u_store``)
     - core
     - Six ``fakeram_256x128`` (``u_bank0`` to ``u_bank5``). Banks 0 to 3 hold the template bytes,
       banks 4 and 5 the keys, lengths, option count and sum. Table writes take the cycles that
       reads leave free.
     - 138 launch registers beside every macro (inside the wrapper), the pending table write and
       ``table_ack``
   * - merge unit (``u_merge``)
     - core
     - Ranks the up to twelve options, gives each its word position, packs the option area, and
       computes its length ``A``, C bit and one's-complement sum beside rank and pack.
     - descriptor fields and the four sampled formats carried through the stages, key capture
       (2 x 128), byte capture (4 x 128), the rank results, positions, the
       packed area (512 bits at 16 words), and a 2-entry option queue
   * - inserter (``u_inserter``)
     - core
     - Edits the Geneve, IP and UDP header fields in flight, checks the frame-side
       inconsistencies, and splices the option area in with a byte shifter.
     - the one-beat lookahead, the 32-byte residue register, the shift state, the header deltas
       and the output beat
   * - egress (``u_egress``)
     - core and tx
     - Carries finished beats into the MAC clock. Four ``fakeregfile_64x64``
       (``u_fifo_lane0`` to ``u_fifo_lane3``, lane *k* holds beat bits ``64k+63:64k``) form a
       64-entry FIFO of 256-bit beats.
     - a 64 x 8 flop array of byte count, end of frame and abort, binary and Gray pointers on
       each side, their synchronizers, the reset handshake, and the tx output stage
   * - control (``u_control``)
     - cfg and core
     - AXI4-Lite slave with registered outputs, the register map, table-write staging, the four
       metadata formats and the counters.
     - table staging (128 data, 8 index, 3 bank bits), four formats of 25 bits, five 32-bit
       counters in the core domain, the counter snapshot, and every core/cfg crossing register
   * - reset synchronizers (``u_core_reset``, ``u_cfg_reset``, ``u_tx_reset``)
     - own
     - One per clock domain, described under Resets.
     - four flops each
   * - clock multiplexers (``u_core_clock_mux``, ``u_cfg_clock_mux``, ``u_tx_clock_mux``)
     - own
     - At the root of each functional tree, selecting ``scan_clk`` when ``test_mode`` is 1.
     - none

Descriptor path
---------------

A descriptor is accepted at the handshake of its beat 1, and beat 1 is taken only in a cycle in
which its source holds the grant. From acceptance to its option area being ready at the inserter
the budget is 10 core cycles, because the upstream descriptor queue is sized to it. The pipeline
uses 9. In the table the acceptance cycle is cycle 0, and every step ends in a register.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - cycle
     - step
     - what happens
   * - 0
     - grant and key-bank address
     - Beat 1 is accepted under the grant registered in the cycle before (from ``desc_slot``).
       The template index from the held beat 0 goes to the launch registers of banks 4 and 5,
       and the four metadata formats are sampled.
   * - 1
     - key read
     - The launch registers drive the key banks' pins and the macros take the address at the end
       of the cycle.
   * - 2
     - keys across
     - The key rows leave the macros and cross the store to the capture flops in the merge unit.
   * - 3
     - rank
     - Each metadata key is compared with the eight template keys and with the other metadata
       keys. A template option ranks below a metadata option with an equal key, of two metadata
       options with equal keys the lower format index ranks below, and an absent template option
       ranks below no metadata option.
   * - 4
     - position sums and byte-bank request
     - Each option's word position is the sum of the sizes of the options placed before it. With
       W(k) the template word at which template option *k* starts and W(*n*) = T, template option
       *k* is placed at W(*k*) plus the sizes of the metadata options whose *c* is at most *k*,
       and a metadata option at W(*c*) plus the sizes of the metadata options that rank below it.
       Absent template options and metadata options whose mask bit is clear have size 0. A
       sorting network turns each metadata option's column of the rank results into thermometer
       bits (*c* at most *k*), and carry-save trees reduce the sums to two words each. The byte
       banks are requested in this cycle.
   * - 5
     - positions and byte-bank read
     - Each metadata option takes W(*c*) by its one-hot *c*, and one carry-propagate add per
       position and end word finishes the sums. The byte banks take the address at the end of
       the cycle.
   * - 6
     - word selects and bytes across
     - Every word of the area finds the one option whose position range covers it. A template
       word lies below its area word by the metadata words ahead of its option (0 to 8), and the
       select records that distance or the metadata word. Meanwhile the 64 template bytes cross
       the store to the packer's capture flops.
   * - 7
     - pack
     - Area word *w* takes one of template words *w* - 8 to *w* or one of the eight metadata
       words, at most 17 inputs instead of 24.
   * - 8
     - option queue
     - The area, ``A``, the C bit, the sum, the error flag and the frame offsets are written into
       the 2-entry option queue. ``opt_valid`` is high from cycle 9.

Take the example of the interface specification. The template has options (0x0100, 0x01) of one
word and (0x0100, 0x05) of none, and metadata 0 has the format (0x0100, 0x03) with one word. The
rank stage finds the order template 0, metadata 0, template 1, the position stage gives them
words 0, 2 and 4, and ``A`` is 5.

Sums and header deltas need only the option lengths and whole words, so ``A``, the C bit and the
area's sum are computed beside rank and pack and add no cycles. The byte banks are addressed four
cycles after the key banks (cycle 5 against cycle 1), so that the template bytes arrive just before
pack and are never carried through the rank and position stages, which would cost 512 flops a stage
in the most crowded region.

The position sums were split over two cycles at the first placement, where the rank compares and
the sums of one cycle came out at 16 levels of logic. The one spare cycle left is kept for the
read path from the SRAMs, which rests on a typical-only macro model (see Timing budgets), and it
can take one more register stage without a change to the upstream queue. The count starts at acceptance, and a descriptor is accepted only when it is
granted, so time spent waiting for the grant never counts. An assertion in the merge unit checks
that every descriptor has ``opt_valid`` by cycle 10 whenever the option queue has room.

The merge unit accepts a descriptor at most every second cycle. The shortest frame is four beats,
so this never limits the rate, and it leaves every bank a free cycle in every two for table
writes. A table write that meets a read on its bank waits for that free cycle, at most 2 cycles.

Inserter
--------

The output frame is the input bytes up to ``opt_offset``, then the ``4A`` bytes of the option
area, then the rest of the input moved ``4A`` bytes later. All edited header fields lie in the
first four beats, because ``opt_offset`` is below 128. The tail moves by ``4A div 32`` whole beats
and ``s = 4A mod 32`` lanes. The byte shifter rotates each tail beat by ``s`` lanes. The lanes
that do not fit the current output beat are kept in the 32-byte residue register and open the
next output beat, which the next input beat completes. When the last input beat has more than
``32 - s`` valid bytes, the residue holds the end of the frame and leaves as one extra beat.

Take an IPv4 frame with ``opt_offset`` 50, a 64-byte inner frame and ``A`` = 5, so ``s`` = 20.
The input is 114 bytes in four beats, the last with 18 bytes. The output is 134 bytes. In the cycle
that takes input beat 3, output beat 3 leaves with 20 residue bytes from input beat 2 and the
first 12 bytes of beat 3. The other 6 bytes stay in the residue and leave alone in the next cycle
as the last beat, a cycle in which no input beat is taken.

The shift state is the shift amount, whether the residue holds bytes, and the packet phase (header
beats, option area, shifted tail, residue beat). It is updated in one cycle from the current beat
(its ``tlast`` and byte count) and the option length at the head of the option queue, which
belongs to the next packet. In the example, the cycle in which the 6-byte residue beat leaves is
also the cycle in which the state for the next packet is formed, so that packet's beat 0 leaves in
the very next cycle. This loop cannot be pipelined, and it is planned at about 12 logic levels.
The shifter data path itself carries the state it was given and may be pipelined, so back-to-back
packets leave without a bubble between them.

The inserter holds one beat back, so while beat *k* is edited, beat *k* + 1 is already in hand.
The UDP checksum depends on the Geneve header's first word (the new option length and C bit),
which starts 2 bytes after the checksum field ends and can fall in the next beat. With an IPv6
header at byte 16, for example, the option area starts at byte 72, the UDP checksum is bytes 62 and
63 of beat 1, and the Geneve word is bytes 64 and 65 of beat 2. Offsets may be odd, so any 16-bit
field can also start in lane 31 and end in the next beat. Every forward dependence is within 2
bytes, so one beat of lookahead covers all of them. The lookahead adds one cycle of latency and no
loss of rate.

A zero UDP checksum passes unchanged, and a computed 0x0000 is sent as 0xFFFF. Some
inconsistencies, such as a Geneve header that is not bare, are found only after beat 0 has left
with its IP fields edited. Such a frame is still sent whole, with ``tx_axis_tuser`` on its last
beat, and its source's error counter counts it.

Throughput
----------

The inserter puts out one beat per core cycle. The largest option area, ``OPT_WORDS``, was
planned at 24 words and set to 16 at the first synthesis, where every value from 16 to 24 came out
above the planned cell count and 16 came nearest (runs/opt-words.rst). A 64-byte inner frame under
IPv6 with a full 64-byte option area is 14 + 40 + 8 + 8 + 64 + 64 = 198 bytes. That is 7 beats,
so it leaves in 7 cycles. Its input is 134 bytes in 5 beats, and the ingress holds the source for
the other 2 cycles. At 24 words the same frame would be 230 bytes and 8 cycles.

The MAC takes one beat per ``tx_clk`` cycle, 256 bits at 781.25 MHz, which is 200 Gb/s. The core
side writes at most one beat per core cycle, which is 1062.5 / 781.25 = 1.36 beats per tx cycle.
While the sources keep their frames' beats coming, the core side has no idle cycles, for three
reasons. Descriptors run at least 10 cycles ahead, so the option area is ready when the frame's
first beat comes. The shift state carries one packet into the next without a bubble. A frame that
grows by its option area takes extra output cycles, but they carry data. The FIFO therefore fills
faster than the MAC drains it, and the MAC is never starved. The 64-entry FIFO is much deeper than
the pointer round trip through the synchronizers (about 3 tx and 3 core cycles, under 10 beats), so
the core side waits only when the FIFO is really full.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 13 14 30 12 31

   * - clock
     - period
     - source
     - pin
     - drives
   * - ``core_clk``
     - 941.176 ps
     - NIC core PLL, 1.0625 GHz
     - north
     - ingress, store, merge unit, inserter, FIFO write side, counters, core side of the
       crossing registers
   * - ``cfg_clk``
     - 1882.353 ps
     - divided from the same PLL, edge-aligned with ``core_clk``
     - west
     - control
   * - ``tx_clk``
     - 1280 ps
     - the MAC, 781.25 MHz, asynchronous to both
     - south
     - FIFO read side and the tx output stage
   * - ``scan_clk``
     - 5000 ps
     - test controller, 200 MHz, shift mode only
     - west
     - every flop, through the root multiplexers

``core_clk`` and ``cfg_clk`` are created on their ports with aligned waveforms and are timed as
synchronous in both directions. A path from one to the other is launched on one clock's edge and
captured at the next edge of the other, which can be one core period later, so every crossing
path has one core period. The crossings are
the table-write handshake and its row, the formats, the counter snapshot handshake and its data,
and the core reset state that ``STATUS`` and the SLVERR rules use. Every register at these
crossings sits in the control region at the west end, so the two trees have to be matched at one
place only, within 80 ps. A core pulse that cfg must see is held as a level until cfg answers.

``tx_clk`` is asynchronous. The only crossings are the egress Gray pointers, the byte-count and
end-of-frame array, and the reset handshakes. Each pointer crosses through a 2-flop synchronizer
(``octans_sync``). The array is written on ``core_clk`` and read on ``tx_clk`` only at entries
that the synchronized write pointer already shows as written, so an entry is stable whenever it
is read. The same holds for the FIFO macros, which are clocked by both trees. Each crossing keeps
a maximum-delay bound below the faster period in the SDC, so the bits of one Gray pointer arrive
within one capture cycle of each other.

The functional trees are built for an insertion delay of at most 350 ps and a skew of at most 80 ps,
counting every sink, macro clock pins included. The macro clock pins are taken from the register
tree and are placed early by a designed amount within that skew. This helps hold at the macro inputs
and gives the read path more time, at the cost of setup on the short address and write paths, which
have plenty.

Resets
------

Each domain has one reset synchronizer (``octans_reset_sync``). Its first two flops are reset
asynchronously by the input, and their output ``rst_n_ready`` is used only to drop the ready and
valid outputs of the ports at once. Two more plain flops follow, and their output
``rst_n_logic`` drives every synchronous reset of the domain. It asserts and ends on the clock, so
a flop never sees a reset edge inside its setup window. This matters for logic that must survive
the reset. The FIFO write pointer, for example, keeps its value through a core reset, and going
from 31 to 32 it changes six bits. A reset edge that reached its enable inside the setup window
would leave some of them old and some new. ASAP7 scan flops have no asynchronous
reset, so no other flop has one. After the input rises, ``rst_n_ready`` ends after 2 cycles and
``rst_n_logic`` at the 4th rising edge, and the ports can take a transfer from the 5th. In test mode the input is
held inactive, so that a reset pulsed in test mode clears no flop, and both outputs are held
inactive so that scan shift is not disturbed.

Each reset acts on its own domain and then on the FIFO side that it shares. Its minimum length is
set by the longest thing it must clear, and because some of that work crosses into other clocks,
the length is given in cycles of each of them.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - reset
     - minimum length
     - what it clears alone
   * - ``core_rst_n``
     - 64 core cycles (47 tx and 32 cfg cycles)
     - Ingress, merge unit, inserter and counters. The template store keeps its contents. An open
       frame in the FIFO is closed with an abort entry, and frames written completely before the
       reset are delivered.
   * - ``tx_rst_n``
     - 48 tx cycles (66 core cycles)
     - The tx output stage and the FIFO contents. The core side drops the rest of its open frame
       (counted in ``TX_DROPS``) and stops at the next frame start until the handshake has
       ended.
   * - ``cfg_rst_n``
     - 16 cfg cycles (32 core cycles)
     - The registers and formats, back to their reset values. A table commit that has already
       reached the core domain may complete.

The core and tx lengths are both about 60 ns. The longest job they share is the pointer-clearing
handshake, which crosses the clocks four times. Each crossing takes at most 3 cycles of the
receiving clock, so the handshake needs about 2 x (3 x 0.94 + 3 x 1.28) = 13 ns, plus 4 cycles of
each reset synchronizer, about 22 ns in all, and the minimum lengths leave close to three times
that. The cfg length is about 30 ns and covers its
synchronizer and the level handshakes with the core domain, which need no synchronizers.

The FIFO pointers are never cleared by one side's reset alone, because a Gray pointer that jumps
across a synchronizer is read as garbage. They are cleared only when both ``core_rst_n`` and
``tx_rst_n`` are low together for at least 48 ``tx_clk`` cycles (66 ``core_clk`` cycles), and then
by a request and acknowledge between the two sides. Once
started, the handshake completes on both sides even if one reset ends first, and the side that
has left reset keeps its port closed until it has. The tx side ignores the synchronized write
pointer until the handshake ends, by which time the synchronizer holds the cleared value. At
power-up all three resets are asserted together for at least their minimum lengths, with that
overlap of ``core_rst_n`` and ``tx_rst_n``.

When the core reset cuts a frame that is partly written, the write side keeps its pointer and
writes one abort entry, a last beat with ``user`` set, so the MAC sees the frame end with
``tx_axis_tuser``. One FIFO entry is reserved for this, so the write side counts the FIFO full at
63 beats and the abort can always be written.

The tx reset is seen in the core domain as a level. While it lasts, the write side drops the rest
of the open frame and then stops at the next frame start. The read side discards by following the
synchronized write pointer until the core side has acknowledged and its own reset has ended.
Later frames are then delivered whole.

The formats are sampled when a descriptor is accepted and travel with it, so a ``FORMATk`` write
or a cfg reset affects only descriptors accepted after it. A descriptor already in the merge unit
keeps the formats it was accepted with.

Scan
----

The scan-inserted design has 16 chains, ``scan_in[k]`` to ``scan_out[k]``, whose lengths are
within 10% of each other. A chain stays in one clock domain. Where the balance needs a chain to
run on into another domain, a lockup latch (``DLLx1_ASAP7_75t_R``) sits at the change, because
in shift the three trees still have different insertion delays. The chains are stitched by the
project's own script after global placement, in placement order, because ``scan_replace`` fails
on ASAP7. Until then the scan ports stand in the RTL with the outputs tied low.

In shift mode ``test_mode`` is 1, and the multiplexer at the root of each functional tree selects
``scan_clk``, so one pin clocks every flop through three trees. Every clock gate is an
``ICGx1_ASAP7_75t_R`` behind ``octans_clock_gate`` with its test enable on ``scan_en``, so every
flop shifts.

Floorplan
---------

The floorplan follows the data flow from west to east. The figures in this section are planned
from an estimate of the cell area. The first synthesis replaces the estimate, each region's width
is then set from its own registers and cells, and the die follows from their sum. None of them
has been measured yet.

The starting utilization is the standard-cell area of the scan-inserted netlist at global
placement over the placeable area, which is the core less the macros and the channels and strips
beside them that take no general logic. The derivation runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - figure
     - planned
     - derivation
   * - standard-cell area
     - 6,500 um2
     - estimate, 50,000 cells at about 0.13 um2 each
   * - placeable area
     - 13,500 um2
     - 6,500 / 0.48
   * - macros
     - 9,363 um2
     - 6 x 16.72 x 84.0 (8,427) plus 4 x 8.36 x 28.0 (936), from the LEFs
   * - channels and strips
     - 3,000 um2
     - the two store channels are 2 x 14 x 90 = 2,520 um2, the rest is keep-out along the other
       macro edges
   * - core area
     - 26,000 um2
     - the sum of the three above
   * - core height H
     - 90 um (333 rows)
     - 84.0 um SRAM column plus a strip of cell rows, 87 to 93 um
   * - core width W
     - 290 um
     - 26,000 / 90
   * - aspect ratio
     - 3.2
     - at least 3 is required

The height is set by the SRAM columns. A ``fakeram_256x128`` is 16.72 um wide and 84.0 um tall, with
its M4 pins along one vertical edge, so it stands upright in ``R0`` or ``MY`` and nothing else. The
columns are flush with one long edge of the core, and the strip of rows along the other edge carries
the write trunk and joins the regions on either side of the store. It needs at least 3 um (11 rows),
which puts the lower bound at about 87 um. The aspect ratio sets the upper bound, because W/H >= 3
at 26,000 um2 needs H <= sqrt(26,000 / 3) = 93 um.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - region, west to east
     - width
     - contents
   * - west edge
     -
     - AXI4-Lite, scan, ``cfg_clk``, ``cfg_rst_n`` and ``scan_clk`` pins
   * - control
     - about 20 um
     - AXI4-Lite slave, registers, every core/cfg crossing register, counters
   * - template store
     - about 130 um
     - six SRAM columns in three back-to-back pairs (6 x 16.72 = 100 um) with two channels of at
       least 14 um between the pairs. Banks 0 and 1 are at the west end, and the key banks 4 and 5
       are nearest the merge unit.
   * - merge unit
     - about 65 um
     - read-data capture flops, rank, positions and packer, under the descriptor pins
   * - ingress and inserter
     - about 55 um
     - skid buffers and frame multiplexer under the frame pins, then the shifter
   * - egress
     - about 40 um
     - four FIFO macros in two columns of two (2 x 8.36 + 14 = 31 um), facing each other across
       a channel of at least 14 um that holds the byte-count array and the pointers, and the tx
       output stage between the macros and the south edge

The planned widths add up to about 310 um, 20 um more than the width that the area gives,
because each was rounded up from its own contents. The first synthesis settles it, and the logic
regions (merge unit, ingress and inserter) are the ones that move.

In a pair the two macros stand back to back, one ``R0`` and one ``MY``, so their pins face outward
into the channels. A store channel therefore serves two pin edges, 2 x 266 signal pins. Its width
is set by their routing rather than by cells. The launch registers of both macros (2 x 138 scan
flops, about 100 um2) and their share of the hold cells come to about 140 um2 in a channel of
14 x 84 = 1,180 um2. Every read of a far bank crosses the nearer ones on M6, and about 900 nets
pass over the easternmost bank, about 70% of its 1,312 M6 tracks. Global route decides whether this
order holds. If it does not, the store is split into two groups of three banks on either side of
the merge unit.

.. list-table::
   :header-rows: 1
   :widths: 10 10 50 10 20

   * - edge
     - layers
     - pins
     - count
     - span
   * - north
     - M5, M7
     - descriptors (2 x 131) over the merge unit, frames (2 x 291) over the ingress with the
       ``fp_`` and ``xp_`` bits alternating by byte lane, ``core_clk``, ``core_rst_n``
     - 846
     - about 120 um
   * - south
     - M5, M7
     - ``tx_axis_*``, ``tx_clk``, ``tx_rst_n``
     - 294
     - at least 30 um
   * - west
     - M4, M6
     - ``axil_*`` (106), scan (34), ``cfg_clk``, ``cfg_rst_n``, ``scan_clk``
     - 143
     - 90 um

The frame pins are the densest. 582 pins on two layers over 55 um put 291 on each layer, one
every 189 nm, which is about one in four M5 tracks (48 nm) or one in three M7 tracks (64 nm).
The tx pins over 30 um come to one every 204 nm on each layer. Signals route on M1 to M7.

Power grid
----------

The cell rails are on M1 with M2 over them, and vertical straps on M9 are the block's supply pins,
reached by stacked vias of one cut, so that their landings on M3 to M7 stay narrow. The macros block
M1 to M4 and bring their power out as M4 stripes, which reach the M9 straps through stacked vias. M8
is left to the chip, since with every M9 strap a pin an M8 mesh would carry none of the block's own
current. A strap layer in the middle of the stack is added only where the drop analysis asks for it,
because M5 to M7 are the signal layers over the store.

Static IR drop is at most 3% on each rail. The check runs at the typical corner, 0.70 V, so each
of VDD and VSS may drop 21 mV from the block's M9 pins. The macros are counted at the
specification's powers.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 20 20

   * - macro
     - count
     - power each
     - current each at 0.70 V
     - current in all
   * - ``fakeram_256x128``
     - 6
     - 3.0 mW
     - 4.3 mA
     - 25.7 mA
   * - ``fakeregfile_64x64``
     - 4
     - 1.5 mW
     - 2.1 mA
     - 8.6 mA
   * - all macros
     - 10
     - 24 mW
     -
     - 34.3 mA

Most of the macro current is drawn in the 130 um of the store. The standard cells' current comes
from the sustained workload's activity at the first power run, which has not been made yet.

Timing budgets
--------------

Setup is closed at SS (0.63 V, 100 C) with 5% OCV and hold at SS, TT and FF. The setup
uncertainty is 3% of each period and the hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - path or figure
     - budget
     - derivation
   * - core cycle at SS
     - 913 ps
     - 941 ps less 28 ps of uncertainty. The 5% derates take about 45 ps of a full-cycle path
       and some more on the clock paths that launch and capture do not share, so about 850 ps of
       logic and wire remain.
   * - cfg and tx cycles
     - 1,826 and 1,242 ps
     - 1,882 less 56 ps and 1,280 less 38 ps
   * - SRAM clock to read data, across to the capture flops
     - about 350 ps, an estimate
     - 218 ps from the typical-only model plus the 10% derate on such instances gives 240 ps,
       which leaves about 110 ps for up to 130 um of repeated wire
   * - shift state update
     - one core cycle
     - about 12 logic levels
   * - hold at macro inputs
     - 50 ps at every corner
     - on about 1,100 pins (6 x 138 and 4 x 78)
   * - clock trees
     - 350 ps insertion, 80 ps skew
     - inside each domain, and between ``core_clk`` and ``cfg_clk`` at the crossing registers

The SRAM figure is an estimate, because the macro has a typical view only and its delay is the
same at every corner. It is also why a cycle of the descriptor budget is kept spare.

Every port budget counts from the mean clock arrival at the registers, so the tree's insertion
delay cancels and the time left inside the block is the period less the outside delay and the
setup uncertainty. Minimum input and output delays are 0, so hold at the ports is closed inside
the block. Ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 12 16 38

   * - ports
     - clock
     - outside
     - left inside
   * - north inputs and outputs (``fp_*``, ``xp_*``)
     - core
     - 420 ps
     - 941 - 420 - 28 = 493 ps
   * - south outputs (``tx_axis_*``)
     - tx
     - 510 ps
     - 1,280 - 510 - 38 = 732 ps
   * - south input ``tx_axis_tready``
     - tx
     - 580 ps
     - 1,280 - 580 - 38 = 662 ps
   * - AXI4-Lite, both ways
     - cfg
     - 1,030 ps
     - 1,882 - 1,030 - 56 = 796 ps
   * - scan data, shift mode
     - scan
     - 2,000 ps
     - 5,000 - 2,000 - 150 = 2,850 ps

The north ``tready`` outputs come from registers only, and no input port reaches an output port
through logic, so 493 ps is a register's clock-to-output and its wire to the pin.

Hold budget
-----------

Hold buffers must stay under 8% of the standard-cell area, in a strip whose tracks the shifter and
packer already crowd. At about five buffers on each macro input and 800 for every 2,900 flops in
shift, the repair would come to about 9.3% before the north inputs are counted. The budget is
therefore split by class, and the macro pins get their own measures.

.. list-table::
   :header-rows: 1
   :widths: 36 12 16 36

   * - class
     - share
     - area at 6,500 um2
     - for scale
   * - macro input pins
     - 2.5%
     - 163 um2
     - about 2.5 ``HB1xp67`` cells (0.058 um2) a pin
   * - shift paths at FF
     - 3%
     - 195 um2
     - chains run through three trees from one pin
   * - north inputs at 0 minimum delay
     - 1%
     - 65 um2
     - about 1.3 ``HB1xp67`` cells for each of 840 inputs
   * - the rest
     - 1%
     - 65 um2
     -
   * - total
     - 7.5%
     - 488 um2
     - 0.5% below the limit

The macro pins are kept within their share by launching every macro input from a register
beside the macro pins on the same clock leaf, by placing the macro clocks early within the 80 ps
skew, and by driving the table-write data and address to all six SRAMs through one trunk, so that
hold delay on the trunk serves all six. The ``HB`` delay cells are allowed for the repair. The
shares scale with the cell area of the first synthesis, and the hold-repair report gives the
measured figures by domain pair and mode.
