Run release-1.1: the descriptor framing ECO
============================================

Release 1.1 delimits descriptors by ``desc_tlast`` (review rows E1 to E5). We made it as a functional
ECO on release 1.0.1's final database, in the checkout at ``/work/octans-encap`` whose build holds
release 1.0.1 (``runs/release-1.0.1.rst``), at ``FLOW_THREADS=12``. The release's stages were not rebuilt:
every make ran with the release's ``final.odb`` and ``final.v`` given as old (``-o``).

What was run
------------

#. ``make eco`` builds the patched copy and synthesizes it with the release's script. It then takes
   the cones (``reports/eco_cones.txt``) and runs the three ECO steps.
#. ``make eco-views`` runs fill, the timing at every corner and mode, the ECO's path reports, the
   wire report, the GDS and the views.
#. The views were copied to ``views/desc_framing``.
#. ``make eco-signoff SIGNOFF_ARGS=--record`` runs sign-off on
   ``signoff/octans_encap_desc_framing.toml``, which records its figures in ``runs/signoff.csv``. It is
   followed by ``make eco-checks``.

The release's own ``make signoff`` was not run again in this run. Release 1.0.1's RTL, flow and stage
databases are unchanged, and its sign-off stands as recorded in ``runs/release-1.0.1.rst``.

From the cones::

    cones: 73 cells copied, 4 new registers, 8 points, 36 leaves
    new register u_ingress.g_desc[0].u_framing.discard$_SDFF_PN0_ DFFHQNx1_ASAP7_75t_R
    new register u_ingress.g_desc[0].u_framing.head_last$_DFFE_PN_ DFFHQNx1_ASAP7_75t_R
    new register u_ingress.g_desc[1].u_framing.discard$_SDFF_PN0_ DFFHQNx1_ASAP7_75t_R
    new register u_ingress.g_desc[1].u_framing.head_last$_DFFE_PN_ DFFHQNx1_ASAP7_75t_R

From ``reports/functional_eco.txt``::

    netlist: 79 cells added (73 copied, 4 registers, 2 port buffers), 22 removed, 128 nets touched
    scan: u_ingress.g_desc\[0\].u_framing.discard$_SDFF_PN0_ ahead of u_ingress.u_grant_queue.write_pointer\[2\]$_SDFFE_PN0P_, 2.5 um
    scan: u_ingress.g_desc\[0\].u_framing.head_last$_DFFE_PN_ ahead of u_ingress.credit\[1\]\[0\]$_SDFF_PN0_, 5.0 um
    scan: u_ingress.g_desc\[1\].u_framing.discard$_SDFF_PN0_ ahead of u_ingress.u_grant_queue.source\[7\]$_DFFE_PP_, 0.2 um
    scan: u_ingress.g_desc\[1\].u_framing.head_last$_DFFE_PN_ ahead of u_ingress.u_grant_queue.write_pointer\[2\]$_SDFFE_PN0P_, 3.5 um
    hold and slew repair in func: 2 cells new or resized
    hold and slew repair in shift: 0 cells new or resized
    route: 130 nets routed again (47 had wires), 0 violations after detailed route

Before the repair, with the release's extracted parasitics and wire-load estimates on the changed nets,
the new paths missed hold at FF by 3.9 ps on two endpoints (``u_merge.accept_fields[15]`` the worst),
and setup at SS was the release's +2.2 ps. Hold repair at a 3 ps margin put an HB4xp67 on each, and no
other endpoint came under the margin. In shift nothing came under 1 ps. The detailed router went from
319 violations after its first pass to none after its fourth.

Timing
------

Routed and extracted, 5% OCV, from the flow's final timing reports (``reports/final_timing_*.txt``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup 1.0.1 (ps)
     - setup 1.1 (ps)
     - hold 1.0.1 (ps)
     - hold 1.1 (ps)
   * - func, SS
     - +2.2
     - +0.5
     - +29.5
     - +24.6
   * - func, TT
     - +181.9
     - +165.3
     - +20.8
     - +8.8
   * - func, FF
     - +230.3
     - +230.1
     - +4.9
     - +2.7
   * - shift, SS
     - +1865.5
     - +1865.4
     - +18.1
     - +18.2
   * - shift, TT
     - +2110.6
     - +2110.6
     - +20.7
     - +20.9
   * - shift, FF
     - +2164.4
     - +2164.5
     - +1.9
     - +1.8

The worst paths through the ECO's own cells (``reports/eco_paths_*.txt``)::

    worst through the ECO's cells, func at SS: setup 29.3 ps, hold 24.6 ps
    worst through the ECO's cells, func at TT: setup 165.3 ps, hold 8.8 ps
    worst through the ECO's cells, func at FF: setup 235.2 ps, hold 2.7 ps
    worst through the ECO's cells, shift at FF: setup 4474.3 ps, hold 25.9 ps

So hold at FF and TT in func, and setup at TT, now sit on the new ``desc_tlast`` paths. The 2.7 ps at FF
runs from ``xp_desc_tlast`` (0 ps minimum input delay) through its port buffer to
``u_ingress.g_desc[1].u_framing.head_last``. The repair's wire-load estimate had put it above the
3 ps margin, so that path got no hold cell.

The setup at SS fell by 1.7 ps on ``u_ingress.frame_source`` to
``u_inserter.u_edit.bank_field[1][31]``, a path that the ECO does not touch. Its launch register sits on
the clock leaf ``clknet_3_0_0_core_clock_tap_4_net_regs`` with ``u_ingress.u_grant_queue.write_pointer[2]``,
whose clock two of the new registers took. The clock arrival at ``frame_source`` moved from 289.1 to
290.3 ps at SS, and the rest came from the data path's extracted wires. Taking the clock from a leaf
without a critical launch register would have kept it. We did not rerun the ECO for it, because the
path still meets timing.

Port nets (``reports/eco_wires.txt``)::

    net fp_desc_tlast: 4.9 um routed (M2 0.1, M3 0.8, M4 0.2, M5 3.8), 2 pins
    net fp_desc_tlast_buffered: 3.5 um routed (M2 1.6, M3 0.8, M4 1.0), 4 pins
    net xp_desc_tlast: 4.9 um routed (M3 0.0, M4 0.0, M5 0.2, M6 0.1, M7 4.6), 2 pins
    net xp_desc_tlast_buffered: 5.1 um routed (M2 4.1, M3 1.0), 4 pins

In the Liberty views, ``fp_desc_tlast`` has gone from a capacitance of 0 with no arc to 1.09 fF, with
setup and hold arcs on core_clk (SS late view: setup 125.9 and 157.3 ps, hold 150.3 and 136.9 ps,
rise and fall).

What failed on the way
----------------------

- The first ECO database named each copied cell's net after the cell. Verilog keeps wires and
  cells in one name space, so sign-off's netlist read stopped (``Cannot add cell `\eco_framing_1'
  because a signal with the same name was already created``). Nets are now named after their cell
  and pin.
- That database had its nets renamed by hand in a scratch copy, and then ``equiv`` (12,002
  registers), ``rtl`` (12,060), ``structure``, the timing and layout groups and ``frozen`` passed on
  it. The only failure was one ``except`` entry for the fill that matched nothing. Sign-off does not
  count the fill, so the entry was dropped.
- The rerun's detailed route was killed by the kernel for memory (33 GB) while a sign-off run
  shared the machine. It was run again alone (19 minutes).
- A make of the ECO's views with the ECO's final database given as old kept the first database's LEF
  and netlist views. Without ``-o``, a make on the ECO's folder took the release's stage rules and
  started building the release flow there. It reached global route before it was stopped. The ECO's
  makes now set ``ECO_SUBMAKE``, under which only the views and checks are defined. The views were
  then written again from the final database.

Times
-----

At 12 threads, with the machine otherwise idle except where noted:

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - patched copy and synthesis
     - 2.5 min
   * - netlist step
     - 11 s
   * - func repair
     - 2.4 min
   * - shift repair, global route and incremental detailed route
     - 19 min (29 min with a sign-off run beside it)
   * - fill, final timing at 3 corners in 2 modes, ECO path reports, GDS
     - about 20 min
   * - views
     - about 9 min
   * - sign-off with ``--record``, and ``make eco-checks``
     - 19 min for the sign-off run, 12 min for the checks

Sign-off
--------

From the sign-off run::

    PASS  frozen       7 of 7 items passed, 347 s
    PASS  equiv        6 of 6 items passed, 397 s
    PASS  rtl          6 of 6 items passed, 829 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS octans_encap_desc_framing: 30 passed; not applicable: antenna, levels, faults, record

Its figures: ``cells_added=81 cells_removed=22 cells_resized=0 cells_moved=0 nets_rerouted=216``,
setup slack +0.53 ps at SS and hold slack +1.8 ps at FF in shift (the worst of all modes and corners),
+2.7 ps at FF in func. Power is 84.8 mW and IR drop 2.39%. Both are estimates that rest on the macros'
stated power.

The ``runs/signoff.csv`` that this run wrote was then overwritten by a copy from the working checkout
before it was committed. The ECO's rows were written again by ``signoff run --record --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions``, the checks that give the recorded
figures, on the same build.

``make eco-checks`` first failed on every make-driven check. The utilization reason held an apostrophe,
which broke the shell's quoting. The reason was reworded and the checks were run again. They gave::

    clock tree check SS: 0 failures      (core_clk 321.8 ps, skew 74.1 ps)
    PASS hold buffers                     (3,702, 3.38%)
    PASS slvt                             (11.1%)
    SKIP utilization: the ECO adds cells to the routed layout of the release, whose own check measured the starting utilization on its placed database
    PASS floorplan check
    PASS scan chains: 16 chains of 749 to 753 flops, 2 lockup latches
    scan shift: PASS, 16 chains, 1009 shift cycles at 5000 ps
    PASS port timing at SS: 1236 ports agree with the flat run with OCV within 5 ps and at most 2 ps optimistic
    FOUR-STATE PASS

Release 1.0.1's ``make check-views`` was run on its own views in the same build and passed, with
``desc_tlast`` untimed there (review row E5).

With the ECO's rows committed in ``runs/signoff.csv``, ``signoff run
signoff/octans_encap_desc_framing.toml`` on the same build, without ``--record``, gave::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS octans_encap_desc_framing: 31 passed; not applicable: antenna, levels, faults

CI (``.ci/run`` on a clean clone, empty HOME) passed at 1eef406: 10 targets passed, 0 failed, in 899 s,
with ``eco-model-test`` and ``eco-bench`` among them.

Not run: a whole ``make signoff`` from a clean checkout, which would rebuild release 1.0.1 and the ECO
and sign off both in one make, and the release's own ``signoff run`` in this build.
