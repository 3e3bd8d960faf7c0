Clock trees on the placed design
================================

These runs built the three functional clock trees after placement and settled the tree buffers, the
clock multiplexers and clock gates, the matching of cfg_clk to core_clk, the macro clock pins and the
shift clock. Figures are at SS from ``scripts/check_clock_tree.tcl`` with placement parasitics (clock
wires estimated on M5), midway between early and late unless the table says late. Timing through the
SRAMs rests on their typical-only views and is an estimate.

Two placements were used: the flow's placement of the stand-in netlist (46,700 cells, core 289 um
wide) for the first trials, and the placement of the real RTL (69,600 cells, core 376 um wide) for the
rest.

Tree buffers
------------

With the RVT buffers of ``flow/octans_encap/clock.tcl`` (BUFx12, BUFx8 and BUFx4) the core tree reached
540 ps. The report of the latest path showed where it went: about 90 ps before the tree, in the port
wire and the clock multiplexer, and then BUFx8 levels driving 16 leaf buffers over 45 fF, whose 80 ps
slew made each leaf buffer take 100 to 120 ps::

     16   44.5   78.7   47.0  233.3 ^ clkbuf_3_3_0_cfg_clock/Y (BUFx8_ASAP7_75t_L)
     12    8.2   25.3  117.1  350.4 ^ clkbuf_leaf_41_cfg_clock/Y (BUFx12_ASAP7_75t_L)

Each change below was made for the cause that the path report showed.

.. list-table::
   :header-rows: 1

   * - placement
     - tree
     - core insertion (ps)
     - core skew (ps)
   * - stand-in
     - RVT BUFx12, x8, x4 (late)
     - 540
     - 86
   * - stand-in
     - LVT BUFx12, multiplexer beside its port (late)
     - 428
     - 74
   * - stand-in
     - SLVT BUFx12 (late)
     - 373
     - 66
   * - stand-in
     - SLVT, BUFx24 root, BUFx16f trunk, BUFx12 leaves
     - 337
     - 62
   * - real RTL
     - as above, RTL clock gates (ICGx1 RVT), AO21x1 multiplexer
     - 448
     - 104
   * - real RTL
     - as above, clock gates ICGx3 SLVT, multiplexer output AO21x2 SLVT
     - 376
     - 108 (with macro pins)

On the real RTL, 28 clock gates sit between core_clock and most of the core registers. The tree
builder balances the gated branches by adding delay buffers to the others (27 on core_clk), so the
gate's own delay sets the insertion of the whole tree, and the RTL's ICGx1 in RVT drives a subtree
of several hundred registers. Swapping every gate to ICGx3 in SLVT took 72 ps off. The clock
multiplexers are placed in the row beside their clock port and fixed there, and the cell that drives
the tree is upsized, since an AO21x1 into the first trunk wire took 62 ps with a 138 ps slew.

The core tree still misses 350 ps by 26 ps at SS. Its registers span the 376 um core, and the
farthest ones are 230 um from the core_clk pin.

cfg_clk against core_clk
------------------------

The cfg tree has 350 sinks and would be clocked about 100 ps before the core tree. Its root gets BUFx4
delay buffers, beside the multiplexer, until the mean arrival at the cfg crossing registers meets that
of the core crossing registers: 6 buffers, and the core/cfg skew over all 605 crossing registers is
37.6 ps.

Macro clock pins
----------------

Each SRAM clock pin is 25 fF, as much as 40 register clock pins. Hung straight on a leaf it slowed
the leaf and came 60 ps late; on a tree net 25 um away it came 200 to 400 ps late. Each macro clock
pin now has a BUFx16f of its own beside the pin, fed from the tree net within 80 um whose arrival
makes the macro lead its launch registers by 35 ps. The trunk levels are 20 to 30 ps apart, so the
leads came out between 25 and 60 ps, one macro 12 ps late.

Shift clock
-----------

scan_clk enters at the west edge and reached the core multiplexer over one bare wire of 74 fF, 386 ps
after the port. In shift the core tree then clocked its registers about 300 ps after the cfg tree,
and the hold report in shift showed -307 ps (2,812 endpoints at FF). ``flow/lib/scan_clock.tcl`` now
puts a root buffer beside the port and a repeater every 60 um to each multiplexer, and then delays
the branches of the earlier trees until their sampled mean arrival meets the core tree's (7 buffers
on the tx branch, 1 on cfg). Shift hold before repair went to -75.7 ps.

.. list-table::
   :header-rows: 1

   * - shift mode, before hold repair
     - WHS SS (ps)
     - WHS FF (ps)
     - failing endpoints at FF
   * - scan_clk as one wire
     - -306.9
     - -295.2
     - 2,217
   * - repeaters and matched branches
     - -75.7
     - -74.3
     - 1,354

Not done
--------

The core insertion target (350 ps) is missed by 26 ps at SS, and the core skew with the macro pins
is 108 ps against 80. TT and FF were not measured on these trees before routing.
