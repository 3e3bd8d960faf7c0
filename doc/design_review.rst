Octans-ENCAP design review
==========================

Before design work, the plan was checked against concrete cases worked through it step by step:
area and pin counts against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Each fault below was shown with its failing
case, and the plan was changed as stated. Later changes to the architecture are checked the same
way.

The tests named below are the testbench's runs (``+test=NAME``), the project's own scripts in
``scripts/`` and the flow's runs and checks. The bench runs, the scripts and the floorplan check
pass in CI. The congestion map and the hold-buffer report come from runs after the clock trees,
and runs from ``signoff-2`` on are routed in detail.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 32 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - R1
     - Descriptors arrive together with their frames' first beats. Back-to-back 4-beat IPv4
       frames from one source then wait 10 cycles each for their option area, about 9 idle
       cycles a packet, which is 31% of the rate.
     - critical
     - Descriptors run ahead and are accepted whenever the merge unit can take one. The upstream
       keeps each descriptor 10 cycles ahead of its frame, and the throughput figures are stated
       under that condition. The grant queue has 8 entries, and a frame's lag behind its accepted
       descriptor is bounded (16 cycles).
     - ``+test=workload`` (back-to-back 4-beat frames from one and both sources),
       ``+test=full_option``, ``+test=late_frame``
   * - R2
     - A UDP checksum of 0, usual for Geneve over IPv4, is turned into a wrong non-zero value by
       the incremental update, and the receiver drops every such frame. A computed 0x0000 is
       also possible.
     - critical
     - A zero checksum passes unchanged, and a computed 0x0000 is sent as 0xFFFF.
     - ``+test=directed`` (checksum 0 under IPv4 and IPv6, a result of 0x0000),
       ``+test=random_1``
   * - R3
     - The FIFO pointers are reset by one side's reset. After a core reset the Gray write pointer
       jumps five bits at once into the tx synchronizer, and stale beats leave as a good frame.
       After a tx reset a one-shot discard leaves beats of the cut frame, which merge into the
       next frame.
     - critical
     - Pointers are cleared only while both sides are in reset. A core reset closes a partly
       written frame with an abort entry sent with ``tx_axis_tuser``. A tx reset is a level in
       the core domain, the write side drops the rest of the open frame and stops at the next
       frame start, and the read side follows the write pointer until the handshake ends.
     - ``+test=reset_core``, ``+test=reset_tx``, ``+test=reset_sweep``, each checking that every
       frame at the MAC is correct or ends with ``tx_axis_tuser``
   * - R4
     - After a core reset alone, a source cut in mid-frame keeps sending, and its remaining beats
       take the next descriptor, so descriptors and frames stay wrongly paired for good.
     - critical
     - Each interface's reset is shared with its peer, as in AXI. The north sources reset with
       ``core_rst_n``, the MAC with ``tx_rst_n`` and the AXI4-Lite master with ``cfg_rst_n``.
       The integration notes state it.
     - ``+test=reset_core``, with the source models reset alongside and the first frame after
       the reset checked
   * - R5
     - A template rewritten row by row while traffic uses it lets a packet read new keys and
       lengths with old bytes, and frames with wrong option lengths and checksums leave as good.
     - major
     - Software rewrites only an index that no descriptor in flight uses, then switches to it.
       Each row is read old or new, and a read and a write on one bank in one cycle are ordered
       read first. An atomic six-bank write is not used, because it costs 640 flops in the most
       crowded region.
     - ``+test=tables`` (writes to a spare index in traffic, then the switch). A read and a write
       meeting on one bank in one cycle cannot be aimed at from the ports and is not tested at
       the top level.
   * - R6
     - With the 10-cycle descriptor budget used exactly, two descriptors completing together
       reach 12 cycles, and a full option queue behind a long frame adds about 40.
     - major
     - The count starts at acceptance, and a descriptor is accepted only when granted. The
       pipeline runs sums and deltas beside rank and pack and reads the byte banks after the key
       banks. It used 8 cycles at first and 9 after the rank and position stages were split for
       timing, so 1 is kept spare.
     - the merge unit's assertion on acceptance-to-ready time over every bench run
       (``scripts/bench_assertions.sh``, which fails on a planted latency fault), with both
       sources contending and long frames in ``+test=workload`` and ``+test=full_option``
   * - R7
     - Metadata options ranked only against the template overlap when two of them fall between
       the same template options, and a key equal to a template key has no defined place.
     - major
     - One total order over all twelve options: class, type, template before metadata, then
       index. Positions come from the sizes of the options ranked below.
     - ``+test=directed`` (metadata before, between and after template options, ties on class and
       type, two metadata options in one gap), ``+test=random_1``, ``+test=random_2``
   * - R8
     - AXI4-Lite accepts table commits and counter reads while the core domain is in reset, so a
       row is lost or written at an unknown time.
     - major
     - While the core domain is in reset, table commits and counter reads complete with SLVERR
       and no effect.
     - ``+test=reset_core`` (commits and counter reads during the reset, in its last cycle and
       in the first cycle after it)
   * - R9
     - The merge region holds about 6,500 registers at 24 words (read capture, rank, positions,
       pack, sums, a 3-entry queue), 64% of its area, and the region widths add up to more than
       the die.
     - critical
     - Template bytes are read later and not carried through rank, the option queue has 2
       entries, and sums are not registered as a full area. Utilization is taken over the
       placeable area, and the region widths and the die come from the first synthesis.
     - the first synthesis cell count by unit (``runs/opt-words.rst``), and the placed picture
   * - R10
     - A 20 um egress region cannot hold four 8.36 x 28 um FIFO macros with their pin channel,
       the byte-count array, the tx stage and 294 south pins.
     - major
     - The egress region is about 40 um, with two columns of two macros facing a channel of at
       least 14 um, the tx stage between them and the south edge, and the tx pins over at least
       30 um on M5 and M7.
     - the floorplan check in CI (``scripts/check_floorplan``), and the placed picture
   * - R11
     - Hold repair at about five buffers on each of 1,100 macro inputs and 800 for every 2,900
       flops in shift comes to 9.3% of the cell area before the north inputs, against the 8%
       limit.
     - major
     - Every macro input is launched from a register beside the macro on the same clock leaf,
       the macro clocks are early within the 80 ps skew, and write data and address reach all
       six SRAMs through one trunk. The HB delay cells are allowed. The 8% is split by class:
       macro pins 2.5%, shift 3%, north inputs 1%, the rest 1%.
     - the hold-buffer report by domain pair and mode (``scripts/check_hold_buffers.tcl``): 2.60% of
       cell area after the clock trees and repair, before routing (``runs/back-clock-tree.rst``)
   * - R12
     - A Geneve header that is not bare is seen only in beats 1 to 3, after beat 0 has left with
       its IP fields edited, so the frame cannot leave unmodified.
     - minor
     - Inconsistent frames are sent with ``tx_axis_tuser`` on the last beat and counted.
     - ``+test=directed`` (one case of each inconsistency, checked for ``tx_axis_tuser`` and the
       error counter)
   * - R13
     - The Geneve C bit is never set when an inserted option is critical (type bit 7).
     - minor
     - The merge unit sets C, and the UDP checksum delta includes it.
     - ``+test=directed`` (a template option and a metadata format with the critical bit),
       ``+test=random_2``
   * - R14
     - About 900 nets cross the easternmost SRAM on M6, about 70% of its tracks.
     - minor
     - Global route decides, and the fallback is two groups of three SRAMs on either side of the
       merge unit. The first congestion map found 724 nets crossing the easternmost bank on M6,
       against 1,312 tracks, and its overflow there fell from 355 to 18 with per-layer route
       adjustments. On the routability-driven placement, global route after the trees ends with
       no overflow and 763 nets over that bank on M6 (58% of its tracks), so the order is kept.
     - the global-route congestion map after the clock trees (``runs/back-congestion.rst``);
       global route of run ``signoff-1`` (``runs/signoff-1.rst``)

Merge order and packer
----------------------

The routed layout of ``signoff-3`` called for a change to the merge unit, and the changed plan and
specification were worked through again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 32 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - M1
     - The packer lets each of the 16 area words take any of 24 source words (16 template and 8
       metadata words), 12,288 crosspoints. In ``signoff-3`` the merge unit's column carried two
       to five times the global-route wire of the rest of the core on M4 to M7, and all 4,100 of
       the router's leftover violations lay there.
     - major
     - Template options keep their stored order, as software stores them sorted, and each
       metadata option goes after the template options that rank below it. A template word then
       moves by 0 to 8 words, and area word *w* has taps only on template words *w* - 8 to *w* and
       the 8 metadata words: 236 taps, 7,552 crosspoints. At synthesis ``u_merge`` went from
       27,234 to 20,031 cells.
     - ``+test=directed`` and ``+test=full_option`` (templates stored out of order); runs
       ``signoff-4`` (48 router violations left at its bound, from 4,100) and ``signoff-5`` (a clean
       route, DRC and LVS)
   * - M2
     - The plan's position step took a metadata option's start from the template option at its
       count *c*, which already includes the metadata words ahead of that option: in the
       specification's example metadata 0 would land on template option 1 (word 4, not 2). Two
       metadata options with the same *c* would land on one word, and for *c* = 8 there is no
       template option to take a start from.
     - medium
     - The plan now states the sums: template option *k* at W(*k*) plus the metadata options with
       *c* at most *k*, a metadata option at W(*c*) plus the metadata options that rank below it,
       with W(*n*) = T and size 0 for absent options. The RTL computes exactly this.
     - ``+test=directed``: the example, two metadata options in one gap, eight template options
       with metadata after all of them (*c* = 8), and an absent template option with a leftover
       key and length 31 between present ones (which fails when the rank stage counts absent
       options)
   * - M3
     - The plan said the template bytes are read two cycles after the keys, where its table
       addresses the key banks in cycle 1 and the byte banks in cycle 5.
     - low
     - Corrected to four cycles.
     - none needed
   * - M4
     - The rank unit still compares the template keys with each other, though template options
       keep their stored order and those 28 results feed nothing.
     - low
     - Not yet changed: synthesis removes the unused compares (the registered rank results go
       from 66 to 38 flops), so no cell is spent on them. The RTL drops them at the next change
       of the rank unit.
     - synthesis report of ``signoff-4``

Resets
------

Four more cases came from working each reset through the plan's first form.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 32 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - S1
     - The reset synchronizer's asynchronous assertion reaches synchronous logic that must
       survive the reset. The FIFO write pointer going from 31 to 32 changes six bits, and a reset
       edge inside their setup window leaves some bits old and some new, so the pointer is
       corrupted.
     - critical
     - Two more flops follow the synchronizer, so the logic reset asserts and ends on the clock.
       The asynchronous assertion only drops the ready outputs.
     - ``scripts/check_reset_fanout.py``, which finds no flop reached from an asynchronously
       asserted reset output and fails on ``tests/cases/reset_fanout_bad``. A zero-delay
       simulation cannot show the fault itself; ``+test=reset_sweep`` runs the resets from a
       random start state.
   * - S2
     - Clearing the FIFO pointers "while both sides are in reset" can clear only one of them,
       because each side sees the other's reset late through a synchronizer, and a short overlap
       ends on one side before the other has seen it.
     - critical
     - The pointers are cleared by a handshake, which once started completes on both sides. The
       side that leaves reset first keeps its port closed until it ends.
     - ``+test=reset_tx`` (a core reset 1 to 12 core cycles after a tx reset ends, over the core
       and tx phases), ``+test=reset_sweep`` (the resets together and staggered)
   * - S3
     - A core reset cannot write its abort entry when the FIFO is full, so the cut frame never
       ends at the MAC.
     - major
     - One FIFO entry is reserved for the abort, and the write side counts the FIFO full at 63
       beats.
     - ``+test=reset_core`` (six core resets with the MAC holding ``tx_axis_tready`` low until
       the FIFO is full)
   * - S4
     - A metadata format change in traffic corrupts descriptors already in the merge unit, whose
       later stages would use the new format with ranks made from the old one.
     - major
     - The formats are sampled at acceptance and carried with the descriptor, so a ``FORMATk``
       write or a cfg reset affects only descriptors accepted after it.
     - ``+test=tables`` (``FORMATk`` writes right after a descriptor's acceptance, and a cfg
       reset in traffic), ``+test=reset_cfg``

Flow and sign-off
-----------------

Faults found in the flow and the sign-off target while closing the design, each shown on a run.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 32 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - C1
     - The core tree on the 4:1 strip: the tree builder counted the 30 clock gates as macro sinks
       with subtrees of their own, up to 211 um wide, and delayed the register tree by four BUFx24
       delay buffers (130 ps) to match them; its H-tree then ran west and back east and ended in a
       112 um wire into a leaf. Routed, core_clk reached 420.5 ps at SS with 92.7 ps of skew
       (``signoff-5``).
     - major
     - A spine of our own from the multiplexer along the middle of the core to one tap in each
       46 um region, the builder's tree below each tap, and each clock gate split into copies of
       at most 20 registers that the builder clusters like registers (``flow/lib/clock_spine.tcl``,
       ``runs/tree-spine.rst``).
     - The project's clock-tree check at SS, TT and FF on the routed database of ``closing-1``
       (``runs/closing-1.rst``): skew 52.7, 43.3 and 38.7 ps, core/cfg 46.9 to 53.5 ps, and
       insertion 282.3 ps at TT and 245.2 ps at FF passed; insertion at SS, 354.1 ps, failed. The
       multiplexer at the centre, no placement buffer on the clock ports and the builder's buffers
       merged into the taps (cd487a0, ``runs/tree-spine.rst``) brought it to 323.4, 264.2 and 234.1 ps at SS, TT and FF (skew 75.4, 65.2 and 60.5 ps) in
       ``closing-2`` (``runs/closing-2.rst``), where the check passes at every corner
   * - C2
     - A sink far from its leaf driver: ``u_store.u_bank5.macro_we`` hung on a leaf buffer 77 um
       away, which gave the clock slew, the skew and the hold miss of ``signoff-5``.
     - major
     - The tree stage moves every register more than 30 um from its leaf driver to a leaf in
       reach, or gives it a sibling buffer beside it, and lists any left in
       ``build/flow/reports/cts_sinks.txt``. The project's clock-tree check fails on any register
       clock pin farther than 30 um from the cell that drives its net.
     - ``make check-back-bad``: the bad tree's register 38.4 um from its delay cell fails with
       ``FAIL reach``. On the routed database of ``closing-1`` no register is over 30 um from its
       driver (27.5 um at most), and the sign-off's clock slew is 30.8 ps at TT.
   * - C3
     - Slew and capacitance were repaired after global route without margins, so loads that grew
       in detailed routing (the merge unit's SDFHx1 scan flops, QN only) broke the slew limit at SS
       on 136 pins, and the routed ECO swaps flavours only and cannot size or buffer.
     - major
     - Global route repairs slew and capacitance with 20% margins, as placement does. On the
       ``signoff-5`` placement that found 115 nets and added 253 buffers, against 30 nets and 64
       buffers without margins. What routing still adds goes to a slew step in the routed ECO,
       which moves each driver over the limit to a faster flavour, flops included.
     - Sign-off ``electrical`` on ``closing-1``: 77 pins over at SS after the margins alone (worst
       0.371 ns), none after the ECO's slew step (9 drivers), with no pending row
       (``runs/closing-1.rst``)
   * - C4
     - A sign-off run resumed with ``make -o build/flow/global_route.odb signoff`` began to rebuild
       the clock trees (``signoff-5``). The project checks run in makes of their own, which are
       not given the ``-o``, and each had a stage database as a prerequisite, whose stamp is
       checked on every run and leads back to ``place.odb``. On a copy of the ``signoff-5`` build
       with a stale clock-tree stamp and with OpenROAD replaced by ``echo``, ``make check-slvt``
       issued the four clock-tree steps and global route before the check.
     - major
     - The checks have no prerequisites. Each reads ``final.odb``, ``final.spef`` or, for the
       floorplan check, ``place.odb`` as it stands and fails when a file is missing. The
       sign-off's makes take ``final.odb`` as old (``-o``), so the scan targets copy it without
       remaking it, and an earlier scan copy is removed first. ``make signoff`` still builds
       everything through the views before the checks.
     - On the same copy with the stale stamp, each check was run as ``make signoff`` calls it.
       ``make -n`` lists no stage step, and the real runs of ``check-back``, ``check-back-bad``,
       ``check-floorplan``, ``check-scan`` and ``four-state`` (5 minutes 43 seconds) left every
       stamp and database unchanged. The clock-tree check fails on the core_clk and cfg_clk
       insertion and skew recorded for ``signoff-5``, and the others pass. The clock-tree,
       hold-buffer, SLVT and floorplan checks each fail with ``FAIL input`` on a folder without
       its database.
   * - C5
     - The README's placed picture was of run ``place-lane-fix`` (RTL b96af3a), before the
       windowed packer, and its routed picture of ``signoff-5``.
     - minor
     - Both pictures come from the closing run: the placed one from its ``place.odb`` by ``make
       picture``, the routed one from its GDS by ``make routed-picture``.
     - ``runs/octans_encap_placed.png`` and ``runs/octans_encap_routed.png``, the routed one named
       in the README and the placed one in ``doc/releases.rst``, each with the run and commit
   * - C6
     - The tree was balanced on estimated wires, and the routed spine came out later in its western
       half, over SRAM banks 4 and 5: two spine nets carried about 40 um of wire more than their eastern
       twins, and at FF the registers under taps 2 and 3 were clocked up to 64 ps after the mean
       arrival that the input budgets count from. 160 north descriptor inputs then missed hold at FF
       (up to -13.6 ps) behind input buffers and hold cells that were already the slowest flavour,
       so the routed ECO's swaps left 115 of them (``closing-2``, first make).
     - major
     - A routed repair by new cells before the swaps (``flow/lib/route_fix.tcl``): hold at FF to
       5 ps with hold cells and buffers, and the next larger buffer for a slew driver, legalized
       with every other cell locked and routed incrementally. The detours themselves come from
       global route, which finds a path on all layers together: over banks 4 and 5, whose views block
       M1 to M4, M6 is the only horizontal layer and the far banks' read data fills most of it, so
       the spine went round the banks (as row S1 corrected). Spine levels on rows of their own did not
       remove them (trial ``c6-B``, ``runs/spine-route.rst``). Release 1.2 routes the spine before the
       signal nets (rows S1 and S4, ``runs/spine-first.rst``).
     - ``closing-2``'s second make: 145 hold cells and three larger buffers, routed again with no
       violation after four passes; sign-off ``slack`` and ``electrical`` pass (hold +5.2 ps at FF in
       func, no slew pin over), and ``routing`` and ``lvs`` find no open or short (``runs/closing-2.rst``)

Hand-off
--------

Faults found in the release's hand-off: what a chip team receives and how it rebuilds it.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 32 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - H1
     - Release 1.0's Liberty views came from ``write_timing_model``, which sets the SDC's derates
       aside and keeps one clock-to-output table an output, the longest path's. Against the flat
       timing with 5% OCV they were 17 to 46 ps optimistic in setup and 227 to 387 ps in output
       hold, so a chip could pass hold on a path that fails. The view check held them to the flat
       timing without OCV. The SDC views were copies of the flow's, which source the sign-off
       command's ``sdc.tcl`` and keep the flow-only switch ``::octans_scan_enable_free``, so a
       chip's STA stopped at the ``source`` line.
     - major
     - A late and an early view per corner (``flow/lib/timing_view_ocv.tcl``): the model's arcs
       are moved, port by port, data edge by data edge and check by check, by the difference between
       the port's slack through the model and the flat slack with OCV, the late view taking the
       longest clock-to-output and the early view the shortest. The chip reads them as ``-max`` and
       ``-min`` and sets the instance's cell derate to 1.0. The SDC of each mode is written from the
       flow's on the final database (``flow/lib/handoff_sdc.tcl``) with every command resolved and
       the budgets on a named reference register, the ``-max`` and ``-min`` budgets moved by its
       offsets in late and in early arrival.
     - ``make check-views``: port timing through each view pair within 5 ps of the flat timing with
       OCV and never more than 2 ps optimistic, at SS, TT and FF; each SDC read alone within 1 ps
       of the flow SDC at SS and FF. ``make check-views-bad``: fails on views without OCV
       (``FAIL optimistic``, +7.0 ps), on the longest clock-to-output read as the early view
       (+19.6 ps) and on an SDC that sources an outside file. Figures of the release in
       ``runs/release-1.0.1.rst``
   * - H2
     - A clean-checkout rebuild of release 1.0 on another machine of the same kind failed
       ``rebuilt`` on five views. Its databases were equal through global placement and differed
       from the placement stage on, whose result moved with the size of the process environment
       (an 8-byte variable was enough) and with the length of the checkout's path.
     - major
     - Every OpenROAD session runs in a fixed environment (``flow/lib/openroad.sh``). The checkout
       path's length still moved the layout, so the wrapper now runs each session in a copy of the
       checkout at a path of fixed length, and every whole run records the checksums of its stage
       databases.
     - ``runs/rebuild-elsewhere.rst``: with the wrapper, two placement runs that differ only in a
       6,000-byte variable give the same database, three checkouts at paths of equal length give
       the same database, and one at a longer path does not; releases 1.0.1 and 1.1 rebuilt on a
       second machine. ``runs/path-independence.rst``: with the copy at a fixed path, checkouts at
       paths of 22 and 42 characters give release 1.0.1's databases through global route

Release 1.1: descriptor framing
-------------------------------

Release 1.0 counts two descriptor beats and ignores ``desc_tlast``. The change to descriptors
delimited by ``desc_tlast`` is made as a functional ECO on release 1.0's final database
(``eco/desc_framing``), and its plan was worked through the RTL, the floorplan and the release's
view checks before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 32 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - E1
     - With beats counted, a one-beat descriptor (``desc_tlast`` 1 on beat 0) leaves its source
       granted. The arbiter holds the grant until a second beat is accepted, so the other source's
       descriptor is never accepted and neither source's frames move until the next descriptor beat
       or a core reset.
     - critical
     - Descriptors are delimited by ``desc_tlast`` (``rtl/octans_desc_framing.sv`` in the patch). A
       held beat 0 with ``desc_tlast`` 1 is accepted alone at its grant with ``desc_tready`` low,
       and its frame is inconsistent (rule 7 of ``doc/interface.rst`` in the patch).
     - Patched bench: one-beat descriptors from each source in ``directed``, ``random_1`` and
       ``random_2``, with the other source busy and as a source's last descriptor, every later frame
       against the model. Release 1.0's ingress fails these runs
   * - E2
     - With beats counted, a four-beat descriptor is marked once and then pairs beats 2 and 3 as a
       well-formed descriptor, so every later frame of that source leaves with the previous
       frame's descriptor and ``tx_axis_tuser`` 0. A three-beat descriptor marks every later frame
       of its source and ends in the stall of E1.
     - critical
     - After a beat 1 with ``desc_tlast`` 0 the source's beats up to and including the next one
       with ``desc_tlast`` 1 are taken and discarded, and the frame is inconsistent.
     - Patched bench: three-, four- and longer descriptors from both sources in the same runs,
       followed by good descriptors with both sources busy, each frame against the model, and core
       resets inside a descriptor and inside a discard in ``reset_core``
   * - E3
     - Both ``desc_tlast`` ports have no load and so no port buffer in release 1.0. Logic copied
       from the patched netlist would hang on the pin, and the sign-off's electrical check fails on
       an unbuffered switching port.
     - major
     - The ECO buffers both ports with the release's port buffer (BUFx2 in LVT) at the pin before
       the hold repair.
     - The ECO's sign-off ``electrical`` and ``slack``, and the pins' capacitance in the ECO's
       Liberty views (``runs/release-1.1.rst``)
   * - E4
     - Carrying the mark as a new bit through the merge unit's pipeline or the option queue adds
       registers in the most crowded region, and a bit at the low end of the queue entry renames
       every register of both 810-bit entries, which breaks the ECO's register matching. The plan's
       "at most two registers" and "in the ingress under the descriptor pins" did not match the RTL
       or the floorplan.
     - minor
     - One register per source for beat 0's ``desc_tlast`` and one for the discard state. The mark
       forces the descriptor's ``ip_version`` to 0 at the ingress output, which rule 1 already
       treats as inconsistent. New cells go beside their neighbours, with every other cell locked.
     - The ECO's report: registers added by name, cells added, and the routed length and layers of
       the two port nets (``runs/release-1.1.rst``)
   * - E5
     - Dropping the ``desc_tlast`` pins from the view checks' untimed list fails release 1.0's own
       view checks, which ``make signoff`` still runs, and leaving them on it keeps the new arcs out
       of the port-timing comparison.
     - minor
     - The ECO's views are checked in a view-check run of their own (``make eco-checks``), with their
       own folder and an untimed list without ``desc_tlast``. Release 1.0's checks stay as released.
     - ``make check-views`` on the release's views and on the ECO's, each passing
       (``runs/release-1.1.rst``)

Release 1.2: the clock spine routed first
-----------------------------------------

Release 1.2 routes the core_clk spine before the signal nets and works every late repair to the
release's margins. Its plan was worked through the spine record, the routed stages' logs and the ECO
before the first trial.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 32 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - S1
     - The full routing cells of the spine record (x = 120 to 146 um, 32 to 34 of 33 to 36
       horizontal tracks) lie over SRAM banks 4 and 5 (x = 113 to 147 um), not over the merge unit,
       which starts at x = 149.04 um. The banks obstruct M1 to M4, so M6 is the only horizontal layer
       there and carries the far banks' read data. Spreading the merge unit could not lower that
       usage and would lengthen the one-cycle read path.
     - critical
     - The merge-unit spread is dropped. The cause is restated as the banks' obstruction with the
       read nets on M6, and the spine is routed first on M6, with the read nets and the spine counted
       together in the M6 budget over each bank (``global_route_spine.txt``).
     - ``runs/spine-route.rst``, corrected; ``runs/spine-first.rst``: M6 over banks 4 and 5 at 60% in
       ``spine-b`` (55% in release 1.0.1), the spine's share 0.2%, no overflow, and each spine net
       within 8.4% of its pin spread on its own row
   * - S2
     - No stage after detailed route works to the new final margins. The routed ECO's swaps stop at
       0 ps, the routed repair mends func hold to 5 ps only, and shift hold is last repaired at global
       route, so a detailed route that leaves +2 ps of setup or +1.9 ps of shift hold ends there. The
       worst setup path of 1.0.1 and 1.1 is launched in the east, where the spine change does nothing.
     - major
     - The routed ECO's swaps work to 10 ps of setup at SS and 8 ps of hold at FF, and the routed
       repair repairs hold to 8 ps at FF in func and in shift, each mode in a session of its own. The
       worst eastern path's loss from global route was traced: its data path through x1 drivers grew
       by 8.8 ps with the routed loads, and its launch register is clocked through a balance delay cell.
     - ``runs/spine-first.rst``: the trace, and the routed stages' figures of the trials
   * - S3
     - The ECO repairs hold to 3 ps in func and 1 ps in shift, and left its own ``xp_desc_tlast``
       path at +2.7 ps. Raising its margin alone would pull in every base endpoint left at 5 ps (223
       endpoints in one run) and break its cell goals.
     - major
     - The base leaves 8 ps of hold, and the ECO repairs its own paths to 6 ps in both modes, once
       more on extracted parasitics after its incremental route. Its goals stay, and the margins are
       stated beside them.
     - ``runs/eco-margins.rst``: on release 1.0.1's base the ECO's own paths end at +25.9 ps of hold
       at FF in both modes with 82 cells added and 218 nets routed again, within every goal, and a
       30 ps test margin put hold cells on the ECO's 4 endpoints only. Not yet run on the release 1.2
       base
   * - S4
     - The spine buffers are put at estimated places over the banks and legalized into the channels
       only at the end of the tree stage, after the balance, moving 2 to 12 um; later stages legalize
       them again. A spine routed before that lands on pins that move, and one routed after cannot
       feed the balance.
     - major
     - The spine buffers go on free sites chosen by the script and are FIRM from the spine stage on.
       The spine is routed there, its wires FIXED, and the trees below the taps are built and
       balanced on its extracted parasitics.
     - ``make spine-places`` on every stage database, and routed skew against the tree stage's, in
       ``runs/spine-first.rst``

Test mode and shift sign-off
----------------------------

Two faults found after release 1.1, one in the RTL and one in the shift-mode constraints. Both were
mended together and the block was laid out once for both.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 32 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run that covers it
   * - T1
     - With ``test_mode`` high, a reset input pulsed low for four ``scan_clk`` cycles cleared the
       first two flops of its reset synchronizer, which clear asynchronously from the input
       whatever ``test_mode`` is. When ``test_mode`` fell, each domain saw a reset of 2 to 4
       cycles. ``tx_axis_tvalid`` fell without a handshake and the waiting frame was lost,
       ``FORMAT1`` and the counters returned to their reset values.
     - critical
     - The synchronizer's flops clear from ``rst_n_in | test_mode``, so that ``test_mode`` holds
       the input inactive as well as the outputs. No other flop is reached by a reset input.
     - bench ``full_option``: a pulse of each reset alone and of all three in test mode, with a
       frame held at the MAC, ``FORMAT1`` and ``FP_FRAMES`` checked after. It fails on the old
       synchronizer (``tests/cases/test_mode_reset_bad``, a ``[[fault]]`` of the sign-off
       configuration)
   * - T2
     - The shift SDC held ``scan_en`` at 1. Every clock gate takes ``scan_en`` on its test enable,
       and the timer passes no clock edge through a clock gate whose test enable is held at 1, so
       in sign-off's shift mode and in the hand-off shift SDC the registers behind clock gates had
       no clock, and neither setup nor hold was checked on the chains through them. The flow checks
       skipped the unconstrained-endpoint check for that file.
     - critical
     - The shift SDC leaves ``scan_en`` free and times it as an input, as the flow's own shift
       constraints did, and the flow, sign-off and the hand-off views read the one file. The
       unconstrained-endpoint check covers it again.
     - ``make ci-flow`` with the shift SDC, and ``make ci-flow-bad``, which must see 12,073
       unconstrained endpoints with ``scan_en`` held at 1 (``tests/cases/shift_sdc_bad``);
       sign-off in shift mode of the new layout, with every register timed and the functional
       inputs listed as a shift-mode crossing (``runs/release-1.1.2.rst``)
