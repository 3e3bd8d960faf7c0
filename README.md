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

![Routed octans_encap: signal layers M2 to M7 of the GDS](runs/octans_encap_routed.png)

The routed signal layers of run `signoff-5` (the back end of `signoff-4`, RTL 18044df, with the
windowed packer): the merge unit lies between x 149 and 219 um, just west of the middle, where its
M7 wire (olive) still marks the densest spot. The route there is clean.

The design is **not signed off**. The table gives the specification's targets against what has
been measured so far; the latest whole run is `signoff-4` (`runs/signoff-4.rst`), whose back end
`signoff-5` (`runs/signoff-5.rst`) took on to a clean route. Every open item is listed in `signoff/pending` with its figure.

| target (specification) | measured | run, commit |
|---|---|---|
| about 50,000 cells, `OPT_WORDS` 16 to 24 nearest it | 71,689 cells at 16 words (76,479 at 20, 80,063 at 24): `OPT_WORDS` = 16. 67,813 cells on the current RTL, with the windowed packer (75,021 before it), 36% above the plan | `opt-words`, 5aac172; `signoff-4`, 18044df |
| full-option packet, 64-byte inner frame under IPv6, at most 8 cycles | 7.00 cycles (16-word area, 198 bytes) | bench `full_option`, bbbc713 |
| MAC line rate 100% under saturation | 100.00% | bench `workload`, bbbc713 |
| descriptor to option area ready, at most 10 core cycles | 9 cycles, asserted in every bench run | `scripts/bench_assertions.sh`, 80aec18 |
| shift-state update in one cycle, no bubble between packets | no bubble: 7 cycles per 7-beat packet | bench `full_option`, bbbc713 |
| setup at SS, 0.63 V, 100 C, 5% OCV | met: core_clk +2.1 ps at SS, routed and extracted, after nine flavour swaps in the routed ECO (-3.2 ps on 2 endpoints before them); cfg_clk +205.3 ps, tx_clk +174.8 ps | `signoff-5`, 9db2ecb (RTL 18044df) |
| hold at SS, TT and FF | not met at FF on one endpoint: -7.0 ps in func and in shift, the scan path into the SI pin of `u_store.u_bank5.macro_we`, whose clock pin hangs on a leaf buffer 77 um away; met at SS and TT in both modes. The routed ECO's swaps took func from 8 failing endpoints to 1 | `signoff-5`, 9db2ecb |
| insertion delay at most 350 ps, skew within 80 ps, core/cfg skew at crossings within 80 ps | not met. Routed, extracted: core_clk 420.5 ps and 92.7 ps at SS, 340.3 and 84.2 at TT, 299.1 and 81.2 at FF, the latest sink and the skew both at `u_store.u_bank5.macro_we`; cfg_clk 395.7 and 18.6 ps at SS (its root is delayed onto the core tree); tx_clk 181.0 and 34.2 ps; core/cfg at 604 crossing registers 38.7 ps at SS. Clock slew 80.8 ps at TT on 4 of 11,998 clock pins (at most 60) | `signoff-5`, 9db2ecb |
| hold buffers under 8% of cell area | 5.46% on the final database (6,105 buffers; macro pins 0.25, shift 3.25, north inputs 1.18, rest 0.77) | `signoff-5`, 9db2ecb |
| 16 scan chains within 10% | 16 chains of 749 to 750 flops, 2 lockup latches; the shift simulation passes on all 16 on the final netlist (1,006 shift cycles, 0 mismatches) | `signoff-5`, 9db2ecb |
| SLVT at most 28% of cells | 10.9% of 81,055 cells on the final database (9.0% at synthesis) | `signoff-5`, 9db2ecb |
| aspect ratio at least 3, long sides north and south | core 369.8 x 90.7 um, 4.08 | `signoff-4`, 18044df |
| starting utilization 48% | 48.0% of the placeable area at the floorplan; outline on the current netlist: die 378.432 x 99.360 um, 37,601.0 um2 (398.736 x 99.360 um on the frozen netlist, `runs/outline.rst`) | `signoff-4`, 18044df |
| signals on M1 to M7, supplies on M8 and M9 | met: no net above M7, supply straps on M9 only, and the routing check clean. Detailed route ended with no violation after pass 13 (30,650 after pass 0; 4,100 left in `signoff-3`). Global route: no overflow, usage 22.9% | `signoff-5`, 9db2ecb; `signoff-4`, 18044df |
| static IR drop at most 3% per rail | 2.50% (17.5 mV) on the worse rail; an estimate, resting on the macros' stated power | `signoff-5`, 9db2ecb |
| mutants: 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 (the two survivors argued in `tb/README.rst`) | `signoff-4`, 18044df |
| coverage 90% of lines and branches | 99.79% of lines, 99.70% of branches; in CI (`make bench-signoff`) | `signoff-4`, 18044df |
| DRC, LVS, antennas, power, sign-off in both modes at three corners | SIGNOFF OPEN, 24 checks passed, among them routing, drc (no judged marker on the 76 of 380 windows that the deck ran), lvs (no open, no short), power (82.0 mW at TT on the workload, an estimate), ir, sdc, constrained and exceptions. Open: slack (the hold endpoint above), clocks (the clock slew above), electrical (136 pins over slew at SS, worst 0.395 ns, in the merge unit; every port has a buffer). Antenna: not applicable. Figures recorded in `runs/signoff.csv` | `signoff-5`, 9db2ecb |

Timing through the SRAMs rests on their typical-only Liberty views with a 10% derate, so every
setup figure above is an estimate.

## RTL freeze

The RTL was frozen at commit b96af3a (`OPT_WORDS` = 16, 75,021 cells at synthesis). Coverage is
checked in CI from then on. A later RTL change needs a reason from a report, a review finding or a
failing test, and one has been made since:

| commit | change | reason |
|---|---|---|
| 18044df | Template options keep their stored order and each metadata option goes after the template options that rank below it, so area word *w* of the packer takes only template words *w* - 8 to *w* and the 8 metadata words (236 taps instead of 384). `u_merge` 27,234 to 20,031 cells, 67,813 cells in all. | Run `signoff-3`: all 4,100 of the router's leftover violations over the merge unit, whose M4 to M7 carried two to five times the wire of the rest (review row M1 in `doc/design_review.rst`) |

The outline that 48% starting utilization gives is in `runs/outline.rst`: core 390.096 x 90.720 um
and die 398.736 x 99.360 um on the frozen netlist, and core 369.792 x 90.720 um and die 378.432 x
99.360 um (37,601.0 um2) on that of 18044df.

## Using the repository

The test command, which CI runs on every landing:

    make test

It runs the model's self-test, checks that the committed cases are the generator's, the reset
fan-out and four-state checks, `signoff run --only lock,design,bench,mutants,coverage`, the flow through
global placement with its constraint checks and the floorplan check, and `signoff run --early` on
the placed database.

Other targets: `make synth`, `make floorplan`, `make place` (through detailed placement),
`make model` (regenerates `tests/cases`), `make cts`, `make global_route`, `make detail_route`,
`make route_eco`, `make gds` and `make views` (the stages after placement), `make check-views` and `make check-views-bad`
(the hand-off views' own checks, `doc/integration.rst`), and `make signoff` (everything to GDS and the whole
sign-off run, which takes hours).

Tools needed on the machine: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog 12 or later, KLayout, GNU make, Python 3 with
its standard library, a Python with KLayout's `klayout` module at `$PYTHON_EXE` (for the GDS label
check), and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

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
