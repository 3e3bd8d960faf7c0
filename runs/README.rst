Runs
====

Each row is one flow run that decided something. The records beside this file give the cause, the
fix and the figures before and after. WNS and TNS are at the SS corner with placement parasitics,
5% OCV and the setup uncertainty, with ideal clocks. Since the real RTL, the flow times the
functional and shift modes in one scene each; before that, one flow SDC carried both. Timing
through the SRAMs rests on their typical-only views with a 10% derate and is an estimate. Hold is
with ideal clocks until the clock tree is built. ``signoff.csv`` holds the main figures of the
latest whole run, written by ``signoff run --record`` (run ``release-1.0.1``, written again unchanged by
``release-1.1-make``; ``closing-2`` and ``closing-3`` before it), against which the sign-off's record check compares a run. Its rows named
``octans_encap_desc_framing`` are release 1.1's ECO configuration, from run ``release-1.1``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS core_clk (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - `flow-bringup <flow-bringup.rst>`_
     - stand-in top with the real ports and macros
     - global placement (detailed placement stopped)
     - -445.5 at global placement
     - -12,058 (all groups)
     - cfg_clk -5.3
     - not run
     - not run
     - 5,604 (synthesis), 6,120 (scan)
   * - `opt-words <opt-words.rst>`_
     - real RTL at 16, 20 and 24 words
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 9,240 / 9,821 / 10,294 (synthesis, current RTL)
   * - `ci-flow <ci-flow.rst>`_, timing-driven global placement
     - real RTL, first round, 16 words
     - detailed placement
     - +1.7 (-413.6 before repair_timing)
     - 0
     - core_clk -5.8
     - not run
     - not run
     - 19,586 design area, macros included
   * - `place-real-rtl <place-real-rtl.rst>`_, first round
     - real RTL, first round, 16 words
     - detailed placement
     - +0.6 (-462.7 before repair_timing)
     - 0
     - core_clk -5.8
     - not run
     - not run
     - 10,551 cells (50.9% of placeable), 20,055 design area
   * - `place-real-rtl <place-real-rtl.rst>`_, final
     - current RTL, 16 words
     - detailed placement (``build/flow/place.odb``)
     - +1.3 (-663.0 before repair_timing); cfg_clk +241.3, tx_clk +221.3
     - 0
     - core_clk -5.7
     - not run
     - not run
     - 10,081 at scan insertion, 10,768 placed (51.0% of placeable), 20,272 design area
   * - `back-clock-tree <back-clock-tree.rst>`_
     - real RTL, 16 words, placement of 06:42
     - clock trees and repair (``cts.odb``); global route stopped
     - -2.7 at SS after the tree and repair (-179.6 before)
     - -5.4
     - core_clk -29.6 at FF (one endpoint), shift repaired with 1,735 buffers
     - global route still removing overflow after 10 extra iterations
     - not run
     - 11,296 standard cells, hold buffers 2.60%, SLVT 12.6% of cells
   * - `place-lane-fix <place-lane-fix.rst>`_
     - b96af3a, 16 words, 75,021 cells
     - detailed placement
     - +2.6 (-49.8 on 1df191c before the lane fix)
     - 0
     - core_clk -5.8 with ideal clocks, not repaired
     - not run
     - not run
     - 10,492 at scan insertion
   * - `back-congestion <back-congestion.rst>`_
     - shortened core paths, 16 words, 81,748 instances after the trees
     - clock trees and repair (``build/flow_r2/cts.odb``); global route with 5 extra iterations
     - -5.0 at SS after the tree and repair (-49.8 placed)
     - -13.2
     - core_clk +17.4 at SS, +4.2 at FF
     - 5,103 with 0.25 on every layer, 1,077 with the adjustment by layer, nearly all in the merge unit; placed routability-driven, 1
     - not run
     - 21,219 design area, 61% utilization
   * - `place-routability <place-lane-fix.rst>`_
     - b96af3a, 16 words, routability-driven global placement
     - detailed placement
     - -0.9 (one endpoint)
     - -0.9
     - core_clk -5.8 with ideal clocks, not repaired
     - not run
     - not run
     - 10,492 at scan insertion
   * - `back-clock-balance <back-clock-balance.rst>`_ (scratch, ``cts.tcl`` alone)
     - b96af3a, placement of ``signoff-1``
     - clock trees, before repair
     - not timed; core tree 347.5 ps insertion and 80.1 ps skew at SS (368.4 and 98.8 before)
     - not timed
     - not repaired
     - not run
     - not run
     - 166 leaf delay cells and 4 macro delay cells added
   * - `signoff-1 <signoff-1.rst>`_ (``make signoff``, clean clone)
     - dacc984 to 38d3eaa, RTL b96af3a
     - detailed route, stopped at the start of the router's fourth pass
     - -7.6 at global route, route parasitics (-1.0 after the trees, placement parasitics)
     - -23.6
     - core_clk -8.5 at FF (one endpoint) at global route
     - 0 at global route; 763 nets over bank 5 on M6
     - 62,655 after the router's first pass, 21,741 after its second, 22,444 after its third
     - 21,499 design area after the trees (61%); hold buffers 3.03% of cell area
   * - `tree-balance <back-clock-balance.rst>`_ (from the placement of ``signoff-1``)
     - 6e1e171, RTL b96af3a
     - global route (stopped before detailed routing for memory)
     - -22.6 at global route, route parasitics (-1.1 after the trees)
     - -55.4
     - core_clk -5.6 at FF (4 endpoints) at global route
     - 0; 753 nets over bank 5 on M6
     - not run
     - 599 hold buffers inserted at global route
   * - `pdn-cuts <pdn-cuts.rst>`_ (from the netlist of ``signoff-1``)
     - 701ea1f (grid vias of two cuts), RTL b96af3a
     - detailed route, stopped 20% into the router's second pass
     - -1.2 at global route, route parasitics (-0.4 after the trees)
     - -1.2
     - met at every corner at global route (+3.9 at FF)
     - 0 at global route, usage 25.8%; 729 nets over bank 5 on M6
     - 49,363 after the router's first pass
     - 21,385 design area after the trees (60%); hold buffers 2.67% of cell area
   * - `signoff-2 <signoff-2.rst>`_ (``make signoff`` from a clean checkout, 14 threads)
     - 39895de (router bound 24 passes), RTL b96af3a
     - detailed route, pass 10 of at most 24 when recorded; the rest not awaited
     - -1.2 at global route, route parasitics (-0.4 after the trees)
     - -1.2
     - met at every corner at global route (+3.9 at FF)
     - 0 at global route, usage 25.8%; 729 nets over bank 5 on M6
     - 49,363 after pass 0, 12,427 after pass 3, 4,932 after pass 7, 3,644 after pass 9
     - 21,385 design area after the trees (60%); hold buffers 2.67% of cell area
   * - `signoff-3 <signoff-3.rst>`_ (``make signoff`` from a clean checkout, 14 threads)
     - 3928423 (router bound: pass 8), RTL b96af3a
     - GDS, views and the whole verdict (SIGNOFF FAIL) in 2 h 43 min
     - -73.9 routed, extracted (156 endpoints); -1.2 at global route
     - -1,654.6
     - core_clk -8.5 at FF in func (60 endpoints), scan_clk -26.8 at FF in shift (81) routed
     - 0 at global route, usage 25.8%; 729 nets over bank 5 on M6
     - 4,100 router violations after pass 8, all at x 160 to 220 um; 1,059 shorts, 0 opens
     - 11,940 cell area routed (60.6% utilization); hold buffers 2.67% of cell area
   * - `eco-trial <eco-trial.rst>`_ (from the routed database of ``signoff-3``)
     - d8c5542 (scripts outside the repository), RTL b96af3a
     - timing repair on the routed database; reroute stopped in its first pass
     - 0.0 after repair by flavour swaps at SS (estimate: new nets unextracted); -73.9 before
     - 0
     - +5.0 at FF in both modes after 251 hold buffers (estimate)
     - 47 to 176 on the 308 new or changed nets, with the routed wires counted
     - 1.8 to 3.0 million in the reroute's first pass (stopped at 42 GB)
     - 308 cells added (56 slew buffers, 1 setup buffer, 251 hold buffers)
   * - `signoff-4 <signoff-4.rst>`_ (``make signoff`` from a clean checkout, 12 threads)
     - 18044df (router bound: pass 8), RTL 18044df (windowed packer)
     - GDS, views and the whole verdict (SIGNOFF FAIL: record) in 3 h 5 min
     - +10.8 routed, extracted, after five flavour swaps (-2.7 before); -7.6 at global route
     - 0
     - core_clk -7.6 at FF in func (7 endpoints), scan_clk -6.7 at FF in shift (2) routed
     - 0 at global route, usage 22.9%; 696 nets over bank 5 on M6
     - 48 router violations after pass 8, all at x 160 to 190 um; 8 shorts, 0 opens
     - 11,421 cell area routed; hold buffers 5.46% of cell area
   * - `signoff-5 <signoff-5.rst>`_ (the back end of ``signoff-4`` from its global-route database, 12 threads)
     - 2cd2f2a for detailed route (bound: pass 24), 9db2ecb from the ECO on; RTL 18044df
     - GDS, views and the whole verdict: SIGNOFF OPEN, 24 checks passed (slack, clocks, electrical open)
     - +2.1 routed, extracted, after nine flavour swaps (-3.2 before)
     - 0
     - -7.0 at FF on one endpoint in each mode (8 in func before the ECO's hold swaps)
     - as ``signoff-4``
     - 0 router violations after pass 13; sign-off DRC (sampled windows) and LVS clean; the macro stacks of its grid break M5.W.2, M6.AUX.3, M7.W.2, M8.L.1 and M8.W.1 over the whole die (measured on ``grid-mend``'s bad case, not on this GDS)
     - 11,421 cell area routed; hold buffers 5.46% of cell area
   * - `tree-spine <tree-spine.rst>`_ (the placement of ``signoff-5`` through the tree stage, ten trees)
     - eeda4a3 for the committed tree; RTL 18044df
     - clock tree
     - not timed; core tree 356.2 ps insertion and 44.6 ps skew at SS (441.6 and 95.0 before)
     - not timed
     - not timed
     - not run
     - not run
     - not measured
   * - ``tree-2`` (the committed tree through global route, 8 threads; in `tree-spine <tree-spine.rst>`_)
     - eeda4a3; RTL 18044df
     - global route
     - -0.4 with route parasitics (-44.8 before repair)
     - -0.4
     - +11.7 at FF in func, +15.0 in shift
     - none
     - not run
     - 11,187 at global route; hold buffers 3.41%
   * - `closing-1 <closing-1.rst>`_ (``make signoff`` on a clean clone at 12 threads, then the ECO and after again)
     - eeda4a3 through detailed route, 18f505a and ec759e3 from the ECO on; RTL 18044df
     - GDS, views and the whole verdict
     - +0.9 routed, extracted, after the second ECO (-8.9 before it)
     - 0
     - +8.0 at FF in func, +7.3 in shift
     - none
     - 0 router violations after pass 16; sign-off DRC (sampled windows) and LVS clean; the macro stacks of its grid break M5.W.2, M6.AUX.3, M7.W.2, M8.L.1 and M8.W.1 over the whole die (measured on ``grid-mend``'s bad case, not on this GDS); SIGNOFF PASS, 27 checks; own clock-tree check: insertion 354.1 ps at SS
     - 11,187 cell area routed; hold buffers 3.41% of cell area
   * - `closing-2 <closing-2.rst>`_ (``make signoff`` on a clean clone at 12 threads, then the routed repair and after again, then the release verdict)
     - cd487a0 through detailed route, 5341961 from the routed repair on, ae3f4be for the release verdict; RTL 18044df
     - GDS, views and the release verdict
     - +0.9 routed, extracted, after the ECO's swaps (+16.1 at global route)
     - 0
     - +5.2 at FF in func, +0.4 in shift
     - none
     - 0 router violations after pass 12, and after pass 3 of the repair's incremental route; sign-off DRC (sampled windows) and LVS clean; the macro stacks of its grid break M5.W.2, M6.AUX.3, M7.W.2, M8.L.1 and M8.W.1 over the whole die (measured on ``grid-mend``'s bad case, not on this GDS); SIGNOFF PASS with --release, 30 checks; own clock-tree check passes: insertion 323.4 ps at SS
     - 11,180 cell area routed; hold buffers 3.37% of cell area
   * - ``c6-B`` (``closing-2``'s placement through the tree stage to global route, 3 threads; in `spine-route <spine-route.rst>`_)
     - 48399d9 with each spine level on its own row (trial clone only); RTL 18044df
     - global route (stopped in the routed repair)
     - -37.4 with route parasitics before repair (-32.6 in ``closing-2``); +20.3 after setup repair
     - -1,262 before repair
     - -13.0 at FF in func before repair (-12.4 in ``closing-2``); 1,966 hold buffers to +15.0
     - none
     - not run; the spine's western detours stay in the guides (``spine_1_0`` 141.4 um of guide for 96.6 um of pin spread); core tree 323.2 ps and 60.9 ps at SS at the tree stage (319.2 and 58.5 without)
     - not measured
   * - `closing-3 <closing-3.rst>`_ (one ``make signoff`` on a clean clone at 12 threads, ``--record``)
     - 48399d9 (the flow of ae3f4be); RTL 18044df
     - GDS, views and the verdict
     - +0.9 routed, extracted, after the ECO's swaps (+16.1 at global route)
     - 0
     - +5.2 at FF in func, +0.4 in shift
     - none
     - 0 router violations after pass 12, and after pass 3 of the repair's incremental route; sign-off DRC (sampled windows) and LVS clean; the macro stacks of its grid break M5.W.2, M6.AUX.3, M7.W.2, M8.L.1 and M8.W.1 over the whole die (measured on ``grid-mend``'s bad case, not on this GDS); SIGNOFF PASS, 29 checks (record written); every stage database equal to ``closing-2``'s
     - 11,180 cell area routed; hold buffers 3.37% of cell area
   * - `rebuild-elsewhere <rebuild-elsewhere.rst>`_ (the placement stage alone on ``closing-3``'s global placement, 12 threads, one condition changed at a time)
     - 6cb019c and 681df54; RTL 18044df
     - placement
     - equal to ``closing-3`` in every run (the placement reports and DEF do not move)
     - equal
     - not timed
     - none
     - ``place.odb`` moved with the size of the environment and the checkout's path, not with ASLR, cores or CPU features; with the fixed environment only the path's length moves it
     - equal
   * - `release-1.0.1 <release-1.0.1.rst>`_ (``make gds`` on a clean clone at 12 threads, views committed, then ``make signoff`` with ``--release`` in the same build)
     - 681df54 through the GDS, 22b13e9 for views and the release verdict; RTL 18044df
     - GDS, views and the release verdict
     - +2.2 routed, extracted, after the ECO's swaps (-17.1 before them; +16.1 at global route)
     - 0
     - +4.9 at FF in func, +1.9 in shift
     - none
     - 0 router violations after pass 13 (30,154 after pass 0), and after pass 3 of the repair's incremental route; sign-off DRC (sampled windows) and LVS clean; the macro stacks of its grid break M5.W.2, M6.AUX.3, M7.W.2, M8.L.1 and M8.W.1 over the whole die (measured on ``grid-mend``'s bad case, not on this GDS); SIGNOFF PASS with --release, 30 checks; own clock-tree check passes: insertion 321.8 ps at SS
     - 11,180.8 cell area routed; hold buffers 3.38% of cell area
   * - `release-1.1 <release-1.1.rst>`_ (the descriptor framing ECO on release 1.0.1's final database, at 12 threads, then its sign-off with ``--record``)
     - ECO at 7c1a2e5 to the route, views and verdict at the landing commit; RTL 18044df with ``eco/desc_framing/desc_framing.patch``
     - ECO database, GDS, views and the ECO's verdict
     - +0.5 routed, extracted (+2.2 in release 1.0.1; the ECO's own paths +29.3)
     - 0
     - +2.7 at FF in func, +1.8 in shift
     - none
     - 0 router violations after pass 3 of the ECO's incremental route (319 after pass 0); 81 cells added, 22 removed, 130 nets routed again
     - 11,186.3 cell area routed; hold buffers 3.38% of cell area
   * - `release-1.1-make <release-1.1-make.rst>`_ (one ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` on a clean checkout: release 1.0.1, its sign-off, the ECO and its sign-off, 3 h 53 min)
     - f950ce5; RTL 18044df with ``eco/desc_framing/desc_framing.patch``
     - both final databases, GDS, views and both verdicts
     - +2.2 release, +0.5 ECO (every stage database equal to ``release-1.0.1`` and ``release-1.1``)
     - 0
     - +1.9 and +1.8 at FF in shift, +4.9 and +2.7 in func
     - none
     - as in ``release-1.0.1`` and ``release-1.1``; SIGNOFF PASS for both configurations, every project check passes
     - 11,180.8 and 11,186.3 cell area routed
   * - `grid-mend <grid-mend.rst>`_ (the macro stacks with one cut; ``make views`` at 12 threads on a new build, landed unfinished)
     - bdca23f; RTL 98719f5
     - the routed repair's shift step (not finished; its func step routed clean)
     - +1.0 routed, extracted, before the routed repair (+13.2 at global route)
     - 0
     - -0.5 at FF on one endpoint, before the routed repair
     - none
     - 1 router violation after pass 24 (M6 spacing, VDD rail stack and the core clock spine); the whole-die check of the grid finds 0 judged markers and 0 gaps (the grid of 1898758 on the same database: M5.W.2 3,817, M6.AUX.3 7,198, M7.W.2 3,598, M8.L.1 17,995, M8.W.1 10,797); no GDS
     - not measured
