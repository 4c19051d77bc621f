include = "signoff/ranging_estimator.limits.toml"
name = "ranging_estimator_paths"
# Release 1.2: release 1.1 with the functional ECO 'paths' (eco/paths, flow/eco_paths.tcl).
# The design is the patched copy that make writes under build/eco_paths. With
# -D bench=release_1.1 the testbench is release 1.1's, unchanged, on the same RTL.
design = "build/eco_paths/$bench.json"

[vars]
bench = "design"
eco = "build/eco_paths/flow"

[files]
# The patched RTL resynthesized with release 1.1's synthesis script, and the ECO's database
synth = "build/eco_paths/flow/1_synth.v"
odb = "$eco/7_eco.odb"
gds = "$eco/7_eco.gds"

# FROZEN DESIGN
# Release 1.1's signed-off database is the start.
[frozen]
start = "build/flow/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# EXCEPTIONS (written by scripts/eco_frozen_except.py from the patch; do not edit)
# The gates of the old cones that the patch leaves without loads are removed, so
# they are missing from the start placement: 37 cells, by unit:
#   u_detector: 2
#   u_register_file: 33
#   u_sequencer: 2
# The new registers are new sinks of the clock tree: u_register_file.cfg[460]_reg, u_register_file.cfg[461]_reg, u_sequencer.shadow[460]_reg, u_sequencer.shadow[461]_reg.
except = [
  "u_detector._1867_", "u_detector._1923_",
  "u_register_file._2299_", "u_register_file._2300_", "u_register_file._2305_", "u_register_file._2307_",
  "u_register_file._2308_", "u_register_file._2309_", "u_register_file._2310_", "u_register_file._2311_",
  "u_register_file._2315_", "u_register_file._2318_", "u_register_file._2319_", "u_register_file._2320_",
  "u_register_file._2321_", "u_register_file._2322_", "u_register_file._2323_", "u_register_file._2324_",
  "u_register_file._2325_", "u_register_file._2480_", "u_register_file._2481_", "u_register_file._847_",
  "u_register_file._848_", "u_register_file._850_", "u_register_file._852_", "u_register_file._853_",
  "u_register_file._857_", "u_register_file._858_", "u_register_file._859_", "u_register_file._863_",
  "u_register_file._864_", "u_register_file._865_", "u_register_file._867_", "u_register_file._873_",
  "u_register_file._874_",
  "u_sequencer._1368_", "u_sequencer._597_",
  "u_register_file.cfg[460]_reg", "u_register_file.cfg[461]_reg", "u_sequencer.shadow[460]_reg", "u_sequencer.shadow[461]_reg",
]
# END OF EXCEPTIONS
reason = "release 1.2 changes the logic of the path count only, as an ECO on release 1.1's routed database"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ranging_estimator.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ranging_estimator_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer with a mux, so the tester drives the core reset in step with clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.start_req_reg"]
to = ["u_sequencer.u_request_sync.stage1_reg"]
reason = "start request level from hclk into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.start_ack_reg"]
to = ["u_register_file.u_ack_sync.stage1_reg"]
reason = "start acknowledge level from the core back to hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_synchronizer.stage2_reg"]
to = ["u_register_file.u_core_reset_sync.stage1_reg"]
reason = "core reset state returned to hclk for STATUS.CORE_RESET"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.cfg*"]
to = ["u_sequencer.shadow*"]
gated_by = ["u_sequencer.request_sync_reg"]
reason = "configuration held still from the request to the end of the round and loaded once the synchronized request is seen"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite NONSEQ and SEQ transfers are handled alike, so only htrans[1] tells a transfer from IDLE and BUSY"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in the scan flops at the floorplan and stitches them during placement, and functional mode holds scan_en and test_mode low"

# POWER
[power]
workload = "test=workload,lanes=6,round_cycles=76602"

# COVERAGE
[[coverage.exclude]]
module = "sequencer"
text = ["default: begin"]
reason = "the state register has fifteen named codes and no transition leads to code 15"

[[coverage.exclude]]
module = "tone_reader"
text = ["default: read_select"]
reason = "the sequencer issues pass sources 0 to 5 only (four station banks, two residual banks)"

# RELEASE 1.2 TARGETS (ECO 'paths')
# The release 1.1 targets hold on the ECO's database, and a four-station round with one path
# for each station takes at most 40,000 cycles.
[[goal]]
figure = "power_mw"
max = 79.0

[[goal]]
figure = "clock_power_mw"
max = 7.5

[[goal]]
figure = "cell_area_um2"
max = 11000

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.005

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "clock_latency_ns"
max = 0.250

# Sign-off's window for the port registers is 5% of the period (44.6 ps); 5 ps inside it.
[[goal]]
figure = "port_skew_ns"
max = 0.0396

[[goal]]
figure = "bench_single_path_round_cycles"
max = 40000

# ECO SIZE
# The targets of release 1.2, and the bounds that the ECO plan derives for the rerouted
# nets and the resized cells (*ECO paths*, Bounds)
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 200

[[goal]]
figure = "cells_resized"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 1500
