Placement after the path shortening and the lane fix
====================================================

Two RTL changes went through the flow from synthesis to detailed placement: the shortened merge
and checksum paths (commit 1df191c), and the inserter's option-lane rotation moved ahead of the
area register (commit b96af3a). Timing is at SS with placement parasitics, 5% OCV, the setup
uncertainty and ideal clocks. Timing through the SRAMs rests on their typical-only views with a 10%
derate and is an estimate.

The first run (``build/flow_r2``, RTL 1df191c) missed core_clk, though synthesis alone had shown
+140 ps on every register-to-register path. The placed report showed where the time went::

     4    6.7   93.7  120.2  120.2 v u_inserter.option_lane[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     9    7.4  124.2   91.4  211.6 ^ u_inserter.c23_/Y (INVx1_ASAP7_75t_R)
    10    5.6   49.0   73.4  285.1 ^ u_inserter.c120_/Y (BUFx2_ASAP7_75t_R)
    ...
     1   11.2  177.0   96.3  879.9 ^ u_inserter.c5425_/Y (AO21x1_ASAP7_75t_R)
                             -49.8   slack (VIOLATED)

Each of the five option-lane bits selects 256 bits of the rotator, so about 280 ps of the path was
the select's buffer tree. Replicated lane registers would not help, since Yosys merges equal
registers even when they carry ``keep``. The rotation now happens as each 256-bit chunk of the
option area is loaded, by the queue head's lane, so the area register holds rotated chunks and
stage 1 reads them directly. The rotator covers 512 bits instead of 256, which costs about 3,000
cells.

.. list-table::
   :header-rows: 1

   * - figure
     - flow_r2 (1df191c)
     - flow_r3 (b96af3a)
   * - cells after synthesis
     - 71,954
     - 75,021
   * - core_clk WNS / TNS (ps)
     - -49.8 / -681.1
     - +2.6 / 0
   * - cfg_clk, tx_clk WNS (ps)
     - +264.7, +208.8
     - +202.7, +207.7
   * - hold with ideal clocks, core_clk (ps)
     - -5.8 (1,192 endpoints)
     - -5.8 (1,142 endpoints)
   * - core, aspect
     - 380.6 x 90.7 um, 4.20
     - 390.1 x 90.7 um, 4.30
   * - utilization of the placeable area at global placement
     - 47.7%
     - 47.7%
   * - scan chains
     - 16 of 717 to 718
     - 16 of 754 to 755, 2 lockup latches

The worst path of flow_r3 is now ``xp_desc_tvalid`` (420 ps input delay) into
``u_ingress.frame_source`` at +2.6 ps, and ``u_ingress.frame_source`` into the inserter's header
field capture at +2.8 ps. The new load path of the area register has +17.5 ps; its select
(``start_next``) goes through about ten buffer levels over the 512 area bits. All three are within
the clock tree's likely cost and are the next timing work. The clock tree, routing and hold repair
were not run on this placement.

Routability-driven global placement
-----------------------------------

After the congestion runs (`the congestion record <back-congestion.rst>`_) global placement became
routability-driven. The same RTL (b96af3a) placed that way (``build/flow_r4``) gave core_clk
-0.9 ps on one endpoint (TNS -0.9 ps), cfg_clk +244.0 ps and tx_clk +204.5 ps, against +2.6 ps
wirelength-driven. Utilization at global placement and the scan chains are unchanged. Its global
route was not run.
