# Octans-ENCAP

Octans-ENCAP is the Geneve option-TLV encapsulation engine of a 400G SmartNIC, one per 200GbE
port. It takes frames and their descriptors from the fast path and the exception path, builds an
option area from a stored template and up to four metadata values, splices it in after the bare
Geneve header, corrects the Geneve, IP and UDP lengths and checksums in flight, and hands the
frames to the MAC clock through a two-clock FIFO. The block is ASAP7, with six 256x128 SRAMs and
four 64x64 two-clock register files, a 1.0625 GHz core clock, and is signed off flat as one level.

![Placed octans_encap: six SRAMs in three pairs at the west, the merge unit, ingress and inserter, and the four FIFO macros at the east](runs/octans_encap_placed.png)

The placed design (run `place-lane-fix`, commit b96af3a): the template store's three SRAM pairs
on the west, then the merge unit (red), ingress (green, under the north frame pins) and inserter
(purple), and the egress FIFO macros at the east with the tx output stage below them.

The design is **not signed off**. The table gives the specification's targets against what has
been measured so far. Every open item is listed in `signoff/pending` with its figure.

| target (specification) | measured | run, commit |
|---|---|---|
| about 50,000 cells, `OPT_WORDS` 16 to 24 nearest it | 71,689 cells at 16 words (76,479 at 20, 80,063 at 24): `OPT_WORDS` = 16; 75,021 cells on the latest RTL, 50% above the plan | `opt-words`, 5aac172; `place-lane-fix`, b96af3a |
| full-option packet, 64-byte inner frame under IPv6, at most 8 cycles | 7.00 cycles (16-word area, 198 bytes) | bench `full_option`, bbbc713 |
| MAC line rate 100% under saturation | 100.00% | bench `workload`, bbbc713 |
| descriptor to option area ready, at most 10 core cycles | 9 cycles, asserted in every bench run | `scripts/bench_assertions.sh`, b96af3a |
| shift-state update in one cycle, no bubble between packets | no bubble: 7 cycles per 7-beat packet | bench `full_option`, bbbc713 |
| setup at SS, 0.63 V, 100 C, 5% OCV | not routed yet. Global route after the trees and repair, route parasitics: core_clk -1.2 ps (1 endpoint), cfg_clk +102 ps, tx_clk +184 ps (`pdn-cuts`, repeated to the digit by the whole run `signoff-2` from a clean checkout of 39895de); -7.6 ps (6 endpoints) in `signoff-1`. Placed, ideal clocks: core_clk -0.9 ps (one endpoint) | `pdn-cuts`, 701ea1f; `signoff-1`, dacc984 (RTL b96af3a) |
| hold at SS, TT and FF | not routed yet. Global route after repair: core_clk +29.8 ps at SS, +15.1 at TT, +3.9 at FF, cfg_clk and tx_clk met at every corner (`pdn-cuts`); -8.5 ps at FF on one endpoint in `signoff-1` | `pdn-cuts`, 701ea1f; `signoff-1`, dacc984 |
| insertion delay at most 350 ps, skew within 80 ps, core/cfg skew at crossings within 80 ps | not met, placement parasitics. core_clk 380.2 ps and 91.6 ps at SS, 312.0 and 87.6 at TT, 278.6 and 87.3 at FF after the tree of `pdn-cuts`, where the leaf balancing undid itself; 347.5 and 80.1 at SS with the balancing on the placement of `signoff-1`. cfg_clk 321.0 and 34.0 ps, tx_clk 167.0 and 36.3 ps, core/cfg at 605 crossing registers 58.7 ps (SS, `pdn-cuts`). No routed figure. The tree builder alone gives 379.9 and 87.5 ps on this placement, and five other settings, an own trunk among them, did no better (`runs/signoff-2.rst`) | `pdn-cuts`, 701ea1f; `back-clock-balance`, b6ee884 |
| hold buffers under 8% of cell area | 2.67% at global route (macro pins 0.07, shift 1.20, north inputs 0.73, rest 0.66), the same on the global-route database of `signoff-2`; 3.03% in `signoff-1`; no routed figure | `pdn-cuts`, 701ea1f; `signoff-2`, 39895de |
| 16 scan chains within 10% | 16 chains of 754 to 755 flops, 2 lockup latches; shift simulation passes on all 16 (on the earlier placement, 717 to 718) | `place-lane-fix`, b96af3a; `make check-scan` |
| SLVT at most 28% of cells | 9.9% at synthesis, 11.3% at global route | `place-lane-fix`, b96af3a; `pdn-cuts`, 701ea1f |
| aspect ratio at least 3, long sides north and south | core 390.1 x 90.7 um, 4.30 | `place-lane-fix`, b96af3a |
| starting utilization 48% | 48.0% of the placeable area at the floorplan (47.7% at global placement); outline of the frozen netlist: die 398.736 x 99.360 um, 39,618.4 um2 (`runs/outline.rst`) | `signoff-1`, dacc984 |
| signals on M1 to M7, supplies on M8 and M9 | set in the flow. Global route after the trees: no overflow, usage 25.8%, 729 nets over bank 5 on M6 (56% of its tracks). Detailed route not finished in a whole run: in `signoff-2` the violations fell from 49,363 after the first pass to 3,644 after pass 9 of at most 24, and had not finished when this was written; all of those left lie over the merge unit (x 140 to 240 um), whose M4 to M7 carry two to five times the global-route wire of the rest of the core (`runs/signoff-2.rst`) | `signoff-2`, 39895de; `pdn-cuts`, 701ea1f |
| static IR drop at most 3% per rail | not measured yet | |
| mutants: 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 (the two survivors argued in `tb/README.rst`) | `signoff --only mutants`, ea73117 |
| coverage 90% of lines and branches | 99.79% of lines, 99.70% of branches; in CI (`make bench-signoff`) | `signoff --only coverage`, dacc984 (RTL b96af3a) |
| DRC, LVS, antennas, power, sign-off in both modes at three corners | no whole verdict yet: `signoff-2` (`make signoff` from a clean checkout of 39895de) was still in detailed route when this was written. On the netlist of the global-route database, `signoff` passed size, equiv, gatesim (24 of 24), rtl, structure and crossings; placement, grid and macros passed on that database | `signoff-1`, dacc984 and cf838ee |

Timing through the SRAMs rests on their typical-only Liberty views with a 10% derate, so every
setup figure above is an estimate.

## RTL freeze

The RTL is frozen at commit b96af3a (`OPT_WORDS` = 16, 75,021 cells at synthesis). Coverage is
checked in CI from then on. The outline that 48% starting utilization gives on this netlist is in
`runs/outline.rst`: core 390.096 x 90.720 um, die 398.736 x 99.360 um (39,618.4 um2). A later RTL
change needs a reason from a report, a review finding or a failing test.

## Using the repository

The test command, which CI runs on every landing:

    make test

It runs the model's self-test, checks that the committed cases are the generator's, the reset
fan-out and four-state checks, `signoff run --only lock,design,bench,mutants,coverage`, the flow through
global placement with its constraint checks and the floorplan check, and `signoff run --early` on
the placed database.

Other targets: `make synth`, `make floorplan`, `make place` (through detailed placement),
`make model` (regenerates `tests/cases`), `make cts`, `make global_route`, `make detail_route`,
`make gds` and `make views` (the stages after placement), and `make signoff` (everything to GDS and the whole
sign-off run, which takes hours).

Tools needed on the machine: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog 12 or later, KLayout, GNU make, Python 3 with
its standard library, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Contents

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), integration notes, the design review table, the flow |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the Python reference model and the case generator |
| `tb/` | the self-checking top-level bench, the four-state simulation and the macro models |
| `tests/cases/` | cases written by the generator, and bad inputs for the project's own checks |
| `flow/` | constraints by mode and the Tcl flow library |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the run table, run records and the layout picture |
| `scripts/` | the project's own checks |
