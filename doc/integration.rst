Octans-ENCAP integration notes
==============================

Octans-ENCAP is placed in the strip between the match-action pipeline to the north and its 200GbE
MAC to the south, one engine per port. Its north neighbours are the two frame sources (the fast
path and the exception path), its south neighbour is the MAC, and an AXI4-Lite master on the west
side configures it. The rules below are what these neighbours and the chip must keep. The block's
own behaviour at its ports is given in the interface specification.

These notes describe release 1.0.1, which is a new layout of the netlist of release 1.0 (run
``closing-2``). Where a figure names no other run, it was measured on the final database of run
``release-1.0.1`` (``runs/release-1.0.1.rst``). On that database the project's clock-tree check
passes at every corner, and the ``core_clk`` tree meets the specification's insertion limit (see
below). Figures that rest on the SRAM macros' typical-only views are marked as estimates.

Neighbours
----------

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - neighbour
     - clock and reset
     - what it must keep
   * - fast-path and exception-path sources (north)
     - ``core_clk``, ``core_rst_n``
     - Each source resets with ``core_rst_n``. It sends its frames in the order of its
       descriptors, and once a frame has started, ``tvalid`` stays high to ``tlast``. It leaves at
       least 10 core cycles from the handshake of a descriptor's beat 1 to its frame's first beat,
       and a frame's first beat comes no later than 16 core cycles after both its descriptor was
       accepted and the previous frame in grant order has ended. These two serve the throughput
       figures. A later descriptor or frame is still handled correctly.
   * - MAC (south)
     - ``tx_clk``, ``tx_rst_n``
     - The MAC resets with ``tx_rst_n``. It drops every frame that ends with ``tx_axis_tuser``.
       It sees the full rate while it keeps ``tx_axis_tready`` high.
   * - AXI4-Lite master (west)
     - ``cfg_clk``, ``cfg_rst_n``
     - The master resets with ``cfg_rst_n``. Software rewrites a template only at an index that
       no descriptor in flight uses. It writes a spare index and then points its descriptors
       there.

In release 1.0 a descriptor is exactly two beats. The engine counts the beats and does not read
``desc_tlast``, so a source that sends a descriptor of one beat stalls both sources, and one of
three or more beats pairs every later descriptor of that source with the wrong beats. The source
still drives ``desc_tlast`` as the interface specification gives it (0 on beat 0, 1 on beat 1).

In release 1.1 descriptors are delimited by ``desc_tlast``. A descriptor of one beat, or of three
or more, costs only its own frame, which leaves with ``tx_axis_tuser`` and counts in its source's
error counter. The next descriptor and its frame are handled as usual. A source should still send
two beats, since the framing rule only limits the damage of a wrong descriptor.

A source that is not reset with the core would go on sending the rest of a frame that the
engine has already forgotten, and those beats would be paired with the next descriptor. The
same holds at each interface, so every reset is shared with its peer, as in AXI.

The throughput figures rest on descriptors running 10 cycles ahead, so that a descriptor's option
area is ready before its frame arrives. The 16-cycle bound matters because frames leave in grant
order, so a late frame delays the frames behind it, those of the other source as well.

Software sees every table write as one 128-bit row. A packet reads all six banks of its index,
so a template rewritten in place could pair new keys with old bytes and leave with wrong lengths
and checksums. While the core domain is in reset, ``TABLE_COMMIT`` writes and counter reads
complete with SLVERR and no effect, and software retries them after the reset.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 44 30

   * - pin
     - edge
     - source
     - rule
   * - ``core_clk``
     - north
     - NIC core PLL, 1.0625 GHz
     - edge-aligned with ``cfg_clk``
   * - ``cfg_clk``
     - west
     - the same PLL divided by 2, 531.25 MHz
     - edge-aligned with ``core_clk``
   * - ``tx_clk``
     - south
     - the MAC, 781.25 MHz
     - asynchronous to the others
   * - ``scan_clk``
     - west
     - test controller, 200 MHz
     - test only
   * - ``test_mode``, ``scan_en``
     - west
     - test controller
     - 0 in functional operation
   * - ``core_rst_n``
     - north
     - chip reset, shared with the north sources
     - at least 64 ``core_clk`` cycles
   * - ``tx_rst_n``
     - south
     - chip reset, shared with the MAC
     - at least 48 ``tx_clk`` cycles
   * - ``cfg_rst_n``
     - west
     - chip reset, shared with the AXI4-Lite master
     - at least 16 ``cfg_clk`` cycles

The resets are active low and may be asserted asynchronously. They are released on the chip's
side in any order. The egress FIFO pointers are cleared only when ``core_rst_n`` and
``tx_rst_n`` are low together for at least 48 ``tx_clk`` cycles (66 ``core_clk`` cycles), so at
power-up all three are asserted together, each for at least its minimum length, and those two
overlap this long too. A reset of one domain alone is allowed at any time, in traffic, and the
interface specification gives what it does. While ``test_mode`` is 1 the resets have no effect.

The block's ``core_clk`` and ``cfg_clk`` trees are matched to each other from the pins. At the 604
crossing registers the two clocks are 50.6, 54.2 and 58.1 ps apart at SS, TT and FF in
``release-1.0.1``. Any skew between the two at the block's pins adds directly to this, and the
crossings allow 80 ps, so the chip must deliver them aligned within 21.9 ps.

The chip's tree must know how late each clock reaches the block's registers. The table gives the
earliest and latest register clock arrival after the edge at the block's clock pin, without OCV, and
the mean arrival with 5% OCV, from which the port budgets count. The Liberty views carry the
earliest and latest with 5% OCV as ``min_clock_tree_path`` and ``max_clock_tree_path``, the late
view those of the late analysis and the early view those of the early analysis (see Hand-off views).
They are measured with the SDC's ``BUFx4_ASAP7_75t_R`` driver on the clock pin, which the table
leaves out. The specification limits the insertion delay to 350 ps. Measured midway between early
and late with 5% OCV at every sink, ``release-1.0.1`` meets it at every corner: ``core_clk`` reaches
321.8 ps at SS, 262.9 ps at TT and 232.9 ps at FF. ``cfg_clk`` reaches 298.6 ps and ``tx_clk`` 167.5
ps at SS. The skew inside each domain is at most 74.3 ps (``core_clk`` at SS), within the
specification's 80 ps.

.. list-table:: Register clock arrival after the edge at the pin, ps (release-1.0.1)
   :header-rows: 1
   :widths: 16 28 28 28

   * - clock
     - SS: earliest, latest, mean
     - TT: earliest, latest, mean
     - FF: earliest, latest, mean
   * - ``core_clk``
     - 233.1, 320.6, 287.7
     - 188.7, 263.3, 230.8
     - 165.6, 234.3, 201.5
   * - ``cfg_clk``
     - 250.3, 298.3, 279.9
     - 192.2, 233.5, 216.5
     - 161.0, 199.5, 182.8
   * - ``tx_clk``
     - 115.1, 166.5, 149.0
     - 88.8, 131.0, 114.6
     - 75.2, 112.7, 96.7

The tree is built to clock the macros' clock pins a little ahead of the registers that launch into
them, but the earliest ``core_clk`` arrivals are at registers: at SS, control registers of the
ingress and the core reset synchronizer come first (233.1 ps), and most of the 546 registers within
10 ps of them are in the inserter. ``cfg_clk`` has a chain of delay buffers at its root so that it
meets ``core_clk`` at the crossing registers.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's registers, not from the
clock pin. An input that the neighbour launches 420 ps before the next ``core_clk`` edge, as
measured at the block's registers, therefore meets the block's setup, and the tree's insertion
delay cancels. For the chip this means that the neighbour's registers and the block's registers
must see the clock at the same time, so the chip's tree balances the block's clock pin as a sink
that is early by the mean arrival above. Minimum input and output delays are 0, so the neighbours
need no hold margin of their own at these pins. Ports are timed with a ``BUFx4_ASAP7_75t_R``
driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 30

   * - ports
     - clock
     - outside
     - from the mean arrival
   * - north inputs and outputs (``fp_*``, ``xp_*``)
     - ``core_clk``
     - 420 ps
     - both ways
   * - south outputs (``tx_axis_*``)
     - ``tx_clk``
     - 510 ps
     - output
   * - south input ``tx_axis_tready``
     - ``tx_clk``
     - 580 ps
     - input
   * - AXI4-Lite (``axil_*``), both ways
     - ``cfg_clk``
     - 1,030 ps
     - both ways
   * - scan data, shift only
     - ``scan_clk``
     - 2,000 ps
     - both ways

Seen from the block's pins, the same budgets give the windows below, measured flat with 5% OCV.
An input may arrive at its driver up to "latest" after the launching edge at the block's clock pin
and must not change before "earliest" after the capturing edge. An output changes between the
minimum and maximum clock-to-output after the edge at the pin. The resets and scan ports, which
``set_max_delay`` bounds, and the unread inputs are left out.

.. list-table:: Port windows at the pins, ps after the edge at the block's clock pin (release-1.0.1)
   :header-rows: 1
   :widths: 28 24 24 24

   * - ports
     - SS
     - TT
     - FF
   * - north inputs (838), latest, earliest
     - 786.0, 235.8
     - 850.4, 192.4
     - 866.8, 181.5
   * - north outputs (4), clock-to-output max, min
     - 735.5, 395.3
     - 537.2, 297.8
     - 429.6, 244.7
   * - ``tx_axis_tready``, latest, earliest
     - 913.8, 78.6
     - 1,030.0, 72.6
     - 1,097.0, 69.2
   * - south outputs (291), clock-to-output max, min
     - 436.7, 261.5
     - 304.5, 190.7
     - 233.0, 151.2
   * - AXI4-Lite inputs (61), latest, earliest
     - 1,738.4, 237.4
     - 1,785.9, 189.8
     - 1,813.8, 162.2
   * - AXI4-Lite outputs (39), clock-to-output max, min
     - 880.9, 374.7
     - 634.0, 276.0
     - 496.1, 221.1

Outline and pins
----------------

The die is 378.432 x 99.360 um, the core 369.792 x 90.720 um with a 4.32 um margin all round. The
long sides face north and south. Signal pins sit on the die edge, on M4 and M6 on the west edge and
on M5 and M7 on the north and south edges, alternating between the two layers. The east edge has
no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 12 50 28

   * - edge
     - layers
     - pins
     - span
   * - north
     - M5, M7
     - ``fp_desc_*`` and ``xp_desc_*`` over the merge unit, ``core_clk`` and ``core_rst_n``, then
       ``fp_axis_*`` and ``xp_axis_*`` with the ``fp_`` and ``xp_`` bits alternating by byte lane
       (846)
     - x 150.1 to 217.3, 218.2 to 219.6 and 220.5 to 316.0 um
   * - south
     - M5, M7
     - ``tx_clk``, ``tx_rst_n``, then ``tx_axis_*`` (294)
     - x 314.7 to 373.0 um
   * - west
     - M4, M6
     - ``axil_*``, then ``cfg_clk`` and ``cfg_rst_n``, then ``test_mode``, ``scan_en``,
       ``scan_clk``, ``scan_in`` and ``scan_out`` (143)
     - y 5.5 to 46.5, 47.7 to 49.7 and 51.6 to 93.4 um

Signals inside the block use M1 to M7. M8 carries the landing pads of the rail stacks under every
M9 strap, so the abstract obstructs M1 to M8 over the block's occupied area (x 0 to 374.1 um, the
full height). M9 holds only the supply straps, which are pins, so M9 has no obstruction and the
chip's M9 may run between the straps. The chip routes no signal over the block.

Power
-----

The block has one supply, VDD and VSS at 0.70 V nominal. Its supply pins are the M9 straps, which
run north to south from y 4.3 to 95.1 um, 0.8 um wide, VDD and VSS alternating 2.7 um apart (68
VDD and 69 VSS straps, each net at a 5.4 um pitch). The chip's grid lands on every strap. There
are no M8 straps. The cell rails are on M1 and M2 and reach M9 through single-cut stacks.

The block's static drop is 2.39% (16.7 mV) on the worse rail (VSS) in ``release-1.0.1``, and 1.21% on
VDD, an estimate. The analysis fed each net along the full length of its M9 straps, so the chip's
own drop to the straps adds to it, and the two must share the chip's budget. The power behind it
is 84.8 mW at TT on the sustained workload, on the final netlist, also an estimate. The sign-off's
report counts 62.4 mW of it in the ten macros, from their Liberty power on the workload and the
figures that the sign-off configuration states for them (``power.macro_mw``: 3.0 mW for each of the
six ``fakeram_256x128`` and 1.5 mW for each of the four ``fakeregfile_64x64``), most of it in the
template store at the west end. Earlier versions of these notes gave 24 mW, the stated figures alone.

Scan
----

The block has 16 scan chains, ``scan_in[k]`` to ``scan_out[k]``. For the whole test
``test_mode`` is 1, so the multiplexer at the root of each functional tree passes ``scan_clk``
and every register is clocked from that one pin. ``scan_en`` is 1 to shift and 0 for a capture
cycle, and it also enables every clock gate. Data is taken at ``scan_in`` and changes at
``scan_out`` on the rising edge of ``scan_clk``, with 2 ns outside the block on either side at up
to 200 MHz. The resets have no effect while ``test_mode`` is 1.

Ten chains have 749 flops and six have 750, 11,990 in all. Every scan flop (``SDFHx1`` or ``SDFHx2``) has
an inverting output, so a chain of odd length gives the complement of what was shifted in. A chain
keeps to one clock domain except at a lockup latch (``DLLx1``), which is clocked like the flop
before it and does not invert.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - chains
     - length
     - domains (flop positions)
     - lockup latch
   * - 0
     - 749
     - ``cfg_clk`` 1 to 347, ``core_clk`` 348 to 749
     - ``scan_lockup_0_0`` after flop 347, on ``cfg_clk``
   * - 1 to 13
     - 749 or 750
     - ``core_clk``
     - none
   * - 14
     - 749
     - ``core_clk`` 1 to 70, ``tx_clk`` 71 to 749
     - ``scan_lockup_14_0`` after flop 70, on ``core_clk``
   * - 15
     - 750
     - ``tx_clk``
     - none

The scan chain description lists every flop of every chain in order. The project's shift
simulation passed through all 16 chains on the ``release-1.0.1`` final database.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views/`` from the final database, and
``make check-views`` checks them as the chip team would read them. Each of these checks fails on
its bad case in ``tests/cases/views_bad`` (``make check-views-bad``).

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - view
     - file
     - contents
   * - GDS
     - ``octans_encap.gds``
     - the routed layout, with the cells as the kit's layouts and the macros as black boxes
   * - LEF
     - ``octans_encap.lef``
     - the abstract: signal pins where the floorplan put them, the M9 straps as VDD and VSS pins,
       and M1 to M8 obstructed over the occupied area
   * - Liberty
     - ``octans_encap_SS_late.lib``, ``_SS_early.lib``, and the same for TT and FF
     - the functional port timing at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
       with 5% OCV, each corner written in a session of its own. Both views of a corner carry setup
       and hold at every timed input; the late view has the longest clock-to-output at every
       output, the early view the shortest. Each view's clock tree paths are the register clock
       arrival of its own analysis. The supplies are ``pg_pin`` groups.
   * - netlist, SPEF
     - ``octans_encap.v``, ``octans_encap.spef``
     - the final netlist with scan chains and hold cells, and its parasitics (ASAP7 has one set of
       extraction rules, so one file serves every corner)
   * - SDC
     - ``octans_encap.func.sdc``, ``octans_encap.shift.sdc``
     - the constraints of each mode as signed off, with every command resolved. They read no other
       file. Port budgets count from a named register clock pin. Against the register nearest each
       corner's mean arrival, the ``-max`` budgets are moved by its offset in late arrival and the
       ``-min`` budgets by its offset in early arrival; the file states both.
   * - scan chain description
     - ``octans_encap.scan_chains``
     - the shift protocol, and for each chain its ports, length, domain segments, lockup latches
       and every flop in order
   * - hold-repair report
     - ``hold_repair.txt``
     - the hold cells and their area by class against the plan, by mode, and by launch and
       capture clock in each mode

The chip reads a corner's two Liberty views as one library pair, the late view for the longest paths
and the early view for the shortest. In OpenSTA that is ``read_liberty -max octans_encap_SS_late.lib``
and ``read_liberty -min octans_encap_SS_early.lib``, one corner a session, and an MMMC library set
takes them the same way. The arcs carry the 5% OCV of the signed-off timing already, so the chip must
not derate the block again. It sets the instance's cell derate to 1.0, which in OpenSTA overrides a
global derate (``u_octans_encap`` stands for the chip's instance)::

    set_timing_derate -early -cell_delay 1.0 [get_cells u_octans_encap]
    set_timing_derate -late -cell_delay 1.0 [get_cells u_octans_encap]

The views are made from ``write_timing_model``'s model, whose arcs carry no OCV and whose
clock-to-output is the longest path's. Each arc is moved, port by port, for a rising and a falling
edge, by the difference between the port's slack through the model and the flat slack with OCV. The
late view takes the setup difference at the outputs and the early view the hold difference, so its
clock-to-output is the shortest path's. The offsets grow with the corner's delays: at SS the
arcs moved by up to 32 ps for setup and up to 424 ps for hold. The output tables keep the model's
dependence on load, so the OCV is exact at the 5 fF of the SDC and follows the model's slope at
other loads.

The resets and scan ports are bounded in the SDC by ``set_max_delay -ignore_clock_latency``, which
no arc can carry. For their arcs each of them is timed instead against the clock of the registers
behind it, with a delay of 0 at the clock pin's edge, both flat and through the model, and its arcs
are moved by the difference as above. That gives the recovery arcs of the resets and the setup arcs
of ``scan_in`` the setup difference, and the clock-to-output of ``scan_out`` the setup difference in
the late view and the hold difference in the early view. The inputs keep the SDC's hold exceptions,
so the views have no removal or hold arcs at them. At SS the recovery arc of ``core_rst_n`` moved by
16.6 ps, the ``scan_in`` setup arcs by 16.3 to 31.8 ps, and the ``scan_out`` clock-to-output by up
to 22.4 ps in the late view and by 61.1 to 82.2 ps in the early view, whose arcs had been the
longest path's.

The clock tree paths (``min_clock_tree_path``, ``max_clock_tree_path``) are the earliest and latest
register clock arrival after the edge at the clock pin, macros included, measured flat with 5% OCV.
The late view takes them from the late analysis and the early view from the early analysis. The
model had taken the earliest from the early analysis and the latest from the late one, both without
OCV. The two analyses differ even without OCV, because the early one loads every pin with the low end
of the kit's capacitance range, and at SS the late analysis reaches the first ``core_clk`` register
11.3 ps after the early one. A chip that reads the pair as ``-max`` and ``-min`` takes the latest
arrival from the late view and the earliest from the early view. The table gives the rising edge of
``core_clk``.

.. list-table:: ``core_clk`` clock tree paths, earliest to latest, ps (rising edge)
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - model, without OCV (release-1.0.1 views)
     - late view
     - early view
   * - SS
     - 241.6 to 330.4
     - 265.5 to 346.9
     - 229.5 to 296.8
   * - TT
     - 194.2 to 269.5
     - 212.4 to 283.0
     - 184.5 to 242.8
   * - FF
     - 169.6 to 238.7
     - 185.0 to 250.6
     - 161.1 to 215.2

The checks on the ``release-1.0.1`` views, with the six Liberty views made again from its final
database by the scripts that add the OCV above, gave these results. The LEF and each of the six
Liberty views link in a top that instantiates the block once, with the kit, and the session gives no
warning. Every pin has a timing arc except eleven that have none in functional operation
(``scan_clk``, ``test_mode``, ``scan_en``, both ``desc_tlast`` inputs, the two low address bits of
each AXI4-Lite channel and bit 0 of both responses). The LEF, the six Liberty views and the RTL top
have the same 1,283 port bits with the same directions and widths. The GDS's top cell has a label on
each of the 1,285 pins, on the pin's layer and within its shape. The hold-repair report counts 3,700
hold buffers, 3.38% of the standard-cell area, against the specification's limit of 8%.

Port timing through each corner's view pair was compared with the flat timing with 5% OCV at the
same corner, on 1,234 ports, rising and falling edges apart (the resets and scan ports, which the
next check covers, and the eleven pins without an arc are left out). Both sides count the budgets
from the clock pin and use the SDC's drivers and loads. The check passes when every port agrees
within 5 ps and no view is more than 2 ps optimistic. Setup and hold at the inputs and the outputs
agreed to 0.0 ps at SS, TT and FF. That is by construction, since the views are made from the same
flat figures, and what the check shows is that the files, read as a chip reads them, give those
figures. Views without OCV fail it (7.0 ps optimistic in output setup on the bad case), and so does
the late view read as the early one (19.6 ps optimistic in output hold).

The OCV check (``check-view-ocv``) covers the rest at each corner. It times the resets and scan
ports against their clocks, flat and through the view pair, as the views are made, and measures the
register clock arrival flat. It passes when every port agrees within 5 ps and is at most 2 ps
optimistic, and every clock tree path agrees within 1 ps, since the views carry those flat figures
as they are. The 35 ports and the 24 clock tree paths agreed to 0.0 ps at SS, TT and FF. The views
of ``release-1.0.1`` as committed, without this OCV, fail it with 123 failures at SS and 123 at FF
(TT was not run on them), among them 16.6 ps optimistic in the recovery of ``core_rst_n`` and a late
``core_clk`` earliest arrival 23.9 ps short at SS. The bad case is a late view whose clock tree
paths and reset and scan arcs are the model's, read with a right early view. It fails on each of
them: the earliest ``core_clk`` arrival 4.8 ps short, and 5.8 ps optimistic at ``core_rst_n``, 8.8
ps at ``scan_in`` and 12.2 ps at ``scan_out``.

The SDC views were read alone, each in a fresh session with only the hand-off netlist, the SPEF and
the kit's and the macros' views, and compared with the flow's SDC on the same netlist. On run
``release-1.1.2``'s views (0020841) every port's setup and hold slack agreed within 0.85 ps at SS and
FF in both modes. The budgets count from one register clock pin a clock, which the file names with
its arrival at each corner. The flow counts a ``-max`` budget from the late arrival, and a ``-min``
budget from the early arrival, of the register nearest each corner's mean. No register matches
those at every corner, so we chose the one whose late differences and early differences each spread
least (0.85 ps at most, for ``core_clk``), and moved the ``-max`` budgets by the middle of the late
spread and the ``-min`` budgets by the middle of the early one (-8.17 and -4.95 ps for ``core_clk``,
-6.49 and -5.27 ps for ``scan_clk``). A reference pin stays right at any corner
and after the chip extracts again, where figures per corner would not.

Timing through the SRAM macros rests on their typical-only Liberty views, which serve every
corner. The flat timing derates their cell delays by 10% early and late, against 5% for the other
cells, so every timing figure above that involves a macro is an estimate. The macros have no
layout in the GDS.
