Placement of the real RTL
=========================

These are the first runs of the flow on the real RTL at ``OPT_WORDS = 16`` (see `the option-area
record <opt-words.rst>`_), from synthesis to ``build/flow/place.odb``. They settled three things: why
detailed placement never finished on the stand-in, how the flow keeps shift paths out of the
functional clocks, and a fanout limit for repair. The diagnosis was made on the RTL as first
synthesized (69,598 cells), and the figures below come from the final run on the current RTL
(71,689 cells), unless a line says otherwise. Timing through the SRAMs rests on their typical-only
views with a 10% derate and is an estimate.

Floorplan
---------

The scan-inserted netlist has 10,081 um2 of cells, 65% more than the stand-in, so the derived core
grew to 380.59 x 90.72 um (aspect 4.20) in a 389.23 x 99.36 um die. Region widths, west to east:
control 11.7 um, template store 133.1 um, merge 88.1 um, ingress and inserter 90.7 um, egress 57.0
um. The 11,486 flops were swapped to ``SDFHx1`` and stitched into 16 chains of 717 to 718 flops,
with one lockup latch from cfg to core (chain 0) and one from core to tx (chain 14).

Detailed placement
------------------

On the stand-in, ``detailed_placement`` printed ``DPL-0005 Max displacement: +/- 500 sites
horizontally, +/- 100 rows vertically`` and then ran for over 30 minutes. The cause is the
half-density blockages over the channels between the SRAM pairs. Global placement honours their
``setMaxDensity 50`` and fills each channel to about a quarter of its area. The legalizer (OpenDP)
treats every blockage that is not soft as full, so it had to move every cell in a channel out of
it. The store channels are walled by macros on both sides, and the only free rows nearby are the
4.6 um strip above the macros, so most of those cells lie more than 100 rows from a legal site.
Each one then ran the whole diamond search before it failed. On this run the channels held:

.. list-table::
   :header-rows: 1

   * - channel
     - cells
     - cell area (um2)
     - share of the channel
   * - store, between banks 1 and 2
     - 2,311
     - 285.9
     - 24%
   * - store, between banks 3 and 4
     - 2,242
     - 343.9
     - 29%
   * - egress, between the regfile columns
     - 1,255
     - 157.8
     - 20%

The displacement limit was only a symptom, so a larger limit would only have made each failing
search longer. ``flow/lib/global_place.tcl`` now makes the channel blockages soft once global
placement has spread the cells at the channel density. The legalizer then leaves the channel cells
in their channel, and repair may still put buffers beside the macro pins there, which is what the
channels are for. Both ``detailed_placement`` calls now finish, and ``make place`` from the netlist
(floorplan, global placement, repair_design, repair_timing and both legalizations) takes 6 min 52 s
on 8 threads.

Shift paths and the functional clocks
-------------------------------------

The flow SDC used to leave scan_en free in one session with all four clocks, so core_clk also timed
the shift paths through the lockup latches (-445 ps on the stand-in). The flow now times each
mode in a scene of its own at the slow corner. The functional scene reads
``flow/octans_encap.func.sdc`` unchanged, with scan_en at 0, so a scan input is never an endpoint
of a functional clock. The shift scene reads the shift file with scan_en free, because OpenSTA
passes no clock edge through an ICG whose test enable is held at 1. No new exception was needed.

The first try defined each scene right after reading its file. The reports then showed only
scan_clk, in a scene labelled ``Mode: func``: the second file had gone into the first mode. Reading
both files before defining the scenes keeps them apart, which ``read_flow_sdc`` now does.

The early sign-off run on the floorplan also failed ``sdc`` in shift, because the shift file gave
the functional ports a 2 ns delay against scan_clk and the specification gives them no budget in
that mode:

::

  fail input_delay/shift: axil_araddr[10], axil_araddr[11], axil_araddr[2] and 897 more: no [[timing.port]] gives input_ns

In shift the functional ports are now bounded by one scan_clk period with ``set_max_delay``, in the
same way that the functional file bounds the scan ports.

Fanout limit for repair
-----------------------

On the first placement with scenes, repair_design buffered scan_en (11,486 sinks) as a chain 40
buffers deep along its Steiner tree, and the shift scene read -1,823 ps at an ``SE`` pin. The
synchronous resets were built the same way. ``flow/octans_encap/repair.sdc`` gives both scenes a
fanout limit of 32 for repair only, so that such nets are split into trees. Sign-off does not read
it. With it, the worst shift-mode setup slack is +1,881 ps.

Placed timing
-------------

SS corner, placement parasitics, ideal clocks, 5% OCV and the setup uncertainty:

.. list-table::
   :header-rows: 1

   * - group
     - setup WNS before repair_timing (ps)
     - TNS before (ps)
     - setup WNS placed (ps)
     - TNS placed (ps)
     - hold WNS placed (ps)
   * - core_clk
     - -663.0 (1,524 endpoints)
     - -482,498
     - +1.3
     - 0
     - -5.7 (1,148 endpoints)
   * - cfg_clk
     - +276.7
     - 0
     - +276.8
     - 0
     - +24.5
   * - tx_clk
     - +219.3
     - 0
     - +221.3
     - 0
     - +58.6
   * - scan_clk (shift)
     - +1,931.2
     - 0
     - +1,927.9
     - 0
     - +11.2
   * - core/tx crossings (max delay)
     - +485.5
     - 0
     - +485.8
     - 0
     -

The cfg_clk figures are from the flow's scenes, which in this OpenROAD leave out the SDC's 5 fF
load on the output ports. A session with the functional SDC alone, on the same ``place.odb``, gives
the same core_clk and tx_clk slack but +241.3 ps on cfg_clk, at ``axil_arready`` (the AND3 output
sees 12.1 fF there, 7.1 fF in the scene). Output-port paths in the scenes are therefore optimistic
by up to a few tens of picoseconds, and the stages after placement time each mode in a session of
its own.

The first-round RTL placed at +0.6 ps on core_clk, +293.0 on cfg_clk and +300.0 on tx_clk. Hold is
shown with ideal clocks and is repaired after the clock tree. repair_design added 4,609 buffers on
1,071 nets and resized 184 cells. repair_timing then added 207 buffers, removed 6 and resized 467
cells (356 of them a threshold swap). The placed design has 76,501 cells, of which 10.7% are SLVT
(the limit is 28%), and 10,768 um2 of standard cells, 51.0% of the placeable area (20,272 um2 of
design area with the macros). The floorplan check passes on ``place.odb``:

::

  floorplan: cells 10768.2 um2, placeable 21113.3 um2, utilization 51.0%
  floorplan: 16 chains of 717 to 718 flops
  PASS floorplan check

The check first failed there with ``FAIL scan_chains chain 0 does not reach scan_out[0]`` on every
chain, because repair had buffered the chain nets that also carry functional loads. It now traces a
chain through buffers and inverters, and still fails on the bad floorplan in ``tests/cases``.

The worst path before repair_timing was electrical, not a matter of logic depth. The core reset
synchronizer's output gate (``u_core_reset.c5_``, a ``NAND2x1``) drove 18 loads and 86.5 fF with a
1,378 ps slew, and repair_design left it so:

::

  u_core_reset.sync_stage2$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)                       82.9
  u_core_reset.c5_/Y (NAND2x1_ASAP7_75t_R)     fanout 18  86.5 fF  slew 1377.9  601.3
  u_egress.c27_/Y (NOR2x1_ASAP7_75t_R)                             slew  403.6 1081.7
  ...
  u_egress.status[367]$_DFFE_PP_/D                                              1534.8  slack -663.0

repair_timing fixed it by buffering and sizing. The stages after the clock tree should check that
net again.

Layout
------

.. image:: octans_encap_placed.png

The picture is generated by ``make picture`` from ``build/flow/place.odb``. Macros are blue, and
each unit has its own colour: control yellow, merge red, ingress green, inserter violet, egress
orange. Control fills the west strip and the channel between banks 1 and 2, where the table-write
data meets the SRAM pins, and control and merge share the channel between banks 3 and 4.
The egress output stage sits between the FIFO macros and the south edge, as planned. A patch of
some 30 um across south of the inserter is left empty at the 0.60 target density.

Paths long in the RTL
---------------------

After repair every clock meets setup, but many core_clk paths sit within 10 ps of the limit with 14
to 16 cells of logic that are not buffers or inverters. Those paths are long in the RTL, and the
clock tree and routing will take more than that margin. Each family below names its worst member
(levels count the cells on the path that are not buffers or inverters):

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start register
     - end register
     - levels
     - unit and cause in the RTL
   * - +1.3
     - ``u_merge.rank_formats[7]``
     - ``u_merge.meta_words_before[30]``
     - 16
     - merge rank stage (``octans_merge_rank``). The metadata words before each option decode the
       format size, gate it by ``precedes`` and add four terms, in the same cycle as the 24-bit key
       compares that make ``precedes`` (the same family starts at ``template_key``, 14 levels).
   * - +1.4
     - ``u_merge.template_length[15]``
     - ``u_merge.template_words[7]``
     - 16
     - merge rank stage. The template's word count adds the eight option sizes (length plus one,
       gated by presence) in one cycle. ``template_count`` to ``template_start`` (16 levels, +4.8)
       is the same kind of sum.
   * - +1.8
     - ``u_ingress.u_grant_queue.read_pointer[0]``
     - ``u_inserter.u_edit.bank_field[1][62]``
     - 15
     - ingress to inserter edit, 165 of the 400 worst endpoints. The grant queue's read pointer
       picks ``head_source``, which selects one of the two 256-bit head beats (``frame_data``
       leaves the ingress unregistered), and ``octans_inserter_edit`` then takes one byte of it
       through a 32:1 multiplexer on ``capture_position`` into the header field registers. The
       same start reaches ``u_inserter.remaining`` in 15 levels.
   * - +3.8
     - ``u_merge.template_size[6]``
     - ``u_merge.meta_position[4]``
     - 15
     - merge position stage (``octans_merge_position``). Each position is the precedes-gated sizes
       of the other options, reduced by four levels of 3:2 compressors and a 5-bit
       carry-propagate add in one cycle. ``template_size`` to ``template_end`` (15 levels, +7.4)
       is the same tree.
   * - +4.3
     - ``u_merge.accept_formats[34]``
     - ``u_merge.option_sum[35]``
     - 16
     - merge unit. The one's-complement sum of the metadata options is an end-around-carry add in
       one cycle, and ``option_sum`` to ``meta_sum`` (16 levels, +7.1) follows it.
   * - +9.9
     - ``u_inserter.u_edit.bank_field[1][6]``
     - ``u_inserter.u_edit.result_udp_checksum[11]``
     - 13
     - inserter edit. The incremental UDP checksum update is a carry chain with end-around carry
       (``MAJ`` cells in series) in one cycle, after the field select.

The ingress-to-inserter family crosses two units, but both lie in the same region under the frame
pins, so its wires are short and moving cells would not help. Registering ``frame_data`` at the
ingress output, or decoding ``capture_position`` a cycle early, would. One near-critical family is
not in the RTL: ``u_inserter.window_valid`` to ``u_inserter.u_shifter.area[*]`` (+7.1 ps, 67
endpoints) has 15 cells of which only 5 are logic, the rest being the buffer tree of one select that
fans out to the whole area register. That is buffering, and the stages after placement can rebuild
it.

Not done
--------

The clock tree, hold repair, routing and the fast corner were not run. Timing is at placement with
ideal clocks. The early sign-off run was made on the globally placed database of the first-round
RTL (SIGNOFF PARTIAL, no failure) and again in the CI timing run on the current RTL.
