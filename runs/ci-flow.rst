CI flow time and global placement
=================================

CI builds the flow through global placement, runs the flow checks on each SDC, the floorplan check
and ``signoff run --early`` on the globally placed database (``make ci-flow``). The aim is about 15
minutes on 8 threads. On the stand-in, timing-driven global placement alone took 9 min 23 s, and
on the real RTL it took 19 min 30 s of a 21-minute ``make global_place``.

Cause
-----

The log shows where the time goes. Timing-driven global placement calls repair_design for real at
two overflow points, and each call took about eight minutes on 71,553 nets:

::

  [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
  [INFO RSZ-0038] Inserted 1425 buffers in 273 nets.
  [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
  [INFO RSZ-0038] Inserted 452 buffers in 215 nets.

The placement stage runs repair_design and repair_timing again in any case, so we compared the two
modes from the same floorplan, through the same placement stage.

Before and after
----------------

Both runs are on the RTL as first synthesized (69,598 cells), SS corner, placement parasitics, 5%
OCV:

.. list-table::
   :header-rows: 1

   * - global placement
     - global placement time
     - placement stage time
     - core_clk WNS before repair_timing (ps)
     - failing endpoints before
     - core_clk / cfg_clk / tx_clk WNS placed (ps)
     - design area placed (um2)
   * - timing-driven
     - 20 min 11 s (4 threads)
     - 3 min 18 s
     - -413.6
     - 927
     - +1.7 / +215.1 / +269.7
     - 19,586
   * - wirelength-driven
     - 2 min 25 s (4 threads)
     - 6 min 44 s
     - -462.7
     - 1,427
     - +0.6 / +293.0 / +300.0
     - 20,055

Timing-driven placement gives repair_timing less to do, but the placed timing is the same within a
few picoseconds, while the whole run to ``place.odb`` takes 9 minutes in place of 23. It costs 469
um2 (2.4%) of design area, most of it buffers from repair_design on the longer nets. The flow now
uses wirelength-driven global placement (``global_place_args`` in
``flow/octans_encap/setup.tcl``), in CI and in the full flow alike, so that CI checks the same
database that the later stages start from. Timing-driven placement should be tried again if the
placed slack or the area of the hold buffers comes under pressure.

CI time
-------

``make ci-flow FLOW_BUILD=build/flow/ci`` from an empty folder, on 8 threads, on the current RTL,
while other jobs shared the machine:

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - synthesis
     - 3 min 38 s
   * - floorplan, scan flops, power grid
     - 0 min 34 s
   * - global placement and scan chains
     - 2 min 5 s
   * - flow checks on the three SDC files, floorplan check
     - 3 min 5 s
   * - ``signoff run --early``
     - 10 min 37 s
   * - total
     - 20 min 1 s

The flow's own part, through global placement and its checks, takes 9 min 22 s. The rest is the
early sign-off run, and most of that is one audit: in shift mode each of the 1,005 functional and
scan ports that a ``set_max_delay`` bounds is traced on its own, which took about eight and a half
minutes (the functional mode, where 35 ports are bounded, took two). The early run passed:

::

  PASS  exceptions   3 of 3 items passed, 634 s
  PASS  constrained  19 of 19 items passed, 636 s
  PASS  sdc          23 of 23 items passed, 637 s
  SIGNOFF PARTIAL octans_encap (not signed off): 5 passed; not run: design, bench, ...

So CI misses the 15-minute aim by about five minutes, all of it in the early run. The functional
ports need a bound in shift because the specification gives them no budget in that mode. We did not
find a cheaper form that sign-off accepts in the time available.
