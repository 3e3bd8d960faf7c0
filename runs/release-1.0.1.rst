Release run release-1.0.1
=========================

How the run was made
--------------------

The run was made in a clean clone at ``/work/octans-encap`` (a path of 18 characters, see
``runs/rebuild-elsewhere.rst``), with ``build/`` linked to an empty folder under /var/cache, at
``FLOW_THREADS=12``:

1. ``make gds FLOW_THREADS=12`` on commit 681df54, the first with every OpenROAD session in a fixed
   environment: synthesis to the GDS in 160 minutes, exit status 0;
2. commits 9c4026a (the new view writers and view checks) and 22b13e9 pulled into the clone, which
   change no stage's input, so no stage was made again: ``make views FLOW_THREADS=12`` (9 minutes),
   and the views it wrote committed as 22b13e9;
3. ``make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--release`` in the same build at 22b13e9: 43 minutes,
   exit status 0, with the sign-off command and every project check;
4. ``signoff run signoff/octans_encap.toml --record`` in the same build, with its own output folder,
   which wrote ``runs/signoff.csv`` from the same databases: SIGNOFF PASS, 29 checks (``record`` not
   applicable under ``--record``), 25 minutes. Against release 1.0's file, setup slack went from 0.92
   to 2.23 ps, hold slack from 0.41 to 1.90 ps, cell area from 11,180.5 to 11,180.8 um2 and wire
   length from 681,665 to 681,698 um.

Timing through the SRAMs, power and IR drop rest on the macros' typical-only views and stated
powers, and are estimates.

Verdict
-------

::

    SIGNOFF PASS octans_encap: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` found the 11 committed views equal to the ones the run wrote, ``record`` found its 19
figures within 2% of ``runs/signoff.csv`` as committed then (release 1.0's), and ``lock`` the locked
limits equal. ``signoff/pending`` was empty. The sign-off command took 23 minutes of the make.

.. list-table:: Sign-off figures against release 1.0
   :header-rows: 1

   * - figure
     - release 1.0 (``closing-2``)
     - release 1.0.1
   * - setup at SS, func
     - +0.9 ps
     - +2.2 ps
   * - hold at FF, func and shift
     - +5.2 ps and +0.4 ps
     - +4.9 ps and +1.9 ps
   * - hold at TT and SS, func
     - +12.7 ps and +24.0 ps
     - +12.2 ps and +23.4 ps
   * - clock slew at TT
     - 45.7 ps
     - 47.4 ps
   * - placed cells, cell area
     - 78,686, 11,180.5 um2
     - 78,694, 11,180.8 um2
   * - wire length
     - 681,665 um
     - 681,698 um
   * - power at TT on the workload (estimate)
     - 84.76 mW
     - 84.76 mW
   * - static IR drop, worse rail (estimate)
     - 2.39%
     - 2.39% (16.7 mV)

Every project check in the make passed, and each back-end and view check failed on its bad case:

- clock tree, routed and extracted, every sink (``scripts/check_clock_tree.tcl``)::

      corner   clock      sinks insertion_ps  earliest_ps   skew_ps
      SS       core_clk   10223        321.8        247.5      74.3
      SS       cfg_clk      350        298.6        260.2      38.4
      SS       tx_clk      1435        167.5        123.8      43.8
      SS       core/cfg     604        310.9        260.2      50.6
      TT       core_clk   10223        262.9        198.4      64.5
      TT       core/cfg     604        253.0        198.8      54.2
      FF       core_clk   10223        232.9        173.1      59.8
      FF       core/cfg     604        223.7        165.6      58.1

  no clock sink over 30 um from its driver at any corner (27.5 um at most);
- hold buffers 3,700, 3.38% of standard-cell area; SLVT 11.1% of 78,689 cells;
- floorplan check on the fixed outline (47.7% starting utilization);
- 16 scan chains of 749 to 750 flops with 2 lockup latches; the shift simulation on the final netlist
  compared every chain over 1,006 shift cycles with 0 mismatches;
- four-state simulation: FOUR-STATE PASS;
- view checks: the LEF and the six Liberty views carry the RTL's 1,283 port bits and link in a top
  without a warning; port timing through each corner's late and early views equals the flat timing
  with 5% OCV at every one of 1,234 ports at SS, TT and FF (0.0 ps either way; 46 ports left out, the
  resets, scan ports and pins without an arc); each hand-off SDC, read alone on the hand-off netlist
  and SPEF, gives every port's slack within 0.28 ps of the flow SDC at SS and FF in both modes;
- bad cases: views without OCV (``FAIL optimistic`` +7.0 ps at ``fp_axis_tready`` setup), the late
  view read as the early one (+19.6 ps at ``fp_axis_tready`` hold), and an SDC that sources the
  sign-off installation (``FAIL read``, ``FAIL signoff``) each fail.

The views' port timing agrees to 0.0 ps because the views are made from the same flat figures that the
check measures. What the check adds is that the files are read as a chip reads them (late view as
``-max``, early view as ``-min``, the instance's derate at 1.0) and give those figures.

Layout
------

The first four stages gave release 1.0's databases again (synthesis, floorplan and global placement
by MD5), and placement gave the same placement and timing in a database that holds its objects in
another order. The clock trees and global route came out with the same reports as release 1.0's
(+16.1 ps setup at SS after global route). Detailed route then took another path: 30,154 violations
after pass 0 against 30,579, and none after pass 13. The routed repair added or resized 150 cells (147
in release 1.0) and its incremental route ended clean after pass 3 (386, 129, 124, 0). Routed and
extracted, six endpoints missed setup at SS by up to 17.1 ps, and the routed ECO's swaps (12 slew
drivers, 22 cells faster) cleared them. This is the rebuild that the other machine made of release
1.0: the same violation counts, cell counts, database sizes and netlist view.

Stage databases (``make stage-checksums``, ``build/flow/reports/stage_checksums.txt``; MD5, size in
bytes):

::

    2d92f7f605ac3d7741a159f624ed501d    9187008 synth.v
    90d3669235925a79ebef4d8d3ffdde13   44436054 floorplan.odb
    b0788e3b30be745df16c180b4cd18d2d   44436564 global_place.odb
    5cd44f582132e428ecf6afadcfa31dbf   46572063 place.odb
    894ddd70828580d1a950e42f72270da1   47242264 cts_tree.odb
    04384daae0b86b4af4856a2fb9690422   47921182 cts.odb
    ae7a864933c3d86935b289df97a17ece   47589579 cts_shift.odb
    8249f3b60072010e3c4cfd960e823175   90028871 global_route.odb
    e13ee08a0087340f96784766357ae9bc  140339399 route.odb
    92c666c2d2187ea67d3b41364fd5eaa5  140642219 route_fix.odb
    6264274e47a7916998078713f5098e42  140642359 route_eco.odb
    00b02640fe22c7e951e39316f1249faf  226336509 final.odb
    0fbcf595a069536081e22072955b1d24  150058266 final.gds
    837ac61bcd312d945c47239f01553152   12311638 views/octans_encap.v

SHA-256 of the netlist view: 923c4a205fba8b065c5573697a1a7c5197fbece781fadafcec4b42f99ab9f2a6; of the
GDS: 9c04fd2cb48522da0321f66eccb6af3793d75386621154f65fee69fe9f9389f8, which changes with each writing
in its date records. A second checkout of 681df54 at another path of 18 characters
(``/work/octans-check``), with another build folder, gave the same ``place.odb`` (5cd44f58).

Stage times at 12 threads: synthesis 2 min, floorplan and global placement 5 min, placement 5 min,
trees and their repair 10 min, global route and its repair 27 min, detailed route 65 min, routed
repair 26 min, routed ECO 8 min, final database and GDS 11 min, views 9 min, sign-off and project
checks 43 min.

Left open
---------

The routed repair's report still says ``0 nets routed again`` although its incremental route routed
the touched nets (386 violations after its pass 0), as in ``closing-3``; the line is to be corrected
with the stage's next change. The margins are thin but wider than release 1.0's: setup at SS +2.2 ps,
shift hold at FF +1.9 ps, core_clk skew at SS 74.3 ps against 80. A rebuild on a second machine with
the fixed environment has not been made.
