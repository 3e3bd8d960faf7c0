Octans-ENCAP interface
======================

Octans-ENCAP takes frames from two north sources, the fast path (``fp_``) and the exception path
(``xp_``), inserts a Geneve option area built from a template and up to four metadata values, and
sends the frames to the MAC on the south side. This document gives what is seen at the ports and
registers, fully enough to verify the block from it. ``OPT_WORDS`` is the largest option area in
32-bit words (16 in this design, the value chosen at the first synthesis within the range of 16
to 24).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     -
     - datapath clock, 1.0625 GHz, and its reset
   * - ``cfg_clk``, ``cfg_rst_n``
     - in
     -
     - AXI4-Lite clock, 531.25 MHz, edge-aligned with ``core_clk`` (2:1), and its reset
   * - ``tx_clk``, ``tx_rst_n``
     - in
     -
     - MAC clock, 781.25 MHz, asynchronous to the others, and its reset
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     -
     - scan shift clock (200 MHz), test mode and scan enable; 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     - 16 scan chains
   * - ``fp_axis_t*``, ``xp_axis_t*``
     - in, out
     - core_clk
     - frames: ``tdata[255:0]``, ``tkeep[31:0]``, ``tlast``, ``tvalid`` in, ``tready`` out
   * - ``fp_desc_t*``, ``xp_desc_t*``
     - in, out
     - core_clk
     - descriptors: ``tdata[127:0]``, ``tlast``, ``tvalid`` in, ``tready`` out
   * - ``tx_axis_t*``
     - out, in
     - tx_clk
     - frames to the MAC: ``tdata[255:0]``, ``tkeep[31:0]``, ``tlast``, ``tuser``, ``tvalid`` out,
       ``tready`` in
   * - ``axil_*``
     - in, out
     - cfg_clk
     - AXI4-Lite slave, 12-bit address, 32-bit data

With ``test_mode`` high, ``scan_clk`` clocks all three domains in place of ``core_clk``,
``cfg_clk`` and ``tx_clk``, and the three reset inputs are held inactive inside the block, so
that scan shift is not disturbed. With ``scan_en`` low in that mode the registers still work as in
functional operation, so an AXI4-Lite read of ``ID`` completes on ``scan_clk`` even while
``cfg_rst_n`` is low.

Resets are active low and asserted asynchronously. Each reset is shared with the peer on its
interface: the north sources reset with ``core_rst_n``, the MAC with ``tx_rst_n`` and the AXI4-Lite
master with ``cfg_rst_n``.

Frames
------

A frame is a byte sequence sent as 32-byte beats. Byte *n* of a frame is in beat *n*/32, lane
*n* mod 32, which is ``tdata[8*lane+7:8*lane]``. ``tkeep`` is all ones on every beat except the last,
where it is contiguous from lane 0 and has at least one bit set. Multi-byte header fields are in
network order, so the 16-bit field at byte *n* is ``256*byte[n] + byte[n+1]``.

A source must keep ``tvalid`` high from the first beat of a frame to its ``tlast`` beat, so that
there is no gap inside a frame. It sends its frames in the order of its descriptors. The engine
sends frames to the MAC with no gap inside a frame either, provided the MAC keeps ``tready`` high.

Incoming frames carry the outer headers and a bare Geneve header: Ethernet (with any tags), IPv4
or IPv6, UDP, and the 8-byte Geneve header with an option length of 0, followed by the inner
frame. The descriptor says where the IP header starts and where the option area goes.

Descriptors
-----------

A descriptor is exactly two beats on ``desc_tdata``. ``desc_tlast`` is 0 on beat 0 and 1 on
beat 1. The engine counts beats and does not check ``desc_tlast``.

.. list-table:: Descriptor beat 0
   :header-rows: 1
   :widths: 16 24 60

   * - bits
     - field
     - meaning
   * - 7:0
     - ``template``
     - template index, 0 to 255
   * - 14:8
     - ``opt_offset``
     - byte offset of the option area in the frame, which is the end of the Geneve header
   * - 22:16
     - ``ip_offset``
     - byte offset of the outer IP header
   * - 27:24
     - ``ip_version``
     - 4 or 6
   * - 35:32
     - ``meta_mask``
     - bit *k* set: metadata value *k* is inserted with format *k*
   * - others
     -
     - ignored

Beat 1 holds metadata value *k* in bits ``32k+31:32k``, for *k* = 0 to 3.

A descriptor is accepted at the handshake of its beat 1. Beat 1 is accepted only in a cycle in
which its source holds the grant of the round-robin arbiter, so ``desc_tready`` on beat 1 may stay
low for some cycles after beat 0 was taken. The arbiter is packet-granular and masks the last
grant: when both sources have a descriptor waiting, the grant alternates. A source requests the
grant once its beat 0 has been taken and keeps it until that descriptor is accepted, so a pause
between its two beats also holds back the other source. Frames leave in the order in which their
descriptors were accepted (the grant order).

Each descriptor must be accepted before its frame's first beat can be taken. For the throughput
figures below, the upstream leaves at least 10 core cycles from the handshake of a descriptor's
beat 1 to the frame's first beat, and a source presents a frame's first beat no later than 16 core
cycles after both its descriptor was accepted and the previous frame in grant order has ended. A
frame that is later than this only delays the frames behind it.

Templates and metadata formats
------------------------------

The template store holds 256 templates. Template *t* is six 128-bit rows, one in each bank at
index *t*.

Banks 0 to 3 hold the template bytes: the template's options as they are sent, each with its
4-byte option header, packed from byte 0. Template byte ``16b+j`` is bits ``8j+7:8j`` of bank *b*.

Banks 4 and 5 hold the template's keys, lengths, option count and sum.

.. list-table:: Key banks
   :header-rows: 1
   :widths: 16 20 64

   * - bank
     - bits
     - field
   * - 4
     - ``24k+23:24k``
     - key of template option *k*, *k* = 0 to 4: class in the upper 16 bits, type in the lower 8
   * - 4
     - 123:120
     - option count *n*, 0 to 8
   * - 5
     - ``24(k-5)+23:24(k-5)``
     - key of template option *k*, *k* = 5 to 7
   * - 5
     - ``72+5k+4:72+5k``
     - length of template option *k* in 32-bit words, excluding its header, 0 to 31
   * - 5
     - 127:112
     - one's-complement sum of the template's option bytes, as 16-bit words in network order

Options *k* >= *n* are ignored. Template option *k* occupies template words
``W(k) = sum over i < k of (1 + length(i))`` onwards, and the template is
``T = W(n)`` words long. Software keeps the keys, lengths and sum consistent with the template
bytes; the engine does not check the sum.

The four metadata formats are registers (``FORMAT0`` to ``FORMAT3``). Format *k* gives the class,
the type and a length of 0 or 1 word. A metadata option is the 4-byte header (class, type, and a
byte holding the length in its low 5 bits) followed, when the length is 1, by value *k* in network
order.

Option area
-----------

The option area of a frame holds the *n* template options and one option for each set bit of
``meta_mask``. Software stores a template's options in ascending order of class, then type, and
the area keeps the template options in their stored order. Options are compared by:

#. class, ascending;
#. type, ascending;
#. template options before metadata options;
#. index, ascending (the template option index, or the format index).

A metadata option is placed after the first *c* template options in stored order, where *c* is the
number of template options that rank below it, and ahead of the others. Metadata options with the
same *c* follow one another in rank order. For a template stored in ascending order this is the
total order of the list above. A template stored out of order keeps its stored order, and *c* still
counts the template options that rank below the metadata option wherever they stand.

Each option is placed at the word position given by the sum of the sizes (1 + length, in words)
of all options placed before it. The area is ``A`` words long, the sum of all sizes. The C bit of
the area is set when any inserted option has type bit 7 set (a critical option).

Example: a template with options (class 0x0100, type 0x01, length 1) and (0x0100, 0x05, 0),
and metadata value 0 with format (0x0100, 0x03, 1). The area is the template option 0 at word 0,
the metadata option at word 2 and the template option 1 at word 4, so ``A`` = 5.

Output frame
------------

With ``G = opt_offset - 8`` (the Geneve header) and ``U = opt_offset - 16`` (the UDP header), the
engine sends:

- frame bytes ``0`` to ``opt_offset - 1``, with the edits below;
- the option area, ``4A`` bytes;
- frame bytes ``opt_offset`` to the end, unchanged.

The edits, all done in flight:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - field
     - new value
   * - Geneve option length, ``byte[G]`` bits 5:0
     - ``A``
   * - Geneve C bit, ``byte[G+1]`` bit 6
     - old C bit OR the area's C bit
   * - IPv4 total length, at ``ip_offset + 2``
     - old + ``4A``
   * - IPv4 header checksum, at ``ip_offset + 10``
     - ``~(~HC + ~old_total + new_total)``, one's-complement sums (RFC 1624, equation 3)
   * - IPv6 payload length, at ``ip_offset + 4``
     - old + ``4A``
   * - UDP length, at ``U + 4``
     - old + ``4A``
   * - UDP checksum, at ``U + 6``
     - unchanged if it is 0; otherwise ``~S``, and 0xFFFF where ``~S`` is 0x0000

For the UDP checksum ``S`` is the one's-complement sum of ``~HC``, the pair ``~old_udp_length``
and ``new_udp_length`` taken twice (the UDP header and the pseudo-header both carry the length),
``~old_word`` and
``new_word`` for the Geneve header's first 16-bit word, and the area's sum. The area's sum is the
template sum from bank 5 plus, for each metadata option, its header as two 16-bit words and, with
length 1, its value as two 16-bit words. ``ip_offset`` and ``opt_offset`` may be odd. The area
starts 16 bytes after the UDP header, so every option starts at an even distance from it, and the
area's sum does not depend on where the options are placed.

One's-complement addition of 16-bit values wraps the carry out of bit 15 into bit 0. The result of
such a sum does not depend on the order of the terms when at least one term is not zero, so the
edited fields have exactly one correct value.

Inconsistent frames
-------------------

A frame is inconsistent when any of these holds:

#. ``ip_version`` is not 4 or 6, or the version nibble of ``byte[ip_offset]`` differs from it;
#. IPv4: the IHL is below 5, or ``ip_offset + 4*IHL + 16`` differs from ``opt_offset``;
   IPv6: ``ip_offset + 56`` differs from ``opt_offset``;
#. the Geneve header is not bare: bits 5:0 of ``byte[G]`` are not 0;
#. the template's option count is above 8, ``T`` is above 16 words, or ``A`` is above
   ``OPT_WORDS``;
#. a new length would exceed 0xFFFF (IPv4 total length, IPv6 payload length or UDP length);
#. the frame is shorter than ``opt_offset`` bytes.

An inconsistent frame is still sent as one frame, with ``tx_axis_tuser`` set on its last beat, so
that the MAC drops it, and its source's error counter is incremented. Its length and content are
not specified. ``tx_axis_tuser`` is 0 on every other beat, and every frame that is not
inconsistent and not cut by a reset leaves exactly as given above.

MAC interface
-------------

The MAC takes one beat in each ``tx_clk`` cycle in which ``tx_axis_tvalid`` and ``tx_axis_tready``
are both high. ``tx_axis_tuser`` is valid with ``tx_axis_tlast`` and marks a frame that the MAC must
drop: an inconsistent frame, or a frame cut short by a core reset. While the MAC keeps ``tready``
high and the core side keeps the FIFO from running empty, the MAC receives one beat every
``tx_clk`` cycle.

Registers
---------

The AXI4-Lite slave serves one access at a time. The write address and write data may arrive in
either order or together; the write takes effect when both have arrived, and ``bvalid`` follows
it. When a read and a write are both waiting, the read is served first. A write is waiting once
both its address and its data have been taken. ``wstrb`` selects the bytes written in read-write
registers and is ignored by the command registers. Address bits 1:0 are ignored. Unmapped
addresses read as 0 and ignore writes, with an OKAY response. Writes to read-only registers are
ignored, with an OKAY response. Bits outside a register's fields read as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - offset
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4F454E31
   * - 0x004
     - ``PARAMS``
     - RO
     - bits 4:0: ``OPT_WORDS``
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0: the core domain is in reset; bit 1: a table commit is in progress (a read always
       finds it 0)
   * - 0x010
     - ``TABLE_ADDR``
     - RW
     - bits 7:0: template index; bits 10:8: bank, 0 to 5; reset 0
   * - 0x014 to 0x020
     - ``TABLE_DATA0`` to ``TABLE_DATA3``
     - RW
     - row bits 31:0, 63:32, 95:64 and 127:96; reset 0
   * - 0x024
     - ``TABLE_COMMIT``
     - WO
     - any write writes the staged row into the bank at the index; reads as 0
   * - 0x030 to 0x03C
     - ``FORMAT0`` to ``FORMAT3``
     - RW
     - bits 15:0: class; bits 23:16: type; bit 24: length (0 or 1 word); reset: class 0, type
       *k*, length 1
   * - 0x040
     - ``FP_FRAMES``
     - RO
     - fast-path frames written completely into the egress FIFO
   * - 0x044
     - ``XP_FRAMES``
     - RO
     - exception-path frames written completely into the egress FIFO
   * - 0x048
     - ``FP_ERRORS``
     - RO
     - inconsistent fast-path frames
   * - 0x04C
     - ``XP_ERRORS``
     - RO
     - inconsistent exception-path frames
   * - 0x050
     - ``TX_DROPS``
     - RO
     - frames whose rest was dropped because the MAC side was in reset

Counters are 32 bits, wrap, count in the core domain and are cleared by the core reset. Reading a
counter takes its value in one core cycle; an increment in that same cycle is not included. A
frame counts when its last beat is written into the egress FIFO; an inconsistent frame counts in
both its frame counter and its error counter. A frame whose rest was dropped by a tx reset counts
in ``TX_DROPS`` alone, inconsistent or not.

A ``TABLE_COMMIT`` write responds OKAY once the row has been written into the bank. It responds
SLVERR, with no effect, when the bank field is above 5, or when the core domain is in reset. A
counter read while the core domain is in reset responds SLVERR with data 0. A commit or counter
read is judged when the slave starts it, after any read that waited with it. One started within 4
core cycles after ``core_rst_n`` falls, or within 10 after it rises, may be answered either way. A
commit or counter read that is already waiting for the core domain when a core reset begins
responds SLVERR; a commit in that case may or may not have written its row.

Resets
------

Each reset acts on its own domain and then on the egress FIFO side that it shares. While a reset is
asserted, the ports behind it accept nothing: ``core_rst_n`` holds ``fp_*_tready`` and
``xp_*_tready`` low, ``tx_rst_n`` holds ``tx_axis_tvalid`` low, and ``cfg_rst_n`` holds
``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and ``axil_rvalid`` low. These
outputs fall as soon as the reset input falls. After a reset input rises, the domain leaves reset
at the 4th rising edge of its own clock, and its ports can take a transfer from the 5th.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - reset
     - minimum length
     - what it does alone
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles (47 ``tx_clk`` and 32 ``cfg_clk`` cycles)
     - Clears ingress, merge unit, inserter and counters; descriptors and frames in flight in the
       core domain are lost. The template store keeps its contents. A frame already partly written
       into the egress FIFO is closed with an abort entry, so the MAC sees it end with
       ``tx_axis_tuser``. Frames written completely before the reset are delivered unchanged.
   * - ``tx_rst_n``
     - 48 ``tx_clk`` cycles (66 ``core_clk`` cycles)
     - Clears the MAC output stage and discards the FIFO contents. The core side drops the rest of
       a frame that it was writing (counted in ``TX_DROPS``) and then stops at the next frame start
       until the reset has ended and the two sides have agreed, so later frames are kept and
       delivered whole after the reset.
   * - ``cfg_rst_n``
     - 16 ``cfg_clk`` cycles (32 ``core_clk`` cycles)
     - Returns the registers and formats to their reset values. A descriptor accepted while
       ``cfg_rst_n`` is low uses the old or the default formats, and one accepted after it rises
       uses the defaults. A table commit that has already reached the core domain may complete.

The egress FIFO pointers are not cleared by one side's reset. They are cleared only when
``core_rst_n`` and ``tx_rst_n`` are low together for at least 48 ``tx_clk`` cycles (66
``core_clk`` cycles), through a handshake that the reset of either side alone cannot cut short, so
the read side never sees a pointer jump. At power-up all three resets must be asserted together,
each for at least its minimum length, and ``core_rst_n`` and ``tx_rst_n`` must overlap this long
too. Any other overlap of the resets leaves the FIFO consistent: every frame at the MAC is either
correct or ends with ``tx_axis_tuser``, or is discarded whole.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - a table write and a datapath read on one bank in one cycle
     - the read goes first and sees the old row; the write is done in the next cycle that the
       bank has free, at most 2 cycles later
   * - a table write to an index that a descriptor in flight uses
     - each row is read old or new, so the frame may mix old and new rows; software must write a
       spare index and then point its descriptors there
   * - an AXI4-Lite read and write that are waiting together
     - the read first, so a read of the written register returns the old value
   * - a counter increment and a counter read in one core cycle
     - the read returns the value before the increment
   * - a ``FORMATk`` write and a descriptor accepted around it
     - a descriptor accepted before the write's data handshake uses the old format, one accepted
       after ``bvalid`` uses the new one; in between the order is free. Every descriptor uses
       one value of each format for its whole frame
   * - a table commit or counter read during a core reset
     - SLVERR, no effect. One started near the reset's edges may be answered either way (see
       Registers)
   * - both sources with a descriptor waiting
     - round robin, the source not granted last goes first
