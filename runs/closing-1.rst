Closing run closing-1
=====================

How the run was made
--------------------

``make signoff FLOW_THREADS=12`` ran on a clean clone of commit eeda4a3 with ``build/`` linked to an
empty folder under /var/cache, from synthesis to GDS, the views, the sign-off command and the project's
checks (2 h 50 min). It is the first whole run with the spine and the gate copies (``runs/tree-spine.rst``),
the fixed outline, the slew margins at global route and the checks that read only the final database.
Its routed ECO could swap neither flops nor the HB delay cells, and it left two setup endpoints and 77
slew pins at SS. The ECO change (commit 18f505a) and the pending list (ec759e3) were then pulled into
the same clone, and ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` ran again in the same build.
Every stamp hashes its inputs' content, so that second make reran the routed ECO and everything after
it, and no stage before it: synthesis, floorplan, placement, the trees, global route and detailed
route are those of the first make (this is also the resumed run of review row C4). The figures below
are from the second make unless a row names the first. Timing through the SRAMs, power and IR drop rest
on the macros' typical-only views and stated powers, and are estimates.

Front end and trees
-------------------

Synthesis gave 67,813 cells, as at 18044df. The floorplan at the fixed outline (core 369.792 x
90.720 um, die 378.432 x 99.360 um, 37,601 um2) is identical to that of ``signoff-5``, with a starting
utilization of 47.7% measured as the floorplan check measures it. The trees, global route and their
repairs gave the figures of ``tree-2`` to the digit (``runs/tree-spine.rst``): at global route, setup
-0.4 ps on one endpoint and hold +11.7 ps at FF in func, +15.0 ps in shift, no overflow.

Detailed route ended clean after pass 16 in 64 minutes at a peak of 30.4 GB (31,064 violations after
pass 0, 7,747 after pass 1, 90 after pass 10, 2 after pass 15).

Routed ECO
----------

The first make's ECO moved two cells to a faster flavour and left two setup endpoints at -8.9 ps at
SS: the north inputs ``fp_axis_tdata[169]`` and ``[156]`` into ``u_ingress.g_frame[0]``'s frame buffer,
each through three HB4xp67 delay cells placed for hold, with 113 ps of hold to spare at FF. Sign-off
found 77 pins over the slew limit at SS (worst 0.371 ns, ``u_merge.c1361_/A1``), on nets driven by the
merge unit's SDFHx1 scan flops. Both are causes that a flavour swap can reach once the barred cells
may change flavour. The second make's ECO::

    slew round 1: 77 pins over the limit, 9 drivers faster
    slew after: 0 pins over the limit, 9 drivers swapped in all
    setup round 1: 2 failing endpoints, worst -16.2 ps, 8 cells faster
    setup after: 0 failing endpoints, worst 0.0 ps, 8 cells swapped in all
    hold_func after: 0 failing endpoints, worst 0.0 ps, 0 cells swapped in all
    hold_shift after: 0 failing endpoints, worst 0.0 ps, 0 cells swapped in all
    check: 0 failing setup endpoints, worst 0.0 ps, 0 hold swaps undone

Results
-------

The sign-off command's verdict, from the second make::

    SIGNOFF PASS octans_encap: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

Lock was not applicable because the run's clone has no lock beside it; ``record`` wrote
``runs/signoff.csv``. The first make's verdict was SIGNOFF FAIL: slack (the two setup endpoints) and
electrical (77 slew pins) were open, and clocks and record failed on a stale pending row and on the
figures of ``signoff-5``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-5``
     - ``closing-1``
   * - setup at SS, func (ps)
     - +2.1
     - +0.9 (-8.9 on 2 endpoints before the second ECO)
   * - hold at FF, func and shift (ps)
     - -7.0 and -7.0
     - +8.0 and +7.3
   * - slew over 0.32 ns at SS (pins)
     - 136, worst 0.395 ns
     - 0 (77 before the second ECO)
   * - clock slew at TT (ps, at most 60)
     - 80.8
     - 30.8
   * - core_clk insertion SS / TT / FF (ps, at most 350)
     - 420.5 / 340.3 / 299.1
     - 354.1 / 282.3 / 245.2
   * - core_clk skew SS / TT / FF (ps, at most 80)
     - 92.7 / 84.2 / 81.2
     - 52.7 / 43.3 / 38.7
   * - cfg_clk insertion at SS (ps)
     - 395.7
     - 341.2
   * - core/cfg skew at the crossings, SS / TT / FF (ps)
     - 38.7 at SS
     - 46.9 / 49.9 / 53.5
   * - clock sinks over 30 um from their driver
     - not checked (77 um at ``u_store.u_bank5.macro_we``)
     - 0 (27.5 um at most)
   * - hold buffers (share of standard-cell area)
     - 5.46%
     - 3.41% (3,735)
   * - SLVT (share of cells)
     - 10.9%
     - 11.2% of 78,721
   * - cell area (um2)
     - 11,421
     - 11,187
   * - static IR drop, worse rail (estimate)
     - 2.50%
     - 2.38% (16.6 mV, VSS)
   * - power at TT on the workload (estimate)
     - 82.0 mW
     - 84.6 mW

The project's checks in the second make: the floorplan check, the scan chains and the shift
simulation (16 chains, 1,006 shift cycles, 0 mismatches), the four-state simulation, the hold-buffer
and SLVT checks, the view checks and every check's bad case pass. The clock-tree check fails at SS on
insertion alone::

    SS       core_clk   10223        354.1        301.3      52.7
    FAIL insertion core_clk SS: 354.1 ps at u_merge.pack_meta[9]$_DFF_P_/CLK, over 350

The routed tree read 2.1 ps under its estimate at the tree stage (356.2 ps with placement parasitics).

The hand-off views of the second make are committed under ``views/``, and ``signoff run --only
rebuilt`` on this build finds each equal to the committed copy (8 of 8).

Left open
---------

Core_clk's insertion delay at SS, 354.1 ps against 350, is the one open item, in
``signoff/pending``. 277 registers are over 350 ps, behind 25 gate copies in the merge unit; the spine
takes 173 ps from the multiplexer to the taps and the region trees four stages more. The attempts on
it are the twelve trees of ``runs/tree-spine.rst`` (spine depth and regions, gate copies of other sizes,
gates moved up a level, cluster sizes, the balance window, the root buffer and the port buffer); none read under 356 ps at
the tree stage. A routed ECO cannot reach it, since every buffer and gate on the path is already SLVT
and the largest of its kind. The next change is before the trees: fewer stages below the taps, for
example gate copies driven straight from the region tree's second level, judged at the tree stage.

Not run: the sign-off's ``faults`` (no fault is listed) and ``levels`` (one flat level). The drc check
ran the kit's deck on the whole layout once (258 rules).
