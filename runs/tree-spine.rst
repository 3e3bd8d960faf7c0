Core clock tree from a spine
============================

These trials took the placed database of ``signoff-5`` (RTL 18044df) through ``flow/lib/cts.tcl`` in
scratch builds, and measured each tree with ``scripts/check_clock_tree.tcl`` at SS with placement
parasitics (clock wires estimated on M5), midway between early and late, every sink counted, macro
clock pins included. The check reads the same figure as at sign-off, where ``signoff-5``'s routed and
extracted tree came out 21 ps under its placement estimate (420.5 against 441.6 ps at SS). Timing
through the SRAMs rests on their typical-only views and is an estimate.

Cause
-----

The tree of ``signoff-5`` reached 441.6 ps at SS with 95.0 ps of skew at the tree stage. Its latest
path shows the three faults of its topology::

    u_core_clock_mux.c2_                 AO21x2_ASAP7_75t_SL   (218.7, 94.8)   79.3
    delaybuf_29_core_clk .. delaybuf_32  BUFx24_ASAP7_75t_SL   four in a row  187.9
    clkbuf_0_core_clock_regs             BUFx24_ASAP7_75t_SL   (176.8, 48.9)  234.0
    clkbuf_1_0_0 .. clkbuf_4_3__f        BUFx16f/BUFx24        down, west, east  342.4
    clkbuf_leaf_44_core_clock_regs       BUFx16f_ASAP7_75t_SL  (271.1, 51.8)  438.9

The tree builder counts the 30 clock gates as macro sinks and gives them a tree of their own. Their
subtrees, one per gate and up to 211 um wide (``u_merge.u_stage7_gate``), made that tree late, so the
builder delayed the register tree by four BUFx24 delay buffers (130 ps) to match. Below that, the
H-tree ran west and back east on the 4:1 strip and ended in a 112 um wire into a leaf.

Fix
---

``flow/lib/clock_spine.tcl`` builds the top of the core tree itself. A BUFx24 beside the multiplexer
feeds the centre of a line through the middle of the core, and each level below halves its span, down
to one tap in the middle of each of eight 46 um regions. Every register moves to the tap of its region,
and the builder makes the tree below each tap (``clock_tree_synthesis -clk_nets``). Each clock gate is
split beforehand into copies that clock at most 20 registers within a 15 um square, placed among them,
with the same enable and test-enable nets. The copies stay sinks of their region's tree, where the
builder clusters them like registers, so a gated register is as deep as a free one and no gate has a
tree of its own. Sinks farther than 30 um from their leaf driver then move to a leaf in reach, or get a
sibling buffer of their own. The gate copies' enable nets are repaired in the sessions after the tree.

The committed tree's latest path at SS::

    u_core_clock_mux.c2_                 AO21x2_ASAP7_75t_SL   (218.7, 94.8)   56.6
    core_clock_spine_root                BUFx24_ASAP7_75t_SL   (219.1, 94.8)   80.2
    core_clock_spine_centre              BUFx24_ASAP7_75t_SL   (189.2, 49.7)  122.2
    core_clock_spine_1_1                 BUFx24_ASAP7_75t_SL   (281.7, 49.7)  170.7
    core_clock_spine_2_2                 BUFx24_ASAP7_75t_SL   (235.4, 49.7)  203.9
    core_clock_tap_4                     BUFx24_ASAP7_75t_SL   (212.4, 49.7)  229.7
    clkbuf_0_core_clock_tap_4_net        BUFx24_ASAP7_75t_SL   (212.8, 52.1)  254.9
    clkbuf_2_2__f_core_clock_tap_4_net   BUFx24_ASAP7_75t_SL   (207.0, 72.9)  288.5
    clkbuf_leaf_13_core_clock_tap_4_net  BUFx16f_ASAP7_75t_SL  (200.6, 80.2)  322.8
    u_merge.u_queue.u_tail_gate.u_cell_1 ICGx5_ASAP7_75t_SL    (198.8, 78.6)  354.9

Trials
------

.. list-table::
   :header-rows: 1

   * - tree
     - core insertion SS (ps)
     - core skew SS (ps)
     - cfg insertion SS (ps)
     - core/cfg SS (ps)
   * - ``signoff-5``: tree builder with balanced leaves
     - 441.6
     - 95.0
     - 408.9
     - 29.2
   * - spine to 8 taps; one gate copy per region, each with the builder's tree, on its tap
     - 366.5
     - 98.3
     - 336.8
     - 34.7
   * - gates split into copies of 20 registers, hung after the builder's trees on the tree net in reach
     - 442.3
     - 273.7
     - 401.4
     - 163.3
   * - gates split into copies of 20 registers, sinks of the region trees (committed)
     - 356.2
     - 44.6
     - 344.8
     - 46.7
   * - the same with 4 regions
     - 360.5
     - 59.3
     - 343.0
     - 59.3
   * - the same, each gate then moved off its leaf buffer onto the net before it
     - 366.4
     - 82.9
     - 358.2
     - 81.4
   * - committed, with macro clusters of 10 within 40 um
     - 357.3
     - 52.2
     - 344.9
     - 47.8
   * - and register clusters of 30 within 60 um
     - 357.3
     - 52.2
     - 344.9
     - 47.9
   * - committed without the root buffer beside the multiplexer
     - 366.6
     - 44.6
     - 364.0
     - 41.8
   * - committed with 16 regions
     - 376.4
     - 49.1
     - 364.0
     - 42.4
   * - committed with gate copies of 32 registers within 20 um
     - 365.1
     - 70.3
     - 340.9
     - 42.0
   * - committed with a BUFx12f at the clock ports in place of the BUFx4f
     - 358.9
     - 44.6
     - 345.8
     - 48.4
   * - committed with leaves balanced within 10 ps of the median (after ``closing-1``)
     - 366.1
     - 54.4
     - 364.0
     - 44.8
   * - committed with gate copies of 12 registers within 12 um (after ``closing-1``)
     - 357.5
     - 52.4
     - 365.9
     - 43.7

The committed tree measures 284.8 ps and 37.0 ps at TT and 248.0 ps and 33.6 ps at FF, with the core/cfg
crossing at 48.7 and 51.7 ps. No sink is over 30 um from its driver (27.5 um at most). In the third row the
merge unit's regions, almost all gated, had no tree net near the gates, which fell back on spine buffers
at 128 ps. Moving gates one level up loaded the nets before them with up to 40 pins each. Without the root
buffer the multiplexer's AO21x2 drives 75 um itself, and 16 regions add a spine level that the smaller
region trees do not repay. Larger gate copies leave fewer sinks to the builder but drive their registers
more slowly, and a larger port buffer loads the port's own driver more. A tighter balance window moves
more leaves onto the same early buffers and slows them, and smaller gate copies add sinks, so the builder
adds a level in places.

The committed tree still reads 6.2 ps over the 350 ps target at SS here. The spine takes 173 ps from the
multiplexer to the taps over 236 um of wire estimated on M5, which is near the shortest path from the
core_clk pin to the far regions.

Through global route
--------------------

Run ``tree-2`` took the committed tree through the repairs after the tree and global route, at 8 threads.

.. list-table::
   :header-rows: 1

   * - figure (func, SS unless named)
     - ``signoff-5``
     - ``tree-2``
   * - setup after the tree's repair (ps, placement parasitics)
     - 0.4
     - -1.2 on 2 endpoints
   * - setup at global route before repair (ps)
     - -132.0 on 219 endpoints
     - -44.8 on 145 endpoints
   * - hold at FF at global route before repair (ps)
     - -37.8 on 232 endpoints
     - -15.5 on 126 endpoints
   * - slew and capacitance repair at global route
     - 30 nets, 64 buffers (no margin)
     - 115 nets, 253 buffers (20% margins)
   * - setup at global route after repair (ps)
     - -7.6 on 1 endpoint
     - -0.4 on 1 endpoint
   * - hold at FF at global route after repair, func and shift (ps)
     - -2.2 and +15.0
     - +11.7 and +15.0
   * - hold buffers inserted after the tree, at global route and in shift there
     - 2,440, 21 and 180
     - 1,499, 2,146 and 90

With global-route parasitics on ``tree-2``'s global-route database, core_clk reads 311.1 to 360.9 ps at SS
(skew 49.8 ps) against 311.6 to 356.2 ps estimated with placement parasitics on the same database. The
spine's taps come 3 ps earlier (226.4 against 229.8 ps), and the leaves later. The guides of the clock
nets lie mostly on M2 and M3 (about 9,500 and 8,800 um, against 4,300 on M5 and 3,900 on M6), because
global route keeps the clock layers (M5 to M7) for the nets above the leaves and routes each leaf net as
a signal. The 73 ps of growth named for ``signoff-5`` compared two placements (the tree-stage figure
came from ``back-clock-balance`` on the placement of ``signoff-1``); on ``signoff-5``'s own database its
routed tree read 21 ps under the placement estimate.

Global route left no overflow. The setup margin of 20 ps that global route's repair aims at was not
reached, so the routed ECO's flavour swaps remain the last step for setup.

Second round, after ``closing-1``
---------------------------------

``closing-1`` routed the committed tree at 354.1 ps at SS, 2.1 ps under its tree-stage estimate. These
trials took that run's placed database (the netlist and placement of eeda4a3, which later commits do not
change) through ``flow/lib/cts.tcl`` in scratch builds at 4 or 8 threads, measured as above.

Cause: the latest path of ``closing-1``'s tree held three stages that only repeat the one before them.

- The core_clk port had two buffers in series ahead of the multiplexer: the clock tree stage's BUFx4f
  and, behind it, the placement's ``buffer_ports`` buffer, a BUFx2 in LVT (``input64``), 17 ps at SS.
  cfg_clk and tx_clk had one as well.
- The multiplexer sat at the port on the north edge, 75 um from the centre of the spine, so the spine
  needed a root buffer beside it to drive that wire and a centre buffer at its end: 25 ps for a stage
  that only carries the clock from the edge to the centre.
- Below each tap the tree builder starts with a root buffer beside the tap (2 to 10 um away), and where
  a region holds both registers and clock-gate copies, a second root and a buffer after it for the
  registers: 25 to 30 ps a stage, each driving the same loads as the tap could.

Fix (committed in cd487a0):

- ``flow/lib/cts.tcl`` takes any buffer off the clock ports' nets (``unbuffer_clock_nets``) before it
  adds its own port buffer, which now sits beside the port.
- The core_clk multiplexer is placed in the row nearest the centre of the core (``clock_mux_centred``),
  and the port buffer, a BUFx12f there, drives the 78 um wire to it. The spine starts with one buffer
  beside the multiplexer, which is its centre (``build_spine``).
- After the tree builder, ``merge_tree_roots`` moves the loads of each buffer within 12 um of a tap onto
  the tap and removes it, as long as the tap then drives at most 8 pins.

.. list-table::
   :header-rows: 1

   * - tree
     - core insertion SS (ps)
     - core skew SS (ps)
     - cfg insertion SS (ps)
     - core/cfg SS (ps)
   * - ``closing-1``'s tree (eeda4a3), routed and extracted
     - 354.1
     - 52.7
     - 341.2
     - 46.9
   * - port buffers taken off; the builder's root merged where it is the tap's only load (1 of 8 taps)
     - 339.0
     - 51.2
     - 326.0
     - 42.3
   * - and every buffer within 12 um of a tap merged while the tap drives at most 12 pins
     - 346.7
     - 78.6
     - 326.0
     - 45.7
   * - the same, at most 4 pins
     - 339.0
     - 58.7
     - 326.0
     - 52.2
   * - the same, at most 6 pins
     - 339.3
     - 60.2
     - 326.0
     - 57.5
   * - the same, at most 8 pins
     - 334.7
     - 58.4
     - 326.0
     - 45.7
   * - and the multiplexer at the centre, port buffer BUFx4f
     - 325.7
     - 58.5
     - 303.7
     - 50.8
   * - the same, port buffer BUFx24
     - 324.7
     - 58.5
     - 303.7
     - 49.8
   * - the same, port buffer BUFx12f (committed, cd487a0)
     - 319.3
     - 58.5
     - 303.7
     - 44.3

At TT the committed tree measures 256.4 ps (skew 46.6 ps, cfg 237.5 ps, core/cfg 44.9 ps) and at FF
224.4 ps (41.5, 202.5, 46.3). No sink is over 30 um from its driver (27.5 um at most). With 12 pins a tap
drove the tree's first branches and its register buffers together, and the leaf balancing that follows
moved late leaves onto buffers up to 77 um away (a clock gate copy of ``u_inserter.u_shifter``); 8 pins
left the register chains of the mixed regions merged and their gate subtrees' roots in place. The
smaller port buffer is slow into the 78 um wire; the BUFx24 loads the port's own driver (the SDC's
BUFx4 in RVT) more than it gains.

The committed tree's latest path at SS::

    core_clk_port                        BUFx12f_ASAP7_75t_SL  (218.2, 94.8)   24.8
    u_core_clock_mux.c2_                 AO21x2_ASAP7_75t_SL   (189.8, 49.4)   61.3
    core_clock_spine_centre              BUFx24_ASAP7_75t_SL   (190.1, 49.7)   88.1
    core_clock_spine_1_1                 BUFx24_ASAP7_75t_SL   (282.5, 49.7)  136.5
    core_clock_spine_2_3                 BUFx24_ASAP7_75t_SL   (326.3, 49.7)  168.6
    core_clock_tap_6                     BUFx24_ASAP7_75t_SL   (304.8, 49.4)  196.8
    clkbuf_0_core_clock_tap_6_net        BUFx24_ASAP7_75t_SL   (304.0, 65.3)  228.8
    clkbuf_1_1__f_core_clock_tap_6_net   BUFx24_ASAP7_75t_SL   (305.3, 77.5)  263.4
    clkbuf_leaf_12_core_clock_tap_6_net  BUFx16f_ASAP7_75t_SL  (317.7, 88.6)  300.1
    u_ingress...u_entry1_gate.u_cell_18  ICGx5_ASAP7_75t_SL    (316.0, 93.7)  319.2

The gate subtree of tap 6 keeps its root (the tap already drives 6 pins), and its second level drives
21 pins; that is where the next stage could go.
