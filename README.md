# Octans-ENCAP

Octans-ENCAP is the Geneve option-TLV encapsulation engine of a 400G SmartNIC, one per 200GbE
port. It takes frames and their descriptors from the fast path and the exception path, builds an
option area from a stored template and up to four metadata values, splices it in after the bare
Geneve header, corrects the Geneve, IP and UDP lengths and checksums in flight, and hands the
frames to the MAC clock through a two-clock FIFO. The block is ASAP7, with six 256x128 SRAMs and
four 64x64 two-clock register files, a 1.0625 GHz core clock, and is signed off flat as one level.

![Placed octans_encap: six SRAMs in three pairs at the west, the merge unit, ingress and inserter, and the four FIFO macros at the east](runs/octans_encap_placed.png)

The placed design of run `closing-2` (commit cd487a0, RTL 18044df; the same placement as `closing-1`, and
cell for cell the placement of release 1.0.1): the template store's three SRAM pairs on the west, then the
merge unit (red), ingress (green, under the north frame pins) and inserter (purple), and the egress FIFO
macros at the east with the tx output stage below them.

![Routed octans_encap: signal layers M2 to M7 of the GDS](runs/octans_encap_routed.png)

The routed signal layers of release 1.0.1's GDS (run `release-1.0.1`, commit 681df54). The merge unit's M7
wire (olive) still marks the densest spot, just west of the middle; the route is clean.

**Signed off.** Release 1.0.1 (run `release-1.0.1`, `runs/release-1.0.1.rst`): `make gds` on a clean
checkout of 681df54 at 12 threads, then the views of that build committed and `make signoff FLOW_THREADS=12
SIGNOFF_ARGS=--release` in the same build at 22b13e9, which gives **SIGNOFF PASS** (30 checks passed, `rebuilt`
and `record` among them), with `signoff/pending` empty and every project check passing in the same make.
The table gives the specification's targets against the figures of `release-1.0.1`; the sign-off's own
figures are in `runs/signoff.csv`. Release 1.1 delimits descriptors by `desc_tlast`, as a functional ECO
on release 1.0.1's database; its figures are in the section Release 1.1 below. Run `release-1.1-make`
(`runs/release-1.1-make.rst`) is one `make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record` on a clean checkout
of f950ce5 in 3 hours 53 minutes. It rebuilt release 1.0.1's stage databases byte for byte, and gave
**SIGNOFF PASS** for `octans_encap` and for `octans_encap_desc_framing`. Every project check on both passed, and
it wrote `runs/signoff.csv` unchanged for both.

| target (specification) | measured | run, commit |
|---|---|---|
| about 50,000 cells, `OPT_WORDS` 16 to 24 nearest it | 71,689 cells at 16 words (76,479 at 20, 80,063 at 24): `OPT_WORDS` = 16. 67,813 cells on the current RTL, with the windowed packer (75,021 before it), 36% above the plan; 78,694 placed cells in the final database | `opt-words`, 5aac172; `release-1.0.1`, 681df54 |
| full-option packet, 64-byte inner frame under IPv6, at most 7 cycles at 16 option words | 7.00 cycles (16-word area, 198 bytes) | `release-1.0.1` sign-off bench, 22b13e9 |
| MAC line rate 100% under saturation | 100.00% | `release-1.0.1` sign-off bench, 22b13e9 |
| descriptor to option area ready, at most 10 core cycles | 9 cycles, asserted in every bench run | `scripts/bench_assertions.sh`, 80aec18 |
| shift-state update in one cycle, no bubble between packets | no bubble: 7 cycles per 7-beat packet | bench `full_option`, bbbc713 |
| setup at SS, 0.63 V, 100 C, 5% OCV | met: +2.2 ps at SS in func, routed and extracted, after the routed ECO's swaps (-17.1 ps on 6 endpoints before them; global route left +16.1 ps); +2.01 ns in shift | `release-1.0.1`, 681df54 |
| hold at SS, TT and FF | met: +1.9 ps at FF in shift and +4.9 ps at FF in func, the worst corner; +12.2 and +23.4 ps in func at TT and SS | `release-1.0.1`, 681df54 |
| insertion delay at most 350 ps, skew within 80 ps, core/cfg skew at crossings within 80 ps | met. Routed, extracted, every sink: core_clk 321.8 ps and 74.3 ps at SS, 262.9 and 64.5 at TT, 232.9 and 59.8 at FF; cfg_clk 298.6, 233.0 and 198.4 ps (skew at most 38.4); tx_clk 167.5, 131.1 and 112.2 ps (skew at most 43.8); core/cfg at 604 crossing registers 50.6, 54.2 and 58.1 ps. No register over 30 um from its leaf driver (27.5 um at most). Clock slew 47.4 ps (sign-off, at most 60) | `release-1.0.1`, 681df54 |
| hold buffers under 8% of cell area | 3.38% of standard-cell area (3,700 buffers; macro pins 0.24, shift 1.87, north inputs 0.91, rest 0.36, against plan shares of 2.5, 3, 1 and 1) | `release-1.0.1`, 681df54 |
| 16 scan chains within 10% | 16 chains of 749 to 750 flops, 2 lockup latches; the shift simulation passes on all 16 on the final netlist (1,006 shift cycles, 0 mismatches) | `release-1.0.1`, 681df54 |
| SLVT at most 28% of cells | 11.1% of 78,689 cells on the final database (9.0% at synthesis) | `release-1.0.1`, 681df54 |
| aspect ratio at least 3, long sides north and south | core 369.8 x 90.7 um, 4.08 | `release-1.0.1`, 681df54 |
| starting utilization 48%, on an outline that does not grow | 47.7% of the placeable area at the floorplan, measured as the floorplan check measures it, on the fixed outline: die 378.432 x 99.360 um, 37,601.0 um2 (goal at most 37,601.1) | `release-1.0.1`, 681df54 |
| signals on M1 to M7, supplies on M8 and M9 | met: no net above M7, supply straps on M9 only, and the routing check clean. Detailed route ended with no violation after pass 13 (30,154 after pass 0), and the routed repair's incremental route after its pass 3. Global route: no overflow | `release-1.0.1`, 681df54 |
| static IR drop at most 3% per rail | 2.39% (16.7 mV) on the worse rail; an estimate, resting on the macros' stated power | `release-1.0.1`, 681df54 |
| mutants: 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 (the two survivors argued in `tb/README.rst`) | `release-1.0.1`, 22b13e9 |
| coverage 90% of lines and branches | 99.79% of lines, 99.70% of branches; in CI (`make bench-signoff`) | `release-1.0.1`, 22b13e9 |
| DRC, LVS, antennas, power, sign-off in both modes at three corners | SIGNOFF PASS with `--release`, 30 checks passed, among them lock, rebuilt (11 views equal), record (19 figures within 2%), slack, clocks, electrical, routing, drc (no judged marker), lvs (no open, no short), power (84.8 mW at TT on the workload, an estimate), ir, sdc, constrained, exceptions and goals. Not applicable: antenna (no rules in the kit), frozen, levels, faults. Again SIGNOFF PASS from a clean checkout, with every stage database equal (29 checks under `--record`) | `release-1.0.1`, 22b13e9; `release-1.1-make`, f950ce5 |

Timing through the SRAMs rests on their typical-only Liberty views with a 10% derate, so every
setup figure above is an estimate.

## Releases

The repository keeps branch `main` only, so each release is named by its commit.

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | ae3f4be | `closing-2`, made again by `closing-3` (48399d9) | first release, RTL 18044df |
| 1.0.1 | 22b13e9 | `release-1.0.1` | OpenROAD sessions in a fixed environment (a new routing of the same synthesis netlist and placement), Liberty views with 5% OCV as late and early views, SDC views that stand alone, checksums of every stage in the run record |
| 1.1 | f950ce5 | `release-1.1`; `release-1.1-make`, a whole `make signoff` of f950ce5 from a clean checkout | descriptors delimited by `desc_tlast`, as a functional ECO on release 1.0.1's final database |

### Release 1.1

Release 1.1 delimits descriptors by `desc_tlast`. In release 1.0 a one-beat descriptor stalls both
sources, and one of three or more beats pairs every later frame of its source with the wrong descriptor
(review rows E1 and E2 in `doc/design_review.rst`). In 1.1 a held beat 0 with `desc_tlast` is accepted
alone at its grant, and after a beat 1 without `desc_tlast` the source's beats are taken and discarded up
to the next one with it. Either way the descriptor's frame leaves as an inconsistent frame, with
`tx_axis_tuser`, and counts in its source's error counter. The rule is number 7 of the interface
specification in the patch.

The change is a functional ECO on release 1.0.1's final database (`doc/flow.rst`, Functional ECO). The
release's RTL and flow are untouched, and the RTL, model, bench, cases and interface specification of 1.1
are the patch `eco/desc_framing/desc_framing.patch`. The patch adds `rtl/octans_desc_framing.sv`, one per
source: a register for the held beat 0's `desc_tlast`, one for the discard state, and the mark that forces
`ip_version` to 0 at the ingress output.

Figures of run `release-1.1` (`runs/release-1.1.rst`), in a checkout at `/work/octans-encap` on release
1.0.1's build at `FLOW_THREADS=12`:

| figure | release 1.0.1 | release 1.1 |
|---|---|---|
| cells added by the ECO | | 81: 73 gates copied from the patched netlist, 4 registers (`u_ingress.g_desc[0].u_framing.discard`, `head_last`, and the same for `g_desc[1]`, as SDFHx1), 2 port buffers (BUFx2 in LVT on both `desc_tlast`), 2 hold cells (HB4xp67) |
| cells removed, resized, moved | | 22 removed (the old `ip_version` selection and `desc_tready` gates), 0 resized, 0 moved |
| nets routed again | | 130 by the ECO's own count, 216 by the sign-off's (`nets_rerouted`); detailed route ended with no violation |
| setup at SS, func (flow, extracted, 5% OCV) | +2.2 ps | +0.5 ps |
| setup at TT and FF, func | +181.9 and +230.3 ps | +165.3 and +230.1 ps |
| hold at SS, TT and FF, func | +29.5, +20.8 and +4.9 ps | +24.6, +8.8 and +2.7 ps |
| hold at SS, TT and FF, shift | +18.1, +20.7 and +1.9 ps | +18.2, +20.9 and +1.8 ps |
| the ECO's own paths, worst through an added cell | | setup +29.3 ps at SS; hold +2.7 ps at FF in func (`xp_desc_tlast` to `head_last`), +25.9 ps in shift |
| `desc_tlast` port nets | no load | `fp_desc_tlast` 4.9 um (M2 to M5) and 3.5 um behind its buffer (M2 to M4); `xp_desc_tlast` 4.9 um (M3 to M7) and 5.1 um (M2, M3) |
| `desc_tlast` in the Liberty views | capacitance 0, no arc | 1.09 fF, setup and hold arcs on core_clk |
| hold buffers | 3,700, 3.38% (north inputs 999) | 3,702, 3.38% (north inputs 1,001) |
| scan chains | 16 of 749 to 750 flops | 16 of 749 to 753 flops: the four new registers joined the ingress's chain |

The setup at SS fell by 1.7 ps on a path that the ECO does not touch (`u_ingress.frame_source` to
`u_inserter.u_edit.bank_field[1][31]`). Its launch register shares the clock leaf
`clknet_3_0_0_core_clock_tap_4_net_regs` with the grant queue's `write_pointer[2]`, from which two of the
new registers take their clock, and the leaf's two extra sinks delay that launch by 1.3 ps at SS
(289.1 to 290.3 ps).

**SIGNOFF PASS** for `octans_encap_desc_framing` in run `release-1.1`, with `--record`: 30 checks passed, among
them `frozen` (ports, pins, pin order, outline, placement and clock tree as in release 1.0.1's final database,
with the 22 removed gates and the 4 new clock sinks as the named exceptions), `equiv` (12,002 registers against the
patched RTL's synthesis), `rtl` (12,060 registers against the patched RTL), `gatesim`, `mutants` (29 of 30, 19 of
20 in control logic), `coverage` (99.79% of lines, 99.71% of branches), `slack`, `drc`, `lvs`, `rebuilt` (the 11
views in `views/desc_framing`) and `goals` (cells added 81 of at most 113, removed 22 of 73, resized 0 of 36, moved
0, nets routed again 216 of 226). Not applicable: antenna, levels, faults, and `record`, which that run writes
rather than compares. A second `signoff run` of the same configuration on the same build, after the record was
committed, gave **SIGNOFF PASS** with 31 checks, `record` among them (19 figures within 2%). Every project check passed on the ECO's database (`make eco-checks`): clock tree at every
corner (core_clk 321.8 ps and 74.1 ps of skew at SS), hold buffers 3.38%, SLVT 11.1%, the floorplan check with its
utilization band skipped and the reason printed (the band belongs to the placed database), the scan rules and the
shift simulation through all 16 chains (0 mismatches), the view checks with `desc_tlast` timed (1,236 ports
within 5 ps of the flat timing with OCV), and the four-state simulation of the patched RTL. Release 1.0.1's own
view checks still pass on its views, with `desc_tlast` untimed.

Run `release-1.1-make` (`runs/release-1.1-make.rst`) then built and signed off both releases from a clean
checkout of f950ce5 at `/work/octans-encap`, in one `make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--record` (exit
status 0):

- **SIGNOFF PASS** for `octans_encap`: 29 checks passed; not applicable: frozen, antenna, levels, faults,
  record.
- **SIGNOFF PASS** for `octans_encap_desc_framing`: 30 passed; not applicable: antenna, levels, faults,
  record.
- Every project check on both passed.
- Every release stage database equalled release 1.0.1's, and every ECO stage database equalled run
  `release-1.1`'s, by MD5. The GDS files are the same size; their date records differ.
- `runs/signoff.csv` came out byte for byte as committed, for both configurations.
- `signoff/pending` was empty.

The ECO's stage databases and views, by MD5 (`make eco-stage-checksums`):

| file | MD5 | bytes |
|---|---|---|
| `synth.v` (patched RTL) | fb0224070bed7e465b69da210f5e61de | 9,204,832 |
| `eco_netlist.odb` | 968c70fc172db6596cce3cf9cbfbefb1 | 154,640,934 |
| `eco_func.odb` | bb8de413184f4ed5b2d3dcca6f263d2e | 154,641,596 |
| `route_eco.odb` | 194aceca9927055b05a9d07ca6979498 | 154,889,044 |
| `final.odb` | 696f655e852afff9bf1fd18e97c7d127 | 226,563,562 |
| `final.gds` | 840994cc6ce36fae8e8d266fe6a87b2f (SHA-256 c36860e8…1008e3) in `release-1.1`, 822d1bdb527ad3e5d3afd5738387e23e in `release-1.1-make`: the date records change with each writing | 150,159,232 |
| netlist view `octans_encap.v` | 44bda307892be15b0dd1fa48d38d71dd (SHA-256 6bc299ff…7716fe) | 12,315,892 |

The views of 1.1 are committed in `views/desc_framing/` (LEF, late and early Liberty at SS, TT and FF, SDC
per mode, scan chains, hold-repair report), and the sign-off's `rebuilt` check holds each rebuild to them.
The GDS, netlist and SPEF are rebuilt under `build/eco/desc_framing/flow/views/`.

Times of the whole make in run `release-1.1-make`, at 12 threads on this machine:

| part | minutes |
|---|---|
| the release from synthesis to GDS | 120 |
| the release's views | 7 |
| the release's sign-off | 17 |
| the release's project checks | 12 |
| the ECO's synthesis, netlist step and func repair | 4 |
| the ECO's shift repair and incremental route | 19 |
| the ECO's fill, timing, path reports and GDS | 15 |
| the ECO's views | 7 |
| the ECO's sign-off | 17 |
| the ECO's project checks | 14 |
| **whole `make signoff`** | **233 (3 h 53 min)** |

The largest process was the release's detailed route, at 32.5 GiB resident. The machine ran faster than
in `release-1.0.1`, whose stages to the GDS took 160 minutes. The estimate from the parts of those two runs
had been 4.9 hours, for which `release-1.1` proposed a split into two makes. The whole make fits in one
six-hour session, so no split was needed and none was run. On a machine so slow that it does not fit
(about 50% slower than this one), run two makes in one build: first `make views eco-views FLOW_THREADS=12`,
then `make signoff FLOW_THREADS=12`, which rebuilds nothing.

### Release 1.0.1

Release 1.0.1 of `octans_encap` is commit 22b13e9, RTL 18044df, signed off by run `release-1.0.1`
(`runs/release-1.0.1.rst`), made at `FLOW_THREADS=12` in a checkout at `/work/octans-encap` with `build/`
linked to an empty folder:

1. `make gds FLOW_THREADS=12` on a clean clone of 681df54, from synthesis to the GDS (160 minutes);
2. the view writers and checks of 9c4026a pulled into that clone, which change no stage's input, and
   `make views FLOW_THREADS=12` in the same build; those views committed as 22b13e9;
3. `make signoff FLOW_THREADS=12 SIGNOFF_ARGS=--release` in the same build at 22b13e9, which rebuilt no
   stage: **SIGNOFF PASS** (30 checks passed; not applicable: antenna, frozen, levels, faults), and every
   project check passed (43 minutes);
4. `signoff run --record` on the same build, whose `runs/signoff.csv` was committed after the release.

Release 1.0.1 changes no RTL and no constraint. A rebuild of release 1.0 on another machine of the same
kind gave other databases from the placement stage on, and its views failed `rebuilt`: the placement
repair's database moved with the size of the process environment and with the length of the checkout's
path (`runs/rebuild-elsewhere.rst`, review row H2). Every OpenROAD session now runs in a fixed environment
(`flow/lib/openroad.sh`), which changed the order in which the database holds its objects and so the
routing from detailed route on. Release 1.0's views also carried no OCV and only the longest
clock-to-output, and its SDC views sourced the sign-off command's installation (review row H1); the views
of 1.0.1 fix both.

Which stages repeat where:

| stages | repeat |
|---|---|
| synthesis, floorplan, global placement | on any machine of this kind, from any checkout: equal on both machines for release 1.0, and equal again in 1.0.1 |
| placement to the final database | at 12 threads, from a checkout whose path has 18 characters (as `/work/octans-encap`), in any environment, wherever `build/` points: shown on this machine (`runs/rebuild-elsewhere.rst`), and again by the clean checkout of `release-1.1-make`. Not yet shown on a second machine; no remaining dependence on the machine was found (CPU features, core count, load and address layout were tried) |
| GDS | the same layout; the file differs in its date records |

A rebuild of release 1.0 on the other machine gave, at commit 6cb019c: SIGNOFF FAIL on `rebuilt` alone,
every project check passing, core_clk insertion 321.8 / 262.9 / 232.9 ps and skew 74.3 / 64.5 / 59.8 ps at
SS / TT / FF, 3,700 hold buffers, and a netlist of 12,311,638 bytes (SHA-256 923c4a20…f2a6), which is release 1.0.1's
netlist view byte for byte. Its stage databases differ from release 1.0's from placement on (`runs/rebuild-elsewhere.rst`). The stage databases of release 1.0.1, by MD5 and
size, for telling its layout from a rebuild:

| stage | MD5 | bytes |
|---|---|---|
| `synth.v` | 2d92f7f605ac3d7741a159f624ed501d | 9,187,008 |
| `floorplan.odb` | 90d3669235925a79ebef4d8d3ffdde13 | 44,436,054 |
| `global_place.odb` | b0788e3b30be745df16c180b4cd18d2d | 44,436,564 |
| `place.odb` | 5cd44f582132e428ecf6afadcfa31dbf | 46,572,063 |
| `cts_tree.odb` | 894ddd70828580d1a950e42f72270da1 | 47,242,264 |
| `cts.odb` | 04384daae0b86b4af4856a2fb9690422 | 47,921,182 |
| `cts_shift.odb` | ae7a864933c3d86935b289df97a17ece | 47,589,579 |
| `global_route.odb` | 8249f3b60072010e3c4cfd960e823175 | 90,028,871 |
| `route.odb` | e13ee08a0087340f96784766357ae9bc | 140,339,399 |
| `route_fix.odb` | 92c666c2d2187ea67d3b41364fd5eaa5 | 140,642,219 |
| `route_eco.odb` | 6264274e47a7916998078713f5098e42 | 140,642,359 |
| `final.odb` | 00b02640fe22c7e951e39316f1249faf | 226,336,509 |

`make stage-checksums` prints the same list for any build, and `make signoff` writes it to
`build/flow/reports/stage_checksums.txt`. Release 1.0's (`closing-2`, `closing-3`) are listed in `runs/rebuild-elsewhere.rst`
beside the other machine's rebuild.

The hand-off views, from the same build:

| view | where | from the release run |
|---|---|---|
| abstract LEF | `views/octans_encap.lef` | committed, equal to the rebuilt one |
| Liberty, late and early at SS, TT, FF | `views/octans_encap_SS_late.lib`, `_SS_early.lib` and so on | committed, equal to the rebuilt ones |
| SDC, func and shift | `views/octans_encap.func.sdc`, `views/octans_encap.shift.sdc` | committed, equal to the rebuilt ones |
| scan chains | `views/octans_encap.scan_chains` | committed |
| hold-repair report | `views/hold_repair.txt` | committed |
| GDS | `build/flow/views/octans_encap.gds` | 150,058,266 bytes, SHA-256 9c04fd2cb48522da0321f66eccb6af3793d75386621154f65fee69fe9f9389f8; the date records change with each writing |
| netlist | `build/flow/views/octans_encap.v` | 12,311,638 bytes, SHA-256 923c4a205fba8b065c5573697a1a7c5197fbece781fadafcec4b42f99ab9f2a6 |
| parasitics | `build/flow/views/octans_encap.spef` | rebuilt by `make signoff` |

`views/README.rst` says how each is written, and `doc/integration.rst` how to use them.

Open: nothing is in `signoff/pending`. The weak points, all within their limits: setup at SS has 2.2 ps
and shift hold at FF 1.9 ps left, and core_clk skew at SS is 74.3 ps against 80, because the routed spine
comes out later in its western half than estimated (review row C6 in `doc/design_review.rst`), which is also
why the routed repair by new cells is needed. Global route makes those detours: over the merge unit M2 and
M4 are full, and the spine, held to M5 to M7, goes round them although M6 has room (`runs/spine-route.rst`);
routing the spine before the signal nets is the fix still to make. The views' clock insertion attributes
carry no OCV (`doc/integration.rst`), and the resets and scan ports keep arcs without OCV. A rebuild of
1.0.1 on a second machine has not been made.

### Release 1.0

Release 1.0 is commit ae3f4be, RTL 18044df, signed off by run `closing-2` (`runs/closing-2.rst`) with
`--release` (SIGNOFF PASS, 30 checks), and made again in one piece by run `closing-3`
(`runs/closing-3.rst`), whose every stage database equals `closing-2`'s. Its views are the ones that
review row H1 describes.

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

Before the first make: the tools listed at the end of this section must be on `PATH`, `FLOW_HOME`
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
and `signoff run --early` on the placed database.

Other targets: `make synth`, `make floorplan`, `make place` (through detailed placement),
`make model` (regenerates `tests/cases`), `make cts`, `make global_route`, `make detail_route`,
`make route_fix`, `make route_eco`, `make gds` and `make views` (the stages after placement), `make check-views` and `make check-views-bad`
(the hand-off views' own checks, `doc/integration.rst`), `make stage-checksums` (the MD5 and size of every stage's database in a build),
`make eco`, `make eco-final`, `make eco-gds`, `make eco-views`, `make eco-checks` and `make eco-signoff` (release 1.1's
functional ECO on the release's final database, `doc/flow.rst`), and `make signoff` (everything to GDS and the whole
sign-off run of the release and then of the ECO, which took 3 hours 53 minutes at `FLOW_THREADS=12` in run
`release-1.1-make` and needs about 33 GB in detailed route). Give every make in one build the same `FLOW_THREADS`: the thread count is an input of every
stage, so another count rebuilds the release from the floorplan on.
`FLOW_THREADS` (8 by default) sets the threads of every OpenROAD session. Every session runs in a fixed
environment (`flow/lib/openroad.sh`), because OpenROAD's placement repair gave another database when only the
size of the environment changed. A run repeats exactly at the same thread count from a checkout whose path has
the same length, wherever `build/` points (`runs/rebuild-elsewhere.rst`), so the release run states both.
`make signoff SIGNOFF_ARGS=--record` also writes `runs/signoff.csv`, the figures that the sign-off's record
check compares a later run with. Every stage's stamp hashes its inputs' content, so a second `make signoff`
in the same build reruns only the stages whose inputs changed.

Tools needed on the machine: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog 12 or later, KLayout, GNU make, GNU patch, Python 3 with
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
| `views/` | the hand-off views of the release run (LEF, late and early Liberty, SDC, scan chains, hold repair) |
| `scripts/` | the project's own checks |
