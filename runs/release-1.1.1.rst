Run release-1.1.1: the layout of the reset and shift-mode repairs
=================================================================

Two repairs change what the release is built from. The reset synchronizers now hold their input
inactive in test mode, so a reset pulsed while ``test_mode`` is 1 clears no flop (review row T1),
and the shift-mode SDC leaves ``scan_en`` free, so sign-off and the hand-off shift view time the
registers behind the clock gates (row T2). The RTL change moves synthesis, so the block was laid
out again from synthesis, once for both, with the flow on ``main``: the clock spine routed first and
the late repairs to their wider margins (``runs/spine-first.rst``). Release 1.1's functional ECO
was applied to the new base by the same stage and patch.

How the run was made
--------------------

- A clean clone of commit 98719f5 at ``/work/octans-encap``, with ``build/`` linked to a new, empty
  folder under /var/cache, on a new machine of the same kind (15 cores, 47 GB).
- ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record``, started at 18:38 UTC.
- Commits that change no stage's input were pulled into the clone while it ran: the bench's new
  test, the documents, the interface specification in the ECO's patch, the flow checks' bad case and
  the sign-off configurations' ``scan_en`` budget (21348e0 at 19:02 and e3ea66a at 19:32, during
  global route).
- The make stopped at 21:17, after 2 h 19 min, in the routed repair's func step, where the detailed
  router found a pin without access point::

      [ERROR DRT-1231] Pin u_merge.opt_area\[394\]$_DFF_P_/SE does not have access point
      Error: route_fix.tcl, 134 DRT-1231

  The pin is the scan enable of a merge-unit flop, on ``net4608``, a 12-pin branch of the scan
  enable tree. d6a5057 reruns such a step with the wires of that instance's signal nets removed too, up to four
  times, and f145495 does the same in the functional ECO's routed steps. The same command, started
  again in the same build at 21:22 at d6a5057 (f145495 pulled in at 21:24), rebuilt nothing before
  the routed repair. Its second attempt of the func step routed clean::

      route_fix func: no access point for u_merge.opt_area\[394\]$_DFF_P_/SE, attempt 2 routes its instance's nets again
      repair by new cells, func mode: 26 cells new or resized, 56 nets routed again, 0 violations

Stages
------

Synthesis gives 67,816 cells (67,813 before the change: the three OR gates at the synchronizers'
inputs and their buffers). Floorplan, outline, regions and scan chains are as in release 1.0.1: core
369.792 x 90.720 um, utilization 47.7%, 16 chains of 749 to 750 flops with 2 lockup latches.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - stage (SS setup; FF hold; ps)
     - core_clk setup
     - func hold at FF
     - shift hold at FF
   * - placed, placement parasitics
     - +1.0
     - (ideal clocks)
     - (ideal clocks)
   * - tree stage, after repair
     - -0.6 on 6 endpoints
     - +3.6
     - +4.7
   * - global route, before repair
     - -32.5 on 132 endpoints
     - -15.0 on 56 endpoints
     - +4.9
   * - global route, after repair
     - +2.8
     - +12.2
     - +15.0
   * - detailed route, before any routed repair, extracted
     - -16.8 on 10 endpoints
     - +4.5 (cfg_clk)
     - -26.0 on 120 endpoints
   * - final, extracted (flow's own report)
     - +10.3
     - +8.1
     - +8.1

The routed repair added 26 cells in func and 157 hold cells in shift (314 nets routed again), and the
routed ECO swapped 265 cells for setup and 14 for slew. Every detailed route ended with no violation.
The tree stage's core_clk skew is 57.2 ps. The spine nets are within 8.4% of their pin spread after
detailed route. One of them, ``core_clock_spine_2_3_net``, lost its wire in the global-route stage
and was routed again by the detailed router (47.6 um, +4.6%); its cause was not found. The routed
skew was not measured.

Sign-off
--------

``signoff run signoff/octans_encap.toml --record`` in the make::

    SIGNOFF FAIL octans_encap (not signed off): 26 passed; failed: crossings, electrical, rebuilt, goals; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0.1 / 1.1
     - release-1.1.1
   * - setup at SS, func
     - +2.2 ps
     - +10.3 ps
   * - hold at FF, func
     - +4.9 ps
     - +8.1 ps
   * - hold at FF, shift
     - +1.9 ps (gated registers not timed)
     - +8.1 ps (every register timed)
   * - timed endpoints
     - 52,273
     - 64,908
   * - synthesized cells
     - 67,813
     - 67,816
   * - cell area
     - 11,180.8 um2
     - 11,220.3 um2

- ``goals``: both margin goals are met (setup_slack_ns 0.010279, hold_slack_ns 0.008107). The check
  failed only because their pending rows were still listed, and they are now removed.
- ``rebuilt``: the committed views were release 1.0.1's. This run's base views are now committed.
- ``crossings``: ``unlisted/shift``, 2,206 crossings from the functional inputs, asynchronous in
  shift, to registers on scan_clk. With scan_en held at 1 they were hidden behind the clock gates.
- ``electrical``: 22 pins over the slew limit at SS (worst 0.403 ns against 0.32), the SE pins of
  the clock gates in ``u_merge.u_stage3_gate`` on the scan enable tree. A constant net was not
  judged before. The routed repair made two drivers larger and the routed ECO swapped 14, and 22
  pins remained.
- The bench passed 18 of 18 items, with the test-mode reset episodes in ``full_option``.

Project checks in the make: check-back, check-back-bad, check-floorplan, check-scan, four-state and
check-views-bad passed; check-views failed, on the port-timing and view checks of the new views
against the flat timing (not read in detail).

The ECO stopped after its incremental route, at the line that prints its goals, which did not read
the ``min`` goals (``KeyError: 'max'``). That line is mended at d4a640f. The ECO's final database, views
and sign-off were not made.

Not run
-------

The "before" shift figures with the old SDC on this layout, the routed skew, ``make spine-places``,
stage checksums beyond the make's own, the ECO after its route, its sign-off, and
``signoff run --release``.
