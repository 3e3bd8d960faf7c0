Closing run closing-2
=====================

How the run was made
--------------------

``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record`` ran on a clean clone of commit cd487a0 with
``build/`` linked to an empty folder under /var/cache, from synthesis to GDS, the views, the sign-off
command and the project's checks (2 h 45 min, the first make). It is the first whole run with the
tree of cd487a0: the core_clk multiplexer at the centre of the core, no placement buffer on the clock
ports, and the tree builder's buffers beside each tap merged into it (``runs/tree-spine.rst``, second
round). Its sign-off verdict was SIGNOFF FAIL on hold at FF, three slew pins and the views of
``closing-1``. The routed repair by new cells (commits bdeb93e and 5341961, ``flow/lib/route_fix.tcl``)
was then pulled into the same clone, and the same ``make signoff`` ran again in the same build (the
second make). Every stamp hashes its inputs' content, so the second make ran the new stage after
detailed route and everything after it, and no stage before it: synthesis, floorplan, placement, the
trees, global route and detailed route are those of the first make. Timing through the SRAMs, power
and IR drop rest on the macros' typical-only views and stated powers, and are estimates.

Front end, trees and global route
---------------------------------

Synthesis gave 67,813 cells and the floorplan the fixed outline with 47.7% starting utilization, as in
``closing-1``; the placed database is that of ``closing-1`` (no input of placement changed). The tree
stage gave the trial's tree to the digit: 12 buffers merged into the taps, 77 leaf delay cells, no
sink over 30 um from its driver.

.. list-table:: Global route, func at SS for setup and FF for hold (route parasitics, 5% OCV)
   :header-rows: 1

   * - figure
     - ``closing-1``
     - ``closing-2``
   * - setup at SS before repair (ps)
     - -44.8 on 145 endpoints
     - -32.6 on 118 endpoints
   * - setup at SS after repair (ps)
     - -0.4 on 1 endpoint
     - +16.1
   * - hold at FF before repair, func (ps)
     - -15.5 on 126 endpoints
     - -12.4 on 85 endpoints
   * - hold at FF after repair, func and shift (ps)
     - +11.7 and +15.0
     - +14.6 and +15.0
   * - slew and capacitance repair
     - 115 nets, 253 buffers
     - 112 nets, 247 buffers

Global route left no overflow. Detailed route ended with no violation after its pass 12 (30,579
after pass 0) in 57 minutes at a peak of 29.7 GB.

The first make's routed ECO and verdict
----------------------------------------

::

    slew round 1: 112 pins over the limit, 16 drivers faster
    slew round 2: 6 pins over the limit, 2 drivers faster
    slew round 3: 3 pins over the limit, 0 drivers faster
    slew after: 3 pins over the limit, 18 drivers swapped in all
    setup round 1: 6 failing endpoints, worst -13.2 ps, 29 cells faster
    setup after: 0 failing endpoints, worst 0.0 ps, 29 cells swapped in all
    hold_func round 1: 160 failing endpoints, worst -13.6 ps, 135 cells slower
    hold_func round 2: 122 failing endpoints, worst -10.7 ps, 7 cells slower
    hold_func round 3: 115 failing endpoints, worst -10.7 ps, 0 cells slower
    hold_func after: 115 failing endpoints, worst -10.7 ps, 142 cells swapped in all
    hold_shift after: 0 failing endpoints, worst 0.0 ps, 0 cells swapped in all
    check: 0 failing setup endpoints, worst 0.0 ps, 0 hold swaps undone

    SIGNOFF FAIL octans_encap (not signed off): 26 passed; failed: slack, electrical, rebuilt;
    not applicable: frozen, antenna, levels, faults, record

- slack: hold at FF in func, -10.7 ps on 115 endpoints: ``fp_desc_tdata`` (51) and ``xp_desc_tdata``
  (60) into the head buffers of ``u_ingress.g_desc[0]`` and ``g_desc[1]``, and four ``xp_axis_tdata``
  bits into ``u_ingress.g_frame[1]``'s frame buffer. Each path already ran through an HB4xp67 and an
  input buffer in RVT, the slowest flavour, so no swap was left. The capturing registers sit under
  taps 2 and 3, and at FF their clock came 64 ps after the mean arrival that the input budget counts
  from. The routed spine is later in the west than estimated: at FF (late arrival) taps 0, 1 and 4 to 7
  are clocked at 135.4 to 151.1 ps and taps 2 and 3 at 169.7 and 160.3 ps, because the routed
  nets of ``core_clock_spine_1_0`` (25.1 fF against 17.4 fF for its eastern twin) and
  ``core_clock_spine_2_1`` (14.3 fF against 7.4 to 9.1 fF for the other three) carry about 40 um of
  wire more each, over the merge unit, the densest part of the core. Global route's parasitics did
  not show it: hold there was +14.6 ps after repair.
- electrical: three clock-gate test-enable pins in ``u_merge.u_stage3_gate`` at 0.3227 ns against
  0.32 ns at SS, on a net of 39 pins whose driver (a BUFx12f) was already SLVT.
- rebuilt: the committed views were those of ``closing-1``.
- record: written, not compared.

The project's clock-tree check on the first make's routed database passed at every corner::

    SS       core_clk   10223        323.2        247.8      75.4
    SS       cfg_clk      350        298.7        260.3      38.4
    SS       tx_clk      1435        167.2        123.0      44.2
    SS       core/cfg     604        311.4        260.3      51.1
    TT       core_clk   10223        264.0        198.8      65.2
    TT       core/cfg     604        253.4        198.9      54.4
    FF       core_clk   10223        233.9        173.4      60.5
    FF       core/cfg     604        224.0        165.9      58.1

The routed insertion came out 3.9 ps over the tree-stage estimate at SS (319.3 ps) and the skew 16.9 ps
over it (58.5 ps), where ``closing-1``'s tree came out 2.1 ps under: the spine's western half.

The second make: routed repair by new cells, then the ECO
---------------------------------------------------------

The routed repair (``flow/lib/route_fix.tcl``, 28 minutes) read the extracted parasitics at SS and FF
in func mode. Its slew step found 112 pins over the limit at SS, gave three drivers the next larger
buffer, among them the BUFx12f of the test-enable net (112, 70 and 66 pins over in three rounds; the
rest are driven by flops and gates, which the ECO's flavour swaps then took). Hold repair at FF to 5 ps
found 223 endpoints and inserted 145 hold cells. The 147 new and resized cells were legalized with every
other cell locked (at most 6.8 um of displacement); none of the nets they touch had a wire left to
remove when the stage came to it, and detailed route then routed them with every other wire kept:
383 violations after its pass 0, none after pass 3, in 20.6 minutes at a peak of 33.5 GB.

The routed ECO that followed::

    slew round 1: 66 pins over the limit, 14 drivers faster
    slew round 2: 2 pins over the limit, 1 drivers faster
    slew after: 0 pins over the limit, 15 drivers swapped in all
    setup round 1: 6 failing endpoints, worst -13.0 ps, 29 cells faster
    setup after: 0 failing endpoints, worst 0.0 ps, 29 cells swapped in all
    hold_func after: 0 failing endpoints, worst 0.0 ps, 0 cells swapped in all
    hold_shift after: 0 failing endpoints, worst 0.0 ps, 0 cells swapped in all
    check: 0 failing setup endpoints, worst 0.0 ps, 0 hold swaps undone

Routed timing with the extracted parasitics (the flow's report, 5% OCV)::

    corner   clock          wns_ps       tns_ps  failing     whs_ps       ths_ps  failing
    ss       core_clk          0.9          0.0        0       31.4          0.0        0
    tt       core_clk        181.3          0.0        0       21.9          0.0        0
    ff       core_clk        232.7          0.0        0        5.2          0.0        0
    ff       scan_clk       2165.3          0.0        0        0.4          0.0        0

The sign-off verdict of the second make was SIGNOFF FAIL on ``rebuilt`` alone (28 passed): the
committed views were still those of ``closing-1``. Its views and ``runs/signoff.csv`` (written by
``--record``) were committed as ae3f4be, with ``signoff/pending`` empty. Every project check passed
(below).

The release verdict
-------------------

With the views and the record committed (ae3f4be) and ``signoff/pending`` empty, ``make signoff
FLOW_THREADS=12 SIGNOFF_ARGS=--release`` ran in the same clone and build. It rebuilt nothing, since no
stage's inputs had changed, and ran the sign-off command and the project checks::

    SIGNOFF PASS octans_encap: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` found the 8 committed views equal to the build's, ``record`` the figures within 2% of
``runs/signoff.csv``, and ``lock`` the locked limits equal. Just before it, a ``make -n signoff`` in the
same clone ran the sign-off command once more (make runs a recipe line that calls make even under
``-n``) and removed the scan checks' copy of the final database; its output was not kept, the release
make copied the database again, and no stage database changed.

.. list-table::
   :header-rows: 1

   * - figure
     - ``closing-1``
     - ``closing-2``
   * - setup at SS, func (ps)
     - +0.9
     - +0.9 (-13.0 on 6 endpoints before the ECO's swaps)
   * - hold at FF, func and shift (ps)
     - +8.0 and +7.3
     - +5.2 and +0.4
   * - hold at TT and SS, func (ps)
     - +14.5 and +25.2
     - +12.7 and +24.0
   * - slew over 0.32 ns at SS (pins)
     - 0
     - 0 (3 after the first make)
   * - clock slew (sign-off, ps, at most 60)
     - 30.8
     - 45.7
   * - core_clk insertion SS / TT / FF (ps, at most 350)
     - 354.1 / 282.3 / 245.2
     - 323.4 / 264.2 / 234.1
   * - core_clk skew SS / TT / FF (ps, at most 80)
     - 52.7 / 43.3 / 38.7
     - 75.4 / 65.2 / 60.5
   * - cfg_clk insertion SS / TT / FF (ps)
     - 341.2 at SS
     - 298.8 / 233.2 / 198.5
   * - core/cfg skew at the crossings, SS / TT / FF (ps)
     - 46.9 / 49.9 / 53.5
     - 51.5 / 54.9 / 58.6
   * - clock sinks over 30 um from their driver
     - 0 (27.5 um at most)
     - 0 (27.5 um at most)
   * - hold buffers (share of standard-cell area)
     - 3.41% (3,735)
     - 3.37% (3,697)
   * - SLVT (share of cells)
     - 11.2% of 78,721
     - 11.1% of 78,686
   * - cell area (um2)
     - 11,187
     - 11,180
   * - static IR drop, worse rail (estimate)
     - 2.38% (16.6 mV)
     - 2.39% (16.7 mV)
   * - power at TT on the workload (estimate)
     - 84.6 mW
     - 84.8 mW

The project's checks in the second and third makes: the floorplan check, the clock-tree check at SS,
TT and FF, the hold-buffer and SLVT checks, the scan chains and the shift simulation (16 chains of 749
to 750 flops, 2 lockup latches, 1,006 shift cycles, 0 mismatches), the four-state simulation, the view
checks (pins against the RTL, each Liberty view with the LEF in a top, GDS labels, port timing within
5 ps of the flat run at every corner) and every check's bad case pass.

Left open
---------

Nothing is in ``signoff/pending``. What is thin or not yet at its cause:

- The routed spine: its western half came out later than estimated (``core_clock_spine_1_0`` and
  ``core_clock_spine_2_1`` carry about 40 um of wire more than their twins), which raised core_clk's
  skew at SS from 58.5 ps at the tree stage to 75.4 ps routed, against 80, and cost hold on the north
  inputs that the routed repair then mended with new cells. The spine nets have no layer range or rule
  of their own; giving them one before global route is the next change (review row C6).
- Setup at SS has 0.9 ps left and shift hold at FF 0.4 ps, both after the routed ECO.
- The verdict comes from three makes in one build (above); a single clean-checkout ``make signoff`` of
  ae3f4be has not been run.
- Not run: the sign-off's ``faults`` (no fault is listed) and ``levels`` (one flat level).
