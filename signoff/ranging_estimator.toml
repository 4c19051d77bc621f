include = "signoff/ranging_estimator.limits.toml"
design = "design.json"

# The ECO stage's database is the one signed off; -D stage=6_final judges the routed one
# before it.
[vars]
stage = "7_eco"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/$stage.gds"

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
reason = "configuration held still from the request to the end of the round and loaded once the synchronized request is seen, with clk between 560 MHz and 1.12 GHz, hclk between 250 and 400 MHz and hresetn low for at least 8 hclk cycles, falling at least three hclk cycles and one clk cycle before rst_n rises when both resets are applied"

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

# RESET AND START HANDSHAKE
# The core reset swept across the take, and the fabric reset against bus writes, at the
# rated clocks and at the ends of the clock ranges of the integration notes.
[[extra_bench]]
top = "reset_handshake_tb"
files = ["tb/sram_access.sv", "tb/beat_source.sv", "tb/result_sink.sv", "tb/reset_handshake_tb.sv"]
defines = ["SRAM_ACCESS_CHECKS"]
timescale = "1ns/1ps"
plusargs = ["+clk_ps=892.857 +hclk_ps=2500", "+clk_ps=1785.714 +hclk_ps=2500",
            "+clk_ps=892.857 +hclk_ps=4000", "+clk_ps=1785.714 +hclk_ps=4000"]

# PLANTED FAULTS
# The register file and sequencer before the reset mend must fail the handshake bench
[[fault]]
name = "start_handshake_before_reset_mend"
build = "cp tests/cases/reset_handshake/rtl_74a9620/register_file.v tests/cases/reset_handshake/rtl_74a9620/sequencer.v tests/cases/reset_handshake/rtl_74a9620/synchronizer.v rtl/"
command = "scripts/reset_handshake.sh"
says = "reset handshake: failed"

# RELEASE 1.3 TARGETS
# Against release 1.2 (commit 015c368): 75.2 mW, 3.8 mW of clock network, 10,344 um2 of
# cells, setup +33.8 ps at SS, hold +7.2 ps at FF, insertion 228.0 ps, port registers
# 26.8 ps, static drop 2.59%. The cell area includes the spare cells. Hold buffers, the
# spare cells and the SLVT share are the project's own checks.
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
figure = "ir_drop_pct"
max = 3.0

# The four-station round keeps release 1.2's cycle counts.
[[goal]]
figure = "bench_round_cycles"
min = 76602
max = 76602

[[goal]]
figure = "bench_single_path_round_cycles"
min = 38148
max = 38148
