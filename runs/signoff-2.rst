Whole run from a clean checkout (signoff-2)
===========================================

``make signoff FLOW_THREADS=14`` on a clean clone of commit 39895de, with an empty build folder, alone
on the machine apart from the trials listed under "Clock tree trials". The commit differs from that of
``pdn-cuts`` only in the detailed router's bound (24 passes) and a violation report after every pass.
Timing through the SRAMs rests on their typical-only views and is an estimate.

Front end
---------

Synthesis to global route took 53 minutes (16:30 to 17:23 UTC). Placement, the trees and global route
came out the same as in ``pdn-cuts`` to the digit: the tree balancing scored 187.2 at the start and
225.3, 188.4, 254.3 and 234.0 after its passes, all undone; global route had no overflow, 729 nets
over bank 5 on M6 (56% of its tracks), and the same slacks::

    Global route, func mode, route parasitics, 5% OCV
    corner   clock          wns_ps       tns_ps  failing     whs_ps       ths_ps  failing
    ss       core_clk         -1.2         -1.2        1       29.8          0.0        0
    ss       cfg_clk         102.2          0.0        0       48.2          0.0        0
    ss       tx_clk          183.8          0.0        0       38.4          0.0        0
    ff       core_clk        211.3          0.0        0        3.9          0.0        0

Scan: 16 chains of 754 and 755 flops (build/flow/reports/scan_chains.txt).

Detailed route
--------------

Pin access and track assignment took 6 minutes. Violations after each pass, from
build/flow/logs/detail_route.log, at 14 threads (28 to 36 GB):

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - 0
     - 49,363
     - 35
   * - 1
     - 24,581
     - 42
   * - 2
     - 26,248
     - 23
   * - 3
     - 12,427
     - 19
   * - 4
     - 8,504
     - 12
   * - 5
     - 6,855
     - 11
   * - 6
     - 5,694
     - 11
   * - 7
     - 4,932
     - 11
   * - 8
     - 4,100
     - 17
   * - 9
     - 3,644
     - 23

When this record was written (commit time), the router had finished pass 9 with 3,644 violations and was in pass 10 of at most 24; at about 11 minutes a pass the bound would come near the end of the working session, so the rest of this run (final database, GDS, views and the sign-off verdict) was not awaited. The flow's bound is now 8 passes: this run had 4,932 violations after its eighth.

Where the violations lie
~~~~~~~~~~~~~~~~~~~~~~~~

The router's report after its second pass (``route_drc.rpt-1.rpt``, 23,862 markers) was binned by
position. 21,576 of them, 90%, lie between x 160 and 220 um, over the merge unit, whose cells are no
denser there than the inserter's and the frame logic's (50 to 77 um2 of cell in each 10 x 10 um bin
on both sides). The wire that global route asked for is what differs. Guide length in um by layer and
20 um column of x, from the global-route database::

    x from    140    160    180    200    220    240    260    280    300
    M4       6713  19140  28019  23996   6817   6786  12096  15421  14765
    M5       8293  17163  18860  16484   3425   3042   3583   4913   6111
    M6       4010   7170  17624  15408    786    335   1804   3799   1456
    M7        549   5943   8473   6679    361    266    305    254    335

Over the merge unit the upper layers carry two to five times the wire of the rest of the core, and
of 4,382 markers that touch a supply net, 3,753 lie there too, where signal wires squeeze between the
grid's via stacks. Global route reported no overflow, since its capacity counts tracks and not the
via stacks' end-of-line keep-outs. In the report after pass 9, all 3,644 markers that were left lie between x 140 and
240 um.

Clock tree trials
-----------------

While the run routed, the tree builder was run alone, on one thread, on the placed database of
``pdn-cuts`` (the same placement, since its balancing scores repeat here exactly), with scripts kept
out of the repository. Each trial stops after the tree builder: no balancing, macro clocks or repair.
Figures are core_clk at SS with placement parasitics, midway between early and late arrival, over its
10,297 register and gate sinks.

.. list-table::
   :header-rows: 1

   * - tree builder settings
     - earliest (ps)
     - latest (ps)
     - skew (ps)
   * - the flow's (sink clustering, BUFx24 root, BUFx16f tree)
     - 292.4
     - 379.9
     - 87.5
   * - without sink clustering
     - 340.2
     - 455.2
     - 115.0
   * - with ``-balance_levels``
     - 292.4
     - 379.9
     - 87.5
   * - with ``-sink_clustering_max_diameter 30``
     - 280.7
     - 387.6
     - 106.9
   * - with ``-distance_between_buffers 40``
     - 292.4
     - 379.9
     - 87.5
   * - own trunk: four taps along x, ``-clk_nets`` with the taps and the 40 gated nets
     - 255.5
     - 501.9
     - 246.4

The cause of the late tail is in the register tree below the split that the tree builder makes
between the clock gates and the free registers (``core_clock_regs``, 2,377 sinks). Its H-tree divides
the sink region evenly in x, while the free registers crowd into the east half (the inserter and
egress). 41 of its leaf buffers hang 61 to 146 um from their driver, 37 of them on a level-4
buffer and 4 on a repair buffer: the latest sink,
``u_inserter.hold_beat`` at x 280 um, is reached from the root at x 187 by way of x 108 and x 160,
and its leaf buffer at x 282 hangs 123 um from its level-4 driver, 109 ps of that wire alone. The
own trunk with even columns left the gated branches unbalanced, as the tree builder does with a net
list. The next trial is a trunk whose taps take equal shares of the sinks, with each gated branch's
own insertion delay counted.

Merge density trial
-------------------

In a clone of 39895de, the floorplan put a placement blockage of 45% maximum density over the merge
region (x 149.04 to 239.76 um), so that global placement spread the unit east into the frame region.
It ran from synthesis at 2 threads beside the route, and was stopped in global route to give the
cores back. Against this run:

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-2``
     - merge region at 45%
   * - global placement, routability overflow at its last check
     - 37.3
     - 69.9
   * - placed, core_clk setup SS, placement parasitics
     - +1.4 ps
     - -65.1 ps (265 endpoints)
   * - after the trees and repair, core_clk setup SS
     - -0.4 ps (2 endpoints)
     - -16.5 ps (3 endpoints)

Spreading the unit lengthens its own paths by more than repair wins back, and its estimate of
routing overflow rose. It was not carried into the flow.

Capacity trial over the merge region
------------------------------------

From this run's tree database (``cts.odb``), in a clone of 39895de, global route alone was run with
the merge region's capacity cut further than the rest (``set_global_routing_region_adjustment`` over
x 149.04 to 239.76 um: M2 0.45, M3 0.4, M4 0.4, M5 to M7 0.3), to see whether its wire could move
out. It could not: global route found overflow and had not removed it after 20 of its 30 extra
iterations; it was stopped there, an hour in at 2 threads. The merge unit's wire stays over the
merge unit, so the cure lies in the unit's placement or its structure rather than in global route.
