Run grid-mend: macro stacks of one cut, laid out again (not finished)
=====================================================================

Release 1.1.2's final GDS, and that of release 1.1's ECO on it, break four rules of the kit's KLayout
deck at the SRAM macros' supply stacks: M6.AUX.3 (M6 may not bend), M7.W.2 (M7 over 640 nm wide),
M8.W.1 and M8.L.1 (M8 width and edge length under 40 nm), and M5.W.2 (M5 over 480 nm wide) from the
same cause. The sign-off drc check reads sampled 10 um windows on a die this size and passed. This
run mends the grid, adds a whole-die check of the project's own, and lays the release out again from
synthesis. The layout did not reach its GDS in this working session: it was in the routed repair's
detailed route when the work was landed, so nothing of it is signed off.

Cause and fix
-------------

``add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.097`` stacked, at every crossing of a
macro's M4 supply pin and a 0.8 um M9 strap, vias of one row of eight cuts at 97 nm
(``via6_7_800_96_1_8_97_97`` and the like). Their landings are 703 nm wide on M5 and 711 nm on M7, and
their odd widths, centred on the strap, put them half a nanometre off the M6 and M8 wires that pdngen
draws on the nanometre grid beside them: the merged M6 polygon steps by 0.5 nm (a bend), and M8 gets
0.5 nm edges and slivers. The macro stacks now have one cut on each layer
(``add_pdn_connect -grid macros -layers {M4 M9} -max_columns 1``, bdca23f), as the rail stacks had
already. Every macro stack stays: 19,030 stacks in all, of which 3,661 over the macros, the same
number as before.

The check
---------

``scripts/check_grid.py`` (fb04753) runs the kit's deck, its rule sections of M4 to V9 (100 rules),
over the whole die in 40 um tiles, and measures the gaps at short edges on M2, M3, M8 and M9 that the
deck's projection rules drop. ``make check-grid`` runs it on the globally placed database's grid,
written as DEF and streamed as ``final.gds`` is; ``make check-layout-grid`` runs it on ``final.gds``
inside ``make signoff`` and ``make eco-checks``. ``doc/flow.rst`` (Checks) lists what it leaves
unjudged and why.

On this run's globally placed database, at 4 threads (``make check-grid``, 52 s)::

    deck M8.W.2: 38398 markers, not judged: ...
    deck V4.M5.AUX.2: 19199 markers, not judged: ...
    deck V5.M6.AUX.2: 19199 markers, not judged: ...
    deck V7.M8.AUX.2: 19199 markers, not judged: ...
    deck: 100 rules of M4 to V9 over the whole die, 0 judged markers
    gaps M2: 1729 polygons, 0 facing pairs under 46 nm measured, 0 under their rule
    gaps M3: 15322 polygons, 0 facing pairs under 46 nm measured, 0 under their rule
    gaps M8: 19030 polygons, 0 facing pairs under 46 nm measured, 0 under their rule
    gaps M9: 137 polygons, 0 facing pairs under 46 nm measured, 0 under their rule
    PASS grid rules: 0 failures in build/flow/grid/grid/global_place.gds (grid)

``make check-grid-bad`` builds the grid of 1898758 again on the same database
(``tests/cases/grid_bad/old_grid.tcl``) and sees the check fail on it::

    FAIL deck M5.W.2: 3817 markers
    FAIL deck M6.AUX.3: 7198 markers
    FAIL deck M7.W.2: 3598 markers
    FAIL deck M8.L.1: 17995 markers
    FAIL deck M8.W.1: 10797 markers
    FAIL grid rules: 43405 failures in build/flow/grid/bad/old_grid.gds (grid)

and on ``tests/cases/grid_bad/short_gaps.txt`` with one failure in each of M2.S.2, M2.S.3, M2.S.4-5,
M8.S.1, M8.S.2 and M8.S.3. The first run of the check on the globally placed database kept the
standard cells' own shapes, and found 23,506 M2 gaps between the kit's flops, whose cells draw wires
on M2, and the rails: before detailed placement the cells do not stand on their rows. The grid mode
now leaves the standard cells out; the layout mode keeps them.

The layout mode ran once on a routed layout: this run's detailed-route database (``route.odb``, before
the routed repair), written as DEF and streamed by the recipe of ``make check-grid``, then checked with
``mode=layout`` at 4 threads (4 min, 1.5 GB). It fails::

    deck M4.S.3: 30 markers, not judged: ...
    deck M4.S.4: 26 markers, not judged: ...
    deck M4.S.5: 5296 markers, not judged: ...
    deck M5.S.5: 1280 markers, not judged: ...
    deck M8.W.2: 38398 markers, not judged: ...
    deck V4.M5.AUX.2: 19030 markers, not judged: ...
    deck V5.M6.AUX.2: 44991 markers, not judged: ...
    deck V7.M8.AUX.2: 19199 markers, not judged: ...
    deck: 100 rules of M4 to V9 over the whole die, 0 judged markers
    gaps M2: 404025 polygons, 386960 facing pairs under 46 nm measured, 0 under their rule
    FAIL gaps M3.S.2: 92 gaps under 25 nm; smallest 21.00 nm at (110.5485, 53.3430) um between edges of 23104.0 and 34.0 nm
    gaps M3: 293087 polygons, 297724 facing pairs under 46 nm measured, 92 under their rule
    gaps M8: 19030 polygons, 0 facing pairs under 46 nm measured, 0 under their rule
    gaps M9: 137 polygons, 0 facing pairs under 46 nm measured, 0 under their rule
    FAIL grid rules: 92 failures in build/flow/grid/route/route.gds (layout)

No judged rule of the deck has a marker, and the macro stacks break none of the five rules. Two
findings are open. There are 92 M3 gaps under the 25 nm that the kit gives a short edge facing a long
one. At the first place they lie between the rail stacks' M3 pads (18 x 34 nm, at x 110.559 to
110.577 um, centred on the M9 strap and so 3 nm off the M3 track at 110.556) and a 23 um signal
wire that the router put on the next track (x 110.520 to 110.538 um), 21 nm away, which the
technology LEF's 18 nm spacing allows. The other 91 were not looked at one by one. And the router's vias add 25,792
V5.M6.AUX.2 markers to the grid's 19,199, which the check leaves unjudged with the grid's; their cause
was not studied either. The rules that the check leaves unjudged on a routed layout (M4 and M5's
S.3 to S.5) have 6,632 markers.

How the run was made
--------------------

- A new build folder, on a machine whose earlier builds were gone, at bdca23f for the flow (the
  later commits change no stage input). ``make views FLOW_THREADS=12`` from 23:58 UTC.
- A local CI run (``.ci/run`` on a clean clone of fb04753, empty ``HOME``) ran beside detailed route
  from 02:12 to 02:48: 13 targets passed, 0 failed, among them ``check-grid`` and
  ``check-grid-bad``.
- The work was landed at about 05:45 UTC, inside the working session's six hours, while the routed
  repair's shift step was still running; the run ends with the session.

Figures
-------

Timing through the SRAMs rests on their typical-only views and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release-1.1.2 (release-1.1.1's layout through detailed route)
     - grid-mend
   * - synthesis netlist
     - 67,816 cells
     - the same file (MD5 04e7eb68...)
   * - placed, core_clk setup at SS
     - not in its record
     - -4.7 ps (2 endpoints), placement parasitics
   * - after the trees and repair, core_clk setup at SS
     - not in its record
     - -1.9 ps (2 endpoints), placement parasitics; hold +3.6 ps at FF
   * - global route
     - no overflow
     - no overflow, usage 22.6%, 819,952 um; core_clk +13.2 ps at SS and hold +12.9 ps at FF after its repair
   * - detailed route
     - 0 violations after pass 13 (release 1.0.1)
     - 1 violation after pass 24 (30,697 after pass 0), 685,842 um
   * - routed, extracted, before the routed repair, core_clk at SS and FF
     - setup -16.8 ps on 10 endpoints
     - setup +1.0 ps; hold -0.5 ps on 1 endpoint at FF
   * - routed, extracted, before the routed repair, scan_clk hold at FF in shift
     - -26.0 ps on 120 endpoints
     - -28.7 ps on 77 endpoints
   * - routed repair, func step
     - clean
     - 93 cells new or resized, 219 nets routed again; 0 violations after its detailed route (600
       after pass 0)
   * - routed repair, shift step
     - clean, 157 hold cells
     - in its detailed route at landing (181 violations after pass 0)

The one violation that detailed route left is a metal spacing on M6 between a VDD rail stack (its
via5_6 and via6_7 landings at x 169.993 to 170.047 um, y 49.383 to 49.437 um, under the VDD strap at
x 169.62 to 170.42 um) and the core clock spine's ``core_clock_tap_3_net``. The rail stacks did not
change in this run; the placement did (every database from the floorplan on differs from
release-1.1.2's), and the spine's wire met this stack. Why the placement moved was not studied. The
func step of the routed repair, whose detailed route reworks the regions with violations, ended with
none. Detailed route took
2 hours 33 minutes (24 passes, with the CI run beside it for 36 minutes), where release-1.0.1's took
65 minutes.

Not reached: the routed repair's end, the routed ECO, the final database, the GDS, the views, the
sign-off of both configurations, ``make check-layout-grid`` on the new GDS (run above on the
detailed-route database only), the IR drop of the grid
with single-cut macro stacks, and release 1.1's ECO on this base.

Databases
---------

Stage databases by MD5 and size in bytes::

    synth.v                04e7eb68d97ecc77b52f1846937baa32      9,187,512
    floorplan.odb          908230c72f5c51625a9e5654a612d2cb     44,434,607
    global_place.odb       fdc47a853a483c65317217b94ee73d0e     44,435,117
    place.odb              6eaa0db205795c98db9a67f28c3bcd05     46,560,470
    cts_spine.odb          b7540d61ecee2da00d9a513b483f158c     56,811,563
    cts_tree.odb           f110954eb25976a56a87842c028158b7     57,156,982
    cts_shift.odb          6b20057ea2191441fd169a2085075d26     57,512,845
    cts.odb                103655b42c438e312933adf1a556beac     57,889,991
    global_route.def       a3d25ebe9e2a3c7b7f8a31a39f3588aa     30,690,199
    global_route.guide     c0f8f04af25d1e6438eaafe27ba7b9af     24,638,404
    route.odb              a7a5ebe2480da9b5556f1facea0b15a1    138,314,933

Times (stage logs' last write, UTC): synthesis 23:59, floorplan 00:00, global placement 00:01,
placement 00:05, the spine and trees with their repair 00:29, global route and its repair 01:06,
detailed route 03:40, the routed repair's func step 05:02 (its detailed route took about an hour).
