# ranging_estimator

`ranging_estimator` is the uplink MU-OFDMA ranging timing estimator of a tri-band Wi-Fi 7
access point, hardened as one flat ASAP7 macro at 1.12 GHz and placed once for each
radio. In a trigger-based ranging round it takes the 996-tone channel estimates of up to
four stations, finds four propagation paths per station with six correlator lanes,
removes the leakage between stations, and reports each station's earliest path as a
signed delay in 1/64 sample with its amplitude.

![Routed layout](runs/route.png)

**Status: not signed off.** The picture is the routed database of the third run (commit 7c70251, `make picture`). The RTL is frozen at commit 526fcb7 (see
`runs/rtl_freeze.rst`). The outline is a 220.752 x 147.420 um core in a
225.936 x 150.660 um die (34,040 um2, 3:2), from 9,382.4 um2 of synthesized cells and
8,788.0 um2 of macros at 56% utilization.

The closure flow has routed twice from clean checkouts, and a third run is in progress
(`runs/closure_routed_runs.rst`). Sign-off on the routed database of commit d72d610 passed
23 checks, among them functional and shift-mode setup, clock-pin slew at TT, drc, lvs,
gatesim and mutants, and failed on slew at 20 scan-enable and port buffer pins,
shift-mode hold on `rst_n` (-7.9 ps), the port registers' clock window (78 ps against
44.6) and static drop (3.56% against 3%). The second run (178d247) repaired slew at global
route, and its sign-off, stopped after 714 s, passed electrical and shift-mode timing and
still failed the clock window. The third run, a clean checkout of 7c70251 (late clock
leaves fed a level earlier, macro clock buffers within 30 um of their macro, M5 straps every
5.4 um), had routed globally with no overflow (setup +10.5 ps SS, hold +14.6 ps FF after
repair, 74,953 cells) and was in detailed routing when this README was written; the clock
window, static drop and the record stay in `signoff/pending` until it judges them. Unless
a row says otherwise, the figures below come from the RTL of commit 526fcb7 and the layout
of commit 3a09586, the database of the first whole run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.12 GHz (892.857 ps) at SS, 0.63 V, 100 C, 5% OCV | func mode: setup +6.7 ps (SS), hold +7.5 ps (FF), signed-off parasitics; shift mode open | runs/first_full_signoff.rst |
| Fabric clock | 400 MHz | met at every corner in func mode | runs/first_full_signoff.rst |
| Round length | 64,000 cycles at 8 lanes, 85,333 at 6 | 76,602 cycles at 6 lanes; 52,167 at 8 lanes on the RTL | sign-off `bench_round_cycles` (build/signoff/full_routed); runs/eight_lane_round.rst |
| Results | bit-exact against the reference model | 11 runs pass on the RTL and, from random and all-ones starts, on the synthesized and routed netlists; lines and branches 100% (three points excluded); SRAM accesses counted and frozen with pause; mutants 29 of 30 and 20 of 20 | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| Lane count | 6 to 10 | 6 | runs/synthesis_lane_count.rst |
| Placed cells | about 50,000 | 65,930 placed, 73,902 after the tree (5,455 hold cells) on commit e55922b; 73,856 routed on the previous flow | runs/closure_stage_fixes.rst |
| Outline | 3:2 at 56% starting utilization | 220.752 x 147.420 um core, 55.8% at synthesis; die 225.936 x 150.660 um (1.4996:1); 61.7% routed on the previous flow | runs/rtl_freeze.rst, `make check-utilization` |
| SLVT share | at most 35% of cells | 11.1% of cells, 9.2% of cell area | `make check-vt` on the routed database |
| Pause freeze | last flop frozen within 3 cycles | 3 cycles for flops and SRAM enables over 276 pauses, every phase of the round paused, routed netlist | `make check-pause`, runs/pause_regression.rst |
| Clock tree | skew at port registers within sign-off's window | port registers -8.7 to +27.2 ps of the mean; all registers 49 ps spread, 384 ps insertion at SS | sign-off `clocks`, `make check-clock-tree` |
| Power | | 80.1 mW on the workload, 54.0 mW of it in the SRAM macros | sign-off `power` (build/signoff/power_routed) |
| Static IR drop | 3% per rail | 2.79% (19.5 mV) | sign-off `ir` (build/signoff/power_routed) |
| DRC, LVS | clean | clean (KLayout deck on 74 of 368 windows; LVS by metal trace, macros as black boxes) | sign-off `drc`, `lvs` |

## What is closed and what is open

Closed:
- Specification, interface, unit contract, floorplan, integration, constraints and
  design review table (`doc/`).
- Reference model and generated test cases (`model/`, `tests/cases/`).
- RTL frozen at six lanes, with the self-checking testbench. Sign-off's `lock`, `design`,
  `bench`, `coverage`, `mutants`, `gatesim`, `equiv`, `rtl`, `structure` and `crossings`
  pass.
- The flow from synthesis to GDS, with scan (eight chains grouped by clock net), designed
  clock trees (balanced branches, SRAM clocks on the register tree) and a routed database
  that the router, sign-off's routing check, DRC and LVS find clean.
- Own checks, each seen to fail on a bad input and run by `make signoff` (`doc/checks.rst`):
  pause freeze latency, four-state reset simulation, scan shift through every chain, SLVT
  share, utilization against the outline, clock skew and insertion, and the timing of the
  tone broadcast and pause nets with no multicycle or false path. The block is one flat
  level, so flat timing across a hierarchy has nothing to judge.

Open (each failing sign-off item stands in `signoff/pending`):
- The whole sign-off run of the current flow (the third run above), and with it
  `runs/signoff.csv` and release 1.0. The items it judges stay in `signoff/pending`.
- Clock slew at TT passed sign-off on the routed database of d72d610 (47.7 ps worst
  against 60); the late-leaf change of 5643963 moves leaves and is judged again.
- Hold cells stay at about 5,400 after the tree: 2,021 of the previous flow's 5,689 sat at
  SRAM inputs, 1,986 between registers (1,678 of them only for the 15 ps margin) and
  1,366 on scan paths (`runs/clock_tree_delay_chain.rst`).
- Small repeats that `duplicates` still lists: the phase generators of the lane and the
  updater (10 lines) and the canceller and path search (8 lines) in the frozen RTL, the
  report block of `flow/cts_shift.tcl` against that of `flow/cts.tcl` (8 lines, by shape),
  a pause aim in the testbench against the beat source (7 lines, by shape), and the
  access-counting block of the two SRAM models (10 lines), each of which must stand as
  the macro's own module with the macro's ports.
- The hand-off views are written by `make views` from the ECO database and read back by
  `make check-views`. Both have run only on a copy of the routed database of the previous
  flow, where every view passes (`doc/integration.rst` holds that run's figures, to be
  refreshed from the signed-off database).
- The broadcast and pause report (`runs/broadcast_pause_timing.rst`) on that same database
  shows one pause path 0.5 ps short of hold at FF in the flow's own extraction.
- The pause freeze and scan shift checks now read the ECO stage's netlist. They have run
  only on the routed netlist of the previous flow in its place (`runs/pause_regression.rst`):
  every chain shifts, and flops and SRAM enables freeze from edge 3 over 276 pauses.
- The pause input register sat about 135 um from the `pause` pin on the previous routed
  database. The placement stage now sets it 2.9 um from the pin (commit fd5e918); the
  pin table in `doc/integration.rst` is still that of the previous database.
- Clock insertion is about 374 ps at SS after the tree, because the tree builder delays
  the free-running registers' tree by a chain of eleven buffers to match the gated
  branches (`runs/clock_tree_delay_chain.rst`, where one attempt at the SRAM clock taps
  was not kept).
- Surviving mutant 6, judged unobservable at the ports (`doc/verification.rst`).
- The SRAM access checks of the testbench count no profile memory accesses (only its
  freeze and reset), judge station-bank writes by a lower bound only, count only rounds
  that the testbench sees to their end, and apply only with `SRAM_ACCESS_CHECKS` defined
  (a build without it fails).

## Use

The tools are those of the machine image: Yosys, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3, and the sign-off command `signoff`, which judges the project and which
the project needs. The ASAP7 platform is read where it lies in
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model cases, sign-off of the sources (`lock`, `design`, `bench`, `coverage`, `mutants`), the flow through placement, early sign-off on the placed database and the floorplan and scan target check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco`, `views` | one flow stage each, into `build/flow/`; a stage reruns when the content of its inputs changes |
| `make signoff` | every stage from a clean checkout, the whole sign-off run and every own check (`make checks`) |
| `make coverage` | the sign-off coverage check alone, into `build/signoff/coverage/` |
| `make check-views` | reads every hand-off view back with OpenROAD, OpenSTA and KLayout and holds it to the ECO database |
| `make picture` | the layout picture of the ECO stage's database (`scripts/layout_picture.tcl`), copied to `runs/route.png` |
| `make pin-table`, `make timing-excerpt` | regenerate the pin and supply tables of the integration notes and the excerpt of `runs/broadcast_pause_timing.rst` |
| `python3 tests/cases/check_cases.py` | recomputes every committed case with the model |

`build/` is meant to be a link to a folder outside the checkout. The flow stages are
synthesis, floorplan with the power grid and scan swap, placement with scan stitching,
clock tree with leaf splitting, branch balancing and hold repair in both modes, routing,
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
| `rtl/` | the design, one module per file |
| `tb/` | top-level testbench, SRAM models, unit testbenches |
| `model/`, `tests/cases/` | reference model, table generator, case generator and cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow, one script per stage |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and run records |
| `scripts/` | CI and the project's own checks |
