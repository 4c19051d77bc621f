# ranging_estimator

`ranging_estimator` is the uplink MU-OFDMA ranging timing estimator of a tri-band Wi-Fi 7
access point, hardened as one flat ASAP7 macro at 1.12 GHz and placed once for each
radio. In a trigger-based ranging round it takes the 996-tone channel estimates of up to
four stations, finds four propagation paths per station with six correlator lanes,
removes the leakage between stations, and reports each station's earliest path as a
signed delay in 1/64 sample with its amplitude.

![Placed layout](runs/place.png)

**Status: not signed off.** The RTL is complete and passes its testbench; the layout has
been taken through placement. Clock tree, routing, GDS and the whole sign-off run are
open. The figures below come from the RTL of commit e255699 and the runs recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.12 GHz (892.857 ps) at SS, 0.63 V, 100 C, 5% OCV | +41.2 ps setup after placement, ideal clocks | runs/placement_six_lanes.rst |
| Fabric clock | 400 MHz | placed: met | runs/placement_six_lanes.rst |
| Round length | 64,000 cycles at 8 lanes, 85,333 at 6 | 76,602 cycles | bench `workload`, sign-off `bench_round_cycles` |
| Results | bit-exact against the reference model | all 11 runs pass on the RTL | sign-off `bench` |
| Lane count | 6 to 10 | 6 | runs/synthesis_lane_count.rst |
| Placed cells | about 50,000 | 68,082, 36% over | runs/placement_six_lanes.rst |
| Outline | 3:2 at 56% starting utilization | 221.616 x 147.960 um core, 55.9% | doc/floorplan.rst |
| SLVT share | at most 35% of cells | 10.5% after placement | runs/placement_six_lanes.rst |
| Pause freeze | last flop frozen within 3 cycles | not yet measured | |
| Static IR drop | 3% per rail | not yet measured | |
| DRC, LVS | clean | not yet run | |

## What is closed and what is open

Closed:
- Specification, interface, unit contract and design review table (`doc/`).
- Reference model and generated test cases (`model/`, `tests/cases/`).
- Full RTL at six lanes (`rtl/`) and the self-checking testbench (`tb/`). Sign-off's `lock`,
  `design` and `bench` checks pass.
- Synthesis, floorplan, power grid, scan insertion and placement (`flow/`), with the
  floorplan and scan target check (`scripts/check_floorplan.tcl`).

Open (each stands in `signoff/pending` where sign-off judges it):
- Mutants: 70% caught against 85% required.
- `bench_round_cycles`: the locked goal of 64,000 is for eight lanes; at six lanes the
  requirements allow 85,333, which is met.
- Clock tree, routing, GDS, hand-off views and the whole sign-off run.
- The project's own checks (scan shift simulation, four-state simulation, pause freeze
  latency, SLVT share, skew and insertion, broadcast and pause timing) are written in part.
  Flat timing across a hierarchy has nothing to judge, since the block is one flat level.

## Use

The tools are those of the machine image: Yosys, OpenROAD, Verilator, Icarus Verilog,
KLayout, Python 3, and the sign-off command `signoff`, which judges the project. The ASAP7
platform is read where it lies in `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model cases, sign-off of the sources (`lock`, `design`, `bench`, `mutants`), the flow through placement, early sign-off on the placed database and the floorplan and scan target check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `views` | one flow stage each, into `build/flow/`; a stage reruns when the content of its inputs changes |
| `make signoff` | every stage from a clean checkout, the whole sign-off run and the project's own checks |
| `python3 tests/cases/check_cases.py` | recomputes every committed case with the model |

`build/` is meant to be a link to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, microarchitecture, floorplan, integration notes, design review, verification |
| `rtl/` | the design, one module per file |
| `tb/` | top-level testbench, SRAM models, unit testbenches |
| `model/`, `tests/cases/` | reference model, table generator, case generator and cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow, one script per stage |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and run records |
| `scripts/` | CI and the project's own checks |
