# Octans-ENCAP

Octans-ENCAP is the Geneve option-TLV encapsulation engine of a 400G SmartNIC, one per 200GbE
port. It takes frames and their descriptors from the fast path and the exception path, builds an
option area from a stored template and up to four metadata values, splices it in after the bare
Geneve header, corrects the Geneve, IP and UDP lengths and checksums in flight, and hands the
frames to the MAC clock through a two-clock FIFO. The block is ASAP7, with six 256x128 SRAMs and
four 64x64 two-clock register files, a 1.0625 GHz core clock, and is signed off flat as one level.

![Placed octans_encap: six SRAMs in three pairs at the west, the merge unit, ingress and inserter, and the four FIFO macros at the east](runs/octans_encap_placed.png)

The placed design of run `closing-1` (commit eeda4a3, RTL 18044df): the template store's three SRAM
pairs on the west, then the merge unit (red), ingress (green, under the north frame pins) and inserter
(purple), and the egress FIFO macros at the east with the tx output stage below them.

![Routed octans_encap: signal layers M2 to M7 of the GDS](runs/octans_encap_routed.png)

The routed signal layers of the same run's GDS (commit ec759e3 from the routed ECO on). The merge unit's
M7 wire (olive) still marks the densest spot, just west of the middle; the route is clean.

The sign-off command gives **SIGNOFF PASS** on run `closing-1` (`runs/closing-1.rst`), but the design is
**not signed off**: the project's own clock-tree check still finds core_clk's insertion delay 4.1 ps
over its 350 ps limit at SS. That item stands in `signoff/pending`. The table gives the specification's
targets against the figures of that run.

| target (specification) | measured | run, commit |
|---|---|---|
| about 50,000 cells, `OPT_WORDS` 16 to 24 nearest it | 71,689 cells at 16 words (76,479 at 20, 80,063 at 24): `OPT_WORDS` = 16. 67,813 cells on the current RTL, with the windowed packer (75,021 before it), 36% above the plan | `opt-words`, 5aac172; `closing-1`, eeda4a3 |
| full-option packet, 64-byte inner frame under IPv6, at most 7 cycles at 16 option words | 7.00 cycles (16-word area, 198 bytes) | `closing-1` sign-off bench, eeda4a3 |
| MAC line rate 100% under saturation | 100.00% | `closing-1` sign-off bench, eeda4a3 |
| descriptor to option area ready, at most 10 core cycles | 9 cycles, asserted in every bench run | `scripts/bench_assertions.sh`, 80aec18 |
| shift-state update in one cycle, no bubble between packets | no bubble: 7 cycles per 7-beat packet | bench `full_option`, bbbc713 |
| setup at SS, 0.63 V, 100 C, 5% OCV | met: +0.9 ps at SS in func, routed and extracted, after the routed ECO's swaps (-8.9 ps on 2 north-input endpoints before them); +1.95 ns in shift | `closing-1`, ec759e3 |
| hold at SS, TT and FF | met: +8.0 ps at FF in func and +7.3 ps in shift, the worst corner; +14.5 and +25.2 ps in func at TT and SS | `closing-1`, ec759e3 |
| insertion delay at most 350 ps, skew within 80 ps, core/cfg skew at crossings within 80 ps | not met at SS by 4.1 ps. Routed, extracted: core_clk 354.1 ps and 52.7 ps at SS, 282.3 and 43.3 at TT, 245.2 and 38.7 at FF; cfg_clk 341.2 and 38.0 ps at SS; tx_clk 185.8 and 44.9 ps; core/cfg at 604 crossing registers 46.9, 49.9 and 53.5 ps. No register over 30 um from its leaf driver (27.5 um at most). Clock slew 30.8 ps at TT (at most 60) | `closing-1`, ec759e3 |
| hold buffers under 8% of cell area | 3.41% of standard-cell area (3,735 buffers; macro pins 0.35, shift 1.46, north inputs 1.35, rest 0.26, against plan shares of 2.5, 3, 1 and 1) | `closing-1`, ec759e3 |
| 16 scan chains within 10% | 16 chains of 749 to 750 flops, 2 lockup latches; the shift simulation passes on all 16 on the final netlist (1,006 shift cycles, 0 mismatches) | `closing-1`, ec759e3 |
| SLVT at most 28% of cells | 11.2% of 78,721 cells on the final database (9.0% at synthesis) | `closing-1`, ec759e3 |
| aspect ratio at least 3, long sides north and south | core 369.8 x 90.7 um, 4.08 | `closing-1`, eeda4a3 |
| starting utilization 48%, on an outline that does not grow | 47.7% of the placeable area at the floorplan, measured as the floorplan check measures it, on the fixed outline: die 378.432 x 99.360 um, 37,601.0 um2 (goal at most 37,601.1) | `closing-1`, eeda4a3 |
| signals on M1 to M7, supplies on M8 and M9 | met: no net above M7, supply straps on M9 only, and the routing check clean. Detailed route ended with no violation after pass 16 (31,064 after pass 0). Global route: no overflow | `closing-1`, eeda4a3 |
| static IR drop at most 3% per rail | 2.38% (16.6 mV) on VSS, 1.21% on VDD; an estimate, resting on the macros' stated power | `closing-1`, ec759e3 |
| mutants: 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 (the two survivors argued in `tb/README.rst`) | `closing-1`, eeda4a3 |
| coverage 90% of lines and branches | 99.79% of lines, 99.70% of branches; in CI (`make bench-signoff`) | `closing-1`, eeda4a3 |
| DRC, LVS, antennas, power, sign-off in both modes at three corners | SIGNOFF PASS, 27 checks passed, among them slack, clocks, electrical, routing, drc (258 rules, no judged marker), lvs (no open, no short), power (84.6 mW at TT on the workload, an estimate), ir, sdc, constrained and exceptions. Not applicable: antenna (no rules in the kit), lock (the run's clone had no lock to compare), frozen, rebuilt, levels, faults; record written to `runs/signoff.csv` by this run | `closing-1`, ec759e3 |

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
sign-off run, which takes about three hours at `FLOW_THREADS=12` and needs about 31 GB in detailed route).
`make signoff SIGNOFF_ARGS=--record` also writes `runs/signoff.csv`, the figures that the sign-off's record
check compares a later run with. Every stage's stamp hashes its inputs' content, so a second `make signoff`
in the same build reruns only the stages whose inputs changed.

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
| `runs/` | the run table, run records and the layout pictures |
| `views/` | the hand-off views of the closing run (LEF, Liberty, SDC, scan chains, hold repair) |
| `scripts/` | the project's own checks |
