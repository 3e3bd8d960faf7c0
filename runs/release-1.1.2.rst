Run release-1.1.2: the reset and shift-mode repairs signed off
==============================================================

Run ``release-1.1.1`` laid the block out for both repairs, but its sign-off failed on two items that
the repairs had brought to light. With ``scan_en`` free in shift, the functional inputs reach the scan
flops on scan_clk, and the scan enable tree, no longer a constant, was judged for slew. This run
mends both and makes the layout again from that run's detailed route.

Causes and fixes
----------------

``crossings`` listed 2,206 shift-mode crossings from 22 functional inputs to registers on scan_clk.
The shift SDC bounds those inputs by a maximum delay of one scan_clk period and sets no hold relation
for them, so sign-off takes them as asynchronous, and the clock gates had hidden the paths while
``scan_en`` was held at 1. In shift the tester holds
them steady and they reach each scan flop only through the data input that ``scan_en`` deselects.
Both sign-off configurations now list them in one ``[[crossing]]`` of scheme ``other`` for the
shift mode alone (1a5686b). ``signoff run --only crossings`` on release-1.1.1's netlist then passed
10 of 11 items, the eleventh being the stale pending row.

``electrical`` found 22 pins over the slew limit at SS, worst 0.403 ns against 0.32::

    u_merge.u_stage3_gate.u_cell_12/SE      0.320000    0.402894   -0.082894 (VIOLATED)
    u_merge.c9979_/A                        0.320000    0.335690   -0.015690 (VIOLATED)

Nineteen were clock-gate SE pins on ``net4501``, where a BUFx24, the largest buffer, drove 40
scan-enable pins spread over 70 by 75 um of the merge unit. The other three were inputs driven by
SDFHx1 scan flops, which the platform bars from sizing. The routed repair could only try a larger
buffer, and the routed ECO a faster flavour, so both left them. The routed repair now gives a driver
that has no larger buffer its next drive strength (a scan flop may take SDFHx2, which has the same
pins), and splits the loads of the largest buffer by place among new BUFx12f cells, one for each
group of loads about 40 um across (1a5686b)::

    slew after: 43 pins over the limit, 11 drivers stronger, 1 nets split among 4 buffers

How the run was made
--------------------

- A clean clone of 1a5686b at ``/work/octans-encap``, with ``build/`` linked to a copy of run
  release-1.1.1's build. Every stage's stamp hashes its inputs' content, so the make started at the
  routed repair and reused synthesis through detailed route as they were.
- ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record``, started at 04:12 UTC.
- Commits that change no stage's input were pulled in while it ran: the removal of the pending rows
  for crossings (6d74d2b) and slew (ad1a11d), and then this run's base views (78cbbe7).
- The base's views were copied into the clone when the make reached its stage checksums, before its
  sign-off read them, so that ``rebuilt`` compares them with themselves.
- The func step of the routed repair stopped once more on the pin without access point that had
  stopped release-1.1.1, and its second attempt routed clean, as there.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0.1
     - release-1.1.1
     - release-1.1.2
   * - setup at SS, func
     - +2.2 ps
     - +10.3 ps
     - +10.2 ps
   * - hold at FF, func
     - +4.9 ps
     - +8.1 ps
     - +8.2 ps
   * - hold at FF, shift
     - +1.9 ps, gated registers untimed
     - +8.1 ps
     - +8.1 ps
   * - timed endpoints
     - 52,273
     - 64,908
     - 64,908
   * - pins over the slew limit, SS
     - 0 (scan enable constant)
     - 22, worst 0.403 ns
     - 0, worst 0.319 ns
   * - shift-mode crossings unlisted
     - 0 (hidden)
     - 2,206
     - 0
   * - cell area
     - 11,180.8 um2
     - 11,220.3 um2
     - 11,221.5 um2
   * - sign-off
     - PASS
     - FAIL, 26 passed
     - PASS, 30 passed

Before any routed repair the detailed route gave -16.8 ps on 10 setup endpoints at SS and -26.0 ps
on 120 shift hold endpoints at FF, as in release-1.1.1, since the database is the same. The routed
repair added 41 cells in func and 157 hold cells in shift (108 and 314 nets routed again), and the
routed ECO swapped 275 cells for setup. Every detailed route ended with no violation.

Sign-off
--------

``signoff run signoff/octans_encap.toml --record`` in the make::

    SIGNOFF PASS octans_encap: 30 passed; not applicable: frozen, antenna, levels, record

It wrote ``runs/signoff.csv`` for the base. Hold is +25.6, +12.9 and +8.2 ps in func and +40.8, +22.3
and +8.1 ps in shift at SS, TT and FF. The clock slew is at most 34.8 ps and the scan_clk port skew
71.8 ps. IR drop is 2.42% on VSS, power 84.8 mW at TT (an estimate, on the macros' stated power).

Project checks on the base: check-back passed (routed core_clk insertion 305.0 ps and skew 64.3 ps at
SS, 248.5 and 55.7 at TT, 220.8 and 53.5 at FF; core/cfg skew at 604 crossing registers at most 52.2
ps; hold buffers 3.76% of the cell area; SLVT 10.4% of cells), and check-back-bad failed on each of
its bad cases as it must.

Project checks in the make, besides: check-floorplan, check-scan (16 chains, shift simulation with 0
mismatches over 1,006 cycles), four-state and check-views-bad passed. check-views failed on the
hand-off func SDC alone: every view pin, read, label, OCV and scan check passed, and so did the
shift SDC, but 844 port slacks of the func SDC differ from the flow SDC's by 1.16 ps at SS and 1.01
ps at FF, against the check's 1 ps::

    FAIL slack: fp_axis_tlast hold slack 131.44 ps with the hand-off SDC, 132.60 ps with the flow SDC
    hand-off SDC check func SS: 844 failures

The hand-off SDC keeps one reference register for core_clk at all three corners, since OpenSTA has
one reference pin for a budget. Sign-off picks the register nearest the mean arrival at each corner,
and on this layout the best common register lies within 1.16 ps of those picks (0.22 ps in release
1.0.1), as its comment in the func SDC stated. It is mended after the run (below).

Functional ECO
--------------

The make then applied release 1.1's ECO to the new base. Its routed steps met hold, but left one of
its own paths short of setup at SS::

    Startpoint: xp_desc_tvalid (input port clocked by core_clk)
    Endpoint: u_ingress.frame_source$_DFF_P_
                                  -0.2   slack (VIOLATED)

The path runs through the ECO's copied gates and five release gates of RVT, and the ECO had no setup
step after its route, where the release has its routed ECO. The make was stopped there, before the
ECO's sign-off. b7a00bf adds ``flow/lib/eco_setup.tcl``: after the ECO's hold steps, the database is
extracted again, and every cell on a path under 10 ps at SS takes the next faster flavour. On a copy
of the ECO's database it swapped 18 cells and gave +10.4 ps. ``make eco-signoff FLOW_THREADS=12
SIGNOFF_ARGS=--record`` at b7a00bf in the same build then made the ECO again with the new step.

The ECO's steps, as the make reported them::

    netlist: 79 cells added (73 copied, 4 registers, 2 port buffers), 22 removed, 125 nets touched
    route: 128 nets routed again (44 had wires), 0 violations after detailed route
    ECO: 82 cells added, 22 removed, 0 resized; own paths' hold repaired to 6 ps at FF in func and 6 ps in shift
    routed setup, func mode, SS, the ECO's extracted parasitics: 18 cells one flavour faster, 0 endpoints under 10 ps after

``signoff run signoff/octans_encap_desc_framing.toml --record`` in the make::

    SIGNOFF PASS octans_encap_desc_framing: 30 passed; not applicable: antenna, levels, faults, record

Setup is +10.4 ps at SS. Hold at FF is +8.1 ps in func and in shift; at SS and TT it is +40.8 and
+22.2 ps on core_clk. 64,928 endpoints are timed, the cell area is 11,227.4 um2 and power 84.8 mW (an
estimate). The make's checkout was not kept, so its rows of ``runs/signoff.csv`` were written again
by the same command, with an ``--out`` of its own, on the same build at b7a00bf with the ECO's views
in the tree: SIGNOFF PASS with the same 17 figures. Views and rows are committed as fa6a6ba.

.. list-table:: The ECO, against release 1.1's (``runs/signoff.csv`` before and after fa6a6ba)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release-1.1.2
   * - setup at SS
     - +0.5 ps
     - +10.4 ps
   * - hold at FF
     - +1.8 ps
     - +8.1 ps
   * - timed endpoints
     - 52,289
     - 64,928
   * - timing exceptions
     - 24
     - 23
   * - cell area
     - 11,186.5 um2
     - 11,227.4 um2

Project checks on the ECO's database (``make eco-checks`` in the make): check-back (core_clk 305.1 ps
and 64.3 ps at SS; core/cfg skew at most 52.3 ps; hold buffers 4,132, 3.76% of the cell area; SLVT
10.5% of 79,174 cells), check-floorplan (its utilization item skipped, since the ECO has no placement
stage), check-scan (16 chains of 749 to 753 flops, 11,994 in all, 0 mismatches over 1,009 shift
cycles), check-views and four-state passed. The ECO's hand-off func SDC agrees with the flow SDC
within 0.21 ps at SS and FF, so the base's check-views miss above is not seen here.
check-views-bad and check-back-bad are not part of ``make eco-checks`` and were not run on it.

Databases
---------

Stage databases by MD5 and size in bytes (``make stage-checksums``, ``make eco-stage-checksums``).
Base::

    synth.v                  04e7eb68d97ecc77b52f1846937baa32      9,187,512
    floorplan.odb            224b1ea599d03e9b4a8f87836469df99     44,437,206
    global_place.odb         aaaf163c5322fa4a6ff4a87f1e867f08     44,437,716
    place.odb                99610729f6ae468aa34322dca9558b70     46,571,831
    cts_spine.odb            f236ba49eb1b8678fa9dd35192a75f95     56,816,115
    cts_tree.odb             dd5ed9ae159221ae23a02cd21ab78894     57,163,944
    cts.odb                  47c649a4a67dde5cc0b4c2899d77d37e     57,965,891
    cts_shift.odb            094088d43ab9ca8e90344f6be9b27c80     57,537,269
    global_route.def         c07f23abe6c5892063cc69fa90c45e2f     30,736,359
    global_route.guide       be8b4d32bfe37cb07ae6213e164c43ab     24,708,908
    route.odb                5325eb8a8733cb423c117320cf6ce150    138,670,774
    route_fix.odb            43534a8ae2849f4d3a0b83c6f6f470b4    139,112,419
    route_eco.odb            ee648344e705e8684d952384887b4761    139,112,631
    final.odb                82c4545bd0780928e2acee84489dea3b    224,504,264
    final.gds                7ef74df2d9c04500608e9177b49de331    146,902,384
    views/octans_encap.v     8d835557a2f6405924f148b8920e76c2     12,286,702

ECO::

    synth.v                  f8359e562f3ef4a134648da7a1860adc      9,205,336
    eco_netlist.odb          ba00a1da5cc606f4227f469b10d287a6    153,071,213
    eco_func.odb             e9cbcd9afea951d0444552edcfdabc7b    153,072,206
    eco_route.odb            cdacaadd612279d021b402cf32dae836    153,319,802
    eco_routed_func.odb      cdacaadd612279d021b402cf32dae836    153,319,802
    route_eco.odb            537cb8d8d767aea1889f90f3f04f3c2b    153,319,886
    final.odb                2697baa01967601d4da5b3381e59269f    224,730,919
    final.gds                d3e571a2257e1f08f5321ad4d4d1af44    147,024,938
    views/octans_encap.v     c663a8f7be64ed6764dcab866dd8d104     12,291,390

Bench after the run
-------------------

The base's sign-off drew 30 mutants and 20 in control logic, and caught 29 and 18. The new survivor
holds ``test_mode`` at 0 in the cfg reset synchronizer's ``rst_n_logic``. ``full_option`` now reads
and writes ``ID`` in test mode with ``cfg_rst_n`` held low (e3327b2), which the interface
specification allows, and fails on that mutant with 3 errors (a ``[[fault]]`` case). ``signoff run
--only lock,bench,faults,gatesim`` on this run's database at e3327b2 passed all four, among them 24
gate-level runs.

Hand-off SDC after the run
--------------------------

An SDC gives each port's ``-max`` and ``-min`` budgets apart, and sign-off counts the ``-max`` budget
from the reference register's late arrival and the ``-min`` budget from its early one. The hand-off
SDC had moved both by one offset, the middle of six differences (late and early at three corners),
so that the early-to-late spread of the chosen register, which grows with its insertion delay, counted
against the 1 ps. ``flow/lib/handoff_sdc.tcl`` now chooses the register whose three late differences
and three early differences each spread least, and moves the ``-max`` and ``-min`` budgets by their
own middles (0020841). A first scratch attempt moved output budgets by the opposite side's offset, and
the check failed on them by about the difference of the two offsets (3.8 ps at FF on the north ready
outputs): an output's ``-max`` budget counts from the late arrival too, as an input's does.

The four hand-off SDCs were written again by that script on this run's final databases (the recipe
of ``make handoff-sdc``, called directly at ``FLOW_THREADS=12``, so that no stage stamp changed).
The core_clk reference of the base's func SDC moved from ``u_merge.meta_size[6]`` (one offset of
-4.76 ps, within 1.16 ps) to ``u_inserter.skid_data[192]`` (-8.17 ps late and -4.95 ps early, within
0.85 ps). Then, at 0020841, on the same databases:

- ``make check-views``: every item passed. The hand-off SDC's worst port against the flow SDC is
  -0.85 ps (func, SS, hold at ``fp_axis_tdata[33]``), +0.61 ps at FF, and within 0.23 ps in shift.
  ``make check-views-bad`` failed on each bad case, as it must.
- ``make eco-checks``: check-back, check-floorplan, check-scan, check-views and four-state passed.
- ``signoff run --record`` of both configurations, each with an ``--out`` of its own: **SIGNOFF
  PASS**, 30 checks each, and ``runs/signoff.csv`` came out as committed. The base's run is the first
  whole sign-off of this layout with the test-mode ID read in the bench: bench 18 of 18, faults 2 of
  2, gatesim 24 of 24, and 29 of 30 mutants and 19 of 20 in control logic caught, the two survivors
  those argued in ``tb/README.rst``.

``signoff run --release`` of both configurations at bbb02cc, each with an ``--out`` of its own and
``signoff/pending`` empty::

    SIGNOFF PASS octans_encap: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS octans_encap_desc_framing: 31 passed; not applicable: antenna, levels, faults

``record`` passed 19 of 19 items in each: the figures agree with ``runs/signoff.csv``.

``make spine-places`` at bbb02cc: the 15 spine cells stand where the spine stage put them in all nine
stage databases (``spine cells: 15, places that differ from cts_spine or are missing: 0``).

Not run
-------

The shift-mode figures with the old SDC on this layout (release 1.0.1's
stand as the "before").
