#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# EXEMPT FLOPS
# Register names are taken without the bit index and the _reg suffix that synthesis adds.
# The hold path of each SRAM wrapper runs on the free clock to park a read that completes
# on the freeze edge.
SRAM_WRAPPERS = r"(u_station_bank_\d|u_residual_bank_\d|u_leakage_canceller\.u_profile_memory)"

EXEMPT = [
    (r"u_sequencer\.(pause_pin|run_\w+_q)", "pause pipeline"),
    (r"u_reset_synchronizer\.\w+", "reset synchronizer"),
    (r"u_ingest\.(est_ready|port_valid|port_station|port_first|port_data)",
     "ingest port register and est_ready"),
    (r"u_ingest\.(fill|write_pointer|read_pointer|entry_station|entry_data|g_entry\[\d\]\.first)",
     "ingest skid buffer and its pointers"),
    (r"u_detector\.(read_pointer|out_valid|res_data)",
     "result FIFO read pointer and result port register"),
    (r"u_sequencer\.(u_request_sync\.stage\d|request_sync)", "start request synchronizer"),
    (r"u_sequencer\.(ack_return|start_ack)", "start acknowledge returned to hclk"),
    (r"u_register_file\..*", "hclk domain, with its synchronizers"),
    (SRAM_WRAPPERS + r"\.(read_pending|hold_word|hold_valid)", "SRAM wrapper hold path"),
]

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\);)?")
FLOP_CELL = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_(L|SL|R)$")
MACRO_CELL = re.compile(r"fakeram\w+$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
HAND_MODELS = {"ICGx1_ASAP7_75t_L", "fakeram_256x128", "fakeram7_128x64"}

# Cells that the layout stages add, told by the names the tools give them
LAYOUT_CELLS = [
    ("clock tree", re.compile(r"(clkbuf|clkload|clock_balance|delay)")),
    ("hold buffers", re.compile(r"hold")),
    ("tie cells", None),
]


def register_name(instance):
    return re.sub(r"(\[\d+\])?_reg$", "", instance)


def classify(names):
    compiled = [(re.compile(pattern + "$"), reason) for pattern, reason in EXEMPT]
    reasons = []
    for name in names:
        base = register_name(name)
        reasons.append(next((reason for pattern, reason in compiled if pattern.match(base)), None))
    return reasons


# NETLIST
class Netlist:
    def __init__(self):
        self.flops = []       # (instance, cell)
        self.macros = []
        self.cells = {}       # cell -> True when some instance of it has pins
        self.count = 0
        self.layout = {}      # kind of layout cell -> instances


def read_netlist(path):
    netlist = Netlist()
    with open(path) as source:
        for line in source:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, instance = match.group(1), match.group(2)
            netlist.count += 1
            netlist.cells[cell] = netlist.cells.get(cell, False) or not match.group(3)
            if FLOP_CELL.match(cell):
                netlist.flops.append((instance, cell))
            elif MACRO_CELL.match(cell):
                netlist.macros.append((instance, cell))
            for kind, pattern in LAYOUT_CELLS:
                if (pattern.match(plain(instance)) if pattern else cell.startswith("TIE")):
                    netlist.layout[kind] = netlist.layout.get(kind, 0) + 1
                    break
    return netlist


# Cells without a model must be physical-only (taps, fillers, decaps) and get an empty
# module. Any other fails the check.
def write_stubs(netlist, models_path, stubs_path):
    modelled = set(re.findall(r"^module\s+(\w+)", open(models_path).read(), re.M)) | HAND_MODELS
    missing = []
    stubs = []
    for cell, has_pins in sorted(netlist.cells.items()):
        if cell in modelled:
            continue
        if has_pins:
            missing.append(cell)
        else:
            stubs.append("module %s;\nendmodule\n" % cell)
    with open(stubs_path, "w") as stub_file:
        stub_file.write("".join(stubs))
    return missing, len(stubs)


def escaped(name):
    return name + " " if name.startswith("\\") else name


def plain(name):
    return name[1:] if name.startswith("\\") else name


def write_probes(flops, macros, include_path, map_path):
    lines = ["/*verilator tracing_off*/"]
    width = len(flops) + len(macros)
    lines.append("wire [%d:0] probe_live;" % (width - 1))
    for index, (instance, _) in enumerate(flops):
        lines.append("assign probe_live[%d] = u_bench.dut.%s.QN;" % (index, escaped(instance)))
    for offset, (instance, _) in enumerate(macros):
        lines.append("assign probe_live[%d] = u_bench.dut.%s.ce_in;"
                     % (len(flops) + offset, escaped(instance)))
    lines.append("reg [%d:0] probe_held;" % (width - 1))
    lines.append("always @(*) if (window) probe_held = probe_live;")
    lines.append("/*verilator tracing_on*/")
    for index in range(len(flops)):
        lines.append("wire f%d = probe_held[%d];" % (index, index))
    for offset in range(len(macros)):
        lines.append("wire m%d = probe_held[%d];" % (offset, len(flops) + offset))
    with open(include_path, "w") as include:
        include.write("\n".join(lines) + "\n")
    with open(map_path, "w") as mapping:
        for index, (instance, cell) in enumerate(flops):
            mapping.write("f%d %s %s\n" % (index, plain(instance), cell))
        for offset, (instance, cell) in enumerate(macros):
            mapping.write("m%d %s %s\n" % (offset, plain(instance), cell))


def read_map(path):
    flops = {}
    macros = {}
    with open(path) as mapping:
        for line in mapping:
            probe, instance, cell = line.split()
            (flops if probe.startswith("f") else macros)[probe] = instance
    return flops, macros


# VCD
class Trace:
    def __init__(self):
        self.edge_times = []
        self.pause = []       # pause as sampled on each clk edge
        self.reset = []       # rst_n as sampled on each clk edge
        self.window = []      # probes live on each clk edge
        self.changes = {}     # edge index -> probes that changed on it
        self.macro_on = {}    # edge index -> macros with ce high before it


def read_vcd(path, probe_names):
    trace = Trace()
    ids = {}
    scope = []
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and len(scope) == 1:
                ids.setdefault(words[3], []).append(words[4])
            elif words[0] == "$enddefinitions":
                break
        names = {}
        for code, signals in ids.items():
            for signal in signals:
                names.setdefault(signal, code)
        for needed in ("clk", "pause", "rst_n", "window"):
            if needed not in names:
                raise ValueError("signal %s missing from %s" % (needed, path))
        missing = [name for name in probe_names if name not in names]
        if missing:
            raise ValueError("%d probes missing from %s, first %s" % (len(missing), path, missing[0]))
        probe_of = {names[name]: name for name in probe_names}
        clk_id = names["clk"]
        pause_id = names["pause"]
        reset_id = names["rst_n"]
        window_id = names["window"]

        value = {clk_id: "x", pause_id: "x", reset_id: "x", window_id: "0"}
        macro_high = set()
        block = []
        started = False

        def close_block():
            # Changes in one time step are attributed to the clk edge in it, if any, or
            # to the last edge before it.
            before = dict(value)
            rose = False
            changed = []
            for code, bit in block:
                if code == clk_id:
                    rose = rose or (value[clk_id] == "0" and bit == "1")
                    value[clk_id] = bit
                elif code in value:
                    value[code] = bit
                elif code in probe_of:
                    changed.append((probe_of[code], bit))
            if rose:
                trace.pause.append(before[pause_id])
                trace.reset.append(before[reset_id])
                trace.window.append(before[window_id])
                edge = len(trace.pause) - 1
                trace.edge_times.append(block_time)
                if macro_high:
                    trace.macro_on[edge] = sorted(macro_high)
            edge = len(trace.pause) - 1
            for probe, bit in changed:
                if probe.startswith("m"):
                    if bit == "0":
                        macro_high.discard(probe)
                    else:
                        macro_high.add(probe)
                elif edge >= 0:
                    trace.changes.setdefault(edge, []).append(probe)

        block_time = 0
        for line in vcd:
            if not line or line[0] in "$\n":
                continue
            head = line[0]
            if head == "#":
                if started:
                    close_block()
                started = True
                block = []
                block_time = int(line[1:])
            elif head in "01xzXZ":
                block.append((line[1:].strip(), head.lower()))
            elif head in "bBrR":
                bits, code = line[1:].split()
                block.append((code, bits[-1].lower()))
        if started:
            close_block()
    return trace


# JUDGEMENT
def episodes(trace):
    found = []
    edge = 1
    count = len(trace.pause)
    while edge < count:
        if trace.pause[edge] == "1" and trace.pause[edge - 1] != "1":
            start = edge
            while edge < count and trace.pause[edge] == "1":
                edge += 1
            found.append((start, edge if edge < count else None))
        else:
            edge += 1
    return found


def judge(trace, flop_names, macro_names, reasons):
    frozen = {probe for probe, reason in reasons.items() if reason is None}
    results = {"judged": 0, "reset": 0, "blind": 0, "edges": 0, "latency": 0, "sram_latency": 0,
               "late_second": 0, "violations": [], "sram": [], "episodes": []}
    last_edge = len(trace.pause) - 1
    for start, release in episodes(trace):
        # Edge 1 samples pause high. Frozen flops hold from edge 3 through the edge after
        # the one that samples it low.
        end = release + 1 if release is not None else last_edge
        end = min(end, last_edge)
        span = range(max(start - 2, 0), end + 1)
        if any(trace.reset[edge] != "1" for edge in span):
            results["reset"] += 1
            continue
        if any(trace.window[edge] != "1" for edge in range(start, end + 1)):
            results["blind"] += 1
            continue
        results["judged"] += 1
        latency = 1
        sram_latency = 1
        for edge in range(start, end + 1):
            number = edge - start + 1
            moved = [probe for probe in trace.changes.get(edge, []) if probe in frozen]
            if moved:
                latency = number + 1
                if number == 2:
                    results["late_second"] += 1
            if trace.macro_on.get(edge):
                sram_latency = number + 1
            if number >= 3:
                results["edges"] += 1
                for probe in moved:
                    results["violations"].append((flop_names[probe], edge + 1, number, start + 1))
                for probe in trace.macro_on.get(edge, []):
                    results["sram"].append((macro_names[probe], edge + 1, number, start + 1))
        results["latency"] = max(results["latency"], latency)
        results["sram_latency"] = max(results["sram_latency"], sram_latency)
        results["episodes"].append((start, latency, sram_latency))
    return results


# RUN
def run(command, log_path, limit):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=limit).returncode
        except subprocess.TimeoutExpired:
            log.write("\ntimed out after %d s\n" % limit)
            return None


def simulate(netlist, seed, work, verdict, bench_dir="tb", defines=()):
    os.makedirs(os.path.join(ROOT, work), exist_ok=True)
    if run(["scripts/cell_models.sh"], os.path.join(ROOT, work, "cell_models.log"), 300) != 0:
        verdict("cell_models", False, "scripts/cell_models.sh failed, see %s/cell_models.log" % work)
        return None

    if not os.path.isfile(os.path.join(ROOT, netlist)):
        verdict("netlist", False, "%s is missing" % netlist)
        return None
    cells = read_netlist(os.path.join(ROOT, netlist))
    if not cells.flops:
        verdict("netlist", False, "no flop cells found in %s" % netlist)
        return None
    missing, stubbed = write_stubs(cells, os.path.join(ROOT, "build/checks/cells/asap7_cells.v"),
                                   os.path.join(ROOT, work, "physical_cells.v"))
    layout = ", ".join("%d %s" % (cells.layout.get(kind, 0), kind) for kind, _ in LAYOUT_CELLS)
    verdict("netlist", not missing,
            "%s: %d cells, %d flops, %d SRAM macros; %s; %d physical-only masters stubbed%s"
            % (netlist, cells.count, len(cells.flops), len(cells.macros), layout, stubbed,
               "; no model for " + ", ".join(missing) if missing else ""))
    if missing:
        return None
    write_probes(cells.flops, cells.macros, os.path.join(ROOT, work, "flop_probes.vh"),
                 os.path.join(ROOT, work, "probes.txt"))

    # Verilator, since Icarus can't read the bench. The netlist becomes one C++ function
    # of about 25 MB, which takes 12 minutes to compile with optimization and 2.5 without,
    # and the unoptimized model of the routed netlist still runs the test in under 5.
    sources = [bench_dir + "/sram_access.sv", "build/checks/cells/asap7_cells.v",
               "tb/models/cells/ICGx1_ASAP7_75t_L.v", "tb/models/fakeram_256x128.v",
               "tb/models/fakeram7_128x64.v", work + "/physical_cells.v", netlist,
               bench_dir + "/ahb_master.sv", bench_dir + "/beat_source.sv",
               bench_dir + "/result_sink.sv", bench_dir + "/ranging_estimator_tb.sv",
               bench_dir + "/pause_freeze_dump.v"]
    build = ["verilator", "--binary", "--timing", "--trace", "--trace-depth", "1",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-LATCH",
             "-DSRAM_ACCESS_CHECKS", "-j", "4"] + ["-D" + define for define in defines] + [
             "--output-split", "20000", "--output-split-cfuncs", "2000",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "--top-module", "pause_freeze_dump", "-Mdir", work + "/obj", "-o", "bench",
             "+incdir+" + work] + sources
    # The build is kept while its inputs stay the same
    digest = hashlib.sha256(" ".join(build).encode())
    for source in sources + [work + "/flop_probes.vh"]:
        with open(os.path.join(ROOT, source), "rb") as content:
            digest.update(content.read())
    stamp = os.path.join(ROOT, work, "build.stamp")
    bench = os.path.join(ROOT, work, "obj", "bench")
    if os.path.isfile(bench) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        verdict("build", True, "Verilator, kept from the last run with the same inputs")
    else:
        if os.path.isfile(stamp):
            os.remove(stamp)
        started = time.time()
        status = run(build, os.path.join(ROOT, work, "build.log"), 3600)
        if status != 0:
            verdict("build", False, "Verilator build %s, see %s/build.log"
                    % ("timed out" if status is None else "failed", work))
            return None
        with open(stamp, "w") as stamp_file:
            stamp_file.write(digest.hexdigest())
        verdict("build", True, "Verilator, %.0f s" % (time.time() - started))

    vcd = work + "/pause_random.vcd"
    started = time.time()
    # Every variable starts at all ones, so every QN flop starts with Q low as in the RTL
    # run. At zeros, the netlist would offer a result before the first edge.
    command = [work + "/obj/bench", "+test=pause_random", "+seed=%d" % seed, "+lanes=6",
               "+period_ns=0.892857", "+vcd=" + vcd, "+verilator+rand+reset+1"]
    status = run(command, os.path.join(ROOT, work, "sim.log"), 3600)
    with open(os.path.join(ROOT, work, "sim.log")) as log:
        text = log.read()
    passed = status == 0 and "BENCH PASS" in text
    pauses = re.search(r"(\d+) random pauses, (\d+) paused cycles(, \d+ of the pauses aimed)?", text)
    verdict("bench", passed, "+test=pause_random +seed=%d on the netlist, %.0f s%s%s"
            % (seed, time.time() - started, ", " + pauses.group(0) if pauses else "",
               "" if passed else ", see %s/sim.log" % work))
    finished = re.search(r"^test pause_random: (\d+) clk cycles", text, re.M)
    if status is None or not finished:
        return None
    return vcd, int(finished.group(1))


# PHASES
# PAUSE_AT lines of the RTL run of the same seed give the sequencer's phase of each pause
# by the edge that sampled it high, counted from 1. The netlist run pauses on the same edges.
def phase_latencies(path, episodes):
    phase_of = {}
    with open(path) as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[0] == "PAUSE_AT":
                phase_of[int(words[1])] = words[2]
    by_phase = {}
    unmatched = 0
    for start, latency, sram_latency in episodes:
        phase = phase_of.get(start + 1)
        if phase is None:
            unmatched += 1
            continue
        count, worst, worst_sram = by_phase.get(phase, (0, 0, 0))
        by_phase[phase] = (count + 1, max(worst, latency), max(worst_sram, sram_latency))
    return by_phase, unmatched, len(phase_of)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/7_eco.v")
    parser.add_argument("--bench", default="tb", help="folder of the testbench")
    parser.add_argument("--define", action="append", default=None,
                        help="a define of the testbench (default PATHS_REGISTER, as in design.json)")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--vcd", help="judge this dump instead of simulating")
    parser.add_argument("--work", default="build/checks/pause_freeze")
    parser.add_argument("--probes", help="probe list of the dump given with --vcd")
    parser.add_argument("--phases", help="log of scripts/pause_phase_count.sh, for latency by phase")
    arguments = parser.parse_args()

    failures = []

    def verdict(name, passed, detail):
        print("%s %-14s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            failures.append(name)

    def finish():
        print("pause freeze check: %s" % ("%d failed" % len(failures) if failures else "all passed"))
        sys.exit(1 if failures else 0)

    if arguments.vcd:
        vcd, cycles = arguments.vcd, None
    else:
        simulated = simulate(arguments.netlist, arguments.seed, arguments.work, verdict,
                             arguments.bench,
                             ["PATHS_REGISTER"] if arguments.define is None else arguments.define)
        if simulated is None:
            finish()
        vcd, cycles = simulated

    probes = arguments.probes or arguments.work + "/probes.txt"
    try:
        flop_probes, macro_probes = read_map(os.path.join(ROOT, probes))
    except (OSError, ValueError) as error:
        verdict("probes", False, str(error))
        finish()
    order = sorted(flop_probes, key=lambda probe: int(probe[1:]))
    reasons = classify([flop_probes[probe] for probe in order])
    by_reason = {}
    for reason in reasons:
        by_reason[reason] = by_reason.get(reason, 0) + 1
    unused = [reason for _, reason in EXEMPT if reason not in by_reason]
    detail = ", ".join("%s %d" % (reason, count) for reason, count in by_reason.items() if reason)
    verdict("exempt_list", not unused and None in by_reason,
            "%d frozen, exempt: %s%s" % (by_reason.get(None, 0), detail,
                                         "; no flop matches: " + ", ".join(unused) if unused else ""))

    started = time.time()
    try:
        trace = read_vcd(os.path.join(ROOT, vcd), list(flop_probes) + list(macro_probes))
    except (OSError, ValueError) as error:
        verdict("dump", False, str(error))
        finish()
    # The dump must reach the end of the run the testbench reported
    complete = len(trace.pause) > 0 and (cycles is None or len(trace.pause) >= cycles)
    verdict("dump", complete, "%s: %d clk edges read in %.0f s%s"
            % (vcd, len(trace.pause), time.time() - started,
               "" if cycles is None else ", %d cycles simulated" % cycles))

    results = judge(trace, flop_probes, macro_probes, dict(zip(order, reasons)))
    verdict("episodes", results["judged"] > 0 and results["blind"] == 0,
            "%d pause episodes judged over %d frozen edges, %d with a core reset left out, "
            "%d not covered by the dump" % (results["judged"], results["edges"], results["reset"],
                                            results["blind"]))
    # One line for each flop that moved, at its first change
    first_change = {}
    for name, cycle, number, first in results["violations"]:
        if name not in first_change:
            first_change[name] = [cycle, number, first, 0]
        first_change[name][3] += 1
    shown = sorted(first_change.items(), key=lambda item: item[1][0])[:20]
    for name, (cycle, number, first, count) in shown:
        print("     toggled    %s at cycle %d, edge %d of the pause sampled at cycle %d, "
              "%d changes in all" % (name, cycle, number, first, count))
    verdict("frozen_flops", not results["violations"],
            "%d changes of %d frozen flops from edge 3 to the release"
            % (len(results["violations"]), len(first_change)))
    for name, cycle, number, first in results["sram"][:10]:
        print("     accessed   %s at cycle %d, edge %d of the pause sampled at cycle %d"
              % (name, cycle, number, first))
    verdict("sram_idle", not results["sram"],
            "%d SRAM chip enables high from edge 3 to the release" % len(results["sram"]))
    verdict("latency", results["judged"] > 0 and results["latency"] <= 3
            and results["sram_latency"] <= 3,
            "frozen flops hold from edge %d and SRAM chip enables stay low from edge %d at the "
            "latest (limit 3), %d pauses still changed flops on edge 2"
            % (results["latency"], results["sram_latency"], results["late_second"]))
    if arguments.phases:
        try:
            by_phase, unmatched, listed = phase_latencies(os.path.join(ROOT, arguments.phases),
                                                          results["episodes"])
        except (OSError, ValueError) as error:
            verdict("phases", False, str(error))
            finish()
        for phase, (count, worst, worst_sram) in by_phase.items():
            print("     phase      %-13s %3d pauses, flops frozen from edge %d, SRAM from edge %d"
                  % (phase, count, worst, worst_sram))
        verdict("phases", unmatched == 0 and listed == len(results["episodes"]),
                "%d of %d pauses found among the %d of %s"
                % (len(results["episodes"]) - unmatched, len(results["episodes"]), listed,
                   arguments.phases))
    finish()


if __name__ == "__main__":
    main()
