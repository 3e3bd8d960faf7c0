Narrow power-grid via stacks (pdn-cuts)
=======================================

Run ``signoff-1`` did not converge in detailed routing, and the cause was the power grid's via
stacks (``runs/signoff-1.rst``). This run took commit 6e1e171 with one change, made by hand in a
clone and committed after global route as 701ea1f: ``add_pdn_connect -grid core -layers {M2 M9}
-max_columns 2``. It started from the synthesized netlist of ``signoff-1`` and ran the flow from the
floorplan at 6 threads, then detailed routing at 14 threads, alone on the machine. Timing through
the SRAMs rests on their typical-only views and is an estimate.

Grid
----

The rail-to-strap stacks are now 1 x 2 cuts on V2, V3 and V4 (8,341 for VDD), where they were
1 x 22, 1 x 15 and 1 x 14. Global route's resource table shows the tracks that came back::

    Layer     Direction    Original      Derated      (before: Original, Derated)
    M3         Vertical      1408496     1042775      1102197   814429
    M5         Vertical      1186838      996273       949282   788842
    M7         Vertical       994443      876165       827316   721450

Placement is routability-driven, so it reads those resources and came out different from that of
``signoff-1``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-1``
     - ``pdn-cuts``
   * - after the trees and repair, core_clk setup SS (placement parasitics)
     - -1.0 ps (2 endpoints)
     - -0.4 ps (2 endpoints)
   * - hold buffers inserted after the trees (shift, func)
     - 2,212 and 54
     - 1,787 and 3
   * - global route overflow, usage
     - 0, 32.1%
     - 0, 25.8%
   * - global route wirelength
     - 1,059,696 um
     - 966,372 um
   * - nets over bank 5 on M6 (of 1,312 tracks)
     - 763
     - 729
   * - before repair at global route, core_clk setup SS (route parasitics)
     - -215.4 ps (318 endpoints)
     - -76.3 ps (439 endpoints)
   * - after repair at global route, core_clk setup SS
     - -7.6 ps (6 endpoints)
     - -1.2 ps (1 endpoint)
   * - after repair at global route, hold at FF
     - -8.5 ps (1 endpoint)
     - +3.9 ps
   * - hold buffers, share of cell area (global-route database)
     - 3.03%
     - 2.67%
   * - SLVT share of cells
     - 11.3%
     - 11.3%
   * - detailed route, violations after the first pass
     - 62,655 (52 min at 8 threads)
     - 49,363 (30 min at 14 threads)

On this placement the tree balancing of ``back-clock-balance`` made every pass worse (scores 225.3,
188.4, 254.3 and 234.0 against 187.2 at the start), so all four were undone and the tree is the
tree builder's. scripts/check_clock_tree.tcl on the global-route database with placement
parasitics::

    SS       core_clk   10303        380.2        288.6      91.6
    TT       core_clk   10303        312.0        224.4      87.6
    FF       core_clk   10303        278.6        191.3      87.3
    SS       core/cfg     605        345.7        287.0      58.7

Not done
--------

Detailed routing was stopped 20% into its second pass, still at 49,363 violations, to land the
work, so there is no routed database, GDS or sign-off verdict from this run either. After the
first pass::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      183      0   1183      0   2288      0    572      0    708      0   2248      0     91
    Short                0      1   4431    210   2436     39   1063     45    494     57    587      5     27
    eolKeepOut           0      0  12462      0   2851      0   2780      0    992      0    783      0     35

The narrow stacks took the M3 spacing violations from 7,632 to 2,288 and the total from 62,655 to
49,363. The M2 violations did not move (end-of-line keep-out 12,462 against 12,630, shorts 4,431
against 4,463), so the grid's vias were not their cause. Their places have not been read yet; the
router writes its report only at the end. That is the next work, together with a core tree that
meets 350 ps by its trunk rather than by moving leaves.
