Implementation flow
===================

Octans-ENCAP is implemented flat, as one level, with yosys and OpenROAD on the ASAP7 kit. The
flow is a small Tcl library in ``flow/lib`` with the block's own settings in ``flow/octans_encap``,
and make drives it. Every stage reads the database of the stage before it and writes its own under
``build/flow``.

Running it
----------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make synth``
     - ``build/flow/synth.v`` and the cells by unit in ``build/flow/reports/synth_units.txt``
   * - ``make floorplan``
     - ``build/flow/floorplan.odb``: scan flops, die, macros, pins, taps and power grid
   * - ``make global_place``
     - ``build/flow/global_place.odb``: timing-driven placement and the 16 scan chains
   * - ``make place``
     - ``build/flow/place.odb``: electrical repair, detailed placement and
       ``build/flow/reports/place_timing.txt``
   * - ``make ci-flow``
     - the flow through global placement, then the flow checks and the floorplan check
   * - ``make check-floorplan``
     - the floorplan check on the detailed placement
   * - ``make check-floorplan-bad``
     - shows that the floorplan check fails on ``tests/cases/floorplan_bad``
   * - ``make check-grid``
     - the whole-die rule check of M2 to V9 on the power grid of the globally placed database
   * - ``make check-grid-bad``
     - shows that the whole-die rule check fails on ``tests/cases/grid_bad``
   * - ``make early``
     - ``signoff run --early`` on the globally placed database
   * - ``make picture``
     - ``runs/octans_encap_placed.png`` from the placed database

A stage reruns when the content of its inputs changes: scripts, settings, constraints, the RTL, or
the database or netlist of the stage before. ``flow/lib/stamp.sh`` keeps a hash of them in
``build/flow/stamps``, so touching a file without changing it reruns nothing. The RTL list comes from
``design.json`` once it exists, and otherwise from ``rtl/*.sv``. Tools run on ``FLOW_THREADS``
threads (8 unless set), so that runs repeat.

Constraints
-----------

The SDC is written in ps and fF. There is one file for each sign-off mode, arranged by clock and
interface:

``flow/octans_encap.func.sdc``
   core_clk, cfg_clk and tx_clk on their ports, test_mode and scan_en held at 0. scan_in and
   scan_out are bounded by the 2 ns scan budget with ``set_max_delay``, since scan_clk does not
   run in this mode.
``flow/octans_encap.shift.sdc``
   scan_clk alone, test_mode held at 1, scan_en free and timed as an input, and the scan ports at
   the 2 ns scan budget. scan_en is not held at 1 because OpenSTA passes no clock edge through an
   ICG whose test enable is held at 1, so every register behind a clock gate would be unclocked.
   Free, it times both the scan path and the functional path of every flop against scan_clk.
   The functional ports have no budget in shift. Inputs take scan_clk at the port and every
   functional port is bounded by one scan_clk period with ``set_max_delay``, so that no endpoint is
   left unconstrained.

The flow times the two modes side by side, each in a scene of its own at the slow corner
(``read_flow_sdc`` in ``flow/lib/common.tcl``). The functional scene reads the functional file as
it is, so scan_en is 0 there and the functional clocks never time a shift path (a scan input, a
lockup latch). Shift paths are timed only against scan_clk, in the shift scene, which reads the
shift file as it is. Sign-off and the hand-off views read the same two files. Repair (``repair_design``, ``repair_timing``) then works on both scenes
at once. Every mode file is read before the first scene is defined, since a scene defined between
two reads took the later file into its own mode. ``flow/octans_encap/repair.sdc`` adds a fanout
limit of 32 to both scenes for repair only (see below). Note that the scenes leave out the 5 fF
``set_load`` on the output ports, so output-port paths read up to a few tens of picoseconds better
than in a session with one mode's SDC alone.

core_clk and cfg_clk are synchronous and are timed both ways without exceptions. tx_clk is
asynchronous to both, and each crossing is bounded by ``set_max_delay -ignore_clock_latency`` at
the faster clock's period, with its hold check removed. Each reset is an asynchronous input with a
bound of one period of its own clock. Port delays count from the mean clock arrival through
``at_mean_arrival``, so after the clock tree is built the SDC must be read again with
``clock_tree_built`` set to 1.

Synthesis
---------

Synthesis reads the RTL with ``read_slang`` at ``OPT_WORDS = 16`` (``OPT_WORDS=N`` on make's command
line overrides it; the choice is in ``runs/opt-words.rst``) and keeps each unit under the top apart through mapping,
so that every cell in the flat netlist carries its unit's prefix (``u_merge.`` and so on). The
cells-by-unit report is taken from those prefixes after flattening. Flops are mapped to RVT
``DFFHQNx1``. Flops without a scan twin (``DFFHQx4``, the negative-edge and latch cells), the
integrated clock gates and the scan flops are kept out of mapping. Adders use a parallel-prefix
structure in place of the kit's full adders, and ABC maps the logic for delay over the RVT, LVT and
SLVT libraries at the slow corner. The report gives the SLVT share, whose limit is 28% of cells.

Floorplan
---------

The core height is set by the SRAM columns: 84 um of macro and a 6.5 um strip of rows above it,
rounded up to whole rows. The width is fixed at 369.792 um (die 378.432 x 99.360 um), the outline
that 48% of the placeable area gave on the netlist of 18044df (``runs/outline.rst``); the placeable
area is the core less the macros, their 2.16 um keep-outs and the channels between them. The stage
reports the utilization that the floorplan check measures (47.7% on that netlist) and warns when a
netlist would need more than 48%, and the outline does not grow. Regions are laid out west to east,
and each region's width comes from its own cells:

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - control
     - ``u_control`` and the cfg reset and clock multiplexer, under the AXI4-Lite and scan pins
   * - template store
     - six ``fakeram_256x128`` in three back-to-back pairs (``R0`` then ``MY``) flush with the south
       edge, with two 14.04 um channels between the pairs. Banks 4 and 5 are nearest the merge unit.
   * - merge
     - ``u_merge`` under the descriptor pins
   * - ingress and inserter
     - ``u_ingress`` and ``u_inserter`` under the frame pins, whose fp and xp bits alternate by byte
       lane
   * - egress
     - four ``fakeregfile_64x64`` in two columns of two against the north edge, facing each other
       across a 14.04 um channel, with the tx stage below them over the MAC pins

Macros are found by master and hierarchical name, placed on the site grid in x and on the M4 track
grid in y, and fixed. Each has a hard keep-out of 2.16 um, and the channels take cells at half
density during global placement, so that the registers beside the macro pins fit there. North and south pins alternate
between M5 and M7, west pins between M4 and M6.

The power grid has rails on M1 and M2 and 0.8 um straps at a 5.4 um pitch on M9, which are the
block's supply pins. The rails and the macros' M4 pins reach M9 through stacked vias. A rail-to-strap
via has a single cut on each layer: a via as wide as the 0.8 um strap puts a 0.8 um landing on M3, M4
and M5 at every rail, which took about a fifth of the M3 tracks from the router, and two cuts across
put the V6 cuts 34 nm apart, under the deck's 45 nm. The macro stacks have a single cut on each
layer too: an array of cuts across the strap lands on M5 and M7 wider than those layers may be (480
and 640 nm), and an array of odd width puts its landings half a nanometre off the grid's own M6 and
M8 shapes, which makes M6 bend and leaves M8 slivers under 40 nm. ``make check-grid`` runs the kit's
deck from M4 to V9, and a measure of the gaps at short edges on M2, M3, M8 and M9, over the whole
die of the grid (see Checks). M8 carries no straps. Every M9 strap
is a pin, so an M8 mesh would carry no current of the block's own, and its via arrays met the rail
stacks' V8 cuts closer than the deck allows (7,228 markers in ``signoff-3``). Signals route on M1 to
M7, and clock wires are estimated on M5.

Placement
---------

Global placement (``flow/lib/global_place.tcl``) is wirelength-driven at a target density of 0.60.
Its timing-driven mode spent most of its 20 minutes in two rounds of repair_design and did not
give a better placed result (see ``runs/ci-flow.rst``), so timing is left to the placement stage.
Once global placement has spread the cells, the channel blockages are made soft. The legalizer
takes every blockage that is not soft as full, and with half-density channels it would have to
move some 4,600 cells out from between the SRAMs, most of them further than its displacement limit
allows, which stalled it for over half an hour.

The placement stage (``flow/lib/place.tcl``) puts a buffer at every data port, so that the
neighbours see one known pin load and drive, and repeaters on test_mode. test_mode is a constant in
both modes, so neither the port buffering nor repair_design touches it, yet it crosses the core to
the three clock multiplexers and reset synchronizers. The stage then runs repair_design, legalizes, runs repair_timing for
setup over every failing endpoint, and legalizes again. Both work on the functional and the shift
scene at once. ``flow/octans_encap/repair.sdc`` adds a fanout limit of 32 for repair only, without
which repair_design buffers a net such as scan_en (11,486 sinks) as one long chain.
``build/flow/reports/place_timing.txt`` gives the worst setup and hold slack, the failing endpoints
and the total negative slack of each path group, then the worst paths. Hold is left to the stages
after the clock tree.

``make picture`` draws the placed design (``runs/octans_encap_placed.png``) with klayout from a box
list that ``flow/lib/layout_picture.tcl`` writes. Macros are blue and every unit has its own colour:
control yellow, merge red, ingress green, inserter violet, egress orange.

Scan
----

The ASAP7 scan flops have no pin-compatible plain twin, so ``flow/lib/scan.tcl`` replaces each
``DFFHQNx1`` with an ``SDFHx1`` beside it after synthesis and moves its connections over. Both have
only QN with the same polarity, so the function is unchanged, and every chain inverts at each stage.
After global placement the same file stitches 16 chains. Flops are ordered by domain (cfg, core,
then tx) and within a domain by 10 um column bands walked up and down, and the list is cut into 16
chains of equal length. A chain that passes into another domain gets a ``DLLx1`` lockup latch,
clocked like the last flop before it. No chain ends on a synchronizer's first stage.
``build/flow/reports/scan_chains.txt`` lists each chain.

Checks
------

``make ci-flow`` builds the flow through global placement, reads each SDC in turn on the globally
placed database and fails on a warning while the SDC is read (an object that matches nothing), on
an unconstrained endpoint or a clock problem found by ``check_setup``, on a macro that is not fixed,
not ``R0`` or ``MY``, off the manufacturing grid, outside the core or overlapping another, and on a
supply pin without a net or a supply grid that does not reach the macros. ``make ci-flow-bad``
must see it fail on ``tests/cases/shift_sdc_bad``, a shift SDC that holds scan_en at 1, which leaves
every register behind a clock gate unconstrained. ``make ci-flow`` then runs the floorplan check below and
``signoff run --early`` on the same database.

``scripts/check_floorplan.tcl`` holds a placed database to the floorplan and scan targets:
utilization between 44% and 52% of the placeable area, a keep-out of at least 2 um around every
macro, at least 14 um between macros that do not abut (macros under 0.1 um apart count as abutting,
because the stacked regfiles keep their pins on the M4 tracks), aspect ratio of at least 3, pins on their
edge and layers, tx pins over at least 30 um, macro orientation, signal layers M1 to M7 and supply
wires only on M1, M2, M8 and M9, and 16 chains within 10% of each other that change domain only at a
lockup latch. Chains are traced through the buffers and inverters that repair puts on their nets.

``scripts/check_grid.py`` checks the metal stack from M2 to V9 of a GDS over the whole die, where
the sign-off DRC reads sampled windows. It runs the kit's KLayout deck, its rule sections of M4 to
V9, in 40 um tiles, and measures the space between facing edges on M2, M3, M8 and M9 by the length
class of the two edges, as the kit's rules give it, since the deck's own spacing rules on these
layers drop every pair with a short edge. Pin shapes count as drawn metal. Any marker of a judged
rule and any gap under its rule fails it, as do a deck that does not finish and a rule that gives no
result. Not judged: the deck's M8 and M9 width rules for long shapes (W.2 to W.4), which it codes on
shapes shorter than their length range, so that every 40 nm landing of a via stack breaks them, and
V4 to V7's AUX.2 rule (a cut as wide as the metal above it), which every stack of the power grid
breaks: pdngen's V5 via draws 46 x 54 nm pads on M5 and M6 around a 24 x 32 nm cut, which widens
V4's landing on M5, and V8's 40 nm pad widens V7's 32 nm landing on M8. The router's vias break
V5.M6.AUX.2 as well, for a cause not yet studied, and are not judged either (README, Open). On the
routed layout, M4 to M7's tip-to-tip and run-length rules (S.3 to S.5) are not judged either: the
technology LEF does not give them to the router. M1 is left out, because the kit's cells break its
short-edge spacing rules. Before routing the check leaves the standard cells' own shapes out too
(some of the kit's flops draw wires on M2), since they do not stand on their rows before detailed
placement; on ``final.gds`` it keeps them. ``make check-grid`` writes the globally placed database
as DEF, streams it as ``final.gds`` is streamed and checks it, which reads the power grid, since
nothing above M1 is routed yet. ``make check-grid-bad`` must see it fail on
``tests/cases/grid_bad/old_grid.tcl``, the grid whose macro stacks held arrays of eight cuts at a 97
nm pitch, built again on the same database, with M5.W.2, M6.AUX.3, M7.W.2, M8.L.1 and M8.W.1, and on
``tests/cases/grid_bad/short_gaps.txt`` with one gap in each length class of M2 and M8. ``make
check-layout-grid`` runs it on ``final.gds``, as a part of ``make signoff`` for the release and, in
``make eco-checks``, for the ECO.

After placement
---------------

The stages after placement start from ``build/flow/place.odb`` and are driven by
``flow/back.mk``. Each time one mode in a session of its own, at SS, TT and FF together, from
``flow/lib/corners.tcl``.

Clock trees (``make cts``). The tree stage starts with a spine stage of its own
(``flow/lib/spine.tcl``). The cfg and tx clock multiplexers are placed beside their clock ports and
fixed, and the core_clk multiplexer at the centre of the core, where its spine starts. Any buffer that
placement put on a clock port goes, and each port gets one buffer beside it (a BUFx12f for the 78 um
wire to the core_clk multiplexer), and the macros' clock pins are taken off the roots. Every clock gate
is split into copies of an ICGx5 in SLVT, each clocking at most 20 registers within a 15 um square and
placed among them, with the gate's own enable and test-enable nets. The core tree starts from a spine
that we build ourselves (``flow/lib/clock_spine.tcl``): a BUFx24 beside the multiplexer is the centre of
a line through the middle of the core, and each level below halves its span, down to a tap in the
middle of each of eight 46 um regions. Each spine buffer and tap goes on the free site nearest its place
on the line, which over a bank lies in the channel between SRAM pairs or in the strip beside a keep-out,
and is FIRM from then on. The other cells are legalized around them, and the seven spine nets are then
routed alone, global and detailed, with every other net hidden from the routers as a special net, on
M6 with M5 and M7 for the risers and at twice the spacing. Over banks 4 and 5, whose views block M1 to
M4, M6 is the only horizontal layer and the far banks' read data fills most of it, so a spine routed
with the signals went round the banks (``runs/spine-route.rst``). ``flow/lib/spine_fixed.py`` marks
every path of the spine's wires FIXED, which keeps them through every later route (a FIXED type on
the net alone did not), and ``flow/lib/spine_extract.tcl`` extracts them.

The tree stage proper (``flow/lib/cts.tcl``) and every session after it up to global route read the
spine's extracted parasitics in place of its estimate (``use_spine_parasitics``), so the trees are
built and balanced on the spine as routed. The tree builder makes the tree below each tap from the
region's registers and gate copies together, and the cfg and tx trees from their roots. The builder's
buffers within 12 um of a tap only repeat it, so their loads move onto the tap while it drives at most
8 pins (``merge_tree_roots``). On the 4:1 strip the builder alone ran its H-tree across the core and
back, and it treated the gates as macro sinks with subtrees of their own, which it matched with 130 ps
of delay buffers on the register tree (``runs/tree-spine.rst``). Any register left more than 30 um
from its leaf driver moves to a leaf in reach, or gets a sibling buffer beside it, and this is done
again after the last legalization; the clock-tree check lists any left. ``balance_leaves`` then moves
leaves and gates clocked more than 20 ps after the median onto an earlier buffer of their branch, and
puts a delay cell in front of leaves more than 20 ps before it. Gate copies whose registers are all
more than 20 ps early get one BUFx4 delay cell in front of the gate for each 15 ps they lead by
(``delay_early_gates``): copies of one or two registers hung on an upper level of a tap's tree led
their region by up to 60 ps in trial ``spine-a`` (``runs/spine-first.rst``). The cfg tree's root gets
delay buffers until the core/cfg crossing registers are clocked together, and each macro clock pin is
hung on the register tree through a buffer of its own, at the tree net that makes it lead its launch
registers by 20 ps, with delay cells where the nearest net leads too far. The stage reports core_clk
insertion and skew over every sink on the spine's parasitics (``cts_tree_skew.txt``), the figure that
the routed tree is held to. ``flow/lib/scan_clock.tcl`` then buffers scan_clk to the three
multiplexers and matches the branches. Hold repair follows in shift, then setup and hold repair in
func, with the HB delay cells allowed, to a hold margin of 5 ps in both modes, after a design repair
that buffers the gate copies' shared enable nets. In ``signoff-3`` shift hold, repaired only here, lost
30 ps to the routed clock wires, and a 30 ps margin here put 12,913 shift endpoints under repair, so
shift hold is repaired again at global route instead. ``make spine-places`` compares the places of the
spine's cells in every later stage database with the spine stage's.

Routing (``make global_route``, ``make detail_route``). Global route uses per-layer capacity
adjustments (M2 0.3, M3 0.25, M4 0.2, M5 to M7 0.1), reports the nets over the easternmost
template bank on M6 (review finding R14), and repairs with route parasitics: slew and capacitance
with 20% margins as at placement, then setup to a margin of 20 ps and hold to 15 ps. In
``signoff-5`` the merge unit's scan flops, whose routed loads grew, broke the slew limit at SS on
136 pins, which the routed ECO cannot mend. In ``signoff-3`` routed setup at SS came out 72 ps below the
global-route figure and FF hold 12 ps below it. ASAP7 states no
antenna rules, so the antenna checks find nothing and no diode is placed. Signals route on M2 to
M7 and clocks on M5 to M7. The detailed router stops after its pass 24 at the latest, or once no violation is left, and writes its
violations after every pass (``build/flow/reports/route_drc.rpt-N.rpt``), so that a long route can
be read while it runs; what is left after the last pass stays in the routed database and is listed.
A second global-route session (``flow/lib/route_repair.tcl``) rebuilds the routes in shift mode and
repairs shift hold with route parasitics, at a margin of 15 ps. ``flow/lib/spine_report.tcl`` then
reports each spine net's wire against its pin spread, by layer, and the share of M6 tracks over banks
4 and 5 that the guides use, the spine's apart (``global_route_spine.txt``), and the global-route
session reports the setup at SS of each bank's read data (``global_route_read.txt``). The same spine
report follows detailed route.

Routed repair by new cells (``make route_fix``, ``flow/lib/route_fix.tcl``), six sessions. The first
extracts the detailed route's database, and the next two time it in func and in shift at SS and FF
(``route_func.txt``, ``route_shift.txt``), the figures before any routed repair. The fourth reads the
parasitics in func mode, builds the global routes again, and then gives the driver of each pin over its
slew limit the next larger buffer (up to three rounds; ``repair_design`` estimates each net it reads
again without its routed wires and changed nothing here). A driver still listed after that has no
larger buffer. A gate or scan flop then takes its next drive strength (SDFHx1 to SDFHx2, which has the
same pins), and the largest buffer hands its loads to new BUFx12f cells, one at the centre of each
group of loads about 40 um across (``route_fix_split_span_um``). The session then repairs hold at FF
to a margin of 8 ps with the HB delay cells and buffers (``flow/octans_encap/fix.tcl``). Every other cell is locked while the new
and resized ones are legalized, the wires of the nets that they touch are removed, and global and
detailed route run incrementally, so that every other wire stays as it was. The last two sessions
extract the repaired database and repair shift hold at FF to 8 ps in the same way. The report counts as
routed again every net left without a wire before the incremental detailed route, since the repair
itself takes the wires off most of the nets it changes. In ``closing-2`` the routed spine came out
later in the west than its estimate (taps 2 and 3 up to 34 ps after the others at FF), which left 160
hold endpoints at FF at up to -13.6 ps on the north descriptor inputs into ``u_ingress``'s head buffers,
behind input buffers and hold cells already at the slowest flavour, and three test-enable pins 1% over
the slew limit that the swaps below could not reach (``runs/closing-2.rst``).

Routed ECO (``make route_eco``, ``flow/lib/route_eco.tcl``), six sessions, on the repaired database. The first extracts the
routed database and writes the parasitics, and saves nothing, because extraction rewrites the routed
wires in memory and a database saved after it has lost the router's patches. At SS, the driver of
every pin over its slew limit then moves one threshold flavour faster (RVT to LVT to SLVT), flops
included, for up to six rounds; in the closing run nine drivers, most of them the merge unit's SDFHx1
scan flops, cleared 77 pins. Every cell on the worst path to each setup endpoint with less than 10 ps of slack then moves one
flavour faster in the same way. At FF, in func and then in shift, every cell on the worst path to each
hold endpoint with less than 8 ps moves one flavour slower, except the slew repairs. A last session at
SS moves back any such cell that lies on a setup path with less than 10 ps. These margins are the
release's, above the sign-off goals of 10 ps of setup and 5 ps of hold. Every flavour of a cell has the same size
and pin shapes in the kit's LEF, so no wire moves. The HB delay cells take every flavour here: in the
closing run the north inputs' paths into the ingress frame buffers carried three HB4xp67 each, with
over 100 ps of hold to spare at FF, and missed setup at SS by 8.9 ps until they moved to LVT.
``build/flow/reports/route_eco.txt`` lists each round. A miss that needs a new cell is the routed
repair's, before the swaps.

Final database and views (``make final``, ``make gds``, ``make views``). Fillers of every
threshold flavour in use fill the rows, and the database and DEF are written before extraction.
Timing with the extracted parasitics is reported for each mode and corner. KLayout streams the
GDS from the DEF and the kit's cell layouts; the macros have no layout and stay black boxes. The
views are the abstract LEF, the netlist, the SPEF, one Liberty view for each corner (each written
in a session of its own), the SDC files, the scan chain description and the hold-repair report.

``make check-views`` reads the views as the chip team would: the LEF and each Liberty view in a top
that instantiates the block once, their pins against the RTL's ports, the GDS's pin labels, the
scan chain rules, and the port timing through each Liberty view against the flat run at its
corner. These checks read only the views, the final database and SPEF, and the RTL, so they build
nothing before them. ``make check-views-bad`` runs each on its bad case in
``tests/cases/views_bad``. The integration notes give what they measured.

``make signoff`` builds all of that from a clean checkout and then runs ``signoff run`` and the
project's own checks: clock insertion and skew, hold-buffer share, SLVT share, the floorplan and
scan checks and the shift simulation on the final database, and the four-state simulation.

Functional ECO
--------------

A change to a released design is made as a functional ECO on the release's final database, so that
the release's RTL, flow and databases stay as they are and ``make signoff`` still rebuilds the
release byte for byte. Release 1.1 (descriptors delimited by ``desc_tlast``) is the first. Its RTL,
model, bench, cases and interface specification are one patch, ``eco/desc_framing/desc_framing.patch``,
which ``make eco-source`` applies to a copy of the release sources in ``build/eco/desc_framing/src``.
``scripts/eco_design.py`` writes a ``design.json`` for that copy whose paths count from the project's
root and whose bench runs read the copy's cases (``+cases=DIR``). ``eco/eco.mk`` drives the rest:

#. ``make eco-synth``: the patched RTL through the release's own synthesis script.
#. ``flow/lib/eco_cones.py`` takes the points in ``eco/desc_framing/points.toml`` and copies the fan-in
   cone of each from the patched netlist. A point is an output or a register whose logic changed, or an
   input whose loads move to a new net. A cone is copied inside the changed unit only
   (``u_ingress``) and ends at a register, an input port or a named net that enters the unit
   (``core_rst_n_logic``). Registers are matched by name, gates are not. The new module
   ``octans_desc_framing`` keeps its boundary through synthesis, so its output ``framed_valid`` is a
   net of its own and every load of the source's ``desc_tvalid`` moves onto it. The registers of the
   patched netlist that the release lacks are new.
#. ``flow/lib/functional_eco.tcl``, step ``netlist``, on a copy of ``build/flow/final.odb``: fill
   removed, the ``desc_tlast`` ports buffered at the pin with the release's port buffer (BUFx2 in LVT),
   the copies and new registers (as their scan twins) created and connected, the points' old loads
   moved, and every gate left driving nothing removed, up its cone. New cells start at the mean place
   of their neighbours and are legalized with every other cell locked. Each new register takes the
   clock and scan enable of the nearest release register on the same clock in the changed unit and
   goes into that register's scan chain just ahead of it.
#. Step ``repair_func``: slew repair and hold repair at FF in func, with the release's extracted
   parasitics and wire-load estimates on the changed nets, at a hold margin of 6 ps. During each hold
   repair every net is dont_touch except the nets that the ECO's cells drive and the new ports' nets,
   so a hold cell can only go on the ECO's own paths, and the release's endpoints under the margin
   stay as the release left them. Raising the margin alone would have pulled in every base endpoint
   left at 5 ps (223 in one run) and broken the cell goals.
#. Step ``route``: hold repair at FF in shift at 6 ps in the same way, then one incremental route of
   every net whose pins changed in the ECO, with all other wires kept. The detailed router passes over
   the whole block on every iteration, as it does for the routed repair.
#. Steps ``extract``, ``routed_func`` and ``routed_shift``: the ECO's database is extracted, hold on
   its own paths is repaired again to 6 ps in each mode on those parasitics, and only the nets that
   this repair changed are routed again; with nothing changed no second route runs.
#. ``flow/lib/eco_setup.tcl``, steps ``setup_extract`` and ``setup_swap``: the ECO's database is
   extracted again, and every cell on a path under 10 ps of setup at SS in func takes the next faster
   threshold flavour, as in the release's routed ECO. No cell moves and no wire changes.
#. ``make eco-final``, ``eco-gds`` and ``eco-views``: the release's fill, timing, GDS and view scripts
   on the ECO's database, in ``build/eco/desc_framing/flow``.

The ECO's own targets are goals in ``signoff/octans_encap_desc_framing.toml``, derived from the patched
netlist's cones before the ECO runs. The cones give 73 gates to copy, 4 new registers and 36 leaves, and
the two ``desc_tlast`` ports need a buffer each, so 79 cells are added by plan. The ECO makes or changes
new paths to 17 endpoints (the 4 new registers' data and scan inputs, the 4 ``ip_version`` registers of
the merge unit, the two ``desc_tready`` outputs and the 3 scan inputs after the new registers), and we
allow up to 2 hold cells for each, so at most 113 cells are added. The release gates that the copies
replace are no more than the copies (73). A cone leaf's driver gains loads and may be resized once by
slew repair (36). No cell of the release moves, and at most two nets are routed again for each added
cell (226).

``make eco-signoff`` runs ``signoff`` on that configuration and the project's checks on the ECO's
database (``make eco-checks``): clock tree, hold buffers by class, SLVT, the floorplan check (whose
utilization band belongs to the placed database and is skipped with its reason printed), the scan
rules and the shift simulation through every chain, the view checks in a run of their own with the ECO's
untimed list, and the four-state simulation of the patched RTL. ``make signoff`` runs it after the
release's.
