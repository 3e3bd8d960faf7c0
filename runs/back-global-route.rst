Global route of the clock-tree database
=======================================

This run took ``cts.odb`` of the `clock-tree record <back-clock-tree.rst>`_ (78,700 cells after the
trees and repair, core_clk -2.7 ps at SS with placement parasitics) into global route on M2 to M7,
with the stock layer adjustment of 0.25 on every layer. It was stopped before detailed routing.

The router's resource table shows a quarter to a third of every layer taken by blockages, macros and
the power grid, most on M6 and M7::

    M6         Horizontal    1013216        700174          30.90%
    M7         Vertical       803748        544509          32.25%

The first pass left overflow, and ``GRT-0101 Running extra iterations to remove overflow`` followed.
On 8 threads each extra iteration took 40 to 60 s. After 15 of the 100 allowed, 23 minutes in, the
run was stopped, since it would not finish within the time set for this work. A second run with 10
extra iterations and ``-allow_congestion`` ended each round of 10 by taking the non-default rule off
one clock trunk net (``GRT-0273``, first ``clknet_0_u_merge.stage4_clk``, then
``clknet_0_core_clock_regs``) and starting another; it was stopped in its third round. Neither wrote its congestion
report, so the M6 count over the easternmost bank (finding R14 of the design review) and the overflow
by layer were not measured.

What to try next, in this order, each judged at global route:

- Pin access and global route took 8 and over 20 minutes. Set ``route_layer_adjustments`` from the
  congestion map of one finished run with ``-allow_congestion`` and a few iterations, rather than a
  flat 0.25.
- The clock trees route with doubled spacing on their trunk nets. Check how much of the overflow lies
  on clock nets before taking the rule off.
- Compare the placed density of the merge region (88 um wide at 51% of placeable area) with the
  overflow there, since the packer is wire-bound.

Not run: detailed route, fill, extraction, GDS and the hand-off views. Their scripts
(``flow/lib/detail_route.tcl``, ``finish.tcl``, ``final_timing.tcl``, ``stream_gds.py``, ``views.tcl``,
``timing_view.tcl``) are in the flow; ``stream_gds.py`` and ``scan_view.tcl`` were run on the
unrouted clock-tree database only.
