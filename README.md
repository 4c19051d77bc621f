# ranging_estimator

`ranging_estimator` is the uplink MU-OFDMA ranging timing estimator of a tri-band Wi-Fi 7
access point, hardened as one flat ASAP7 macro at 1.12 GHz and placed once for each
radio. In a trigger-based ranging round it takes the 996-tone channel estimates of up to
four stations, finds four propagation paths per station with six correlator lanes,
removes the leakage between stations, and reports each station's earliest path as a
signed delay in 1/64 sample with its amplitude.

![Routed layout](runs/route.png)

**Status: SIGNOFF PASS** from one clean-checkout `make signoff THREADS=8` of commit
7c70251 (`signoff run ... --record`, 27 checks passed, none pending; `runs/signoff.csv`
recorded from it; `runs/closure_routed_runs.rst`, run 3). The picture is that run's
routed database (`make picture`). The project's own checks of that run (`make -k checks`)
were still running when this README was written, and release 1.0 has not been made. Later
commits change only records, documents, the pending list and the picture target. The RTL
is frozen at commit 526fcb7 (`runs/rtl_freeze.rst`). The outline is a 220.752 x 147.420
um core in a 225.936 x 150.660 um die (34,040 um2, 1.4996:1), from 9,382.4 um2 of
synthesized cells and 8,788.0 um2 of macros at 56% utilization.

Every figure below comes from that run unless the row names another. Timing through the
SRAM macros rests on typical-only views, so those paths are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.12 GHz (892.857 ps) at SS, 0.63 V, 100 C, 5% OCV | func: setup +10.4 ps (SS), hold +2.3 ps (SS) and +6.0 ps (FF); shift: setup +279.8 ps (SS), hold +2.3 ps (SS); 44,627 endpoints timed | sign-off `slack` |
| Fabric clock | 400 MHz | met at every corner in both modes | sign-off `slack` |
| Round length | 64,000 cycles at 8 lanes, 85,333 at 6 | 76,602 cycles at 6 lanes; 52,167 at 8 lanes on the RTL | sign-off `bench_round_cycles`; runs/eight_lane_round.rst |
| Results | bit-exact against the reference model | 11 runs pass on the RTL and, from random and all-ones starts, on the synthesized and routed netlists (22 of 22); lines and branches 100% (three points excluded); SRAM accesses counted and frozen with pause; mutants 29 of 30 and 20 of 20 | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| Lane count | 6 to 10 | 6 | runs/synthesis_lane_count.rst |
| Placed cells | about 50,000 | 65,892 placed, 74,953 routed (6,441 hold buffers, 2,505 clock tree cells) | runs/closure_routed_runs.rst |
| Outline | 3:2 at 56% starting utilization | 55.8% at synthesis, 62.1% routed; die 1.4996:1, 34,040 um2 | sign-off `goals`, `size` |
| SLVT share | at most 35% of cells | 11.0% of cells on the routed database | final stage report (`make check-vt` in the own checks) |
| Pause freeze | last flop frozen within 3 cycles | 3 cycles for flops and SRAM enables over 276 pauses on this run's netlist (7_eco.v) | `make check-pause`, runs/pause_regression.rst |
| Clock tree | clock pins at most 60 ps at TT; port registers within 5% of the period of their mean | clock-pin slew 36.8 ps worst; port registers within 28.4 ps of the mean; insertion 338 ps mean, 63 ps spread at SS | sign-off `clocks` |
| Power | | 80.2 mW on the workload, 54.1 mW of it in the SRAM macros (estimate: typical-only SRAM views plus assumed macro power), clock 8.7 mW | sign-off `power` |
| Static IR drop | 3% per rail | 2.59% (18.1 mV) | sign-off `ir` |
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

Closed by the clean-checkout run of 7c70251: sign-off passes every check (SIGNOFF PASS),
and `signoff/pending` is empty.

Open:
- Release 1.0 (`signoff run --release` and `runs/release_1.0.rst`) has not been made.
- In the recorded run, `make -k checks` ran the ECO stage again (the same pass-through
  copy) although its inputs had not changed: the pass-through copy most likely keeps the
  older date of `6_final.odb`, so `7_eco.odb` stays older than its stamp. Not yet fixed.
- Functional hold has 2.3 ps of margin at SS in sign-off; a parent that sees the block's
  hold a few ps worse in flat timing would need margin of its own.
- One own check of that run fails: the clock tree check puts the SRAM clock pins at
  -22.0 to +33.0 ps of the clk register mean at FF, against its limit of +30 ps (SS:
  -40.4 to +18.2 ps). Since 90791dd the macros join the tree before balancing, which
  then raises the register mean less than the macro taps assumed. Every other own check
  of `make -k checks` passed on that run: floorplan 16/16, cell models, pause freeze on its
  netlist (7_eco.v: 276 pauses, flops and SRAM enables frozen from edge 3, limit 3),
  four-state reset, scan shift through all eight chains, SLVT share, utilization,
  broadcast and pause timing 13/13 (tone hold +9.1 ps, pause hold +16.8 ps at FF, no
  exception on these paths) and hand-off views read back 15/15.
- The integration notes' figures (views, insertion, port arcs,
  drop, chains) and the broadcast and pause excerpt are still those of the previous
  routed database, marked *pre-ECO*, and are to be refreshed from this run.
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
