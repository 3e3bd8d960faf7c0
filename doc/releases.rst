Octans-ENCAP releases
=====================

Every release of Octans-ENCAP is built on RTL 18044df, with the windowed packer, and release 1.1.2
on its one later change. Release 1.0 signed it off flat, release 1.0.1 routed the same synthesis netlist and placement again in a fixed OpenROAD
environment and gave views that a chip team can sign off with, and release 1.1 delimits descriptors
by ``desc_tlast`` as a functional ECO on release 1.0.1's final database. Release 1.1.2 holds the reset
inputs inactive in test mode (RTL 98719f5) and times shift with ``scan_en`` free, on a new layout with
release 1.1's ECO applied to it. The repository keeps branch
``main`` only, so each release is named by its commit.

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 52

   * - release
     - commit
     - run
     - what changed
   * - 1.0
     - ae3f4be
     - ``closing-2``, made again by ``closing-3`` (48399d9)
     - first release, RTL 18044df
   * - 1.0.1
     - 22b13e9
     - ``release-1.0.1``
     - OpenROAD sessions in a fixed environment (a new routing of the same synthesis netlist and
       placement), Liberty views with 5% OCV as late and early views, SDC views that stand alone,
       checksums of every stage in the run record
   * - 1.1
     - f950ce5
     - ``release-1.1``; ``release-1.1-make``, a whole ``make signoff`` of f950ce5 from a clean
       checkout
     - descriptors delimited by ``desc_tlast``, as a functional ECO on release 1.0.1's final
       database
   * - 1.1.2
     - 0020841
     - ``release-1.1.1`` through detailed route, then ``release-1.1.2``
     - reset inputs held inactive in test mode, shift SDC with ``scan_en`` free, a new layout with
       release 1.1's ECO applied to it

Release 1.1.2
-------------

Release 1.1.2 carries two repairs on the flow of release 1.2. The reset synchronizers clear their
first two flops from ``rst_n_in | test_mode``, so a reset pulsed in test mode clears no flop (review
row T1, RTL 98719f5), and the shift SDC leaves ``scan_en`` free, so that sign-off and the hand-off
shift view time the registers behind the clock gates (row T2). Its base was laid out from synthesis
by run ``release-1.1.1`` and finished by run ``release-1.1.2`` (``runs/release-1.1.2.rst``), which
made the routed repair and every later stage again in a copy of that build, at 1a5686b and
``FLOW_THREADS=12``. Release 1.1's ECO was applied to the new base in the same make.

- Base: **SIGNOFF PASS**, 30 checks passed under ``--record``. Setup +10.2 ps at SS, hold +8.2 ps in
  func and +8.1 ps in shift at FF, 64,908 endpoints timed. Views committed as 78cbbe7.
- ECO: **SIGNOFF PASS**, 30 checks passed under ``--record``, made by ``make eco-signoff`` at
  b7a00bf. 82 cells added and 22 removed, 18 cells one flavour faster in the routed setup step;
  setup +10.4 ps at SS, hold +8.1 ps at FF in both modes, 64,928 endpoints timed. Views committed as
  fa6a6ba.
- Hand-off SDCs of both written again at 0020841, with ``-max`` and ``-min`` budgets moved apart; both
  configurations **SIGNOFF PASS** again at 0020841 on the same databases, and every view check passed.
  ``signoff run --release`` at bbb02cc: **SIGNOFF PASS** for both, 31 checks each.

Release 1.2
-----------

Release 1.2, the clock spine routed first, is in progress and has not been made. It keeps the RTL,
synthesis, outline, macro places, pins and scan rules, and changes how the core clock's spine is
built and how far the late repairs go. The spine's buffers go on legal sites that the script picks,
in the channels between the SRAM pairs and beside the banks' keep-outs, and stay fixed from the
spine stage on. The spine's seven nets are then routed on M6, with M5 and M7 for the risers and
double spacing, and are kept as routed while the signal nets are routed. The trees below the taps
are balanced on the routed spine, the late repairs work to wider margins (setup to +10 ps at SS,
hold to 8 ps at FF, and 6 ps on the ECO's own paths), and a rebuild gives the same databases from a
checkout path of any length. Release 1.1's ECO is then applied to the new base by the same stage and
patch.

Release 1.1
-----------

Release 1.1 delimits descriptors by ``desc_tlast``. In release 1.0 a one-beat descriptor stalls both
sources, and one of three or more beats pairs every later frame of its source with the wrong
descriptor (review rows E1 and E2 in ``doc/design_review.rst``). In 1.1 a held beat 0 with
``desc_tlast`` is accepted alone at its grant, and after a beat 1 without ``desc_tlast`` the
source's beats are taken and discarded up to the next one with it. Either way the descriptor's frame
leaves as an inconsistent frame, with ``tx_axis_tuser``, and counts in its source's error counter.
The rule is number 7 of the interface specification in the patch.

The change is a functional ECO on release 1.0.1's final database (``doc/flow.rst``, Functional
ECO). The release's RTL and flow are untouched, and the RTL, model, bench, cases and interface
specification of 1.1 are the patch ``eco/desc_framing/desc_framing.patch``. The patch adds
``rtl/octans_desc_framing.sv``, one per source: a register for the held beat 0's ``desc_tlast``, one
for the discard state, and the mark that forces ``ip_version`` to 0 at the ingress output.

Figures
~~~~~~~

Figures of run ``release-1.1`` (``runs/release-1.1.rst``), in a checkout at ``/work/octans-encap`` on
release 1.0.1's build at ``FLOW_THREADS=12``:

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - figure
     - release 1.0.1
     - release 1.1
   * - cells added by the ECO
     -
     - 81: 73 gates copied from the patched netlist, 4 registers
       (``u_ingress.g_desc[0].u_framing.discard``, ``head_last``, and the same for ``g_desc[1]``, as
       SDFHx1), 2 port buffers (BUFx2 in LVT on both ``desc_tlast``), 2 hold cells (HB4xp67)
   * - cells removed, resized, moved
     -
     - 22 removed (the old ``ip_version`` selection and ``desc_tready`` gates), 0 resized, 0 moved
   * - nets routed again
     -
     - 130 by the ECO's own count, 216 by the sign-off's (``nets_rerouted``); detailed route ended
       with no violation
   * - setup at SS, func (flow, extracted, 5% OCV)
     - +2.2 ps
     - +0.5 ps
   * - setup at TT and FF, func
     - +181.9 and +230.3 ps
     - +165.3 and +230.1 ps
   * - hold at SS, TT and FF, func
     - +29.5, +20.8 and +4.9 ps
     - +24.6, +8.8 and +2.7 ps
   * - hold at SS, TT and FF, shift
     - +18.1, +20.7 and +1.9 ps
     - +18.2, +20.9 and +1.8 ps
   * - the ECO's own paths, worst through an added cell
     -
     - setup +29.3 ps at SS; hold +2.7 ps at FF in func (``xp_desc_tlast`` to ``head_last``),
       +25.9 ps in shift
   * - ``desc_tlast`` port nets
     - no load
     - ``fp_desc_tlast`` 4.9 um (M2 to M5) and 3.5 um behind its buffer (M2 to M4);
       ``xp_desc_tlast`` 4.9 um (M3 to M7) and 5.1 um (M2, M3)
   * - ``desc_tlast`` in the Liberty views
     - capacitance 0, no arc
     - 1.09 fF, setup and hold arcs on core_clk
   * - hold buffers
     - 3,700, 3.38% (north inputs 999)
     - 3,702, 3.38% (north inputs 1,001)
   * - scan chains
     - 16 of 749 to 750 flops
     - 16 of 749 to 753 flops: the four new registers joined the ingress's chain

The setup at SS fell by 1.7 ps on a path that the ECO does not touch (``u_ingress.frame_source`` to
``u_inserter.u_edit.bank_field[1][31]``). Its launch register shares the clock leaf
``clknet_3_0_0_core_clock_tap_4_net_regs`` with the grant queue's ``write_pointer[2]``, from which two
of the new registers take their clock, and the leaf's two extra sinks delay that launch by 1.3 ps at
SS (289.1 to 290.3 ps).

Sign-off
~~~~~~~~

**SIGNOFF PASS** for ``octans_encap_desc_framing`` in run ``release-1.1``, with ``--record``: 30
checks passed, among them ``frozen`` (ports, pins, pin order, outline, placement and clock tree as in
release 1.0.1's final database, with the 22 removed gates and the 4 new clock sinks as the named
exceptions), ``equiv`` (12,002 registers against the patched RTL's synthesis), ``rtl`` (12,060
registers against the patched RTL), ``gatesim``, ``mutants`` (29 of 30, 19 of 20 in control logic),
``coverage`` (99.79% of lines, 99.71% of branches), ``slack``, ``drc``, ``lvs``, ``rebuilt`` (the 11
views in ``views/desc_framing``) and ``goals`` (cells added 81 of at most 113, removed 22 of 73,
resized 0 of 36, moved 0, nets routed again 216 of 226). Not applicable: antenna, levels, faults, and
``record``, which that run writes rather than compares. A second ``signoff run`` of the same
configuration on the same build, after the record was committed, gave **SIGNOFF PASS** with 31
checks, ``record`` among them (19 figures within 2%).

Every project check passed on the ECO's database (``make eco-checks``). These are the clock tree at
every corner (core_clk 321.8 ps and 74.1 ps of skew at SS), hold buffers 3.38%, SLVT 11.1%, the
floorplan check with its utilization band skipped and the reason printed (the band belongs to the
placed database), the scan rules and the shift simulation through all 16 chains (0 mismatches), the
view checks with ``desc_tlast`` timed (1,236 ports within 5 ps of the flat timing with OCV), and the
four-state simulation of the patched RTL. Release 1.0.1's own view checks still pass on its views,
with ``desc_tlast`` untimed.

Whole make from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``release-1.1-make`` (``runs/release-1.1-make.rst``) then built and signed off both releases from
a clean checkout of f950ce5 at ``/work/octans-encap``, in one
``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` (exit status 0):

- **SIGNOFF PASS** for ``octans_encap``: 29 checks passed; not applicable: frozen, antenna, levels,
  faults, record.
- **SIGNOFF PASS** for ``octans_encap_desc_framing``: 30 passed; not applicable: antenna, levels,
  faults, record.
- Every project check on both passed.
- Every release stage database equalled release 1.0.1's, and every ECO stage database equalled run
  ``release-1.1``'s, by MD5. The GDS files are the same size; their date records differ.
- ``runs/signoff.csv`` came out byte for byte as committed, for both configurations.
- ``signoff/pending`` was empty.

Databases and views
~~~~~~~~~~~~~~~~~~~

The ECO's stage databases and views, by MD5 (``make eco-stage-checksums``):

.. list-table::
   :header-rows: 1
   :widths: 26 58 16

   * - file
     - MD5
     - bytes
   * - ``synth.v`` (patched RTL)
     - fb0224070bed7e465b69da210f5e61de
     - 9,204,832
   * - ``eco_netlist.odb``
     - 968c70fc172db6596cce3cf9cbfbefb1
     - 154,640,934
   * - ``eco_func.odb``
     - bb8de413184f4ed5b2d3dcca6f263d2e
     - 154,641,596
   * - ``route_eco.odb``
     - 194aceca9927055b05a9d07ca6979498
     - 154,889,044
   * - ``final.odb``
     - 696f655e852afff9bf1fd18e97c7d127
     - 226,563,562
   * - ``final.gds``
     - 840994cc6ce36fae8e8d266fe6a87b2f (SHA-256 c36860e8…1008e3) in ``release-1.1``,
       822d1bdb527ad3e5d3afd5738387e23e in ``release-1.1-make``: the date records change with each
       writing
     - 150,159,232
   * - netlist view ``octans_encap.v``
     - 44bda307892be15b0dd1fa48d38d71dd (SHA-256 6bc299ff…7716fe)
     - 12,315,892

The views of 1.1 are committed in ``views/desc_framing/`` (LEF, late and early Liberty at SS, TT and
FF, SDC per mode, scan chains, hold-repair report), and the sign-off's ``rebuilt`` check holds each
rebuild to them. The GDS, netlist and SPEF are rebuilt under ``build/eco/desc_framing/flow/views/``.

Times
~~~~~

Times of the whole make in run ``release-1.1-make``, at 12 threads on this machine:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part
     - minutes
   * - the release from synthesis to GDS
     - 120
   * - the release's views
     - 7
   * - the release's sign-off
     - 17
   * - the release's project checks
     - 12
   * - the ECO's synthesis, netlist step and func repair
     - 4
   * - the ECO's shift repair and incremental route
     - 19
   * - the ECO's fill, timing, path reports and GDS
     - 15
   * - the ECO's views
     - 7
   * - the ECO's sign-off
     - 17
   * - the ECO's project checks
     - 14
   * - whole ``make signoff``
     - 233 (3 h 53 min)

The largest process was the release's detailed route, at 32.5 GiB resident. The machine ran faster
than in ``release-1.0.1``, whose stages to the GDS took 160 minutes. The estimate from the parts of
those two runs had been 4.9 hours, for which ``release-1.1`` proposed a split into two makes. The
whole make fits in one six-hour session, so no split was needed and none was run. On a machine so
slow that it does not fit (about 50% slower than this one), run two makes in one build, first
``make views eco-views FLOW_THREADS=12`` and then ``make signoff FLOW_THREADS=12``, which rebuilds
nothing.

Release 1.0.1
-------------

Release 1.0.1 of ``octans_encap`` is commit 22b13e9, RTL 18044df, signed off by run
``release-1.0.1`` (``runs/release-1.0.1.rst``), made at ``FLOW_THREADS=12`` in a checkout at
``/work/octans-encap`` with ``build/`` linked to an empty folder:

#. ``make gds FLOW_THREADS=12`` on a clean clone of 681df54, from synthesis to the GDS (160
   minutes);
#. the view writers and checks of 9c4026a pulled into that clone, which change no stage's input, and
   ``make views FLOW_THREADS=12`` in the same build; those views committed as 22b13e9;
#. ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--release`` in the same build at 22b13e9, which rebuilt
   no stage: **SIGNOFF PASS** (30 checks passed, ``rebuilt`` and ``record`` among them; not
   applicable: antenna, frozen, levels, faults), with ``signoff/pending`` empty, and every project
   check passed (43 minutes);
#. ``signoff run --record`` on the same build, whose ``runs/signoff.csv`` was committed after the
   release.

History
~~~~~~~

Release 1.0.1 changes no RTL and no constraint. A rebuild of release 1.0 on another machine of the
same kind gave other databases from the placement stage on, and its views failed ``rebuilt``. The
placement repair's database moved with the size of the process environment and with the length of
the checkout's path (``runs/rebuild-elsewhere.rst``, review row H2). Every OpenROAD session now runs
in a fixed environment (``flow/lib/openroad.sh``), which changed the order in which the database holds
its objects and so the routing from detailed route on. Release 1.0's views also carried no OCV and
only the longest clock-to-output, and its SDC views sourced the sign-off command's installation
(review row H1). The views of 1.0.1 fix both.

Which stages repeat where:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - stages
     - repeat
   * - synthesis, floorplan, global placement
     - on any machine of this kind, from any checkout: equal on both machines for release 1.0, and
       equal again in 1.0.1
   * - placement to the final database
     - at 12 threads, from a checkout whose path has 18 characters (as ``/work/octans-encap``), in
       any environment, wherever ``build/`` points: shown on this machine
       (``runs/rebuild-elsewhere.rst``), again by the clean checkout of ``release-1.1-make``, and on a
       second machine of the same kind for 1.0.1 and 1.1, where one global-route database in two came
       out 20 bytes longer with the same design and guides. No remaining dependence on the machine
       was found (CPU features, core count, load and address layout were tried). Since the wrapper
       copies the checkout to a path of fixed length, checkouts at paths of 22 and 42 characters give
       1.0.1's databases through global route (``runs/path-independence.rst``)
   * - GDS
     - the same layout; the file differs in its date records

A rebuild of release 1.0 on the other machine gave, at commit 6cb019c, SIGNOFF FAIL on ``rebuilt``
alone, every project check passing, core_clk insertion 321.8 / 262.9 / 232.9 ps and skew 74.3 / 64.5
/ 59.8 ps at SS / TT / FF, 3,700 hold buffers, and a netlist of 12,311,638 bytes (SHA-256
923c4a20…f2a6), which is release 1.0.1's netlist view byte for byte. Its stage databases differ from
release 1.0's from placement on (``runs/rebuild-elsewhere.rst``).

Stage databases
~~~~~~~~~~~~~~~

The stage databases of release 1.0.1, by MD5 and size, for telling its layout from a rebuild:

.. list-table::
   :header-rows: 1
   :widths: 26 58 16

   * - stage
     - MD5
     - bytes
   * - ``synth.v``
     - 2d92f7f605ac3d7741a159f624ed501d
     - 9,187,008
   * - ``floorplan.odb``
     - 90d3669235925a79ebef4d8d3ffdde13
     - 44,436,054
   * - ``global_place.odb``
     - b0788e3b30be745df16c180b4cd18d2d
     - 44,436,564
   * - ``place.odb``
     - 5cd44f582132e428ecf6afadcfa31dbf
     - 46,572,063
   * - ``cts_tree.odb``
     - 894ddd70828580d1a950e42f72270da1
     - 47,242,264
   * - ``cts.odb``
     - 04384daae0b86b4af4856a2fb9690422
     - 47,921,182
   * - ``cts_shift.odb``
     - ae7a864933c3d86935b289df97a17ece
     - 47,589,579
   * - ``global_route.odb``
     - 8249f3b60072010e3c4cfd960e823175
     - 90,028,871
   * - ``route.odb``
     - e13ee08a0087340f96784766357ae9bc
     - 140,339,399
   * - ``route_fix.odb``
     - 92c666c2d2187ea67d3b41364fd5eaa5
     - 140,642,219
   * - ``route_eco.odb``
     - 6264274e47a7916998078713f5098e42
     - 140,642,359
   * - ``final.odb``
     - 00b02640fe22c7e951e39316f1249faf
     - 226,336,509

``make stage-checksums`` prints the same list for any build, and ``make signoff`` writes it to
``build/flow/reports/stage_checksums.txt``. Release 1.0's (``closing-2``, ``closing-3``) are listed in
``runs/rebuild-elsewhere.rst`` beside the other machine's rebuild.

Views
~~~~~

The hand-off views, from the same build:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - where
     - from the release run
   * - abstract LEF
     - ``views/octans_encap.lef``
     - committed, equal to the rebuilt one
   * - Liberty, late and early at SS, TT, FF
     - ``views/octans_encap_SS_late.lib``, ``_SS_early.lib`` and so on
     - committed, equal to the rebuilt ones
   * - SDC, func and shift
     - ``views/octans_encap.func.sdc``, ``views/octans_encap.shift.sdc``
     - committed, equal to the rebuilt ones
   * - scan chains
     - ``views/octans_encap.scan_chains``
     - committed
   * - hold-repair report
     - ``views/hold_repair.txt``
     - committed
   * - GDS
     - ``build/flow/views/octans_encap.gds``
     - 150,058,266 bytes, SHA-256
       9c04fd2cb48522da0321f66eccb6af3793d75386621154f65fee69fe9f9389f8; the date records change
       with each writing
   * - netlist
     - ``build/flow/views/octans_encap.v``
     - 12,311,638 bytes, SHA-256 923c4a205fba8b065c5573697a1a7c5197fbece781fadafcec4b42f99ab9f2a6
   * - parasitics
     - ``build/flow/views/octans_encap.spef``
     - rebuilt by ``make signoff``

``views/README.rst`` says how each is written, and ``doc/integration.rst`` how to use them.

Layout
~~~~~~

.. figure:: ../runs/octans_encap_placed.png
   :alt: Placed octans_encap: six SRAMs in three pairs at the west, the merge unit, ingress and
         inserter, and the four FIFO macros at the east
   :width: 100%

   The placed design of run ``closing-2`` (commit cd487a0, RTL 18044df; the same placement as
   ``closing-1``, and cell for cell the placement of release 1.0.1): the template store's three SRAM
   pairs on the west, then the merge unit (red), ingress (green, under the north frame pins) and
   inserter (purple), and the egress FIFO macros at the east with the tx output stage below them.

Left open
~~~~~~~~~

Nothing is in ``signoff/pending``. The weak points are all within their limits. Setup at SS has 2.2
ps and shift hold at FF 1.9 ps left, and core_clk skew at SS is 74.3 ps against 80, because the
routed spine comes out later in its western half than estimated (review row C6 in
``doc/design_review.rst``), which is also why the routed repair by new cells is needed. Global route
makes those detours. Over SRAM banks 4 and 5, whose views block M1 to M4, M6 is the only horizontal
layer and the far banks' read data fills most of it, so the spine went round the banks
(``runs/spine-route.rst``, as corrected by review row S1). Routing the spine before the signal nets
is the fix, made in release 1.2. The views' clock insertion attributes carry no OCV
(``doc/integration.rst``), and the resets and scan ports keep arcs without OCV; the view scripts
carry it since release 1.2's work. A rebuild of 1.0.1 on a second machine was made later, with
release 1.1 (``runs/rebuild-elsewhere.rst``).

Release 1.0
-----------

Release 1.0 is commit ae3f4be, RTL 18044df, signed off by run ``closing-2`` (``runs/closing-2.rst``)
with ``--release`` (SIGNOFF PASS, 30 checks), and made again in one piece by run ``closing-3``
(``runs/closing-3.rst``), whose every stage database equals ``closing-2``'s. Its views are the ones
that review row H1 describes.
