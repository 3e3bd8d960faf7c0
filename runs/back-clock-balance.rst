Balancing the core clock tree
=============================

These runs took the placement of the frozen RTL (routability-driven, the placement of ``signoff-1``)
through ``flow/lib/cts.tcl`` alone, in a scratch build at 6 threads, and measured the trees with
``scripts/check_clock_tree.tcl`` at each corner with placement parasitics (clock wires estimated on
M5), midway between early and late. The figures are before any timing repair. Timing through the
SRAMs rests on their typical-only views and is an estimate.

Cause
-----

With the tree builder alone, core_clk reached 368.4 ps at SS and its skew was 98.8 ps. The latest
register is at the west end of the template store, 225 um from the core_clk pin. Its path shows
the trunk going down and up the 90 um core twice, and a last wire of about 100 um into a leaf
buffer that drives 19 registers::

    clknet_3_3_1_core_clock_regs   BUFx16f_ASAP7_75t_SL  247.5  (101.4, 25.9)
    net5158                        BUFx16f_ASAP7_75t_SL  283.2  (62.2, 25.6)
    clknet_leaf_12_core_clock_regs BUFx16f_ASAP7_75t_SL  361.4  (14.7, 75.1)

The earliest registers sit below the merge unit's clock gates, whose branches are short. One
gated branch (``u_merge.accept_clk``, about 4,000 registers from x 60 to 170 um) spans 270 to
353 ps on its own.

Fix
---

``balance_leaves`` in ``flow/lib/clock_tree.tcl`` works on the built tree. Clock gates and then
leaf buffers whose registers are clocked after 330 ps move onto an earlier buffer of their own
branch within 120 um; leaf buffers whose registers are all clocked before 285 ps get a BUFx4
delay cell in front. It runs up to four passes and keeps the pass with the least spread, counting
lateness past 330 ps twice. The macro clock pins are attached after it. Where the tree net
nearest in arrival still leaves a macro more than 10 ps further ahead than the 35 ps it should
lead, the macro's own buffer gets delay cells.

.. list-table::
   :header-rows: 1

   * - tree
     - core insertion SS (ps)
     - core skew SS (ps)
     - TT insertion / skew
     - FF insertion / skew
     - core/cfg SS (ps)
   * - tree builder alone
     - 368.4
     - 98.8
     - 299.8 / 86.7
     - 266.8 / 82.5
     - 75.6
   * - leaves balanced at 330 and 285 ps
     - 347.5
     - 88.9
     - not measured
     - not measured
     - 46.1
   * - and macros that lead too far delayed (committed)
     - 347.5
     - 80.1
     - 280.8 / 69.0
     - 246.4 / 65.7
     - 46.1

The committed tree has 166 leaf delay cells and 4 macro delay cells. The pass scores (spread plus
twice the lateness) were 168.0 at the start, then 197.4, 171.7, 146.2 and 129.4, so the first pass
makes things worse and the later ones recover.

Two settings failed. A late limit of 325 ps never settled: the leaves piled onto the same early
buffers and slowed them, and the tree ended with 475 delay cells at 383.0 ps and 141.9 ps of skew.
Delaying every leaf with one register before 285 ps (rather than all of them) gave 365.9 ps and
121.7 ps. Both were before the pass with the best score was kept.

Through global route
--------------------

Run ``tree-balance`` took the committed tree (commit 6e1e171) from the placement of ``signoff-1``
through the repair after the tree and global route, with the same settings otherwise. It was stopped
before detailed routing, because one detailed route of this design takes 37 GB and the machine has
47. The figures are at SS, TT and FF in func mode with 5% OCV, and estimates through the SRAMs.

.. list-table::
   :header-rows: 1

   * - stage
     - ``signoff-1`` (tree builder alone)
     - ``tree-balance``
   * - after the tree and repair, core_clk setup SS (placement parasitics)
     - -1.0 ps (2 endpoints)
     - -1.1 ps (1 endpoint)
   * - after the tree and repair, core_clk hold SS / TT / FF
     - +14.7 / +8.4 / +5.0 ps
     - +16.2 / +10.0 / +5.0 ps
   * - global route overflow
     - 0
     - 0
   * - nets over bank 5 on M6 (of 1,312 tracks)
     - 763
     - 753
   * - global route before repair, core_clk setup SS (route parasitics)
     - -215.4 ps (318 endpoints)
     - -214.5 ps (436 endpoints)
   * - after repair, core_clk setup SS
     - -7.6 ps (6 endpoints)
     - -22.6 ps (12 endpoints)
   * - after repair, core_clk hold FF
     - -8.5 ps (1 endpoint)
     - -5.6 ps (4 endpoints)

The balanced tree costs nothing visible before routing. The setup figure after repair at global
route moves by 15 ps between the two, which is within what repair leaves from one run to the next.

Not done
--------

The skew at SS is 80.1 ps against 80, both ends in ``u_merge.accept_clk``, whose own spread the
delay cells do not reach. These are placement estimates before repair.

The balancing does not carry over to other placements. On the placement of ``pdn-cuts``, whose
grid differs, every pass made the score worse and all were undone, which left the tree builder's
tree at 380.2 ps and 91.6 ps at SS (``runs/pdn-cuts.rst``). Moving single leaves is too local for a
tree whose latest registers are 225 um from the clock pin; the next attempt has to change the
trunk (a spine along the core's length, or the tree's root nearer the middle of the north edge).
