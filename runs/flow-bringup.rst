Flow bring-up on a stand-in top
===============================

The RTL units had not landed, so the flow was brought up on a stand-in top generated under
``build/flow`` (not part of the repository). It has the real top's ports, the unit and wrapper
instance names and the ten macros, with register logic of about the planned size. Every figure
below belongs to that stand-in and is replaced at the first synthesis of the real RTL. Timing
through the SRAMs rests on their typical-only views and is an estimate.

Synthesis
---------

``make synth`` gave 46,740 cells and 5,604 um2 of standard cells (6.8% SLVT). The swap to scan
flops brings that to 6,120 um2 with 7,077 ``SDFHx1``.

Floorplan
---------

The derived core is 289.44 x 90.72 um (aspect 3.19) in a 298.08 x 99.36 um die. Region widths,
west to east: control 20.3 um, template store 133.1 um, merge 44.1 um, ingress and inserter 52.3
um, egress 39.7 um. The first floorplan placed each mirrored macro 34 nm into its neighbour,
because its x was rounded down to the site grid, and the egress stack overlapped by 16 nm. The CI
flow check found both (``macros u_store.u_bank1.u_macro and u_store.u_bank0.u_macro overlap``).
Macros are now rounded up to the manufacturing grid in x, and the lower regfile is placed from the
upper one's track-aligned y.

pdngen stopped with ``PDN-0179 Unable to repair all channels`` while M8 shared a grid with the M2
rails: it looks for a connection from every row to M8, which runs parallel to them. M8 now has a
grid of its own, and the rails reach M9 through stacked vias.

Global placement and scan
-------------------------

Timing-driven global placement took 9 min 23 s on 8 threads. The first check found 5,079 supply
pins without a net, on the repair buffers that timing-driven placement adds and on the lockup
latches, so ``global_connect`` now follows placement. The floorplan check then passed:

::

  floorplan: cells 6047.5 um2, placeable 12834.9 um2, utilization 47.1%
  floorplan: 16 chains of 442 to 443 flops
  PASS floorplan check

Two chains change domain, each at one ``DLLx1`` lockup latch (cfg to core in chain 2, core to tx
in chain 15).

Constraints
-----------

``signoff run --early`` on the globally placed database failed ``constrained`` and ``exceptions``:

::

  fail input_delay/func: 864 inputs have no set_input_delay: axil_araddr[11], ...
  fail paths: 4 of 20 exceptions match no path in any mode: set_max_delay at flow/octans_encap.func.sdc:87, ...

The port filters used ``direction == in``, which matches nothing in OpenSTA (the value is
``input``), and the cfg_clk to tx_clk bounds matched no path. The filters are fixed and the cfg/tx
exceptions are removed. The flow check now reads every SDC and fails on any warning or
``check_setup`` finding; it then found the scan ports unconstrained in the functional mode, which
now bound them by the scan budget. All three SDCs pass the flow checks. The early sign-off run was
not repeated after these fixes.

Timing at global placement
--------------------------

SS corner, placement parasitics, 5% OCV and uncertainty, flow SDC, before ``repair_design``:

.. list-table::
   :header-rows: 1

   * - clock
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - core_clk
     - -445.5 (scan path through a lockup latch)
     - 23.2
   * - cfg_clk
     - 87.8
     - -5.3
   * - tx_clk
     - 1.2
     - 52.3
   * - scan_clk
     - 372.2
     - 45.1

The worst core_clk path is a cfg-to-core scan path through the lockup latch. The flow SDC leaves
scan_en free, so scan-in paths are also timed by the functional clocks. The worst path overall
(-791 ps, at ``scan_out[15]``) was a scan-port bound from the functional SDC applied on top of the
flow's scan_clk output delay; that bound now applies to the functional mode only.

Not finished
------------

``make place`` ran repair_design (121 buffers in 47 nets) and then ran in detailed placement for
more than 30 minutes without finishing. It was stopped, so there is no detailed-placement timing
yet. Clock tree, routing and hold repair were not run.
