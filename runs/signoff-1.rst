First whole run (signoff-1)
===========================

``make signoff`` was started at 10:58 on a clean clone of commit dacc984 (RTL b96af3a), with an
empty build folder and 8 threads. Synthesis, floorplan and placement repeated ``place-routability``
exactly: the synthesized netlist is identical byte for byte and the floorplan report line for line.
Four faults in the stages after placement, none of which had run before, stopped or would have
stopped the run. Each was fixed in its own commit, pulled into the clone, and ``make`` resumed
from the stage whose inputs changed (the stamps follow content, so the earlier stages stayed).
The signoff configuration in the clone was brought to commit cf838ee, which lists the clock
crossings; it is not an input of any stage.

Stages
------

After the trees and their repair (placement parasitics, ``reports/cts.txt``)::

    corner   clock          wns_ps       tns_ps  failing     whs_ps       ths_ps  failing
    ss       core_clk         -1.0         -1.7        2       14.7          0.0        0
    ss       cfg_clk         130.3          0.0        0       39.5          0.0        0
    ss       tx_clk           27.9          0.0        0       43.3          0.0        0
    ff       core_clk        206.5          0.0        0        5.0          0.0        0

Hold repair put 2,212 buffers on shift paths and 54 on functional ones; the design area is
21,499 um2 (61% of the core). Global route ended with no overflow after 7 extra iterations, and
763 nets cross the easternmost bank on M6, 58% of its 1,312 tracks (review finding R14). With
route parasitics core_clk was at -215.4 ps (318 endpoints) before repair and -7.6 ps (6 endpoints)
after; hold at FF was -8.5 ps on one endpoint. The hold buffers are 3.03% of the standard-cell
area (``scripts/check_hold_buffers.tcl`` on the global-route database).

Faults found and fixed
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - what the tool said
     - fix
   * - detailed route
     - ``[ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.``
     - the layers come from ``set_routing_layers`` only (2add514)
   * - final (found on a copy of the global-route database before the run got there)
     - ``[ERROR DPL-0050] No fillers found for SLVTN.``
     - fillers of every threshold flavour in use (6dc707a)
   * - GDS (same copy)
     - ``RuntimeError: Cannot determine format from filename in Layout.write``
     - the stream names the GDS2 format (cf46fa3)
   * - views (same copy)
     - the hold-repair report ran over 30 minutes, tracing every pin of each macro
     - macro clock domains once per macro, 8 s (38d3eaa)

The netlist of the global-route database was also put through the logic checks of ``signoff``
ahead of routing, since detailed routing and fill do not change it. ``size``, ``equiv``,
``gatesim`` (24 of 24) and ``rtl`` passed. ``structure`` and ``crossings`` failed on missing entries
of the configuration (two lockup latches, constant response bits, unread address bits, the
core/tx synchronizers and the three resets, and cfg_clk not declared related to core_clk); with
those entries (cf838ee) both passed. ``placement``, ``grid`` and ``macros`` passed on the same
database. The timing checks need an extracted layout and could not run there.

Detailed route
--------------

Detailed routing takes 37 GB on this design. Its iterations went as follows::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 62655.
    [INFO DRT-0267] cpu time = 06:36:16, elapsed time = 00:52:26, memory = 31955.61 (MB), peak = 33515.05 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 21741.
    [INFO DRT-0267] cpu time = 08:13:54, elapsed time = 01:08:05, memory = 33818.52 (MB), peak = 36431.95 (MB)
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 22444.

The second pass did not reduce the count, so the run was stopped at 15:01, at the start of the
third, to free the machine for ``pdn-cuts``. It has no routed database, GDS or verdict.

After the first pass, the violations were mostly on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      188   1099      0   7632      0    341      0   1652      0   2182      0    418
    Short                0   4463    218   1365    130    884    130    688     63    736    255    389
    eolKeepOut           0  12630      0   2967      0   2621      0    842      0    534      0    143

Cause. The power grid joins every M2 rail to every M9 strap by a stacked via, and pdngen sizes each
via as wide as the crossing, 0.8 um: the stacks are 1 x 22 cuts on V2, 1 x 15 on V3 and 1 x 14 on
V4. There are 8,036 such stacks for each supply, one every 5.4 um along every rail. Each puts a
0.8 um landing on M3, M4 and M5, so about 22 M3 tracks in every 5.4 um are cut at every rail, which
is 30% of the vertical M3 tracks next to the cells' pins. Global route sees these as blockages
within its adjustment and still converges, but the detailed router has to reach the pins between
them.

Fix. ``add_pdn_connect -max_columns 2`` on the rail-to-strap connection gives 1 x 2 cuts on V2 to
V4 (8,341 stacks for VDD) and took global route's M3 resources from 1.10 M to 1.41 M (commit 701ea1f,
run ``pdn-cuts``, ``runs/pdn-cuts.rst``). The static drop through the narrower stacks has not been
measured, since no routed database exists yet.
