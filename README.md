# Octans-ENCAP

Octans-ENCAP is the Geneve option-TLV encapsulation engine of a 400G SmartNIC, one per 200GbE
port. It takes frames and their descriptors from the fast path and the exception path, builds an
option area from a stored template and up to four metadata values, splices it in after the bare
Geneve header, corrects the Geneve, IP and UDP lengths and checksums in flight, and hands the
frames to the MAC clock through a two-clock FIFO. The block is ASAP7, with six 256x128 SRAMs and
four 64x64 two-clock register files, a 1.0625 GHz core clock, and is signed off flat as one level.

<img src="runs/octans_encap_routed.png" width="640" alt="Routed octans_encap: signal layers M2 to M7 of the GDS">

The routed signal layers of the release's GDS (run `release-1.1.2`, commit 1a5686b). The template store's
three SRAM pairs are at the west end and the four FIFO macros at the east. The merge unit's M7 wire (olive)
still marks the densest spot, just west of the middle; the route is clean.

## Targets and figures

The figures are those of run `release-1.1.2` ([runs/release-1.1.2.rst](runs/release-1.1.2.rst)), wherever a
row names no other run. It carries two repairs: the reset synchronizers hold their input inactive in test mode,
and the shift SDC leaves `scan_en` free, so that the registers behind the clock gates are timed in shift. The
layout is run `release-1.1.1`'s ([runs/release-1.1.1.rst](runs/release-1.1.1.rst)) through detailed route,
made from synthesis at d6a5057, and `make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record` at 1a5686b in a copy
of that build made the routed repair and everything after it again. The base gave **SIGNOFF PASS** (30 checks
passed), with its views committed as 78cbbe7 and `rebuilt` comparing them. Release 1.1's ECO on this
base, made again with its routed setup step by `make eco-signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record` at
b7a00bf, gave **SIGNOFF PASS** as well (30 checks passed; setup +10.4 ps at SS, hold +8.1 ps at FF, 64,928
endpoints timed), with its views committed as fa6a6ba. The hand-off SDCs of both were then written again
by the mended `flow/lib/handoff_sdc.tcl` (0020841), and `signoff run --record` of both configurations at
0020841, on the same databases and with the new bench, gave **SIGNOFF PASS** again (30 checks each, the same
figures), and the views' own checks (`make check-views`, `make check-views-bad`, and `make eco-checks` for the
ECO) passed. `signoff run --release` of both configurations at bbb02cc, with nothing pending, gave **SIGNOFF
PASS** (31 checks each, record among them: 19 figures as committed).

Release 1.1.2's layout (1a5686b) is the last finished layout, and its figures are those below. Its GDS, and
that of release 1.1's ECO on it, break M5.W.2, M6.AUX.3, M7.W.2, M8.L.1 and M8.W.1 of the kit's deck at
the SRAM macros' supply stacks over the whole die, which the sign-off drc, reading sampled windows, does not
reach (Open). The power grid is mended from bdca23f on, and `make check-layout-grid` in `make signoff` now
runs the deck over the whole die. The layout with the mended grid, run `grid-mend`
([runs/grid-mend.rst](runs/grid-mend.rst)), was still in its routed repair when this work was landed: it has
no GDS and no sign-off.

| target (specification) | measured | run, commit |
|---|---|---|
| about 50,000 cells, `OPT_WORDS` 16 to 24 nearest it | 71,689 cells at 16 words (76,479 at 20, 80,063 at 24): `OPT_WORDS` = 16. 67,816 cells on the current RTL, with the windowed packer (75,021 before it), 36% above the plan; 79,119 placed cells in the final database | `opt-words`, 5aac172; `release-1.1.2`, 1a5686b |
| full-option packet, 64-byte inner frame under IPv6, at most 7 cycles at 16 option words | 7.00 cycles (16-word area, 198 bytes) | `release-1.1.2` sign-off bench, 1a5686b |
| MAC line rate 100% under saturation | 100.00% | `release-1.1.2` sign-off bench, 1a5686b |
| descriptor to option area ready, at most 10 core cycles | 9 cycles, asserted in every bench run | `scripts/bench_assertions.sh`, 80aec18 |
| shift-state update in one cycle, no bubble between packets | no bubble: 7 cycles per 7-beat packet | bench `full_option`, bbbc713 |
| setup at SS, 0.63 V, 100 C, 5% OCV | met: +10.2 ps at SS in func, routed and extracted, after the routed ECO's swaps (-16.8 ps on 10 endpoints after detailed route; global route left +2.8 ps); +1.71 ns in shift | `release-1.1.2`, 1a5686b |
| hold at SS, TT and FF | met, with every register timed in shift: +8.1 ps at FF in shift and +8.2 ps at FF in func, the worst corner; +12.9 and +25.6 ps in func at TT and SS, +22.3 and +40.8 ps in shift | `release-1.1.2`, 1a5686b |
| insertion delay at most 350 ps, skew within 80 ps, core/cfg skew at crossings within 80 ps | met. Routed, extracted, every sink: core_clk 305.0 ps and 64.3 ps at SS, 248.5 and 55.7 at TT, 220.8 and 53.5 at FF; cfg_clk 271.8, 212.4 and 180.8 ps (skew at most 37.8); tx_clk 165.4, 128.6 and 109.5 ps (skew at most 32.8); core/cfg at 604 crossing registers 51.3, 50.9 and 52.2 ps. No register over 30 um from its leaf driver (27.5 um at most). Clock slew 34.8 ps (sign-off, at most 60) | `release-1.1.2`, 1a5686b |
| hold buffers under 8% of cell area | 3.76% of standard-cell area (4,129 buffers; macro pins 0.26, shift 1.75, north inputs 1.33, rest 0.40, against plan shares of 2.5, 3, 1 and 1) | `release-1.1.2`, 1a5686b |
| 16 scan chains within 10% | 16 chains of 749 to 750 flops, 2 lockup latches; the shift simulation passes on all 16 on the final netlist (1,006 shift cycles, 0 mismatches) | `release-1.1.2`, 1a5686b |
| SLVT at most 28% of cells | 10.4% of 79,114 cells on the final database | `release-1.1.2`, 1a5686b |
| aspect ratio at least 3, long sides north and south | core 369.8 x 90.7 um, 4.08 | `release-1.0.1`, 681df54 |
| starting utilization 48%, on an outline that does not grow | 47.7% of the placeable area at the floorplan, measured as the floorplan check measures it, on the fixed outline: die 378.432 x 99.360 um, 37,601.0 um2 (goal at most 37,601.1) | `release-1.0.1`, 681df54 |
| signals on M1 to M7, supplies on M8 and M9 | met: no net above M7, supply straps on M9 only, and the routing check clean. Detailed route and each step of the routed repair ended with no violation. Global route: no overflow | `release-1.1.1`, d6a5057; `release-1.1.2`, 1a5686b |
| static IR drop at most 3% per rail | 2.42% (16.9 mV) on VSS; an estimate, resting on the macros' stated power. Not measured on the mended grid, whose macro stacks have one cut a via | `release-1.1.2`, 1a5686b |
| mutants: 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 in the draw of the base's sign-off at 0020841; the two survivors are argued in `tb/README.rst`. The run's own draw at 1a5686b had 18 of 20: its third survivor, the cfg reset synchronizer's test-mode output term stuck at 0, is caught by the test-mode ID read that `full_option` gained at e3327b2 (a `[[fault]]` case) | `release-1.1.2`, 0020841 |
| coverage 90% of lines and branches | 99.79% of lines, 99.70% of branches; in CI (`make bench-signoff`) | `release-1.1.2`, 1a5686b |
| DRC, LVS, antennas, power, sign-off in both modes at three corners | SIGNOFF PASS under `--record`, 30 checks passed, among them lock, rebuilt (11 views equal), slack, clocks, electrical, crossings, routing, drc (no judged marker in its sampled windows; over the whole die the macro stacks break five rules, see Open), lvs (no open, no short), power (84.8 mW at TT on the workload, an estimate), ir, sdc, constrained, exceptions, goals and faults. Not applicable: antenna (no rules in the kit), frozen, levels, record (written, not compared). Release 1.1's ECO on this base: SIGNOFF PASS, 30 checks passed (setup +10.4 ps at SS, hold +8.1 ps at FF, frozen passed). Both passed again at 0020841 with the new hand-off SDCs, and under `--release` at bbb02cc (31 checks each) | `release-1.1.2`, 1a5686b; ECO b7a00bf; 0020841; bbb02cc |

Timing through the SRAMs rests on their typical-only Liberty views with a 10% derate, so every
setup figure above is an estimate.

## Releases

The repository keeps branch `main` only, so each release is named by its commit. Release 1.1 delimits
descriptors by `desc_tlast`, as a functional ECO on release 1.0.1's database. Each release's change, figures,
stage checksums, views and times are in [doc/releases.rst](doc/releases.rst), and each run's record is in
[runs/](runs/README.rst).

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | ae3f4be | `closing-2`, made again by `closing-3` (48399d9) | first release, RTL 18044df |
| 1.0.1 | 22b13e9 | `release-1.0.1` | OpenROAD sessions in a fixed environment (a new routing of the same synthesis netlist and placement), Liberty views with 5% OCV as late and early views, SDC views that stand alone, checksums of every stage in the run record |
| 1.1 | f950ce5 | `release-1.1`; `release-1.1-make`, a whole `make signoff` of f950ce5 from a clean checkout | descriptors delimited by `desc_tlast`, as a functional ECO on release 1.0.1's final database |
| 1.1.2 | 0020841 | `release-1.1.1` through detailed route, then `release-1.1.2` | reset inputs held inactive in test mode, shift SDC with `scan_en` free, on a new layout with release 1.1's ECO applied to it |

Release 1.1.2 is laid out with the flow of release 1.2, whose clock spine is routed before the signal nets
([runs/spine-first.rst](runs/spine-first.rst)). Release 1.2 itself, with its own record, has not been made.

## Open

- DRC over the whole die: release 1.1.2's final GDS and its ECO's break five rules of the kit's deck at
  the macros' supply stacks, whose vias held rows of eight cuts across each M9 strap. On that grid, built
  again on run `grid-mend`'s globally placed database (`make check-grid-bad`): M5.W.2 3,817 markers,
  M6.AUX.3 7,198, M7.W.2 3,598, M8.L.1 17,995 and M8.W.1 10,797. They are listed in `signoff/pending`. The
  grid is mended at bdca23f (one cut a via), and `make check-grid` finds no judged marker and no short gap
  on the new grid, but the layout with it (`grid-mend`) did not finish: detailed route left one M6 spacing
  violation between a VDD rail stack and the core clock spine, which the routed repair's func step removed,
  and the run was in the routed repair's shift step when the work was landed. Still to do on that layout: the GDS, `make check-layout-grid` on it, the IR drop with
  single-cut macro stacks, both configurations' sign-off, their views and the run table's figures. No ECO or
  metal-change script was written for the old grid.
- The whole-die check on `grid-mend`'s detailed-route database (layout mode, before the routed repair) finds
  no judged deck marker but fails on 92 M3 gaps under 25 nm between a short edge and a long one (smallest
  21 nm). At the first, a rail stack's 34 nm M3 pad, centred on its M9 strap and 3 nm off the M3 track,
  faces a signal wire on the next track 21 nm away, which the technology LEF's 18 nm spacing allows.
  `make check-layout-grid`, and so `make signoff`, will fail on a layout that keeps them; no fix is made
  yet. The check also leaves V5.M6.AUX.2
  unjudged, which the router's vias break 25,792 times on that database besides the grid's 19,199, for a
  cause not yet studied.
- The specification of `TABLE_COMMIT` against a core reset (doc/interface.rst, the register section) has
  two gaps, found by reading it against the RTL and the bench's `reset_core` run. No sentence says that a
  descriptor accepted after a commit's OKAY response uses the new row. And the text says that a commit
  already waiting for the core domain when a core reset begins responds SLVERR, while the RTL answers OKAY,
  with the row written, when `core_rst_n` falls 5.5 to 7.5 core cycles after the commit's handshake; the
  bench accepts either answer there. The `commit_ack_bad` fault fails the bench at only one of the eight
  reset positions (3.5 cycles after the handshake).
- `flow/lib/eco_setup.tcl` repeats for the ECO the flavour swap that `flow/lib/route_eco.tcl` makes for the
  base; one step for both is left to the next layout.
- Release 1.2's items (routed skew of the spine, the eastern path) are unchanged. `make spine-places` on this
  layout: the 15 spine cells stand where the spine stage put them in all nine stage databases. Not run on this
  layout: the shift-mode figures with the old SDC (release 1.0.1's stand as the "before").

## Building and testing

Tools needed on the machine: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog 12 or later, KLayout, GNU make, GNU patch, Python 3 with
its standard library, a Python with KLayout's `klayout` module at `$PYTHON_EXE` (for the GDS label
check), and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

Before the first make: these tools must be on `PATH`, `FLOW_HOME`
must name the `flow` folder of OpenROAD-flow-scripts (the ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`), and `PYTHON_EXE` a Python that imports `klayout` (only the GDS label
check needs it). Everything is built under `build/` in the checkout; a whole `make signoff` leaves about
9.5 GB there, so `build` may be a link to a larger disk. Besides `build/`, only the temporary folder is
written, and `HOME` may be empty. Keep `TMPDIR` short (`/tmp`): Yosys's ABC step hangs with a long one.

The test command, which CI runs on every landing:

    make test

It runs the model's self-test, checks that the committed cases are the generator's, the reset
fan-out and four-state checks, `signoff run --only lock,design,bench,mutants,coverage`, the same model,
cases and `signoff run --only lock,design,bench` for release 1.1's patched copy (`make eco-model-test`,
`make eco-bench`), the flow through global placement with its constraint checks and the floorplan check,
`signoff run --early` on the placed database, and the whole-die rule check of M2 to V9 on that database's
power grid with its bad cases (`make check-grid`, `make check-grid-bad`).

CI runs [.ci/run](.ci/run) on a clean checkout. It sets an empty `HOME` and `TMPDIR=/tmp`, installs make,
python3 and patch if one of them is missing, and stops if yosys, openroad, verilator, iverilog, signoff or
klayout is not on `PATH`. It then makes the test command's targets (`make print-test-targets`) one at a
time, so that every failure is reported, and fails if any of them fails.

The whole build and sign-off:

    make signoff FLOW_THREADS=12

`make signoff` builds everything to the GDS and runs the whole sign-off of the release and then of the ECO. It
took 3 hours 53 minutes at `FLOW_THREADS=12` in run `release-1.1-make` and needs about 33 GB in detailed
route. Give every make in one build the same `FLOW_THREADS`: the thread count is an input of every
stage, so another count rebuilds the release from the floorplan on.
`FLOW_THREADS` (8 by default) sets the threads of every OpenROAD session. Every session runs in a fixed
environment, from a copy of the checkout at a path of fixed length (`/var/tmp/oe-` and six hex digits of the
checkout's path, made by `flow/lib/openroad.sh` with `rsync`), because OpenROAD's placement repair gave
another database when only the size of the environment or the length of the checkout's path changed. A run
repeats exactly at the same thread count from any checkout, wherever `build/` points
(`runs/rebuild-elsewhere.rst`, `runs/path-independence.rst`).
`make signoff SIGNOFF_ARGS=--record` also writes `runs/signoff.csv`, the figures that the sign-off's record
check compares a later run with. Every stage's stamp hashes its inputs' content, so a second `make signoff`
in the same build reruns only the stages whose inputs changed.

Other targets: `make synth`, `make floorplan`, `make place` (through detailed placement),
`make model` (regenerates `tests/cases`), `make cts`, `make global_route`, `make detail_route`,
`make route_fix`, `make route_eco`, `make gds` and `make views` (the stages after placement),
`make check-layout-grid` (the whole-die rule check of M2 to V9 on `final.gds`, part of `make signoff` and of
`make eco-checks`), `make check-views`
and `make check-views-bad` (the hand-off views' own checks, `doc/integration.rst`), `make stage-checksums` (the
MD5 and size of every stage's database in a build), and `make eco`, `make eco-final`, `make eco-gds`,
`make eco-views`, `make eco-checks` and `make eco-signoff` (release 1.1's functional ECO on the release's final
database, [doc/flow.rst](doc/flow.rst)).

## RTL freeze

The RTL was frozen at commit b96af3a (`OPT_WORDS` = 16, 75,021 cells at synthesis). Coverage is
checked in CI from then on. A later RTL change needs a reason from a report, a review finding or a
failing test, and two have been made since:

| commit | change | reason |
|---|---|---|
| 18044df | Template options keep their stored order and each metadata option goes after the template options that rank below it, so area word *w* of the packer takes only template words *w* - 8 to *w* and the 8 metadata words (236 taps instead of 384). `u_merge` 27,234 to 20,031 cells, 67,813 cells in all. | Run `signoff-3`: all 4,100 of the router's leftover violations over the merge unit, whose M4 to M7 carried two to five times the wire of the rest (review row M1 in `doc/design_review.rst`) |
| 98719f5 | `octans_reset_sync` clears its first two flops from `rst_n_in \| test_mode`, so test mode holds the reset input inactive and not only the synchronizer's outputs. | Review row T1 in `doc/design_review.rst`, and the test-mode reset episodes of the testbench's `full_option` run, which fail on the old synchronizer |

The outline that 48% starting utilization gives is in `runs/outline.rst`: core 390.096 x 90.720 um
and die 398.736 x 99.360 um on the frozen netlist, and core 369.792 x 90.720 um and die 378.432 x
99.360 um (37,601.0 um2) on that of 18044df.

## Contents

| folder | contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), integration notes, the design review table, the flow, the releases (`releases.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the Python reference model and the case generator |
| `tb/` | the self-checking top-level bench, the four-state simulation and the macro models |
| `tests/cases/` | cases written by the generator, and bad inputs for the project's own checks |
| `flow/` | constraints by mode and the Tcl flow library |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the run table, run records and the layout pictures |
| `views/` | the hand-off views of the release run (LEF, late and early Liberty, SDC, scan chains, hold repair), and those of release 1.1's ECO on it in `views/desc_framing/` |
| `scripts/` | the project's own checks |
| `eco/` | the functional ECO's make rules, and release 1.1's patch, points and ECO settings in `eco/desc_framing/` |
| `.ci/` | the CI entry, `run` |
