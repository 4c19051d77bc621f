import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tomllib

parser = argparse.ArgumentParser(
    description="Figures of the integration notes from one build, as 'name value' lines")
parser.add_argument("checkout", nargs="?", default=".", help="checkout that owns the build (default: here)")
parser.add_argument("--checks-log", required=True, help="output of make -k checks (or of make signoff)")
parser.add_argument("--pin-table", required=True,
                    help="output of scripts/pin_table.tcl, or a copy of the notes that it updated")
arguments = parser.parse_args()

checkout = os.path.abspath(arguments.checkout)
figures = []
problems = []


class BadInput(Exception):
    pass


def figure(name, value):
    figures.append((name, str(value)))


def path(*parts):
    return os.path.join(checkout, *parts)


def read(file):
    try:
        with open(file, errors="replace") as stream:
            return stream.read()
    except OSError as error:
        raise BadInput(f"{file}: {error.strerror}")


def search(pattern, text, where, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        raise BadInput(f"{where}: no line matches {pattern!r}")
    return match


def last_line(pattern, text, where):
    matches = list(re.finditer(pattern, text, re.M))
    if not matches:
        raise BadInput(f"{where}: no line matches {pattern!r}")
    return matches[-1]


def whole(value):
    return int(math.floor(value + 0.5))


def signed(value, digits=1):
    return f"{value:+.{digits}f}"


def section(function):
    try:
        function()
    except BadInput as error:
        problems.append(f"{function.__name__}: {error}")
    except (KeyError, ValueError, IndexError, TypeError) as error:
        problems.append(f"{function.__name__}: unparsed input ({type(error).__name__}: {error})")


# INPUTS
try:
    design = json.loads(read(path("design.json")))["top"]
except (BadInput, KeyError, ValueError) as error:
    sys.exit(f"integration_figures: design.json: {error}")

flow = path("build", "flow")
checks = path("build", "checks")
signoff_dir = path("build", "signoff", design)
database = os.path.join(flow, "7_eco.odb")
if not os.path.isfile(database):
    sys.exit(f"integration_figures: {database} is missing")
database_time = os.path.getmtime(database)


def fresh(file):
    # A check output older than the database belongs to an earlier run.
    if not os.path.isfile(file):
        raise BadInput(f"{file} is missing")
    if os.path.getmtime(file) < database_time:
        raise BadInput(f"{file} is older than {database}")
    return read(file)


try:
    report = json.loads(read(os.path.join(signoff_dir, "report.json")))
except (BadInput, ValueError) as error:
    sys.exit(f"integration_figures: report.json: {error}")
report_figures = report.get("figures", {})
report_checks = report.get("checks", {})
try:
    checks_log = read(arguments.checks_log)
    limits = tomllib.loads(read(path("signoff", f"{design}.limits.toml")))
except (BadInput, tomllib.TOMLDecodeError) as error:
    sys.exit(f"integration_figures: {error}")


def value(name):
    if name not in report_figures:
        raise BadInput(f"report.json has no figure {name}")
    return float(report_figures[name])


def item(check, name):
    for entry in report_checks.get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry
    raise BadInput(f"report.json has no item {check}/{name}")


# RUNS BEHIND THE FIGURES
def runs():
    commit = subprocess.run(["git", "-C", checkout, "log", "-1", "--format=%h %s"],
                            capture_output=True, text=True)
    if commit.returncode:
        raise BadInput(f"git log in {checkout}: {commit.stderr.strip()}")
    figure("runs.checkout_head", commit.stdout.strip())
    figure("runs.database", os.path.relpath(database, checkout))

    # The report must describe this database.
    recorded = report.get("inputs", {}).get("build/flow/7_eco.odb")
    digest = hashlib.sha256()
    with open(database, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    if recorded != digest.hexdigest():
        raise BadInput(f"report.json was made on another {os.path.basename(database)} (sha256 differs)")

    failed = sorted(name for name, check in report_checks.items() if check.get("status") == "fail")
    verdict = report.get("verdict")
    if verdict is None:
        raise BadInput("report.json has no verdict")
    figure("runs.signoff_verdict", verdict + (f" (failed: {', '.join(failed)})" if failed else ""))
    for name in failed:
        first = next((entry for entry in report_checks[name]["items"] if entry["status"] == "fail"), None)
        if first:
            figure(f"runs.signoff_first_fail.{name}", f"{first['name']}: {first['text'][:160]}")
    if report.get("not_run"):
        figure("runs.signoff_not_run", ", ".join(report["not_run"]))

    eco_log = read(os.path.join(flow, "logs", "7_eco.log"))
    figure("runs.flow_threads", search(r"Using (\d+) thread", eco_log, "7_eco.log").group(1))
    if re.search(r"FLW-0420\]", eco_log):
        figure("runs.eco_repair", "nothing to repair, routed database passed through")
    else:
        misses = search(r"FLW-0421\] To repair: (.*)", eco_log, "7_eco.log").group(1)
        changed = search(r"FLW-0401\] (\d+) cells added, moved or resized", eco_log, "7_eco.log").group(1)
        buffers = sum(int(count) for count in re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", eco_log))
        figure("runs.eco_repair", f"{misses}: {buffers} hold buffers, {changed} cells added, moved or resized")

    # Summary line of each own check that gives figures, last run in the log
    absent = []
    for name, pattern in (("floorplan", r"floorplan: (\d+ passed, \d+ failed)$"),
                          ("clock_tree", r"clock tree: (\d+ passed, \d+ failed)$"),
                          ("timing_report", r"broadcast and pause timing: (\d+ passed, \d+ failed)$"),
                          ("views", r"view read-back: (\d+ passed, \d+ failed)$"),
                          ("scan_shift", r"scan shift: (all passed|failed)")):
        matches = re.findall("^" + pattern, checks_log, re.M)
        if matches:
            figure(f"runs.check.{name}", matches[-1])
        else:
            absent.append(name)
    if absent:
        raise BadInput(f"{arguments.checks_log} has no summary of {', '.join(absent)}")
    stopped = re.findall(r"^make\[\d+\]: \*\*\* \[\S+: ([\w-]+)\] Error", checks_log, re.M)
    figure("runs.checks_failed", ", ".join(dict.fromkeys(stopped)) or "none")
    verdicts = re.findall(r"^FAIL (\S+) ", checks_log, re.M)
    figure("runs.checks_failed_verdicts", ", ".join(dict.fromkeys(verdicts)) or "none")


# INTRODUCTION
def introduction():
    figure("intro.macro_size_um", f"{value('die_width_um'):.3f} x {value('die_height_um'):.3f}")


# VIEWS
def views():
    view_dir = os.path.join(checks, "views")
    abstract = fresh(os.path.join(view_dir, "abstract_liberty.log"))
    netlist = fresh(os.path.join(view_dir, "netlist_func.log"))
    layout = fresh(os.path.join(view_dir, "layout.log"))
    where = "abstract_liberty.log"

    cell = search(r"^PASS lef_cell\s+(\S+), class (\w+), ([\d.]+) x ([\d.]+) um", abstract, where, re.M)
    figure("views.lef_cell", f"{cell.group(1)} CLASS {cell.group(2)}, {cell.group(3)} x {cell.group(4)} um")
    pins = search(r"^PASS lef_pins\s+(\d+) signal pins for (\d+) signal ports", abstract, where, re.M)
    figure("views.lef_signal_pins", pins.group(1))

    edges = search(r"^PASS lef_pin_edges\s+(.*)$", abstract, where, re.M).group(1)
    counts = dict((key, int(count)) for key, count in re.findall(r"(\w+ M\d) (\d+)", edges))
    order = sorted(counts, key=lambda key: ["west", "north", "east", "south"].index(key.split()[0]))
    figure("views.lef_pin_edges", ", ".join(f"{key} {counts[key]}" for key in order))
    if sum(counts.values()) != int(pins.group(1)):
        raise BadInput(f"{where}: pin edges add up to {sum(counts.values())}, not {pins.group(1)}")

    supply = search(r"^PASS lef_supply\s+(.*)$", abstract, where, re.M).group(1)
    straps = re.findall(r"(VDD|VSS) (M\d) (\d+) straps, first at ([\d.]+), pitch ([\d.]+)", supply)
    if len(straps) != 4:
        raise BadInput(f"{where}: lef_supply gives {len(straps)} strap sets, not 4")
    figure("views.lef_supply_straps", ", ".join(f"{net} {layer} {count}" for net, layer, count, _, _ in straps))

    for corner in ("slow", "fast"):
        match = search(rf"^PASS liberty_{corner}\s+(\S+), (\d+) tables, every port", abstract, where, re.M)
        figure(f"views.liberty_{corner}", f"{match.group(1)}, {int(match.group(2)):,} tables")
    faster = search(r"^PASS liberty_corners\s+all (\d+) output arcs faster at FF", abstract, where, re.M)
    figure("views.liberty_output_arcs_faster_at_ff", faster.group(1))

    where = "netlist_func.log"
    linked = search(r"^PASS netlist\s+(\d+) instances of (\d+) cells, all linked", netlist, where, re.M)
    figure("views.netlist_instances", f"{int(linked.group(1)):,}")
    figure("views.netlist_cells", linked.group(2))
    ports = search(r"^PASS netlist_ports\s+(\d+) ports, (\d+) signal pins in the abstract, same names",
                   netlist, where, re.M)
    figure("views.netlist_ports_match_lef", f"{ports.group(1)} ports, same names as the abstract's pins")
    timing = search(r"^PASS timing\s+SS, views' SPEF: worst setup slack (-?[\d.]+) ps, worst hold slack (-?[\d.]+) ps",
                    netlist, where, re.M)
    figure("views.func_setup_ss_ps", signed(float(timing.group(1))))
    figure("views.func_hold_ss_ps", signed(float(timing.group(2))))

    where = "layout.log"
    gds = search(r"^PASS gds_read\s+\S+, top cells \['(\w+)'\], (\d+) cells", layout, where, re.M)
    figure("views.gds_top_cell", gds.group(1))
    figure("views.gds_cells", gds.group(2))
    empty = search(r"^PASS gds_cells\s+\d+ instances in the top cell; empty cells: (.*)$", layout, where, re.M)
    figure("views.gds_empty_cells", empty.group(1))


# PINS AND SUPPLY TABLES
def rst_tables(text):
    rule = re.compile(r"^=+( +=+)*$")
    lines = text.splitlines()
    tables = []
    index = 0
    while index < len(lines):
        if not rule.match(lines[index]):
            index += 1
            continue
        starts = [match.start() for match in re.finditer(r"=+", lines[index])]
        rules = [index]
        index += 1
        while index < len(lines) and len(rules) < 3:
            if rule.match(lines[index]):
                rules.append(index)
            index += 1
        if len(rules) < 3:
            break

        def cells(line):
            bounds = starts[1:] + [None]
            return [line[start:end].strip() for start, end in zip(starts, bounds)]

        header = [cells(line) for line in lines[rules[0] + 1:rules[1]]]
        body = [cells(line) for line in lines[rules[1] + 1:rules[2]] if line.strip()]
        tables.append((header[0] if header else [], body))
    return tables


def pin_tables():
    text = fresh(arguments.pin_table)
    begin, end = ".. pin table begin", ".. pin table end"
    if begin in text:
        if end not in text:
            raise BadInput(f"{arguments.pin_table} has '{begin}' but no '{end}'")
        text = text[text.index(begin) + len(begin):text.index(end)]
    tables = rst_tables(text)
    pin_rows = next((body for header, body in tables if header and header[0] == "Pins"), None)
    strap_rows = next((body for header, body in tables if header and header[0] == "Net"), None)
    if not pin_rows or not strap_rows:
        raise BadInput(f"{arguments.pin_table} lacks the pin table or the supply table")

    for row in pin_rows:
        if len(row) != 6:
            raise BadInput(f"pin table row {row}")
        figure(f"pins.{row[0].strip('`')}", " | ".join(row[1:]))
        if row[0] == "``pause``":
            figure("placement.pause_register_um", row[5])
            figure("pause.pin_register_um", row[5])
    if not any(row[0] == "``pause``" for row in pin_rows):
        raise BadInput("pin table has no pause row")

    widths = set()
    pitches = set()
    first = {}
    for row in strap_rows:
        if len(row) != 7:
            raise BadInput(f"supply table row {row}")
        net = row[0].strip("`")
        figure(f"supply_table.{net}.{row[1]}", " | ".join(row[2:]))
        widths.add(float(row[3]))
        pitches.update(float(pitch) for pitch in row[6].split(","))
        first.setdefault(net, set()).add(row[5])
    figure("supply.strap_width_um", ", ".join(f"{width:g}" for width in sorted(widths)))
    figure("supply.strap_pitch_um", ", ".join(f"{pitch:g}" for pitch in sorted(pitches)))
    for net in sorted(first):
        figure(f"supply.{net}_first_centre_um", ", ".join(sorted(first[net])))


# STATIC DROP
def static_drop():
    limit = float(limits["limits"]["ir_drop_pct"])
    supply = float(search(r"Supply voltage\s*:\s*([\d.e+-]+) V",
                          read(os.path.join(signoff_dir, "ir", "VDD.log")), "ir/VDD.log").group(1))
    budget_mv = limit / 100 * supply * 1000
    figure("drop.budget", f"{limit:g}% of {supply:g} V ({budget_mv:.0f} mV)")
    for net in ("VDD", "VSS"):
        entry = item("ir", f"drop/{net}")
        match = search(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)",
                       entry["text"], f"ir drop/{net}")
        percent, millivolts = float(match.group(1)), float(match.group(3))
        figure(f"drop.{net}.block", f"{percent:.2f}% ({millivolts:.1f} mV)")
        figure(f"drop.{net}.worst_point",
               f"{match.group(4)} at ({float(match.group(5)):.1f}, {float(match.group(6)):.1f})")
        figure(f"drop.{net}.left_for_parent", f"{limit - percent:.2f}% ({budget_mv - millivolts:.1f} mV)")
    note = " ".join(report_checks["ir"]["notes"])
    straps = re.findall(r"(VDD|VSS) over its (\d+) pin shapes on (M\d+)", note)
    if len(straps) != 2:
        raise BadInput("ir notes do not give the straps of both nets")
    figure("drop.ideal_straps", ", ".join(f"{count} {net} on {layer}" for net, count, layer in straps))


# POWER
def power():
    total = value("power_mw")
    parts = {"clock_tree": value("clock_power_mw"), "registers": value("sequential_power_mw"),
             "logic": value("combinational_power_mw"), "sram_macros": value("macro_power_mw")}
    for name, part in parts.items():
        figure(f"power.{name}_mw", f"{part:.1f}")
    figure("power.total_mw", f"{total:.1f}")
    if abs(sum(parts.values()) + value("pad_power_mw") - total) > 0.05:
        raise BadInput(f"power parts add up to {sum(parts.values()):.2f} mW, not {total:.2f}")
    figure("power.leakage_mw", f"{value('leakage_power_mw'):.1f}")
    figure("power.workload_us", f"{value('workload_ns') / 1000:.1f}")
    figure("power.workload_uj", f"{value('workload_energy_nj') / 1000:.2f}")

    # The Liberty part of the macros, and the assumed power that sign-off adds per macro
    budget = limits["power"]["macro_mw"]
    liberty_mw = 0.0
    added = 0.0
    counts = {}
    rows = read(os.path.join(signoff_dir, "power", "instances.tsv")).splitlines()
    if not rows or rows[0].split("\t")[:2] != ["instance", "cell"]:
        raise BadInput("power/instances.tsv has no header")
    total_column = rows[0].split("\t").index("total_w")
    for row in rows[1:]:
        fields = row.split("\t")
        if fields[1] in budget:
            liberty_mw += float(fields[total_column]) * 1000
            added += budget[fields[1]]
            counts[fields[1]] = counts.get(fields[1], 0) + 1
    if not counts:
        raise BadInput("power/instances.tsv lists no SRAM macro")
    figure("power.sram_liberty_mw", f"{liberty_mw:.1f} for {sum(counts.values())} macros")
    figure("power.sram_assumed_mw", f"{added:g} (" + ", ".join(
        f"{count} {cell} at {budget[cell]:g}" for cell, count in sorted(counts.items())) + ")")
    if abs(liberty_mw + added - parts["sram_macros"]) > 0.05:
        raise BadInput(f"SRAM Liberty {liberty_mw:.2f} mW and assumed {added:g} mW are not the macros' "
                      f"{parts['sram_macros']:.2f} mW")
    figure("power.three_instances_mw", whole(3 * total))


# CLOCKS
def clock_tree_log():
    where = arguments.checks_log
    found = {}
    for clock in ("clk", "hclk"):
        for corner in ("slow", "fast"):
            spread = last_line(rf"^(PASS|FAIL) {clock}_{corner}_spread\s+(\d+) registers, arrival (-?[\d.]+) / "
                               r"(-?[\d.]+) / (-?[\d.]+) ps", checks_log, where)
            found[clock, corner, "register"] = [float(spread.group(n)) for n in (3, 4, 5)]
            if clock == "clk":
                macros = last_line(rf"^(PASS|FAIL) clk_{corner}_macros\s+(\d+) SRAM clock pins, arrival "
                                   r"(-?[\d.]+) / (-?[\d.]+) / (-?[\d.]+) ps, ([-+][\d.]+) to ([-+][\d.]+) ps",
                                   checks_log, where)
                found[clock, corner, "macro"] = [float(macros.group(n)) for n in (3, 4, 5)]
                found[clock, corner, "offset"] = [float(macros.group(6)), float(macros.group(7))]
    return found


def arrivals_file():
    groups = {}
    text = fresh(os.path.join(checks, "clock_tree", "arrivals.txt"))
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            raise BadInput(f"arrivals.txt line {number} unparsed: {line!r}")
        groups.setdefault((fields[0], fields[2], fields[1]), []).append(float(fields[3]))
    return {key: [min(values), sum(values) / len(values), max(values)] for key, values in groups.items()}


def liberty_report():
    text = fresh(os.path.join(checks, "views", "liberty_figures.txt"))
    clock_figures = {}
    groups = {}
    corner = None
    by_group = False
    for line in text.splitlines():
        header = re.match(r"^(slow|fast) (\(|by port group)", line)
        if header:
            corner = header.group(1)
            by_group = header.group(2) == "by port group"
            continue
        if not line.strip():
            continue
        if corner is None:
            raise BadInput(f"liberty_figures.txt: line before any corner: {line!r}")
        if by_group:
            fields = line.split()
            if len(fields) != 5:
                raise BadInput(f"liberty_figures.txt: unparsed group line {line!r}")
            groups[corner, fields[0], fields[1], fields[2]] = (float(fields[3]), float(fields[4]))
        else:
            match = re.match(r"^  (clk|hclk)\s+(setup|hold|clock to output min|clock to output max|"
                             r"insertion min|insertion max)\s+(-?[\d.]+)\s+\S+$", line)
            if not match:
                raise BadInput(f"liberty_figures.txt: unparsed line {line!r}")
            clock_figures[corner, match.group(1), match.group(2)] = float(match.group(3))
    time_units = [re.search(r'time_unit\s*:\s*"([^"]+)"', read(os.path.join(flow, "views", f"{design}_{corner}.lib")))
                  for corner in ("slow", "fast")]
    if any(unit is None or unit.group(1) != "1ps" for unit in time_units):
        raise BadInput("the Liberty views are not in ps")
    return clock_figures, groups


def clocks():
    logged = clock_tree_log()
    computed = arrivals_file()
    liberty, _ = liberty_report()
    names = {"slow": "SS", "fast": "FF"}

    # The check's own lines and its arrivals file must agree, or the file is from another run.
    for (clock, corner, kind), numbers in logged.items():
        if kind == "offset":
            continue
        key = (clock, corner, kind)
        if key not in computed or any(abs(a - b) > 0.051 for a, b in zip(numbers, computed[key])):
            raise BadInput(f"arrivals.txt does not give the logged {clock} {corner} {kind} arrivals {numbers}")

    for clock in ("clk", "hclk"):
        for corner in ("slow", "fast"):
            low, mean, high = logged[clock, corner, "register"]
            figure(f"clocks.insertion.{clock}.{names[corner]}.registers",
                   f"{whole(low)} / {whole(mean)} / {whole(high)}")
            model = [liberty.get((corner, clock, f"insertion {side}")) for side in ("min", "max")]
            if None in model:
                raise BadInput(f"liberty_figures.txt has no insertion for {clock} at {corner}")
            figure(f"clocks.insertion.{clock}.{names[corner]}.liberty", f"{whole(model[0])} / {whole(model[1])}")
    for corner in ("slow", "fast"):
        first, last = logged["clk", corner, "offset"]
        if last < 0:
            figure(f"clocks.sram_clock_pins_ahead.{names[corner]}_ps", f"{whole(-last)} to {whole(-first)}")
        else:
            figure(f"clocks.sram_clock_pins_ahead.{names[corner]}_ps",
                   f"not all ahead: {first:+.1f} to {last:+.1f} from the register mean")

    entry = item("clocks", "port_skew/func/SS/clk")
    match = search(r"^([\d.]+) ns \(at most ([\d.]+)\)", entry["text"], "clocks port_skew/func/SS/clk")
    skew, window = float(match.group(1)) * 1000, float(match.group(2)) * 1000
    figure("clocks.port_registers_within_ps", f"{skew:.1f}")
    figure("clocks.port_window_ps", f"{window:.1f} ({100 * window / 1000 / value('period_clk_ns'):.0f}% of the period)")
    figure("clocks.port_window_left_ps", whole(window - skew))


# PORT TIMING
# Rows of the table, each with its clock, port groups and kind. The scan ports have arcs
# too, but the notes leave them out.
PORT_ROWS = [
    ("est_inputs", "clk", ["est_data", "est_first", "est_station", "est_valid"], "input"),
    ("est_ready", "clk", ["est_ready"], "output"),
    ("pause", "clk", ["pause"], "input"),
    ("res_ready", "clk", ["res_ready"], "input"),
    ("res_valid_res_data", "clk", ["res_valid", "res_data"], "output"),
    ("ahb_inputs", "hclk", ["haddr", "hready", "hsel", "hsize", "htrans", "hwdata", "hwrite"], "input"),
    ("hresetn", "hclk", ["hresetn"], "input"),
    ("ahb_outputs", "hclk", ["hrdata", "hreadyout", "hresp"], "output"),
    ("rst_n", "clk", ["rst_n"], "setup"),
]
UNTABLED_GROUPS = {"scan_in", "scan_out"}


def port_timing():
    _, groups = liberty_report()
    names = {"slow": "SS", "fast": "FF"}
    tabled = {group for _, _, members, _ in PORT_ROWS for group in members}
    stray = sorted({key[1] for key in groups} - tabled - UNTABLED_GROUPS)
    if stray:
        raise BadInput(f"liberty_figures.txt has port groups in no row: {', '.join(stray)}")
    for row, clock, members, kind in PORT_ROWS:
        for corner in ("slow", "fast"):
            def spans(arc):
                found = [groups[key] for key in groups
                         if key[0] == corner and key[1] in members and key[2] == clock and key[3] == arc]
                if len(found) not in (0, len(members)):
                    raise BadInput(f"{row} at {corner}: {arc} for {len(found)} of {len(members)} groups")
                return found

            prefix = f"port_timing.{row}.{names[corner]}"
            if kind in ("input", "setup"):
                setup = spans("setup_rising")
                if not setup:
                    raise BadInput(f"{row} at {corner}: no setup arc")
                figure(f"{prefix}_setup", whole(max(high for _, high in setup)))
                hold = spans("hold_rising")
                if kind == "input" and not hold:
                    raise BadInput(f"{row} at {corner}: no hold arc")
                if kind == "setup" and hold:
                    raise BadInput(f"{row} at {corner}: a hold arc, which the notes say is removed")
                if hold:
                    figure(f"{prefix}_hold", whole(max(high for _, high in hold)))
            else:
                output = spans("rising_edge")
                if not output:
                    raise BadInput(f"{row} at {corner}: no clock-to-output arc")
                figure(f"{prefix}_clock_to_output",
                       f"{whole(min(low for low, _ in output))} to {whole(max(high for _, high in output))}")


# PAUSE
def pause():
    sdc = read(path("constraints", f"{design}.sdc"))
    outside = search(r"^set_input_delay \{\*\}\$outside -max (\d+) \[get_ports pause\]", sdc,
                     f"{design}.sdc", re.M).group(1)
    figure("pause.sdc_outside_ps", outside)

    _, groups = liberty_report()
    for corner, name in (("slow", "SS"), ("fast", "FF")):
        setup = groups[corner, "pause", "clk", "setup_rising"][1]
        hold = groups[corner, "pause", "clk", "hold_rising"][1]
        figure(f"pause.liberty.{name}_new_value_after_edge_ps",
               whole(-setup) if setup <= 0 else f"none, setup is {whole(setup)} before the edge")
        figure(f"pause.liberty.{name}_held_after_edge_ps", whole(hold))

    rows = {}
    summary = fresh(os.path.join(checks, "broadcast_pause", "summary.tsv"))
    for line in summary.splitlines():
        fields = line.split("\t")
        if fields[0] == "figure":
            rows[fields[1], fields[2], fields[3]] = fields
    for check, corner, name in (("setup", "slow", "SS"), ("hold", "fast", "FF")):
        key = ("pause", check, corner)
        if key not in rows or rows[key][6] == "none":
            raise BadInput(f"summary.tsv has no pause {check} figure at {corner}")
        figure(f"pause.inside_{check}_{name}_ps", f"{float(rows[key][6]):.1f}")


# START HANDSHAKE
def start_handshake():
    cycles = value("bench_round_cycles")
    figure("start_handshake.round_cycles", f"{int(cycles):,}")
    period = value("period_clk_ns")
    figure("start_handshake.round_us", f"{cycles * period / 1000:.1f} at {1 / period:.2f} GHz")


# TEST
def test():
    chains = {}
    text = read(os.path.join(flow, "reports", "scan_chains.txt"))
    for match in re.finditer(r"^#\s*chain\s+(\d+)\s+clock\s+(\S+)\s+flops\s+(\d+)", text, re.M):
        chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if sorted(chains) != list(range(8)):
        raise BadInput(f"scan_chains.txt declares chains {sorted(chains)}, not 0 to 7")

    # The floorplan check traced the same lengths through the placed netlist.
    balance = last_line(r"^(PASS|FAIL) chain_balance\s+lengths ([\d ]+) on ([a-z ]+)$", checks_log,
                        arguments.checks_log)
    traced = [int(length) for length in balance.group(2).split()]
    clocks_traced = balance.group(3).split()
    if traced != [chains[chain][1] for chain in range(8)] or clocks_traced != [chains[chain][0] for chain in range(8)]:
        raise BadInput(f"the floorplan check's chain lengths {traced} differ from scan_chains.txt")

    spans = []
    for chain in range(8):
        if spans and chains[chain] == chains[spans[-1][-1]]:
            spans[-1].append(chain)
        else:
            spans.append([chain])
    for members in spans:
        clock, flops = chains[members[0]]
        label = str(members[0]) if len(members) == 1 else (
            f"{members[0]}, {members[1]}" if len(members) == 2 else f"{members[0]} to {members[-1]}")
        figure(f"test.chains[{label}]", f"{clock} | {flops} | {'yes' if flops % 2 else 'no'}")

    figure("test.shift_setup_SS_ps", signed(value("setup_slack_shift_SS_ns") * 1000))
    figure("test.shift_hold_SS_ps", signed(value("hold_slack_shift_SS_ns") * 1000))
    figure("test.shift_hold_FF_ps", signed(value("hold_slack_shift_FF_ns") * 1000))


# OUTPUT
for step in (runs, introduction, views, pin_tables, static_drop, power, clocks, port_timing, pause,
             start_handshake, test):
    section(step)
width = max((len(name) for name, _ in figures), default=0)
for name, text in figures:
    print(f"{name:<{width}}  {text}")
for problem in problems:
    print(f"integration_figures: {problem}", file=sys.stderr)
sys.exit(1 if problems else 0)
