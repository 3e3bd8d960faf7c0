Global-route congestion after the clock trees
=============================================

These runs took the placement of the shortened-path RTL through the clock trees and into global
route, to find out why global route after the trees never converged and what to change. With the
trees and their repair (``make cts``) the design has 81,748 instances (21,219 um2 of design area,
61% utilization), and core_clk is at -5.0 ps at SS with placement parasitics. Timing through the SRAMs rests on their typical-only views and is an
estimate. The congestion figures come from ``global_route -allow_congestion`` with 5 extra
iterations and the congestion report, run from a scratch script on the clock-tree database after
``pin_access``. The same settings were first tried on the clock-tree database of the previous RTL,
which has the same floorplan.

Why the earlier runs never ended
--------------------------------

Two things kept the router going. First, overflow was left after every round, so the router went
on with its extra iterations. Second, in this OpenROAD the router, when overflow is still left
after the last iteration, takes the clock trees' non-default rule off one net and starts all the
iterations again::

    [INFO GRT-0102] Start extra iteration 4/5
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_merge.stage4_clk
    [INFO GRT-0102] Start extra iteration 1/5

The tree has 110 nets with a non-default rule, so a run that never reaches zero overflow could
restart up to 110 times. The bounded runs below therefore take the rule off every net first. Their
overflow figures do not include the trunks' double spacing, and we did not measure its share.

The resource table was read as a third of M6 and M7 taken by blockages. Most of that is the
flat adjustment itself. With 0.25 on every layer, M6 lost 30.9% and M7 32.3%. With 0.1 on
both they lost 11.6% and 12.7%, so the grid, the macros and the pins took under 10% of
either layer. The ``Original`` column already averages only 8.9 M2 tracks and 9.1 M3 tracks a
0.57 um gcell over the die, where 14.6 and 15.8 fit, so the rails, the macros and the grid's via
stacks are taken out before the adjustment.

Where the overflow is
---------------------

With the stock 0.25 on every layer the new placement overflowed 5,103 times. All but a few of the
overflowed gcells are in two places. The table counts the report's gcells, whose overflow adds up
to 4,870 where the router's layers add up to 5,103:

.. list-table::
   :header-rows: 1

   * - place
     - gcells
     - overflow
     - kind
   * - merge unit, x 160 to 210 um, y 30 to 70 um
     - 2,838
     - 4,476
     - horizontal and vertical, every layer
   * - easternmost bank (bank 5), east half, y 20 to 60 um
     - 333
     - 392
     - horizontal; M6 is the only horizontal layer over the bank
   * - elsewhere (SRAM channels, egress, pin rows)
     - 2
     - 2
     -

The SRAM channels, the egress channel and the pin rows are clean. Over bank 5 the horizontal
capacity is M6 alone, 6 tracks per gcell at 0.25. The overflow there grows towards the bank's
east edge and peaks at the height of the merge hot spot, so it comes from the same traffic.
The merge hot spot is not denser than its surroundings. Cells take 47 to 71% of the area there,
and the ingress and inserter region, at 45 to 67%, has no overflow. So the hot spot comes from the
merge logic's wiring. Repair adds to it. At global placement the same 50 x 40 um window held
956 um2 of logic. After the trees it also holds 852 repair buffers (98 um2), 49 hold buffers and 36
clock buffers. A global route of the global placement, with the new adjustments, overflowed only 131
times.

R14: 724 nets cross bank 5 on M6 with the stock adjustment, and 762 with the new one, against 1,312
M6 tracks over the bank (58%). The previous RTL gave 781 and 803. That is fewer than the 900
expected, but the crossing still overflows where it meets the merge hot spot.

Fix
---

``flow/octans_encap/back.tcl`` now sets the adjustment by layer in the global-route stage only (the
placer does not read it): 0.3 on M2, 0.25 on M3, 0.2 on M4, 0.1 on M5 to M7. M2 to M4 carry pin
access and the power grid's via stacks. M5 to M7 carry only through wires, and M7 was 11 to 14%
used. ``flow/lib/global_route.tcl`` takes the extra iterations from ``route_congestion_iterations``
(30, down from 100). Each round is then bounded, but a run that cannot converge still starts a
new round for each trunk net (``GRT-0273``), so it must be judged by its overflow first.

Overflow by layer, 5 extra iterations, trunk rule removed:

.. list-table::
   :header-rows: 1

   * - layer
     - previous RTL, 0.25
     - previous RTL, by layer
     - new RTL, 0.25
     - new RTL, by layer
     - new RTL global placement, by layer
     - routability-driven global placement, by layer
   * - M2
     - 323
     - 73
     - 747
     - 177
     - 16
     - 0
   * - M3
     - 1,216
     - 229
     - 1,560
     - 284
     - 39
     - 3
   * - M4
     - 755
     - 85
     - 725
     - 131
     - 22
     - 0
   * - M5
     - 690
     - 79
     - 724
     - 96
     - 10
     - 1
   * - M6
     - 929
     - 247
     - 854
     - 296
     - 30
     - 5
   * - M7
     - 467
     - 87
     - 493
     - 93
     - 14
     - 0
   * - total
     - 4,380
     - 800
     - 5,103
     - 1,077
     - 131
     - 9
   * - runtime (s)
     - 156
     - 142
     - 201
     - 179
     - 163
     - 110

The previous-RTL columns route the clock nets on M5 to M7, except the first, which was run without
the SDC. The global-placement columns have no trees and no repair buffers. The last column is
``global_placement -routability_driven`` on the same floorplan. It inflated the cells by 21%
(``GPL-1012``), took 6 minutes instead of 2, and gave 12% more global-route wire (1,062,623 um
against 945,072). R14 there is 755. With the new
adjustments, overflow over bank 5 fell from 355 to 18. The merge hot spot went from 4,476 to 931,
and it is all that is left. Pin access took 6 to 13 minutes on 6 to 8 threads, depending on load. Note that ``back.tcl`` is
an input of the clock-tree stage's stamp, so the next ``make`` after this edit rebuilds the trees.

An M6 adjustment of 0 over the macros (``set_global_routing_region_adjustment``) was tried and
dropped. It lowered M6 capacity in the resource table (882,827 against 895,266), so in this build
it does not do what its name says.

The flow's own global-route stage was started with the new settings and with the trunk rules
kept (``openroad flow/lib/global_route.tcl``, run directly, because the edit of ``back.tcl``
changes the clock-tree stage's stamp and ``make global_route`` would build the trees again). It was
at extra iteration 13 of 30 after 15 minutes, with the single-run figures pointing at about
1,000 overflow, and was stopped. Detailed route was not run.

Routability-driven placement
----------------------------

Since the hot spot is in the placement, ``flow/lib/global_place.tcl`` now places
routability-driven. We ran it and the placement stage (``flow/lib/place.tcl``) in a scratch build
from the same floorplan, and routed both placed databases globally with the new adjustments (5
extra iterations, no ``pin_access``, before the trees):

.. list-table::
   :header-rows: 1

   * - placement
     - overflow
     - wire (um)
     - core_clk WNS placed (ps)
     - core_clk TNS placed (ps)
     - global placement (min)
   * - wirelength-driven (``make place``)
     - 806
     - 985,740
     - -49.8 (48 endpoints)
     - -681
     - 2
   * - routability-driven
     - 1 (M6)
     - 1,106,012
     - -65.5 (364 endpoints)
     - -6,323
     - 6

It costs 12% more wire and 16 ps of placed core_clk slack, and it takes the merge unit out of
overflow. We took it, because without it the stage after the trees cannot finish.

Next
----

- Rebuild from ``make global_place`` (the edit of ``back.tcl`` also reruns the trees) and judge
  the result at global route after the trees, with the trunk rules kept, before detailed route.
- Win back the placed slack. The worst endpoints are in ``u_merge`` as before.
- If the merge unit overflows again after the trees, use cell padding on ``u_merge`` or a
  partial-density blockage over x 160 to 210 um.

Not run: the flow's global-route stage to the end, repair at global route, detailed route.

Timing check of the scenes
--------------------------

On ``place.odb``, core_clk setup slack at SS with placement parasitics and ideal clocks:

.. list-table::
   :header-rows: 1

   * - session
     - SS (ps)
     - FF (ps)
   * - flow scenes (``place_timing.txt``, one scene a mode, SS)
     - -49.8
     - not in the flow
   * - ``define_corners``, ``read_liberty -corner``, ``octans_encap.func.sdc`` alone
     - -49.8
     - +225.2
   * - two scenes of the functional mode, ``define_scene -liberty`` SS and FF
     - -49.8
     - +242.7

The scenes and the plain corners agree at SS. At FF the scene reads 17.5 ps more slack, but the
fast corner is still well faster than the slow one, so in this build ``define_scene -liberty`` did
not give fast delays larger than slow ones. We did not trace the 17.5 ps.
