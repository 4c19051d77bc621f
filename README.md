# ranging_estimator

`ranging_estimator` is the uplink MU-OFDMA ranging timing estimator of a tri-band Wi-Fi 7
access point, hardened as one flat ASAP7 macro at 1.12 GHz and placed once for each
radio. In a trigger-based ranging round it takes the 996-tone channel estimates of up to
four stations, finds four propagation paths per station with six correlator lanes,
removes the leakage between stations, and reports each station's earliest path as a
signed delay in 1/64 sample with its amplitude.

![Routed layout](runs/route.png)

**Signed off: release 1.2** (commit 015c368, tag `release-1.2`, `runs/release_1.2.rst`):
`signoff run ... --release` gave SIGNOFF PASS on both of its configurations in the build
of its clean-checkout run. Release 1.1 was commit c9c8bb8 (tag `release-1.1`), release 1.0
commit 582f18b (tag `release-1.0`).

**The reset mend is built and signed off at the locked limits, not as a release** (RTL freeze at commit a41f755,
`runs/reset_mend.rst`, `runs/rtl_freeze.rst`). Two faults of the reset logic were mended:
a core reset that met the take of a start request could lose the request or run an
aborted round again, and an asynchronously asserted `hresetn` could tear a configuration
word. The acknowledge that returns to `hclk` is a flop of its own that a core reset cannot
cut short, and `hresetn` reaches the bus state through a synchronizer and one kit NOR2, so
that no configuration flop sees the pin. The behaviour is stated in the interface's reset
table, the specification's Clocks and resets and the integration notes' Start handshake,
which also give the clock ranges (`clk` 560 MHz to 1.12 GHz, `hclk` 250 to 400 MHz) and
the minimum lengths (`rst_n` 16 `clk` cycles, `hresetn` 8 `hclk` cycles). The block was
built again from synthesis with the flow as it stands, spare cells included:

- Run of a41f755 (one checkout, empty build folder, `make eco views THREADS=12`, then the
  two parts of `make signoff` side by side, `signoff run ... -j 10 --record` and `make -k
  checks THREADS=4`): SIGNOFF PASS, 29 checks passed (`gatesim` 24 of 24, `goals` 17 of
  17), `signoff/pending` empty, figures recorded in `runs/signoff.csv`, and every own
  check passed. The ECO stage routed the whole block again after a DRT-1231, and the
  router's own report kept 43 markers that sign-off's `routing` and `drc` checks do not
  find (`runs/reset_mend.rst`). The RTL, constraints, flow and benches are unchanged since
  a41f755, and the sign-off configuration but for the words of the qualified crossing's
  reason.
- The first such run, of 3a3c3d6, failed only `gatesim` (the AHB-Lite response kept its
  start state for two edges of the power-up fabric reset), which commit 782d82d mends.
  Its own checks failed the four-state check for the same cause and the clock tree check
  on an SRAM clock pin 60.9 ps ahead of the register mean (limit 60 ps; 56.6 ps in the
  a41f755 run); every sign-off goal was met.
- Tests of the mend, each failing on the RTL before it (commit 74a9620): the handshake
  bench `tb/reset_handshake_tb.sv` (the fall of `rst_n` swept edge by edge across the take,
  rounds aborted after `est_ready` rose, fabric resets against bus writes, at the rated
  clocks and the ends of the ranges; `make reset-handshake`, CI, an extra bench of
  sign-off and a planted sign-off fault), the fabric reset structure check
  (`make check-fabric-reset`, 17 planted faults and the old RTL's netlist) and new unit
  checks of the register file and sequencer (`make units-handshake-old` shows them failing
  on the old RTL).

**Release 1.3 is not signed off.** It is the base-layer revision of
release 1.2: the ECO `paths` folded into the RTL and testbench, the block rebuilt from
synthesis, and spare cells designed into the floorplan for later metal-only changes. No
work on it is under way. Landed so far: the fold (697ed11, release 1.2's
function; the RTL has since left the locked set for the mend), the unit testbenches of
release 1.2's function, the retirement of release 1.2's ECO configuration, the spare cells
(`doc/floorplan.rst`, Spare cells, findings S1 to S17; `runs/spare_cells.rst`; `make
check-spares`), the release 1.3 goals in `signoff/ranging_estimator.toml`, the supply fix
of the spare cells and the tree stage's balance change. The reset mend's run is the first
whole run that passes every release 1.3 goal; open for the release are the mended ECO
stage and the general ECO tooling (begun, not landed), the hand-off views read from a
release run, the clean-checkout `make signoff` and `signoff run --release`, and the release
record.

Release 1.2's ECO (its patches, configuration and make targets) runs at commit 015c368
(tag `release-1.2`). Its scripts that the new layout no longer needs stay in the tree,
outside the build and CI: `flow/eco_paths.tcl`, `flow/eco_paths_edits.tcl`,
`scripts/eco_patch.py`, `scripts/eco_frozen_except.py` and `scripts/eco_picture.tcl`, with
`doc/eco_paths.rst` and `runs/eco_paths.rst`; they run with the files of that commit.

![Spare cells of the a41f755 run](runs/spare_cells.png)

Every figure of the next table comes from the run of a41f755 (the ECO stage's database,
sign-off with `--record`, whose figures stand in `runs/signoff.csv`) unless the row names
another. Timing through the SRAM macros rests on typical-only views, so those paths are
estimates, and so are the macros' power and the static drop that follows from it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.12 GHz (892.857 ps) at SS, 0.63 V, 100 C, 5% OCV | func: setup +39.7 ps (SS), hold +13.4 ps (SS) and +5.3 ps (FF); shift: setup +398.8 ps (SS), hold +13.4 ps (SS) and +5.3 ps (FF); 44,895 endpoints timed (estimate where a path passes an SRAM) | sign-off `slack` |
| Fabric clock | 400 MHz | met at every corner in both modes | sign-off `slack` |
| Clock ranges | | `clk` 560 MHz to 1.12 GHz, `hclk` 250 to 400 MHz; the resets and the start handshake tested at the four ends | `make reset-handshake` |
| Round length | 64,000 cycles at 8 lanes, 85,333 at 6 | 76,602 cycles at 6 lanes (`PATHS = 3`, 38,148 at `PATHS = 0`); 52,167 at 8 lanes on the RTL (release 1.1) | sign-off `bench_round_cycles`; runs/eight_lane_round.rst |
| Results | bit-exact against the reference model | 12 runs pass on the RTL and, from random and all-ones starts, on the synthesized and the ECO stage's netlists (24 of 24); lines and branches 100% (three points excluded); SRAM accesses counted and frozen with pause; mutants 28 of 30 and 20 of 20 | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| Lane count | 6 to 10 | 6 | runs/synthesis_lane_count.rst |
| Placed cells | about 50,000 | 70,649 routed with 2,231 spare cells (68,418 of the function; 1,545 hold buffers) | sign-off `size`, `make check-spares`, `make check-utilization` |
| Outline | 3:2 at 56% starting utilization | 55.9% at synthesis, 59.8% routed; die 1.4996:1, 34,040 um2 | sign-off `goals`, `size` |
| SLVT share | at most 35% of cells | 13.2% of cells (the clk tree is SLVT) | `make check-vt` |
| Pause freeze | last flop frozen within 3 cycles | 3 cycles for flops and SRAM enables over 276 pauses on the ECO stage's netlist | `make check-pause` |
| Pause and tone paths | single cycle, no exception | tone +522.3 ps setup (SS), +14.9 ps hold (FF); pause +209.2 ps and +18.5 ps | `make check-timing-report` |
| Clock tree | clock pins at most 60 ps at TT; port registers within 5% of the period of their mean | clock-pin slew 32.6 ps worst; port registers within 15.1 ps of the mean (limit 44.6); insertion 224.0 ps mean, 48.9 ps spread at SS (38.2 ps at FF); no delay chain; SRAM clock pins 41 to 57 ps ahead of the register mean at SS, 21 to 34 ps at FF | sign-off `clocks`; `make check-clock-tree` |
| Power | | 75.7 mW on the workload, 54.1 mW of it in the SRAM macros (estimate: typical-only SRAM views plus assumed macro power), clock 4.1 mW | sign-off `power` |
| Static IR drop | 3% per rail | 2.59% (18.1 mV) on VDD (estimate, with the macros' power) | sign-off `ir` |
| DRC, LVS | clean | clean (KLayout deck on 74 of 368 windows; LVS by metal trace, macros as black boxes) | sign-off `drc`, `lvs` |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlist, SDC, SPEF | all written from the ECO stage's database and read back by the tools (4 of 4 readers pass); the integration figures of doc/integration.rst are from this run | `make check-views`, doc/integration.rst |

## What is closed and what is open

Release 1.3 targets, measured on the ECO stage's database of the reset mend's run of
a41f755 (`runs/reset_mend.rst`; sign-off with `--record`, own checks of the same build), not
a release run:

| Item | Release 1.2 | Release 1.3 target | a41f755 run | Judged by |
|---|---|---|---|---|
| Sign-off, same locked limits | SIGNOFF PASS | SIGNOFF PASS, `signoff/pending` empty | SIGNOFF PASS, 29 checks, pending empty | `signoff run signoff/ranging_estimator.toml` |
| Function | 12 runs, gate simulation 24 of 24 | release 1.2's bench on the RTL and both netlists, coverage and mutants at sign-off's bars | bench 16 of 16, gate simulation 24 of 24, lines and branches 100%, mutants pass (survivors 6 and 11) | `bench`, `gatesim`, `coverage`, `mutants` |
| Outline, pin sides and pin order | 225.936 x 150.660 um die | unchanged | unchanged (die, core and 308 pins equal to release 1.2's list) | `make check-pins` |
| Functional setup at SS | +33.8 ps | at least +5 ps | +39.7 ps | goal |
| Hold at FF, both modes | +7.2 ps | at least +5 ps | +5.3 ps | goals |
| Hold buffers after the ECO stage | 1,532 | at most 3,000 | 1,545 | `make check-utilization` |
| `clk` port registers against their mean | 26.8 ps | at most 39.6 ps | 15.1 ps | goal `port_skew_ns` |
| `clk` insertion at SS, register mean | 228.0 ps | at most 250 ps, no delay chain | 224.0 ps, no chain | goal, clock tree check |
| Total / clock power on the workload | 75.2 / 3.8 mW | at most 79.0 / 7.5 mW | 75.7 / 4.1 mW | goals |
| Standard-cell area, spare cells included | 10,344 um2 | at most 11,000 um2 | 10,556 um2 (236 of spare cells) | goal |
| Spare cells | none | at least 1.5% of the function's placed cells; every kind within 25 um | 2,231 cells, 3.26% of 68,418 | `make check-spares` |
| Four-station round, `PATHS = 3` / `PATHS = 0` | 76,602 / 38,148 cycles | unchanged | 76,602 / 38,148 | goals |
| SLVT share, static IR drop | 12.8%, 2.59% | at most 35%, at most 3% | 13.2%, 2.59% | `make check-vt`, goal |

Release 1.2 targets (ECO `paths`), measured on the ECO's database of release 1.2's
clean-checkout run of 105db8e (`runs/release_1.2.rst`; sign-off with `--record`, whose
figures stand in `runs/signoff.csv`):

| Item | Release 1.1 | Release 1.2 target | Release 1.2 run | Judged by |
|---|---|---|---|---|
| Sign-off, same locked limits | SIGNOFF PASS | SIGNOFF PASS, `frozen`, `equiv`, `rtl` proved | SIGNOFF PASS, 29 checks (`frozen`, `equiv` and `rtl` among them, no undecided point) | `signoff run signoff/ranging_estimator_paths.toml` |
| Ports, pin shapes and order, outline | | unchanged | unchanged, with placement and clock tree (only the removed cells and the four new sinks excepted) | `frozen` |
| Cells added / removed | | at most 300 / 100 | 118 (113 of the patch, 5 hold buffers) / 37 | `frozen` figures, goals |
| Release 1.1 cells moved | | at most 200, aiming at none | 0 | `frozen` figures, goal |
| Cells resized / nets rerouted | | plan bounds 50 / 1,500 | 0 / 898 | `frozen` figures, goals |
| Functional setup at SS | +34.8 ps | at least +5 ps | +33.8 ps | goal |
| Hold at FF, both modes | +7.2 ps | at least +5 ps | +7.2 ps | goals |
| `clk` port registers against their mean | 26.8 ps | at most 39.6 ps | 26.8 ps | goal `port_skew_ns` |
| `clk` insertion at SS, register mean | 227.9 ps | at most 250 ps | 228.0 ps | goal `clock_latency_ns`, clock tree check |
| Total / clock power on the workload | 75.2 / 3.8 mW | at most 79.0 / 7.5 mW | 75.2 / 3.8 mW | goals |
| Standard-cell area | 10,337 um2 | at most 11,000 um2 | 10,344 um2 | goal |
| Four-station round, `PATHS = 3` | 76,602 cycles | unchanged | 76,602 | `workload` run, goal |
| Four-station round, `PATHS = 0` | | at most 40,000 cycles | 38,148 | `path_count` run, goal |

Release 1.1 targets, measured on the signed-off database of the 6139bd9 run against release
1.0's run 4 (`runs/release_1.1.rst`):

| Item | Release 1.0 | Target | Release 1.1 run | Judged by |
|---|---|---|---|---|
| Hold buffers after the ECO stage | 5,862 | at most 3,000 | 1,527 | utilization check |
| Clock insertion at SS, `clk` register mean | 338 ps | at most 250 ps, no delay chain | 227.9 ps, longest series 1 (the root) | clock tree check, goal `clock_latency_ns` |
| Clock network power | 8.7 mW | at most 7.5 mW | 3.8 mW | goal `clock_power_mw` |
| Total power | 80.2 mW | at most 79.0 mW | 75.2 mW | goal `power_mw` |
| Standard-cell area | 11,233 um2 | at most 11,000 um2 | 10,337 um2 | goal `cell_area_um2` |
| Functional setup at SS | +7.2 ps | at least +5 ps | +34.8 ps | goal |
| Hold at FF, both modes | +2.2 ps | at least +5 ps | +7.2 ps | goals |
| `clk` port registers against their mean | 44.3 ps | at most 39.6 ps | 26.8 ps | goal `port_skew_ns` |

Closed:
- Specification, interface, unit contract, floorplan, integration notes, constraints and
  design review table (`doc/`), with the review of the release 1.1 clock tree (C1 to C7).
- Reference model and generated test cases (`model/`, `tests/cases/`).
- RTL frozen at six lanes (last at a41f755, the reset mend), with the self-checking
  testbench (locked with the cases).
- The reset mend: the returned start acknowledge and the `hresetn` synchronizer in the RTL,
  the documents (resets, handshake, clock ranges, the eight interface gaps), and its tests:
  the handshake bench at four clock pairs, the fabric reset structure check with its
  faults, and the unit checks, each failing on the RTL before the mend
  (`runs/reset_mend.rst`, `doc/verification.rst`, `doc/checks.rst`). Sign-off's `lock`, `design`, `bench`, `coverage`, `mutants`, `gatesim`,
  `equiv`, `rtl`, `structure` and `crossings` pass.
- The flow from synthesis to GDS, with scan (eight chains grouped by clock net), the `clk`
  tree of the tree stage's own (H-tree trunk, one depth for every register, SLVT buffers,
  macros on the taps of their request registers) and a routed database that the router,
  sign-off's routing check, DRC and LVS find clean.
- Sign-off of the clean-checkout run of 6139bd9: SIGNOFF PASS with every goal of release
  1.1, `signoff/pending` empty.
- Own checks, each seen to fail on a bad input and run by `make signoff` (`doc/checks.rst`),
  all passing on that run: floorplan 16/16, cell models, pause freeze on the signed-off
  netlist, four-state reset, scan shift through all eight chains, SLVT share 5/5,
  utilization 5/5 (hold buffers 1,527), clock tree 12/12 (insertion 227.9 ps, no delay
  chain, SRAM clock pins -53.1 to -34.1 ps at SS and -35.7 to -20.6 ps at FF from the
  register mean), broadcast and pause timing 13/13 and hand-off views (15, 6, 6, 5 and 4 of
  4 readers). The block is one flat level, so flat timing across a hierarchy has nothing to
  judge.
- Release 1.2 (commit 015c368, both configurations), release 1.1 (commit c9c8bb8) and
  release 1.0 (commit 582f18b): `signoff run --release` passes for each
  (`runs/release_1.2.rst`, `runs/release_1.1.rst`, `runs/release_1.0.rst`).

- Release 1.2 (ECO `paths`): the plan with its review (E1 to E10 in
  `doc/design_review.rst`), the RTL and testbench patches, the model and cases, the patch
  derived and proved by `scripts/eco_patch.py`, the ECO stage on release 1.1's database and
  its sign-off configuration with `[frozen]` and the release 1.2 goals. In the
  clean-checkout run of 105db8e: SIGNOFF PASS (29 checks) with gate simulation 24 of 24,
  coverage 100%, mutants 28 of 30 and 20 of 20, every target of the table above met, and
  every own check passing on the ECO's database too: floorplan 16/16 (chains 1,442 x 7 and
  487), frozen exceptions, pause freeze on its netlist with release 1.2's testbench (276
  pauses, edge 3), four-state, scan shift through all eight chains, SLVT share 5/5,
  utilization 5/5 (1,532 hold buffers), clock tree 12/12, broadcast and pause timing 13/13,
  view read-back 4/4 and the changed cones' timing (`runs/release_1.2.rst`,
  `runs/eco_paths.rst`, with the layout of the patch's cells in `runs/eco_paths.png`).

Open and weak:
- The ECO stage of the flow cannot read the escaped pin name of a DRT-1231 and clears every
  routed net before routing again: in the 940ee30 run (53 minutes) and in the run of
  a41f755, but not in that of 3a3c3d6. Its summary still times the nets that its own repair
  adds without wires until its last extraction; in the 3a3c3d6 run it read the same hold
  figure as sign-off (+6.1 ps). A mended stage and general ECO tooling were begun and are not
  landed.
- In the run of a41f755 the router's report of the ECO stage's whole reroute kept 43
  markers (21 shorts, 10 spacing, 12 on cell pins, most between a clock net and a supply
  rail), which sign-off's `routing`, `drc` and `lvs` checks do not find. They are not
  explained (`runs/reset_mend.rst`).
- The reset mend rests on reasoning and a structure check where simulation cannot reach:
  no simulation asserts `hresetn` inside a setup window, the NOR2's freedom from glitches
  is the kit cell's, and the fabric reset check finds the synchronizer, the gate and the
  flops by name. The `est_ready` bound of the interface comes from random runs of the
  ingest unit, not a proof. The locked testbench and the four-state bench apply `hresetn`
  for 5 `hclk` cycles, below the new minimum of 8; the handshake bench tests at 8.
- The power-up order of the two resets (`hresetn` falls at least three `hclk` cycles and
  one `clk` cycle before `rst_n` rises, *Interface*, Resets) rests on reasoning from the
  RTL. No bench of the project starts from a power-up state with the start request set
  and the resets at that least lead, or below it; the power-up resets of the benches
  come with a longer lead.
- `tests/cases/reset_handshake/rtl_74a9620` repeats the register file and sequencer before
  the mend on purpose, as the bad input of the handshake bench and its sign-off fault.
- Release 1.2's listed miss (release 1.1's testbench on release 1.2 fails on its read of
  0x020) stays with release 1.2; that run is not made from release 1.3 on.
- Surviving mutants 6 and 11 (`sequencer.v` and `detector.v`), judged unobservable at the
  ports (`doc/verification.rst`), on the folded sources as before.
- Unit testbenches: a detector that reloads the station threshold on every path passes
  the detector's unit test (no port can tell within a station); one register file check
  depends on the random transfers ending with `PATHS` not 3; some sequencer checks count a
  failure each cycle, so the passed count can go negative; the runners take their build
  folder in two ways.
- The spare check reads the group list and the chain list from the build's reports, takes
  the mix from `flow/spares.tcl`, and measures coverage on the rows' centre lines (up to
  0.135 um short). Its clock tracing passes only buffers, inverters and delay cells.
- The spare cells' keep-outs for the tone broadcast come from release 1.2's placement,
  since the groups are fixed before placement.
- Small repeats that `duplicates` lists: the handshake bench's port declarations and the
  instances of the design, beat source and result sink against the locked benches, the
  register file unit bench's timed runs (by shape), the phase generators of the lane and the updater
  (10 lines) and the canceller and path search (8 lines) in the frozen RTL, two register
  checks of the locked testbench (8 lines, by shape), the clock report block of
  `flow/cts.tcl` against that of `flow/final.tcl` (6 lines, by shape), the core box of
  `flow/spares.tcl` against `flow/place.tcl` (by shape), the fault table of the spare
  check's runner (by shape), a pause aim in the testbench against the beat source (7 lines,
  by shape), and the access-counting block of the two SRAM models (10 lines), each of which
  must stand as the macro's own module with the macro's ports.
- The SRAM access checks of the testbench count no profile memory accesses (only its
  freeze and reset), judge station-bank writes by a lower bound only, count only rounds
  that the testbench sees to their end, and apply only with `SRAM_ACCESS_CHECKS` defined
  (a build without it fails).
- In a clean checkout with no lock folder beside it, sign-off's `lock` check is not
  applicable; it passes in a checkout that has one.

## Use

The tools are those of the machine image: Yosys, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3, and the sign-off command `signoff`, which judges the project and which
the project needs. The ASAP7 platform is read where it lies in
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model cases, sign-off of the sources (`lock`, `design`, `bench`, `coverage`, `mutants`), the unit testbenches, the reset and start handshake bench, the flow through placement, early sign-off on the placed database, the floorplan and scan target check, the spare cell check on the placed database and the fabric reset check on the synthesis netlist |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco`, `views` | one flow stage each, into `build/flow/`; a stage reruns when the content of its inputs changes |
| `make signoff` | every stage from a clean checkout, `signoff run signoff/ranging_estimator.toml --record` and every own check (`make checks`) |
| `signoff run signoff/ranging_estimator.toml --release --out build/signoff/release -j 8` | the release bars, after `make signoff` |
| `make checks` | the own checks on the ECO stage's database: floorplan, cell models, pause freeze, four-state, scan shift, SLVT share, utilization and hold buffers, clock tree, broadcast and pause timing, views, pins and outline, spare cells, the fabric reset structure, and the planted faults of the spare and fabric reset checks |
| `make units` | the unit testbenches of `tb/unit`, into `build/units/` |
| `make units-handshake-old` | the reset and handshake checks of the register file and sequencer benches, each required to fail on the RTL of 74a9620 (needs the git history) |
| `make reset-handshake` | the bench of the core reset across the take and the fabric reset against bus writes, at four clock pairs (`scripts/reset_handshake.sh RTL_FOLDER` tries other RTL) |
| `make check-fabric-reset`, `check-fabric-reset-faults` | `hresetn` reaches only its synchronizer, the bus reset gate and the response flops, and no configuration flop (on `FABRIC_RESET_NETLIST`, the ECO stage's netlist by default); its planted faults |
| `make coverage` | the sign-off coverage check alone, into `build/signoff/coverage/` |
| `make check-views` | reads every hand-off view back with OpenROAD, OpenSTA and KLayout and holds it to the ECO database |
| `make picture`, `make spare-picture` | the layout picture of the ECO stage's database, and the same with the spare cells highlighted (`scripts/layout_picture.tcl`, `scripts/spare_picture.tcl`), copied to `runs/` by hand |
| `make integration-figures CHECKS_LOG=...` | prints every figure of the integration notes from this build and the log of its `make signoff`, and fails on a missing or unreadable input (`make integration-figures-faults` plants eleven) |
| `make pin-table`, `make timing-excerpt` | regenerate the pin and supply tables of the integration notes and the excerpt of `runs/broadcast_pause_timing.rst` |
| `python3 tests/cases/check_cases.py` | recomputes every committed case with the model (`tests/cases/paths` as its argument for the path count cases) |

Older releases are built from their own commits: `git checkout release-1.2` (or
`release-1.1`, `release-1.0`), then `make signoff` in a clean checkout with an empty
`build/`, as that commit's README says. An older release's `lock` check compares the
checkout with the locked files of its time, so it passes only beside a lock folder that
holds them; beside today's it fails on the files that changed since.

`build/` is meant to be a link to a folder outside the checkout. The flow stages are
synthesis, floorplan with the power grid, scan swap and spare cells, placement with scan stitching,
clock tree (the `clk` tree built by the stage itself, `hclk` by the tree builder) and hold repair in both modes, routing,
final (fill, GDS, extraction) and an ECO stage on the routed database, whose database is
the one signed off. The ECO stage repairs only what extracted parasitics still show and
passes the routed database through when nothing does. The hand-off views (GDS, LEF
abstract, Liberty at SS and at FF, each written in a session of its own from an SDC
without driving cells, netlist, SDC of both modes and SPEF) are written from it into
`build/flow/views/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, floorplan, integration notes, design review, verification, constraints, own checks |
| `rtl/` | the design, one module per file (release 1.2's function with the reset mend, frozen at a41f755) |
| `tb/` | top-level testbench (locked), the reset and handshake bench, SRAM and kit cell models, unit testbenches |
| `model/`, `tests/cases/` | reference model, table generator, case generator and cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow, one script per stage |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and run records |
| `scripts/` | CI and the project's own checks |
| `tests/cases/`, `tests/fixtures/` | test inputs the project writes (model cases, spare cell and fabric reset faults, the register file and sequencer before the reset mend), and files taken from elsewhere (release 1.2's pin list) |
